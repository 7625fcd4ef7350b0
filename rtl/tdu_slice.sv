// One slice of the tile. It checks one quad access a cycle against its
// scoreboards (S0 issue, S1 check, S2 colour store, S3 response), parks
// conflicting raster writes in the pending queue and replays them, and carries
// one link across the slice through a registered feedthrough.
module tdu_slice
  import tdu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // test
  input  logic scan_en,
  input  logic mbist_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,

  // raster requests and responses
  input  logic rast_req_valid,
  output logic rast_req_ready,
  input  logic rast_req_end,
  input  logic [5:0] rast_req_word,
  input  logic rast_req_att,
  input  logic [3:0] rast_req_mask,
  input  logic [5:0] rast_req_subpass,
  input  logic [7:0] rast_req_tag,
  input  logic [255:0] rast_req_data,
  output logic rast_rsp_valid,
  input  logic rast_rsp_ready,
  output logic [7:0] rast_rsp_tag,
  output logic rast_rsp_parked,

  // compute accesses and releases
  input  logic cmp_req_valid,
  output logic cmp_req_ready,
  input  logic [1:0] cmp_req_kind,
  input  logic [5:0] cmp_req_word,
  input  logic cmp_req_att,
  input  logic [3:0] cmp_req_mask,
  input  logic [5:0] cmp_req_subpass,
  input  logic cmp_req_release,
  input  logic [9:0] cmp_req_tag,
  input  logic [255:0] cmp_req_data,
  output logic cmp_rsp_valid,
  input  logic cmp_rsp_ready,
  output logic [1:0] cmp_rsp_kind,
  output logic [9:0] cmp_rsp_tag,
  output logic [3:0] cmp_rsp_flags,
  output logic cmp_rsp_err,
  output logic [255:0] cmp_rsp_data,

  // scoreboard operations and reports
  input  logic sbop_cmd_valid,
  output logic sbop_cmd_ready,
  input  logic [1:0] sbop_cmd_kind,
  input  logic [3:0] sbop_cmd_bin,
  input  logic [4:0] sbop_cmd_count,
  input  logic [5:0] sbop_cmd_subpass,
  output logic [6:0] sbop_markers,
  output logic [6:0] sbop_claim_ends,
  output logic [6:0] sbop_retired,
  output logic sbop_idle,
  output logic sbop_clearing,
  output logic sbop_err_below_zero,
  output logic sbop_err_no_claim,
  output logic sbop_err_late_read,
  output logic sbop_stat_raster,
  output logic sbop_stat_compute,

  // link feedthrough
  input  logic ft_req_in_valid,
  output logic ft_req_in_ready,
  input  logic [1:0] ft_req_in_kind,
  input  logic [7:0] ft_req_in_quad,
  input  logic ft_req_in_att,
  input  logic [3:0] ft_req_in_mask,
  input  logic [5:0] ft_req_in_subpass,
  input  logic ft_req_in_release,
  input  logic [7:0] ft_req_in_tag,
  input  logic [6:0] ft_req_in_wg,
  input  logic [255:0] ft_req_in_data,
  output logic ft_req_out_valid,
  input  logic ft_req_out_ready,
  output logic [1:0] ft_req_out_kind,
  output logic [7:0] ft_req_out_quad,
  output logic ft_req_out_att,
  output logic [3:0] ft_req_out_mask,
  output logic [5:0] ft_req_out_subpass,
  output logic ft_req_out_release,
  output logic [7:0] ft_req_out_tag,
  output logic [6:0] ft_req_out_wg,
  output logic [255:0] ft_req_out_data,
  input  logic ft_rsp_in_valid,
  output logic ft_rsp_in_ready,
  input  logic [1:0] ft_rsp_in_kind,
  input  logic [7:0] ft_rsp_in_tag,
  input  logic [3:0] ft_rsp_in_flags,
  input  logic ft_rsp_in_err,
  input  logic [255:0] ft_rsp_in_data,
  output logic ft_rsp_out_valid,
  input  logic ft_rsp_out_ready,
  output logic [1:0] ft_rsp_out_kind,
  output logic [7:0] ft_rsp_out_tag,
  output logic [3:0] ft_rsp_out_flags,
  output logic ft_rsp_out_err,
  output logic [255:0] ft_rsp_out_data,

  // memory BIST
  input  logic bist_start,
  output logic [3:0] bist_done,
  output logic [3:0] bist_fail
);

  localparam int RAST_RSP_DEPTH = 3;
  localparam int CMP_RSP_DEPTH  = 4;
  localparam int RAST_IN_W  = 1 + WORD_W + 1 + PIXELS + SUBPASS_W + TAG_W + DATA_W;
  localparam int CMP_IN_W   = 2 + WORD_W + 1 + PIXELS + SUBPASS_W + 1 + CTAG_W + DATA_W;
  localparam int SBOP_IN_W  = 2 + BIN_W + COUNT_W + SUBPASS_W;
  localparam int RAST_RSP_W = TAG_W + 1;
  localparam int CMP_RSP_W  = 2 + CTAG_W + PIXELS + 1 + DATA_W;

  assign scan_out = '0;

  // clear and port enables
  logic clearing;
  logic clearing_next;
  logic clear_start;
  logic clear_write;
  logic [WORD_W-1:0] clear_addr;
  logic functional_next;

  assign functional_next = !clearing_next && !mbist_mode;

  // raster input register
  logic                 rast_valid;
  logic                 rast_taken;
  logic                 rast_end;
  logic [WORD_W-1:0]    rast_word;
  logic                 rast_att;
  logic [PIXELS-1:0]    rast_mask;
  logic [SUBPASS_W-1:0] rast_subpass;
  logic [TAG_W-1:0]     rast_tag;
  logic [DATA_W-1:0]    rast_data;

  tdu_slice_skid #(
    .WIDTH (RAST_IN_W)
  ) u_rast_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (functional_next),
    .in_valid    (rast_req_valid),
    .in_ready    (rast_req_ready),
    .in_data     ({rast_req_end, rast_req_word, rast_req_att, rast_req_mask, rast_req_subpass, rast_req_tag, rast_req_data}),
    .out_valid   (rast_valid),
    .out_ready   (rast_taken),
    .out_data    ({rast_end, rast_word, rast_att, rast_mask, rast_subpass, rast_tag, rast_data})
  );

  // compute input register
  logic                 cmp_valid;
  logic                 cmp_taken;
  logic [1:0]           cmp_kind;
  logic [WORD_W-1:0]    cmp_word;
  logic                 cmp_att;
  logic [PIXELS-1:0]    cmp_mask;
  logic [SUBPASS_W-1:0] cmp_subpass;
  logic                 cmp_release;
  logic [CTAG_W-1:0]    cmp_tag;
  logic [DATA_W-1:0]    cmp_data;

  tdu_slice_skid #(
    .WIDTH (CMP_IN_W)
  ) u_cmp_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (functional_next),
    .in_valid    (cmp_req_valid),
    .in_ready    (cmp_req_ready),
    .in_data     ({cmp_req_kind, cmp_req_word, cmp_req_att, cmp_req_mask, cmp_req_subpass, cmp_req_release, cmp_req_tag, cmp_req_data}),
    .out_valid   (cmp_valid),
    .out_ready   (cmp_taken),
    .out_data    ({cmp_kind, cmp_word, cmp_att, cmp_mask, cmp_subpass, cmp_release, cmp_tag, cmp_data})
  );

  // scoreboard operation input register and claim expander
  logic                 sbop_valid;
  logic                 sbop_pop;
  logic [1:0]           sbop_kind;
  logic [BIN_W-1:0]     sbop_bin;
  logic [COUNT_W-1:0]   sbop_count;
  logic [SUBPASS_W-1:0] sbop_subpass;

  tdu_slice_skid #(
    .WIDTH (SBOP_IN_W)
  ) u_sbop_in (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable_next (!clearing_next),
    .in_valid    (sbop_cmd_valid),
    .in_ready    (sbop_cmd_ready),
    .in_data     ({sbop_cmd_kind, sbop_cmd_bin, sbop_cmd_count, sbop_cmd_subpass}),
    .out_valid   (sbop_valid),
    .out_ready   (sbop_pop),
    .out_data    ({sbop_kind, sbop_bin, sbop_count, sbop_subpass})
  );

  logic              claim_valid;
  logic              claim_taken;
  logic              claim_end;
  logic [WORD_W-1:0] claim_word;
  logic              claim_att;
  logic              clear_request;

  tdu_slice_claim u_claim (
    .clk           (clk),
    .rst_n         (rst_n),
    .command_valid (sbop_valid),
    .command_kind  (sbop_kind),
    .command_bin   (sbop_bin),
    .command_pop   (sbop_pop),
    .slot_valid    (claim_valid),
    .slot_end      (claim_end),
    .slot_word     (claim_word),
    .slot_att      (claim_att),
    .slot_taken    (claim_taken),
    .clear_request (clear_request),
    .clear_start   (clear_start)
  );

  // pending queue
  logic                  replay_valid;
  logic                  replay_taken;
  logic [WORD_W-1:0]     replay_word;
  logic                  replay_att;
  logic [PIXELS-1:0]     replay_mask;
  logic [SUBPASS_W-1:0]  replay_subpass;
  logic [DATA_W-1:0]     replay_data;
  logic [$clog2(PQ_DEPTH+1)-1:0] queue_free;
  logic                  queue_empty;
  logic                  queue_holds_retire;

  logic                  park;
  logic [WORD_W-1:0]     park_word;
  logic                  park_att;
  logic [PIXELS-1:0]     park_mask;
  logic [COUNT_W-1:0]    park_copy;
  logic [DATA_W-1:0]     check_data;
  logic                  release_valid;
  logic [SUBPASS_W-1:0]  check_subpass;

  tdu_pending_queue #(
    .DEPTH (PQ_DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .insert         (park),
    .insert_word    (park_word),
    .insert_att     (park_att),
    .insert_mask    (park_mask),
    .insert_subpass (check_subpass),
    .insert_copy    (park_copy),
    .insert_data    (check_data),
    .release_valid  (release_valid),
    .release_word   (park_word),
    .release_att    (park_att),
    .replay_valid   (replay_valid),
    .replay_word    (replay_word),
    .replay_att     (replay_att),
    .replay_mask    (replay_mask),
    .replay_subpass (replay_subpass),
    .replay_data    (replay_data),
    .replay_take    (replay_taken),
    .free_count     (queue_free),
    .empty          (queue_empty),
    .retire_subpass (sbop_retired),
    .holds_retire   (queue_holds_retire)
  );

  // issue (S0)
  logic                 raster_hold;
  logic                 check_valid;
  logic                 check_raster_write;
  logic                 check_compute;
  logic [1:0]           check_partial;
  logic                 check_holds_write;
  logic                 colour_compute;
  logic                 colour_busy;
  logic [$clog2(RAST_RSP_DEPTH+1)-1:0] rast_rsp_count;
  logic [$clog2(CMP_RSP_DEPTH+1)-1:0]  cmp_rsp_count;

  logic                 sb_read_enable0;
  logic                 sb_read_enable1;
  logic [WORD_W-1:0]    sb_read_addr;

  logic                 op_valid;
  logic                 op_raster;
  logic                 op_marker;
  logic                 op_replay;
  logic                 op_claim;
  logic                 op_claim_end;
  logic                 op_read;
  logic                 op_write;
  logic                 op_release;
  logic [WORD_W-1:0]    op_word;
  logic                 op_att;
  logic [PIXELS-1:0]    op_mask;
  logic [SUBPASS_W-1:0] op_subpass;
  logic [COUNT_W-1:0]   op_count;
  logic [CTAG_W-1:0]    op_tag;
  logic [DATA_W-1:0]    op_data;

  tdu_slice_issue #(
    .RAST_RSP_DEPTH (RAST_RSP_DEPTH),
    .CMP_RSP_DEPTH  (CMP_RSP_DEPTH)
  ) u_issue (
    .clk                (clk),
    .rst_n              (rst_n),
    .rast_valid         (rast_valid),
    .rast_taken         (rast_taken),
    .rast_end           (rast_end),
    .rast_word          (rast_word),
    .rast_att           (rast_att),
    .rast_mask          (rast_mask),
    .rast_subpass       (rast_subpass),
    .rast_tag           (rast_tag),
    .rast_data          (rast_data),
    .cmp_valid          (cmp_valid),
    .cmp_taken          (cmp_taken),
    .cmp_kind           (cmp_kind),
    .cmp_word           (cmp_word),
    .cmp_att            (cmp_att),
    .cmp_mask           (cmp_mask),
    .cmp_subpass        (cmp_subpass),
    .cmp_release        (cmp_release),
    .cmp_tag            (cmp_tag),
    .cmp_data           (cmp_data),
    .claim_valid        (claim_valid),
    .claim_taken        (claim_taken),
    .claim_end          (claim_end),
    .claim_word         (claim_word),
    .claim_att          (claim_att),
    .claim_count        (sbop_count),
    .claim_subpass      (sbop_subpass),
    .replay_valid       (replay_valid),
    .replay_taken       (replay_taken),
    .replay_word        (replay_word),
    .replay_att         (replay_att),
    .replay_mask        (replay_mask),
    .replay_subpass     (replay_subpass),
    .replay_data        (replay_data),
    .clearing           (clearing),
    .raster_hold        (raster_hold),
    .queue_free         (queue_free),
    .check_raster_write (check_raster_write),
    .check_compute      (check_compute),
    .colour_compute     (colour_compute),
    .check_partial      (check_partial),
    .rast_rsp_count     (rast_rsp_count),
    .cmp_rsp_count      (cmp_rsp_count),
    .sb_read_enable0    (sb_read_enable0),
    .sb_read_enable1    (sb_read_enable1),
    .sb_read_addr       (sb_read_addr),
    .op_valid           (op_valid),
    .op_raster          (op_raster),
    .op_marker          (op_marker),
    .op_replay          (op_replay),
    .op_claim           (op_claim),
    .op_claim_end       (op_claim_end),
    .op_read            (op_read),
    .op_write           (op_write),
    .op_release         (op_release),
    .op_word            (op_word),
    .op_att             (op_att),
    .op_mask            (op_mask),
    .op_subpass         (op_subpass),
    .op_count           (op_count),
    .op_tag             (op_tag),
    .op_data            (op_data)
  );

  // check (S1)
  logic [SB_W-1:0]   sb_read_data0;
  logic [SB_W-1:0]   sb_read_data1;
  logic              check_write_enable0;
  logic              check_write_enable1;
  logic [WORD_W-1:0] check_write_addr;
  logic [SB_W-1:0]   check_write_data;
  logic              marker_passed;
  logic              claim_end_passed;

  logic              rast_rsp_push;
  logic [TAG_W-1:0]  rast_rsp_push_tag;
  logic              rast_rsp_push_parked;

  logic              access_enable;
  logic              access_write;
  logic              access_partial;
  logic [PIXELS-1:0] access_mask;

  logic              check_rsp_valid;
  logic [1:0]        check_rsp_kind;
  logic [CTAG_W-1:0] check_rsp_tag;
  logic [PIXELS-1:0] check_rsp_flags;
  logic              check_rsp_err;
  logic              check_rsp_read;

  tdu_slice_check u_check (
    .clk                (clk),
    .rst_n              (rst_n),
    .op_valid           (op_valid),
    .op_raster          (op_raster),
    .op_marker          (op_marker),
    .op_replay          (op_replay),
    .op_claim           (op_claim),
    .op_claim_end       (op_claim_end),
    .op_read            (op_read),
    .op_write           (op_write),
    .op_release         (op_release),
    .op_word            (op_word),
    .op_att             (op_att),
    .op_mask            (op_mask),
    .op_subpass         (op_subpass),
    .op_count           (op_count),
    .op_tag             (op_tag),
    .op_data            (op_data),
    .sb_read_data0      (sb_read_data0),
    .sb_read_data1      (sb_read_data1),
    .sb_write_enable0   (check_write_enable0),
    .sb_write_enable1   (check_write_enable1),
    .sb_write_addr      (check_write_addr),
    .sb_write_data      (check_write_data),
    .check_valid        (check_valid),
    .check_raster_write (check_raster_write),
    .check_compute      (check_compute),
    .check_partial      (check_partial),
    .check_holds_write  (check_holds_write),
    .check_subpass      (check_subpass),
    .marker_passed      (marker_passed),
    .claim_end_passed   (claim_end_passed),
    .park               (park),
    .park_word          (park_word),
    .park_att           (park_att),
    .park_mask          (park_mask),
    .park_copy          (park_copy),
    .check_data         (check_data),
    .release_valid      (release_valid),
    .rast_rsp_push      (rast_rsp_push),
    .rast_rsp_tag       (rast_rsp_push_tag),
    .rast_rsp_parked    (rast_rsp_push_parked),
    .colour_enable      (access_enable),
    .colour_write       (access_write),
    .colour_partial     (access_partial),
    .colour_mask        (access_mask),
    .cmp_rsp_valid      (check_rsp_valid),
    .cmp_rsp_kind       (check_rsp_kind),
    .cmp_rsp_tag        (check_rsp_tag),
    .cmp_rsp_flags      (check_rsp_flags),
    .cmp_rsp_err        (check_rsp_err),
    .cmp_rsp_read       (check_rsp_read),
    .err_below_zero     (sbop_err_below_zero),
    .err_no_claim       (sbop_err_no_claim),
    .err_late_read      (sbop_err_late_read),
    .stat_raster        (sbop_stat_raster),
    .stat_compute       (sbop_stat_compute)
  );

  // scoreboards, written by the check or the clear
  logic              sb_write_enable0;
  logic              sb_write_enable1;
  logic [WORD_W-1:0] sb_write_addr;
  logic [SB_W-1:0]   sb_write_data;

  assign sb_write_enable0 = clear_write || check_write_enable0;
  assign sb_write_enable1 = clear_write || check_write_enable1;
  assign sb_write_addr    = clearing ? clear_addr : check_write_addr;
  assign sb_write_data    = clearing ? {PIXELS{ENTRY_CLEAR}} : check_write_data;

  // BIST start, registered at the slice edge
  logic bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_start;
    end
  end

  tdu_rf_64x64 u_score0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .bist_start   (bist_start_q),
    .bist_done    (bist_done[2]),
    .bist_fail    (bist_fail[2]),
    .read_enable  (sb_read_enable0),
    .read_addr    (sb_read_addr),
    .read_data    (sb_read_data0),
    .write_enable (sb_write_enable0),
    .write_addr   (sb_write_addr),
    .write_data   (sb_write_data),
    .write_mask   ('1)
  );

  tdu_rf_64x64 u_score1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_mode   (mbist_mode),
    .bist_start   (bist_start_q),
    .bist_done    (bist_done[3]),
    .bist_fail    (bist_fail[3]),
    .read_enable  (sb_read_enable1),
    .read_addr    (sb_read_addr),
    .read_data    (sb_read_data1),
    .write_enable (sb_write_enable1),
    .write_addr   (sb_write_addr),
    .write_data   (sb_write_data),
    .write_mask   ('1)
  );

  // colour store path (S2, S3)
  logic              store_enable0;
  logic              store_write0;
  logic [WORD_W-1:0] store_addr0;
  logic [DATA_W-1:0] store_wdata0;
  logic [DATA_W-1:0] store_rdata0;
  logic              store_enable1;
  logic              store_write1;
  logic [WORD_W-1:0] store_addr1;
  logic [DATA_W-1:0] store_wdata1;
  logic [DATA_W-1:0] store_rdata1;

  logic              cmp_push;
  logic [1:0]        cmp_push_kind;
  logic [CTAG_W-1:0] cmp_push_tag;
  logic [PIXELS-1:0] cmp_push_flags;
  logic              cmp_push_err;
  logic [DATA_W-1:0] cmp_push_data;

  tdu_slice_colour u_colour_path (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .access_enable  (access_enable),
    .access_write   (access_write),
    .access_partial (access_partial),
    .access_att     (park_att),
    .access_word    (park_word),
    .access_mask    (access_mask),
    .access_data    (check_data),
    .rsp_valid      (check_rsp_valid),
    .rsp_kind       (check_rsp_kind),
    .rsp_tag        (check_rsp_tag),
    .rsp_flags      (check_rsp_flags),
    .rsp_err        (check_rsp_err),
    .rsp_read       (check_rsp_read),
    .store_enable0  (store_enable0),
    .store_write0   (store_write0),
    .store_addr0    (store_addr0),
    .store_wdata0   (store_wdata0),
    .store_rdata0   (store_rdata0),
    .store_enable1  (store_enable1),
    .store_write1   (store_write1),
    .store_addr1    (store_addr1),
    .store_wdata1   (store_wdata1),
    .store_rdata1   (store_rdata1),
    .stage_compute  (colour_compute),
    .stage_busy     (colour_busy),
    .cmp_push       (cmp_push),
    .cmp_kind       (cmp_push_kind),
    .cmp_tag        (cmp_push_tag),
    .cmp_flags      (cmp_push_flags),
    .cmp_err        (cmp_push_err),
    .cmp_data       (cmp_push_data)
  );

  tdu_sram_64x256 u_colour0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .bist_start (bist_start_q),
    .bist_done  (bist_done[0]),
    .bist_fail  (bist_fail[0]),
    .enable     (store_enable0),
    .write      (store_write0),
    .addr       (store_addr0),
    .wdata      (store_wdata0),
    .rdata      (store_rdata0)
  );

  tdu_sram_64x256 u_colour1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .bist_start (bist_start_q),
    .bist_done  (bist_done[1]),
    .bist_fail  (bist_fail[1]),
    .enable     (store_enable1),
    .write      (store_write1),
    .addr       (store_addr1),
    .wdata      (store_wdata1),
    .rdata      (store_rdata1)
  );

  // response queues
  tdu_slice_response_queue #(
    .WIDTH (RAST_RSP_W),
    .DEPTH (RAST_RSP_DEPTH)
  ) u_rast_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rast_rsp_push),
    .push_data ({rast_rsp_push_tag, rast_rsp_push_parked}),
    .out_valid (rast_rsp_valid),
    .out_ready (rast_rsp_ready),
    .out_data  ({rast_rsp_tag, rast_rsp_parked}),
    .count     (rast_rsp_count)
  );

  tdu_slice_response_queue #(
    .WIDTH (CMP_RSP_W),
    .DEPTH (CMP_RSP_DEPTH)
  ) u_cmp_rsp (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (cmp_push),
    .push_data ({cmp_push_kind, cmp_push_tag, cmp_push_flags, cmp_push_err, cmp_push_data}),
    .out_valid (cmp_rsp_valid),
    .out_ready (cmp_rsp_ready),
    .out_data  ({cmp_rsp_kind, cmp_rsp_tag, cmp_rsp_flags, cmp_rsp_err, cmp_rsp_data}),
    .count     (cmp_rsp_count)
  );

  // clear
  logic busy_but_sbop;
  logic busy;

  assign busy_but_sbop = rast_valid
                      || cmp_valid
                      || (rast_req_valid && rast_req_ready)
                      || (cmp_req_valid && cmp_req_ready)
                      || check_valid
                      || colour_busy
                      || (rast_rsp_count != '0)
                      || (cmp_rsp_count != '0)
                      || !queue_empty;

  assign busy = busy_but_sbop || sbop_valid || (sbop_cmd_valid && sbop_cmd_ready);

  assign clear_start = clear_request && !busy_but_sbop && !clearing;

  tdu_slice_clear u_clear (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (clear_start),
    .clearing      (clearing),
    .clearing_next (clearing_next),
    .write_enable  (clear_write),
    .write_addr    (clear_addr)
  );

  assign sbop_clearing = clearing;

  // reports
  tdu_slice_report u_report (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear_start        (clear_start),
    .marker_passed      (marker_passed),
    .claim_end_passed   (claim_end_passed),
    .check_holds_write  (check_holds_write),
    .check_subpass      (check_subpass),
    .queue_holds_retire (queue_holds_retire),
    .busy               (busy),
    .markers            (sbop_markers),
    .claim_ends         (sbop_claim_ends),
    .retired            (sbop_retired),
    .raster_hold        (raster_hold),
    .idle               (sbop_idle)
  );

  // link feedthrough
  tdu_feedthrough u_feedthrough (
    .clk                 (clk),
    .rst_n               (rst_n),
    .request_enable_next (functional_next),
    .req_in_valid        (ft_req_in_valid),
    .req_in_ready        (ft_req_in_ready),
    .req_in_kind         (ft_req_in_kind),
    .req_in_quad         (ft_req_in_quad),
    .req_in_att          (ft_req_in_att),
    .req_in_mask         (ft_req_in_mask),
    .req_in_subpass      (ft_req_in_subpass),
    .req_in_release      (ft_req_in_release),
    .req_in_tag          (ft_req_in_tag),
    .req_in_wg           (ft_req_in_wg),
    .req_in_data         (ft_req_in_data),
    .req_out_valid       (ft_req_out_valid),
    .req_out_ready       (ft_req_out_ready),
    .req_out_kind        (ft_req_out_kind),
    .req_out_quad        (ft_req_out_quad),
    .req_out_att         (ft_req_out_att),
    .req_out_mask        (ft_req_out_mask),
    .req_out_subpass     (ft_req_out_subpass),
    .req_out_release     (ft_req_out_release),
    .req_out_tag         (ft_req_out_tag),
    .req_out_wg          (ft_req_out_wg),
    .req_out_data        (ft_req_out_data),
    .rsp_in_valid        (ft_rsp_in_valid),
    .rsp_in_ready        (ft_rsp_in_ready),
    .rsp_in_kind         (ft_rsp_in_kind),
    .rsp_in_tag          (ft_rsp_in_tag),
    .rsp_in_flags        (ft_rsp_in_flags),
    .rsp_in_err          (ft_rsp_in_err),
    .rsp_in_data         (ft_rsp_in_data),
    .rsp_out_valid       (ft_rsp_out_valid),
    .rsp_out_ready       (ft_rsp_out_ready),
    .rsp_out_kind        (ft_rsp_out_kind),
    .rsp_out_tag         (ft_rsp_out_tag),
    .rsp_out_flags       (ft_rsp_out_flags),
    .rsp_out_err         (ft_rsp_out_err),
    .rsp_out_data        (ft_rsp_out_data)
  );

endmodule
