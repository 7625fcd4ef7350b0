// Check stage (S1) of the slice.
// The scoreboard entry comes from the macro, or from the previous cycle's update
// when that update was to the same word and attachment, because the macro returns
// the old word for a read in the cycle of its write. The entry decides parking,
// dropping, flags and errors, and the updated entry is written back at the end of
// the stage. The forward select is registered in S0 so that the stage starts with
// one AND-OR level after the macro's clock-to-output.
module tdu_slice_check
  import tdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // operation from the issue stage
  input  logic                   op_valid,
  input  logic                   op_raster,
  input  logic                   op_marker,
  input  logic                   op_replay,
  input  logic                   op_claim,
  input  logic                   op_claim_end,
  input  logic                   op_read,
  input  logic                   op_write,
  input  logic                   op_release,
  input  logic [WORD_W-1:0]      op_word,
  input  logic                   op_att,
  input  logic [PIXELS-1:0]      op_mask,
  input  logic [SUBPASS_W-1:0]   op_subpass,
  input  logic [COUNT_W-1:0]     op_count,
  input  logic [CTAG_W-1:0]      op_tag,
  input  logic [DATA_W-1:0]      op_data,

  // scoreboard
  input  logic [SB_W-1:0]        sb_read_data0,
  input  logic [SB_W-1:0]        sb_read_data1,
  output logic                   sb_write_enable0,
  output logic                   sb_write_enable1,
  output logic [WORD_W-1:0]      sb_write_addr,
  output logic [SB_W-1:0]        sb_write_data,

  // state for the issue stage and the reports
  output logic                   check_valid,
  output logic                   check_raster_write,
  output logic                   check_compute,
  output logic [1:0]             check_partial,
  output logic                   check_holds_write,
  output logic [SUBPASS_W-1:0]   check_subpass,
  output logic                   marker_passed,
  output logic                   claim_end_passed,

  // pending queue
  output logic                   park,
  output logic [WORD_W-1:0]      park_word,
  output logic                   park_att,
  output logic [PIXELS-1:0]      park_mask,
  output logic [COUNT_W-1:0]     park_copy,
  output logic [DATA_W-1:0]      check_data,
  output logic                   release_valid,

  // raster response
  output logic                   rast_rsp_push,
  output logic [TAG_W-1:0]       rast_rsp_tag,
  output logic                   rast_rsp_parked,

  // colour store access at the end of the stage
  output logic                   colour_enable,
  output logic                   colour_write,
  output logic                   colour_partial,
  output logic [PIXELS-1:0]      colour_mask,

  // compute response, carried through the colour store stage
  output logic                   cmp_rsp_valid,
  output logic [1:0]             cmp_rsp_kind,
  output logic [CTAG_W-1:0]      cmp_rsp_tag,
  output logic [PIXELS-1:0]      cmp_rsp_flags,
  output logic                   cmp_rsp_err,
  output logic                   cmp_rsp_read,

  // error and count pulses
  output logic                   err_below_zero,
  output logic                   err_no_claim,
  output logic                   err_late_read,
  output logic                   stat_raster,
  output logic                   stat_compute
);

  // stage register
  logic                 valid;
  logic                 raster;
  logic                 marker;
  logic                 replay;
  logic                 claim;
  logic                 claim_end;
  logic                 read;
  logic                 write;
  logic                 release_op;
  logic                 quad;
  logic [WORD_W-1:0]    word;
  logic                 att;
  logic [PIXELS-1:0]    mask;
  logic [SUBPASS_W-1:0] subpass;
  logic [COUNT_W-1:0]   count;
  logic [CTAG_W-1:0]    tag;
  logic [DATA_W-1:0]    data;
  logic                 select_forward;
  logic                 select_read0;
  logic                 select_read1;
  logic [SB_W-1:0]      forward_entry;

  logic                 op_quad;
  logic                 forward;
  logic [SB_W-1:0]      entry_new;

  assign op_quad = !op_marker && !op_claim_end;
  assign forward = valid && quad && op_quad && (op_word == word) && (op_att == att);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    raster         <= op_raster;
    marker         <= op_marker;
    replay         <= op_replay;
    claim          <= op_claim;
    claim_end      <= op_claim_end;
    read           <= op_read;
    write          <= op_write;
    release_op     <= op_release;
    quad           <= op_quad;
    word           <= op_word;
    att            <= op_att;
    mask           <= op_mask;
    subpass        <= op_subpass;
    count          <= op_count;
    tag            <= op_tag;
    data           <= op_data;
    select_forward <= forward;
    select_read0   <= !forward && !op_att;
    select_read1   <= !forward && op_att;
    forward_entry  <= entry_new;
  end

  // entry
  logic [SB_W-1:0] entry;

  assign entry = ({SB_W{select_forward}} & forward_entry)
               | ({SB_W{select_read0}} & sb_read_data0)
               | ({SB_W{select_read1}} & sb_read_data1);

  // per-pixel fields
  logic [SUBPASS_W-1:0] last_writer [PIXELS];
  logic [COUNT_W-1:0]   pending_writes [PIXELS];
  logic [COUNT_W-1:0]   pending_reads [PIXELS];
  logic [PIXELS-1:0]    reads_zero;
  logic [PIXELS-1:0]    writes_zero;
  logic [PIXELS-1:0]    flags;
  logic [PIXELS-1:0]    late;

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      last_writer[p]    = entry[p*ENTRY_W + ENTRY_LW_LSB +: SUBPASS_W];
      pending_writes[p] = entry[p*ENTRY_W + ENTRY_PW_LSB +: COUNT_W];
      pending_reads[p]  = entry[p*ENTRY_W + ENTRY_PC_LSB +: COUNT_W];
      reads_zero[p]     = (pending_reads[p] == '0);
      writes_zero[p]    = (pending_writes[p] == '0);
      flags[p]          = (last_writer[p] == subpass);
      late[p]           = (last_writer[p] != SUBPASS_NONE) && (last_writer[p] > subpass);
    end
  end

  // decisions
  logic parks;
  logic drops;
  logic writes;
  logic below_zero;
  logic late_read;

  assign parks      = raster && (|(mask & ~(reads_zero & writes_zero)));
  assign drops      = write && (|(mask & reads_zero));
  assign writes     = (raster && !parks) || replay || (write && !drops);
  assign below_zero = release_op && (|reads_zero);
  assign late_read  = read && (|late);

  // updated entry
  logic [COUNT_W:0]   claim_sum [PIXELS];
  logic [COUNT_W-1:0] reads_new [PIXELS];
  logic [COUNT_W-1:0] writes_new [PIXELS];
  logic [SUBPASS_W-1:0] writer_new [PIXELS];

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      claim_sum[p] = {1'b0, pending_reads[p]} + {1'b0, count};
      if (claim) begin
        reads_new[p] = claim_sum[p][COUNT_W] ? '1 : claim_sum[p][COUNT_W-1:0];
      end else if (release_op && !reads_zero[p]) begin
        reads_new[p] = pending_reads[p] - 1'b1;
      end else begin
        reads_new[p] = pending_reads[p];
      end

      if (raster && parks && mask[p]) begin
        writes_new[p] = pending_writes[p] + 1'b1;
      end else if (replay && mask[p] && !writes_zero[p]) begin
        writes_new[p] = pending_writes[p] - 1'b1;
      end else begin
        writes_new[p] = pending_writes[p];
      end

      writer_new[p] = (writes && mask[p]) ? subpass : last_writer[p];

      entry_new[p*ENTRY_W +: ENTRY_W] = {writer_new[p], writes_new[p], reads_new[p]};
    end
  end

  // scoreboard write-back
  logic sb_write;

  assign sb_write         = valid && (raster || replay || claim || write || release_op);
  assign sb_write_enable0 = sb_write && !att;
  assign sb_write_enable1 = sb_write && att;
  assign sb_write_addr    = word;
  assign sb_write_data    = entry_new;

  // state for the issue stage and the reports
  assign check_valid        = valid;
  assign check_raster_write = valid && raster;
  assign check_compute      = valid && (read || write || release_op);
  assign check_partial[0]   = valid && (raster || replay || write) && !(&mask) && !att;
  assign check_partial[1]   = valid && (raster || replay || write) && !(&mask) && att;
  assign check_holds_write  = valid && (raster || replay);
  assign check_subpass      = subpass;
  assign marker_passed      = valid && marker;
  assign claim_end_passed   = valid && claim_end;

  // pending queue
  logic [COUNT_W-1:0] copy_pair0;
  logic [COUNT_W-1:0] copy_pair1;

  assign copy_pair0 = (pending_reads[0] > pending_reads[1]) ? pending_reads[0] : pending_reads[1];
  assign copy_pair1 = (pending_reads[2] > pending_reads[3]) ? pending_reads[2] : pending_reads[3];

  assign park          = valid && parks;
  assign park_word     = word;
  assign park_att      = att;
  assign park_mask     = mask;
  assign park_copy     = (copy_pair0 > copy_pair1) ? copy_pair0 : copy_pair1;
  assign check_data    = data;
  assign release_valid = valid && release_op;

  // raster response
  assign rast_rsp_push   = valid && raster;
  assign rast_rsp_tag    = tag[TAG_W-1:0];
  assign rast_rsp_parked = parks;

  // colour store
  assign colour_enable  = valid && (read || writes);
  assign colour_write   = writes && (&mask);
  assign colour_partial = writes && !(&mask);
  assign colour_mask    = mask;

  // compute response
  assign cmp_rsp_valid = valid && (read || write || release_op);
  assign cmp_rsp_kind  = read ? LRSP_READ : (write ? LRSP_WRITE : LRSP_RELEASE);
  assign cmp_rsp_tag   = tag;
  assign cmp_rsp_flags = read ? flags : '0;
  assign cmp_rsp_err   = late_read || drops || below_zero;
  assign cmp_rsp_read  = read;

  // pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_below_zero <= 1'b0;
      err_no_claim   <= 1'b0;
      err_late_read  <= 1'b0;
      stat_raster    <= 1'b0;
      stat_compute   <= 1'b0;
    end else begin
      err_below_zero <= valid && below_zero;
      err_no_claim   <= valid && drops;
      err_late_read  <= valid && late_read;
      stat_raster    <= valid && raster;
      stat_compute   <= valid && (read || write);
    end
  end

endmodule
