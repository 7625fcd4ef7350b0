// Issue stage (S0) of the slice: picks one access a cycle for the check.
// Priority is replay, then an aged claim slot or compute access, then raster,
// then claim slots, then compute accesses. A claim slot or compute access that
// has waited AGE_LIMIT cycles at its queue head is aged; between two aged ones
// the one that waited longer wins, and the claim on a tie. The grant drives the
// scoreboard read and the operation that enters the check.
module tdu_slice_issue
  import tdu_pkg::*;
#(
  parameter int RAST_RSP_DEPTH = 3,
  parameter int CMP_RSP_DEPTH  = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // raster input register
  input  logic                      rast_valid,
  output logic                      rast_taken,
  input  logic                      rast_end,
  input  logic [WORD_W-1:0]         rast_word,
  input  logic                      rast_att,
  input  logic [PIXELS-1:0]         rast_mask,
  input  logic [SUBPASS_W-1:0]      rast_subpass,
  input  logic [TAG_W-1:0]          rast_tag,
  input  logic [DATA_W-1:0]         rast_data,

  // compute input register
  input  logic                      cmp_valid,
  output logic                      cmp_taken,
  input  logic [1:0]                cmp_kind,
  input  logic [WORD_W-1:0]         cmp_word,
  input  logic                      cmp_att,
  input  logic [PIXELS-1:0]         cmp_mask,
  input  logic [SUBPASS_W-1:0]      cmp_subpass,
  input  logic                      cmp_release,
  input  logic [CTAG_W-1:0]         cmp_tag,
  input  logic [DATA_W-1:0]         cmp_data,

  // claim slots
  input  logic                      claim_valid,
  output logic                      claim_taken,
  input  logic                      claim_end,
  input  logic [WORD_W-1:0]         claim_word,
  input  logic                      claim_att,
  input  logic [COUNT_W-1:0]        claim_count,
  input  logic [SUBPASS_W-1:0]      claim_subpass,

  // replay candidate
  input  logic                      replay_valid,
  output logic                      replay_taken,
  input  logic [WORD_W-1:0]         replay_word,
  input  logic                      replay_att,
  input  logic [PIXELS-1:0]         replay_mask,
  input  logic [SUBPASS_W-1:0]      replay_subpass,
  input  logic [DATA_W-1:0]         replay_data,

  // state of the slice
  input  logic                      clearing,
  input  logic                      raster_hold,
  input  logic [$clog2(PQ_DEPTH+1)-1:0] queue_free,
  input  logic                      check_raster_write,
  input  logic                      check_compute,
  input  logic                      colour_compute,
  input  logic [1:0]                check_partial,
  input  logic [$clog2(RAST_RSP_DEPTH+1)-1:0] rast_rsp_count,
  input  logic [$clog2(CMP_RSP_DEPTH+1)-1:0]  cmp_rsp_count,

  // scoreboard read
  output logic                      sb_read_enable0,
  output logic                      sb_read_enable1,
  output logic [WORD_W-1:0]         sb_read_addr,

  // operation entering the check
  output logic                      op_valid,
  output logic                      op_raster,
  output logic                      op_marker,
  output logic                      op_replay,
  output logic                      op_claim,
  output logic                      op_claim_end,
  output logic                      op_read,
  output logic                      op_write,
  output logic                      op_release,
  output logic [WORD_W-1:0]         op_word,
  output logic                      op_att,
  output logic [PIXELS-1:0]         op_mask,
  output logic [SUBPASS_W-1:0]      op_subpass,
  output logic [COUNT_W-1:0]        op_count,
  output logic [CTAG_W-1:0]         op_tag,
  output logic [DATA_W-1:0]         op_data
);

  localparam int AGE_W = 5;

  // eligibility
  logic replay_ok;
  logic rast_ok;
  logic rast_room;
  logic rast_reserve;
  logic claim_ok;
  logic cmp_ok;
  logic cmp_room;
  logic cmp_colour;

  assign replay_ok = replay_valid && !clearing && !check_partial[replay_att];

  assign rast_room    = (32'(rast_rsp_count) + 32'(check_raster_write)) < RAST_RSP_DEPTH;
  assign rast_reserve = 32'(queue_free) > 32'(check_raster_write);
  assign rast_ok      = rast_valid && !clearing && !raster_hold && (rast_end || (rast_room && rast_reserve && !check_partial[rast_att]));

  assign claim_ok = claim_valid && !clearing;

  assign cmp_colour = (cmp_kind == LREQ_READ) || (cmp_kind == LREQ_WRITE);
  assign cmp_room   = (32'(cmp_rsp_count) + 32'(check_compute) + 32'(colour_compute)) < CMP_RSP_DEPTH;
  assign cmp_ok     = cmp_valid && !clearing && cmp_room && !(cmp_colour && check_partial[cmp_att]);

  // ages at the queue heads
  logic [AGE_W-1:0] claim_age;
  logic [AGE_W-1:0] cmp_age;
  logic             claim_aged;
  logic             cmp_aged;
  logic             aged_claim_wins;
  logic             aged_cmp_wins;

  always_ff @(posedge clk) begin
    if (!rst_n || !claim_valid || claim_taken) begin
      claim_age <= '0;
    end else if (claim_age != '1) begin
      claim_age <= claim_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !cmp_valid || cmp_taken) begin
      cmp_age <= '0;
    end else if (cmp_age != '1) begin
      cmp_age <= cmp_age + 1'b1;
    end
  end

  assign claim_aged      = claim_ok && (claim_age >= AGE_W'(AGE_LIMIT));
  assign cmp_aged        = cmp_ok && (cmp_age >= AGE_W'(AGE_LIMIT));
  assign aged_claim_wins = claim_aged && !(cmp_aged && (cmp_age > claim_age));
  assign aged_cmp_wins   = cmp_aged && !aged_claim_wins;

  // grant
  assign replay_taken = replay_ok;
  assign claim_taken  = !replay_ok && (aged_claim_wins || (!aged_cmp_wins && !rast_ok && claim_ok));
  assign cmp_taken    = !replay_ok && (aged_cmp_wins || (!aged_claim_wins && !rast_ok && !claim_ok && cmp_ok));
  assign rast_taken   = !replay_ok && !aged_claim_wins && !aged_cmp_wins && rast_ok;

  // operation
  assign op_valid     = replay_taken || rast_taken || claim_taken || cmp_taken;
  assign op_replay    = replay_taken;
  assign op_raster    = rast_taken && !rast_end;
  assign op_marker    = rast_taken && rast_end;
  assign op_claim     = claim_taken && !claim_end;
  assign op_claim_end = claim_taken && claim_end;
  assign op_read      = cmp_taken && (cmp_kind == LREQ_READ);
  assign op_write     = cmp_taken && (cmp_kind == LREQ_WRITE);
  assign op_release   = cmp_taken && (cmp_kind[1] || cmp_release);

  // one-hot grant, so the fields are an AND-OR of the sources
  assign op_word = ({WORD_W{replay_taken}} & replay_word)
                 | ({WORD_W{rast_taken}} & rast_word)
                 | ({WORD_W{claim_taken}} & claim_word)
                 | ({WORD_W{cmp_taken}} & cmp_word);

  assign op_att = (replay_taken && replay_att)
                | (rast_taken && rast_att)
                | (claim_taken && claim_att)
                | (cmp_taken && cmp_att);

  assign op_mask = ({PIXELS{replay_taken}} & replay_mask)
                 | ({PIXELS{rast_taken}} & rast_mask)
                 | ({PIXELS{cmp_taken}} & cmp_mask);

  assign op_subpass = ({SUBPASS_W{replay_taken}} & replay_subpass)
                    | ({SUBPASS_W{rast_taken}} & rast_subpass)
                    | ({SUBPASS_W{claim_taken}} & claim_subpass)
                    | ({SUBPASS_W{cmp_taken}} & cmp_subpass);

  assign op_count = {COUNT_W{claim_taken}} & claim_count;

  assign op_tag = ({CTAG_W{rast_taken}} & CTAG_W'(rast_tag))
                | ({CTAG_W{cmp_taken}} & cmp_tag);

  assign op_data = ({DATA_W{replay_taken}} & replay_data)
                 | ({DATA_W{rast_taken}} & rast_data)
                 | ({DATA_W{cmp_taken}} & cmp_data);

  // scoreboard read for every operation that has a quad
  logic op_quad;

  assign op_quad         = op_valid && !op_marker && !op_claim_end;
  assign sb_read_enable0 = op_quad && !op_att;
  assign sb_read_enable1 = op_quad && op_att;
  assign sb_read_addr    = op_word;

endmodule
