// Marooner-TDU top: spine logic around the four slices. The raster port, the
// crossbar, the dispatcher with its descriptor memory, the BIST controller and
// the register ring node sit in the spine. Each link reaches the spine through
// the feedthrough of the slice on its edge.
module tdu_top
  import tdu_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  // test controls
  input  logic scan_en,
  input  logic scan_mode,
  input  logic mbist_mode,
  input  logic [SCAN_W-1:0] scan_in,
  output logic [SCAN_W-1:0] scan_out,

  // raster port
  input  logic rast_req_valid,
  output logic rast_req_ready,
  input  logic [1:0] rast_req_kind,
  input  logic [7:0] rast_req_quad,
  input  logic rast_req_att,
  input  logic [3:0] rast_req_mask,
  input  logic [5:0] rast_req_subpass,
  input  logic [7:0] rast_req_tag,
  input  logic [255:0] rast_req_data,
  output logic rast_rsp_valid,
  input  logic rast_rsp_ready,
  output logic [7:0] rast_rsp_tag,
  output logic rast_rsp_parked,
  output logic rast_rsp_err,

  // link 0
  input  logic link0_req_valid,
  output logic link0_req_ready,
  input  logic [1:0] link0_req_kind,
  input  logic [7:0] link0_req_quad,
  input  logic link0_req_att,
  input  logic [3:0] link0_req_mask,
  input  logic [5:0] link0_req_subpass,
  input  logic link0_req_release,
  input  logic [7:0] link0_req_tag,
  input  logic [6:0] link0_req_wg,
  input  logic [255:0] link0_req_data,
  output logic link0_rsp_valid,
  input  logic link0_rsp_ready,
  output logic [1:0] link0_rsp_kind,
  output logic [7:0] link0_rsp_tag,
  output logic [3:0] link0_rsp_flags,
  output logic link0_rsp_err,
  output logic [255:0] link0_rsp_data,
  // link 1
  input  logic link1_req_valid,
  output logic link1_req_ready,
  input  logic [1:0] link1_req_kind,
  input  logic [7:0] link1_req_quad,
  input  logic link1_req_att,
  input  logic [3:0] link1_req_mask,
  input  logic [5:0] link1_req_subpass,
  input  logic link1_req_release,
  input  logic [7:0] link1_req_tag,
  input  logic [6:0] link1_req_wg,
  input  logic [255:0] link1_req_data,
  output logic link1_rsp_valid,
  input  logic link1_rsp_ready,
  output logic [1:0] link1_rsp_kind,
  output logic [7:0] link1_rsp_tag,
  output logic [3:0] link1_rsp_flags,
  output logic link1_rsp_err,
  output logic [255:0] link1_rsp_data,
  // link 2
  input  logic link2_req_valid,
  output logic link2_req_ready,
  input  logic [1:0] link2_req_kind,
  input  logic [7:0] link2_req_quad,
  input  logic link2_req_att,
  input  logic [3:0] link2_req_mask,
  input  logic [5:0] link2_req_subpass,
  input  logic link2_req_release,
  input  logic [7:0] link2_req_tag,
  input  logic [6:0] link2_req_wg,
  input  logic [255:0] link2_req_data,
  output logic link2_rsp_valid,
  input  logic link2_rsp_ready,
  output logic [1:0] link2_rsp_kind,
  output logic [7:0] link2_rsp_tag,
  output logic [3:0] link2_rsp_flags,
  output logic link2_rsp_err,
  output logic [255:0] link2_rsp_data,
  // link 3
  input  logic link3_req_valid,
  output logic link3_req_ready,
  input  logic [1:0] link3_req_kind,
  input  logic [7:0] link3_req_quad,
  input  logic link3_req_att,
  input  logic [3:0] link3_req_mask,
  input  logic [5:0] link3_req_subpass,
  input  logic link3_req_release,
  input  logic [7:0] link3_req_tag,
  input  logic [6:0] link3_req_wg,
  input  logic [255:0] link3_req_data,
  output logic link3_rsp_valid,
  input  logic link3_rsp_ready,
  output logic [1:0] link3_rsp_kind,
  output logic [7:0] link3_rsp_tag,
  output logic [3:0] link3_rsp_flags,
  output logic link3_rsp_err,
  output logic [255:0] link3_rsp_data,

  // dispatch port
  input  logic disp_cmd_valid,
  output logic disp_cmd_ready,
  input  logic [1:0] disp_cmd_kind,
  input  logic [63:0] disp_cmd_data,
  output logic disp_evt_valid,
  input  logic disp_evt_ready,
  output logic [1:0] disp_evt_kind,
  output logic [5:0] disp_evt_subpass,
  output logic [6:0] disp_evt_wg,

  // register ring
  input  logic [3:0] ring_in_node_id,
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic ring_in_rsp,
  input  logic ring_in_write,
  input  logic ring_in_err,
  input  logic [3:0] ring_in_node,
  input  logic [7:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic ring_out_rsp,
  output logic ring_out_write,
  output logic ring_out_err,
  output logic [3:0] ring_out_node,
  output logic [7:0] ring_out_addr,
  output logic [31:0] ring_out_data
);

  localparam int XBAR_QUEUE_DEPTH  = 2;
  localparam int CLAIM_QUEUE_DEPTH = 17;

  // core reset, distributed from one register so every slice leaves reset in
  // the same cycle
  logic rst_sync_n;
  logic core_rst_n;

  tdu_reset_sync u_reset_sync (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .rst_pin_n  (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_sync_n;
  end

  // ring reset
  logic ring_core_rst_n;

  tdu_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .scan_mode  (scan_mode),
    .rst_pin_n  (ring_rst_n),
    .rst_sync_n (ring_core_rst_n)
  );

  // raster requests and responses, by slice
  logic [3:0]                rast_valid;
  logic [3:0]                rast_ready;
  logic                      rast_end;
  logic [WORD_W-1:0]         rast_word;
  logic                      rast_att;
  logic [PIXELS-1:0]         rast_mask;
  logic [SUBPASS_W-1:0]      rast_subpass;
  logic [TAG_W-1:0]          rast_tag;
  logic [DATA_W-1:0]         rast_data;
  logic [3:0]                rast_rsp_valid_s;
  logic [3:0]                rast_rsp_ready_s;
  logic [3:0][TAG_W-1:0]     rast_rsp_tag_s;
  logic [3:0]                rast_rsp_parked_s;

  // compute requests and responses, by slice
  logic [3:0]                cmp_req_valid;
  logic [3:0]                cmp_req_ready;
  logic [3:0][1:0]           cmp_req_kind;
  logic [3:0][WORD_W-1:0]    cmp_req_word;
  logic [3:0]                cmp_req_att;
  logic [3:0][PIXELS-1:0]    cmp_req_mask;
  logic [3:0][SUBPASS_W-1:0] cmp_req_subpass;
  logic [3:0]                cmp_req_release;
  logic [3:0][CTAG_W-1:0]    cmp_req_tag;
  logic [3:0][DATA_W-1:0]    cmp_req_data;
  logic [3:0]                cmp_rsp_valid;
  logic [3:0]                cmp_rsp_ready;
  logic [3:0][1:0]           cmp_rsp_kind;
  logic [3:0][CTAG_W-1:0]    cmp_rsp_tag;
  logic [3:0][PIXELS-1:0]    cmp_rsp_flags;
  logic [3:0]                cmp_rsp_err;
  logic [3:0][DATA_W-1:0]    cmp_rsp_data;

  // scoreboard operations and slice status, by slice
  logic [3:0]                sbop_valid;
  logic [3:0]                sbop_ready;
  logic [1:0]                sbop_kind;
  logic [BIN_W-1:0]          sbop_bin;
  logic [COUNT_W-1:0]        sbop_count;
  logic [SUBPASS_W-1:0]      sbop_subpass;
  logic [3:0][MARK_W-1:0]    slice_markers;
  logic [3:0][MARK_W-1:0]    slice_retired;
  logic [3:0]                slice_idle;
  logic [3:0]                slice_clearing;
  logic [3:0]                slice_err_below_zero;
  logic [3:0]                slice_err_no_claim;
  logic [3:0]                slice_err_late_read;
  logic [3:0]                slice_stat_raster;
  logic [3:0]                slice_stat_compute;

  // link requests and responses between feedthroughs and crossbar, by link
  logic [3:0]                xbar_req_valid;
  logic [3:0]                xbar_req_ready;
  logic [3:0][1:0]           xbar_req_kind;
  logic [3:0][QUAD_W-1:0]    xbar_req_quad;
  logic [3:0]                xbar_req_att;
  logic [3:0][PIXELS-1:0]    xbar_req_mask;
  logic [3:0][SUBPASS_W-1:0] xbar_req_subpass;
  logic [3:0]                xbar_req_release;
  logic [3:0][TAG_W-1:0]     xbar_req_tag;
  logic [3:0][WG_W-1:0]      xbar_req_wg;
  logic [3:0][DATA_W-1:0]    xbar_req_data;
  logic [3:0]                xbar_rsp_valid;
  logic [3:0]                xbar_rsp_ready;
  logic [3:0][1:0]           xbar_rsp_kind;
  logic [3:0][TAG_W-1:0]     xbar_rsp_tag;
  logic [3:0][PIXELS-1:0]    xbar_rsp_flags;
  logic [3:0]                xbar_rsp_err;
  logic [3:0][DATA_W-1:0]    xbar_rsp_data;

  // BIST, by slice
  logic [3:0]                slice_bist_start;
  logic [3:0][3:0]           slice_bist_done;
  logic [3:0][3:0]           slice_bist_fail;

  // slice 0, north-west, carries link 0 from the west edge
  tdu_slice u_slice0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .scan_in             (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .rast_req_valid      (rast_valid[0]),
    .rast_req_ready      (rast_ready[0]),
    .rast_req_end        (rast_end),
    .rast_req_word       (rast_word),
    .rast_req_att        (rast_att),
    .rast_req_mask       (rast_mask),
    .rast_req_subpass    (rast_subpass),
    .rast_req_tag        (rast_tag),
    .rast_req_data       (rast_data),
    .rast_rsp_valid      (rast_rsp_valid_s[0]),
    .rast_rsp_ready      (rast_rsp_ready_s[0]),
    .rast_rsp_tag        (rast_rsp_tag_s[0]),
    .rast_rsp_parked     (rast_rsp_parked_s[0]),
    .cmp_req_valid       (cmp_req_valid[0]),
    .cmp_req_ready       (cmp_req_ready[0]),
    .cmp_req_kind        (cmp_req_kind[0]),
    .cmp_req_word        (cmp_req_word[0]),
    .cmp_req_att         (cmp_req_att[0]),
    .cmp_req_mask        (cmp_req_mask[0]),
    .cmp_req_subpass     (cmp_req_subpass[0]),
    .cmp_req_release     (cmp_req_release[0]),
    .cmp_req_tag         (cmp_req_tag[0]),
    .cmp_req_data        (cmp_req_data[0]),
    .cmp_rsp_valid       (cmp_rsp_valid[0]),
    .cmp_rsp_ready       (cmp_rsp_ready[0]),
    .cmp_rsp_kind        (cmp_rsp_kind[0]),
    .cmp_rsp_tag         (cmp_rsp_tag[0]),
    .cmp_rsp_flags       (cmp_rsp_flags[0]),
    .cmp_rsp_err         (cmp_rsp_err[0]),
    .cmp_rsp_data        (cmp_rsp_data[0]),
    .sbop_cmd_valid      (sbop_valid[0]),
    .sbop_cmd_ready      (sbop_ready[0]),
    .sbop_cmd_kind       (sbop_kind),
    .sbop_cmd_bin        (sbop_bin),
    .sbop_cmd_count      (sbop_count),
    .sbop_cmd_subpass    (sbop_subpass),
    .sbop_markers        (slice_markers[0]),
    .sbop_claim_ends     (),
    .sbop_retired        (slice_retired[0]),
    .sbop_idle           (slice_idle[0]),
    .sbop_clearing       (slice_clearing[0]),
    .sbop_err_below_zero (slice_err_below_zero[0]),
    .sbop_err_no_claim   (slice_err_no_claim[0]),
    .sbop_err_late_read  (slice_err_late_read[0]),
    .sbop_stat_raster    (slice_stat_raster[0]),
    .sbop_stat_compute   (slice_stat_compute[0]),
    .ft_req_in_valid     (link0_req_valid),
    .ft_req_in_ready     (link0_req_ready),
    .ft_req_in_kind      (link0_req_kind),
    .ft_req_in_quad      (link0_req_quad),
    .ft_req_in_att       (link0_req_att),
    .ft_req_in_mask      (link0_req_mask),
    .ft_req_in_subpass   (link0_req_subpass),
    .ft_req_in_release   (link0_req_release),
    .ft_req_in_tag       (link0_req_tag),
    .ft_req_in_wg        (link0_req_wg),
    .ft_req_in_data      (link0_req_data),
    .ft_req_out_valid    (xbar_req_valid[0]),
    .ft_req_out_ready    (xbar_req_ready[0]),
    .ft_req_out_kind     (xbar_req_kind[0]),
    .ft_req_out_quad     (xbar_req_quad[0]),
    .ft_req_out_att      (xbar_req_att[0]),
    .ft_req_out_mask     (xbar_req_mask[0]),
    .ft_req_out_subpass  (xbar_req_subpass[0]),
    .ft_req_out_release  (xbar_req_release[0]),
    .ft_req_out_tag      (xbar_req_tag[0]),
    .ft_req_out_wg       (xbar_req_wg[0]),
    .ft_req_out_data     (xbar_req_data[0]),
    .ft_rsp_in_valid     (xbar_rsp_valid[0]),
    .ft_rsp_in_ready     (xbar_rsp_ready[0]),
    .ft_rsp_in_kind      (xbar_rsp_kind[0]),
    .ft_rsp_in_tag       (xbar_rsp_tag[0]),
    .ft_rsp_in_flags     (xbar_rsp_flags[0]),
    .ft_rsp_in_err       (xbar_rsp_err[0]),
    .ft_rsp_in_data      (xbar_rsp_data[0]),
    .ft_rsp_out_valid    (link0_rsp_valid),
    .ft_rsp_out_ready    (link0_rsp_ready),
    .ft_rsp_out_kind     (link0_rsp_kind),
    .ft_rsp_out_tag      (link0_rsp_tag),
    .ft_rsp_out_flags    (link0_rsp_flags),
    .ft_rsp_out_err      (link0_rsp_err),
    .ft_rsp_out_data     (link0_rsp_data),
    .bist_start          (slice_bist_start[0]),
    .bist_done           (slice_bist_done[0]),
    .bist_fail           (slice_bist_fail[0])
  );

  // slice 1, north-east, carries link 2 from the east edge
  tdu_slice u_slice1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .scan_in             (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .rast_req_valid      (rast_valid[1]),
    .rast_req_ready      (rast_ready[1]),
    .rast_req_end        (rast_end),
    .rast_req_word       (rast_word),
    .rast_req_att        (rast_att),
    .rast_req_mask       (rast_mask),
    .rast_req_subpass    (rast_subpass),
    .rast_req_tag        (rast_tag),
    .rast_req_data       (rast_data),
    .rast_rsp_valid      (rast_rsp_valid_s[1]),
    .rast_rsp_ready      (rast_rsp_ready_s[1]),
    .rast_rsp_tag        (rast_rsp_tag_s[1]),
    .rast_rsp_parked     (rast_rsp_parked_s[1]),
    .cmp_req_valid       (cmp_req_valid[1]),
    .cmp_req_ready       (cmp_req_ready[1]),
    .cmp_req_kind        (cmp_req_kind[1]),
    .cmp_req_word        (cmp_req_word[1]),
    .cmp_req_att         (cmp_req_att[1]),
    .cmp_req_mask        (cmp_req_mask[1]),
    .cmp_req_subpass     (cmp_req_subpass[1]),
    .cmp_req_release     (cmp_req_release[1]),
    .cmp_req_tag         (cmp_req_tag[1]),
    .cmp_req_data        (cmp_req_data[1]),
    .cmp_rsp_valid       (cmp_rsp_valid[1]),
    .cmp_rsp_ready       (cmp_rsp_ready[1]),
    .cmp_rsp_kind        (cmp_rsp_kind[1]),
    .cmp_rsp_tag         (cmp_rsp_tag[1]),
    .cmp_rsp_flags       (cmp_rsp_flags[1]),
    .cmp_rsp_err         (cmp_rsp_err[1]),
    .cmp_rsp_data        (cmp_rsp_data[1]),
    .sbop_cmd_valid      (sbop_valid[1]),
    .sbop_cmd_ready      (sbop_ready[1]),
    .sbop_cmd_kind       (sbop_kind),
    .sbop_cmd_bin        (sbop_bin),
    .sbop_cmd_count      (sbop_count),
    .sbop_cmd_subpass    (sbop_subpass),
    .sbop_markers        (slice_markers[1]),
    .sbop_claim_ends     (),
    .sbop_retired        (slice_retired[1]),
    .sbop_idle           (slice_idle[1]),
    .sbop_clearing       (slice_clearing[1]),
    .sbop_err_below_zero (slice_err_below_zero[1]),
    .sbop_err_no_claim   (slice_err_no_claim[1]),
    .sbop_err_late_read  (slice_err_late_read[1]),
    .sbop_stat_raster    (slice_stat_raster[1]),
    .sbop_stat_compute   (slice_stat_compute[1]),
    .ft_req_in_valid     (link2_req_valid),
    .ft_req_in_ready     (link2_req_ready),
    .ft_req_in_kind      (link2_req_kind),
    .ft_req_in_quad      (link2_req_quad),
    .ft_req_in_att       (link2_req_att),
    .ft_req_in_mask      (link2_req_mask),
    .ft_req_in_subpass   (link2_req_subpass),
    .ft_req_in_release   (link2_req_release),
    .ft_req_in_tag       (link2_req_tag),
    .ft_req_in_wg        (link2_req_wg),
    .ft_req_in_data      (link2_req_data),
    .ft_req_out_valid    (xbar_req_valid[2]),
    .ft_req_out_ready    (xbar_req_ready[2]),
    .ft_req_out_kind     (xbar_req_kind[2]),
    .ft_req_out_quad     (xbar_req_quad[2]),
    .ft_req_out_att      (xbar_req_att[2]),
    .ft_req_out_mask     (xbar_req_mask[2]),
    .ft_req_out_subpass  (xbar_req_subpass[2]),
    .ft_req_out_release  (xbar_req_release[2]),
    .ft_req_out_tag      (xbar_req_tag[2]),
    .ft_req_out_wg       (xbar_req_wg[2]),
    .ft_req_out_data     (xbar_req_data[2]),
    .ft_rsp_in_valid     (xbar_rsp_valid[2]),
    .ft_rsp_in_ready     (xbar_rsp_ready[2]),
    .ft_rsp_in_kind      (xbar_rsp_kind[2]),
    .ft_rsp_in_tag       (xbar_rsp_tag[2]),
    .ft_rsp_in_flags     (xbar_rsp_flags[2]),
    .ft_rsp_in_err       (xbar_rsp_err[2]),
    .ft_rsp_in_data      (xbar_rsp_data[2]),
    .ft_rsp_out_valid    (link2_rsp_valid),
    .ft_rsp_out_ready    (link2_rsp_ready),
    .ft_rsp_out_kind     (link2_rsp_kind),
    .ft_rsp_out_tag      (link2_rsp_tag),
    .ft_rsp_out_flags    (link2_rsp_flags),
    .ft_rsp_out_err      (link2_rsp_err),
    .ft_rsp_out_data     (link2_rsp_data),
    .bist_start          (slice_bist_start[1]),
    .bist_done           (slice_bist_done[1]),
    .bist_fail           (slice_bist_fail[1])
  );

  // slice 2, south-west, carries link 1 from the west edge
  tdu_slice u_slice2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .scan_in             (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .rast_req_valid      (rast_valid[2]),
    .rast_req_ready      (rast_ready[2]),
    .rast_req_end        (rast_end),
    .rast_req_word       (rast_word),
    .rast_req_att        (rast_att),
    .rast_req_mask       (rast_mask),
    .rast_req_subpass    (rast_subpass),
    .rast_req_tag        (rast_tag),
    .rast_req_data       (rast_data),
    .rast_rsp_valid      (rast_rsp_valid_s[2]),
    .rast_rsp_ready      (rast_rsp_ready_s[2]),
    .rast_rsp_tag        (rast_rsp_tag_s[2]),
    .rast_rsp_parked     (rast_rsp_parked_s[2]),
    .cmp_req_valid       (cmp_req_valid[2]),
    .cmp_req_ready       (cmp_req_ready[2]),
    .cmp_req_kind        (cmp_req_kind[2]),
    .cmp_req_word        (cmp_req_word[2]),
    .cmp_req_att         (cmp_req_att[2]),
    .cmp_req_mask        (cmp_req_mask[2]),
    .cmp_req_subpass     (cmp_req_subpass[2]),
    .cmp_req_release     (cmp_req_release[2]),
    .cmp_req_tag         (cmp_req_tag[2]),
    .cmp_req_data        (cmp_req_data[2]),
    .cmp_rsp_valid       (cmp_rsp_valid[2]),
    .cmp_rsp_ready       (cmp_rsp_ready[2]),
    .cmp_rsp_kind        (cmp_rsp_kind[2]),
    .cmp_rsp_tag         (cmp_rsp_tag[2]),
    .cmp_rsp_flags       (cmp_rsp_flags[2]),
    .cmp_rsp_err         (cmp_rsp_err[2]),
    .cmp_rsp_data        (cmp_rsp_data[2]),
    .sbop_cmd_valid      (sbop_valid[2]),
    .sbop_cmd_ready      (sbop_ready[2]),
    .sbop_cmd_kind       (sbop_kind),
    .sbop_cmd_bin        (sbop_bin),
    .sbop_cmd_count      (sbop_count),
    .sbop_cmd_subpass    (sbop_subpass),
    .sbop_markers        (slice_markers[2]),
    .sbop_claim_ends     (),
    .sbop_retired        (slice_retired[2]),
    .sbop_idle           (slice_idle[2]),
    .sbop_clearing       (slice_clearing[2]),
    .sbop_err_below_zero (slice_err_below_zero[2]),
    .sbop_err_no_claim   (slice_err_no_claim[2]),
    .sbop_err_late_read  (slice_err_late_read[2]),
    .sbop_stat_raster    (slice_stat_raster[2]),
    .sbop_stat_compute   (slice_stat_compute[2]),
    .ft_req_in_valid     (link1_req_valid),
    .ft_req_in_ready     (link1_req_ready),
    .ft_req_in_kind      (link1_req_kind),
    .ft_req_in_quad      (link1_req_quad),
    .ft_req_in_att       (link1_req_att),
    .ft_req_in_mask      (link1_req_mask),
    .ft_req_in_subpass   (link1_req_subpass),
    .ft_req_in_release   (link1_req_release),
    .ft_req_in_tag       (link1_req_tag),
    .ft_req_in_wg        (link1_req_wg),
    .ft_req_in_data      (link1_req_data),
    .ft_req_out_valid    (xbar_req_valid[1]),
    .ft_req_out_ready    (xbar_req_ready[1]),
    .ft_req_out_kind     (xbar_req_kind[1]),
    .ft_req_out_quad     (xbar_req_quad[1]),
    .ft_req_out_att      (xbar_req_att[1]),
    .ft_req_out_mask     (xbar_req_mask[1]),
    .ft_req_out_subpass  (xbar_req_subpass[1]),
    .ft_req_out_release  (xbar_req_release[1]),
    .ft_req_out_tag      (xbar_req_tag[1]),
    .ft_req_out_wg       (xbar_req_wg[1]),
    .ft_req_out_data     (xbar_req_data[1]),
    .ft_rsp_in_valid     (xbar_rsp_valid[1]),
    .ft_rsp_in_ready     (xbar_rsp_ready[1]),
    .ft_rsp_in_kind      (xbar_rsp_kind[1]),
    .ft_rsp_in_tag       (xbar_rsp_tag[1]),
    .ft_rsp_in_flags     (xbar_rsp_flags[1]),
    .ft_rsp_in_err       (xbar_rsp_err[1]),
    .ft_rsp_in_data      (xbar_rsp_data[1]),
    .ft_rsp_out_valid    (link1_rsp_valid),
    .ft_rsp_out_ready    (link1_rsp_ready),
    .ft_rsp_out_kind     (link1_rsp_kind),
    .ft_rsp_out_tag      (link1_rsp_tag),
    .ft_rsp_out_flags    (link1_rsp_flags),
    .ft_rsp_out_err      (link1_rsp_err),
    .ft_rsp_out_data     (link1_rsp_data),
    .bist_start          (slice_bist_start[2]),
    .bist_done           (slice_bist_done[2]),
    .bist_fail           (slice_bist_fail[2])
  );

  // slice 3, south-east, carries link 3 from the east edge
  tdu_slice u_slice3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .scan_in             (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out            (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .rast_req_valid      (rast_valid[3]),
    .rast_req_ready      (rast_ready[3]),
    .rast_req_end        (rast_end),
    .rast_req_word       (rast_word),
    .rast_req_att        (rast_att),
    .rast_req_mask       (rast_mask),
    .rast_req_subpass    (rast_subpass),
    .rast_req_tag        (rast_tag),
    .rast_req_data       (rast_data),
    .rast_rsp_valid      (rast_rsp_valid_s[3]),
    .rast_rsp_ready      (rast_rsp_ready_s[3]),
    .rast_rsp_tag        (rast_rsp_tag_s[3]),
    .rast_rsp_parked     (rast_rsp_parked_s[3]),
    .cmp_req_valid       (cmp_req_valid[3]),
    .cmp_req_ready       (cmp_req_ready[3]),
    .cmp_req_kind        (cmp_req_kind[3]),
    .cmp_req_word        (cmp_req_word[3]),
    .cmp_req_att         (cmp_req_att[3]),
    .cmp_req_mask        (cmp_req_mask[3]),
    .cmp_req_subpass     (cmp_req_subpass[3]),
    .cmp_req_release     (cmp_req_release[3]),
    .cmp_req_tag         (cmp_req_tag[3]),
    .cmp_req_data        (cmp_req_data[3]),
    .cmp_rsp_valid       (cmp_rsp_valid[3]),
    .cmp_rsp_ready       (cmp_rsp_ready[3]),
    .cmp_rsp_kind        (cmp_rsp_kind[3]),
    .cmp_rsp_tag         (cmp_rsp_tag[3]),
    .cmp_rsp_flags       (cmp_rsp_flags[3]),
    .cmp_rsp_err         (cmp_rsp_err[3]),
    .cmp_rsp_data        (cmp_rsp_data[3]),
    .sbop_cmd_valid      (sbop_valid[3]),
    .sbop_cmd_ready      (sbop_ready[3]),
    .sbop_cmd_kind       (sbop_kind),
    .sbop_cmd_bin        (sbop_bin),
    .sbop_cmd_count      (sbop_count),
    .sbop_cmd_subpass    (sbop_subpass),
    .sbop_markers        (slice_markers[3]),
    .sbop_claim_ends     (),
    .sbop_retired        (slice_retired[3]),
    .sbop_idle           (slice_idle[3]),
    .sbop_clearing       (slice_clearing[3]),
    .sbop_err_below_zero (slice_err_below_zero[3]),
    .sbop_err_no_claim   (slice_err_no_claim[3]),
    .sbop_err_late_read  (slice_err_late_read[3]),
    .sbop_stat_raster    (slice_stat_raster[3]),
    .sbop_stat_compute   (slice_stat_compute[3]),
    .ft_req_in_valid     (link3_req_valid),
    .ft_req_in_ready     (link3_req_ready),
    .ft_req_in_kind      (link3_req_kind),
    .ft_req_in_quad      (link3_req_quad),
    .ft_req_in_att       (link3_req_att),
    .ft_req_in_mask      (link3_req_mask),
    .ft_req_in_subpass   (link3_req_subpass),
    .ft_req_in_release   (link3_req_release),
    .ft_req_in_tag       (link3_req_tag),
    .ft_req_in_wg        (link3_req_wg),
    .ft_req_in_data      (link3_req_data),
    .ft_req_out_valid    (xbar_req_valid[3]),
    .ft_req_out_ready    (xbar_req_ready[3]),
    .ft_req_out_kind     (xbar_req_kind[3]),
    .ft_req_out_quad     (xbar_req_quad[3]),
    .ft_req_out_att      (xbar_req_att[3]),
    .ft_req_out_mask     (xbar_req_mask[3]),
    .ft_req_out_subpass  (xbar_req_subpass[3]),
    .ft_req_out_release  (xbar_req_release[3]),
    .ft_req_out_tag      (xbar_req_tag[3]),
    .ft_req_out_wg       (xbar_req_wg[3]),
    .ft_req_out_data     (xbar_req_data[3]),
    .ft_rsp_in_valid     (xbar_rsp_valid[3]),
    .ft_rsp_in_ready     (xbar_rsp_ready[3]),
    .ft_rsp_in_kind      (xbar_rsp_kind[3]),
    .ft_rsp_in_tag       (xbar_rsp_tag[3]),
    .ft_rsp_in_flags     (xbar_rsp_flags[3]),
    .ft_rsp_in_err       (xbar_rsp_err[3]),
    .ft_rsp_in_data      (xbar_rsp_data[3]),
    .ft_rsp_out_valid    (link3_rsp_valid),
    .ft_rsp_out_ready    (link3_rsp_ready),
    .ft_rsp_out_kind     (link3_rsp_kind),
    .ft_rsp_out_tag      (link3_rsp_tag),
    .ft_rsp_out_flags    (link3_rsp_flags),
    .ft_rsp_out_err      (link3_rsp_err),
    .ft_rsp_out_data     (link3_rsp_data),
    .bist_start          (slice_bist_start[3]),
    .bist_done           (slice_bist_done[3]),
    .bist_fail           (slice_bist_fail[3])
  );

  // top scan chains are stitched by the flow
  assign scan_out[4*SLICE_SCAN_CHAINS +: TOP_SCAN_CHAINS + RING_SCAN_CHAINS] = '0;

  // slice status
  logic [3:0][MARK_W-1:0] markers;
  logic [3:0][MARK_W-1:0] retired;
  logic [3:0]             idle;
  logic [3:0]             clearing;
  logic                   err_below_zero;
  logic                   err_no_claim;
  logic                   err_late_read;
  logic [3:0]             stat_raster;
  logic [3:0]             stat_compute;
  logic                   core_ready;
  logic                   port_open;

  tdu_spine_status u_monitor (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .mbist_mode           (mbist_mode),
    .slice_markers        (slice_markers),
    .slice_retired        (slice_retired),
    .slice_idle           (slice_idle),
    .slice_clearing       (slice_clearing),
    .slice_err_below_zero (slice_err_below_zero),
    .slice_err_no_claim   (slice_err_no_claim),
    .slice_err_late_read  (slice_err_late_read),
    .slice_stat_raster    (slice_stat_raster),
    .slice_stat_compute   (slice_stat_compute),
    .markers              (markers),
    .retired              (retired),
    .idle                 (idle),
    .clearing             (clearing),
    .err_below_zero       (err_below_zero),
    .err_no_claim         (err_no_claim),
    .err_late_read        (err_late_read),
    .stat_raster          (stat_raster),
    .stat_compute         (stat_compute),
    .core_ready           (core_ready),
    .port_open            (port_open)
  );

  // raster port
  logic raster_tile_request;
  logic tile_done;
  logic err_raster_req;

  tdu_raster_in u_raster_in (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .port_open         (port_open),
    .rast_req_valid    (rast_req_valid),
    .rast_req_ready    (rast_req_ready),
    .rast_req_kind     (rast_req_kind),
    .rast_req_quad     (rast_req_quad),
    .rast_req_att      (rast_req_att),
    .rast_req_mask     (rast_req_mask),
    .rast_req_subpass  (rast_req_subpass),
    .rast_req_tag      (rast_req_tag),
    .rast_req_data     (rast_req_data),
    .rast_rsp_valid    (rast_rsp_valid),
    .rast_rsp_ready    (rast_rsp_ready),
    .rast_rsp_tag      (rast_rsp_tag),
    .rast_rsp_parked   (rast_rsp_parked),
    .rast_rsp_err      (rast_rsp_err),
    .slice_req_valid   (rast_valid),
    .slice_req_ready   (rast_ready),
    .slice_req_end     (rast_end),
    .slice_req_word    (rast_word),
    .slice_req_att     (rast_att),
    .slice_req_mask    (rast_mask),
    .slice_req_subpass (rast_subpass),
    .slice_req_tag     (rast_tag),
    .slice_req_data    (rast_data),
    .slice_rsp_valid   (rast_rsp_valid_s),
    .slice_rsp_ready   (rast_rsp_ready_s),
    .slice_rsp_tag     (rast_rsp_tag_s),
    .slice_rsp_parked  (rast_rsp_parked_s),
    .markers           (markers),
    .tile_request      (raster_tile_request),
    .tile_done         (tile_done),
    .err_request       (err_raster_req)
  );

  // crossbar
  logic [3:0]            launch_valid;
  logic [3:0]            launch_ready;
  logic [WG_W-1:0]       launch_wg;
  logic [DESC_W-1:0]     launch_desc;
  logic [3:0]            done_valid;
  logic [3:0]            done_ready;
  logic [3:0][WG_W-1:0]  done_wg;

  tdu_xbar #(
    .QUEUE_DEPTH (XBAR_QUEUE_DEPTH)
  ) u_xbar (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .port_open       (port_open),
    .ft_req_valid    (xbar_req_valid),
    .ft_req_ready    (xbar_req_ready),
    .ft_req_kind     (xbar_req_kind),
    .ft_req_quad     (xbar_req_quad),
    .ft_req_att      (xbar_req_att),
    .ft_req_mask     (xbar_req_mask),
    .ft_req_subpass  (xbar_req_subpass),
    .ft_req_release  (xbar_req_release),
    .ft_req_tag      (xbar_req_tag),
    .ft_req_wg       (xbar_req_wg),
    .ft_req_data     (xbar_req_data),
    .ft_rsp_valid    (xbar_rsp_valid),
    .ft_rsp_ready    (xbar_rsp_ready),
    .ft_rsp_kind     (xbar_rsp_kind),
    .ft_rsp_tag      (xbar_rsp_tag),
    .ft_rsp_flags    (xbar_rsp_flags),
    .ft_rsp_err      (xbar_rsp_err),
    .ft_rsp_data     (xbar_rsp_data),
    .cmp_req_valid   (cmp_req_valid),
    .cmp_req_ready   (cmp_req_ready),
    .cmp_req_kind    (cmp_req_kind),
    .cmp_req_word    (cmp_req_word),
    .cmp_req_att     (cmp_req_att),
    .cmp_req_mask    (cmp_req_mask),
    .cmp_req_subpass (cmp_req_subpass),
    .cmp_req_release (cmp_req_release),
    .cmp_req_tag     (cmp_req_tag),
    .cmp_req_data    (cmp_req_data),
    .cmp_rsp_valid   (cmp_rsp_valid),
    .cmp_rsp_ready   (cmp_rsp_ready),
    .cmp_rsp_kind    (cmp_rsp_kind),
    .cmp_rsp_tag     (cmp_rsp_tag),
    .cmp_rsp_flags   (cmp_rsp_flags),
    .cmp_rsp_err     (cmp_rsp_err),
    .cmp_rsp_data    (cmp_rsp_data),
    .launch_valid    (launch_valid),
    .launch_ready    (launch_ready),
    .launch_wg       (launch_wg),
    .launch_desc     (launch_desc),
    .done_valid      (done_valid),
    .done_ready      (done_ready),
    .done_wg         (done_wg)
  );

  // dispatcher
  logic       desc_bist_start;
  logic       desc_bist_done;
  logic       desc_bist_fail;
  logic [3:0] launch_credits;
  logic       err_desc_order;
  logic       err_desc_count;
  logic       err_close_order;
  logic       err_done_dead;
  logic       err_claim_held;
  logic       err_event_lost;
  logic       err_disp_cmd;

  tdu_dispatcher #(
    .CLAIM_DEPTH (CLAIM_QUEUE_DEPTH)
  ) u_dispatcher (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .port_open           (port_open),
    .bist_start          (desc_bist_start),
    .bist_done           (desc_bist_done),
    .bist_fail           (desc_bist_fail),
    .disp_cmd_valid      (disp_cmd_valid),
    .disp_cmd_ready      (disp_cmd_ready),
    .disp_cmd_kind       (disp_cmd_kind),
    .disp_cmd_data       (disp_cmd_data),
    .disp_evt_valid      (disp_evt_valid),
    .disp_evt_ready      (disp_evt_ready),
    .disp_evt_kind       (disp_evt_kind),
    .disp_evt_subpass    (disp_evt_subpass),
    .disp_evt_wg         (disp_evt_wg),
    .markers             (markers),
    .retired             (retired),
    .idle                (idle),
    .clearing            (clearing),
    .sbop_valid          (sbop_valid),
    .sbop_ready          (sbop_ready),
    .sbop_kind           (sbop_kind),
    .sbop_bin            (sbop_bin),
    .sbop_count          (sbop_count),
    .sbop_subpass        (sbop_subpass),
    .launch_valid        (launch_valid),
    .launch_ready        (launch_ready),
    .launch_wg           (launch_wg),
    .launch_desc         (launch_desc),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_wg             (done_wg),
    .raster_tile_request (raster_tile_request),
    .tile_done           (tile_done),
    .launch_credits      (launch_credits),
    .err_desc_order      (err_desc_order),
    .err_desc_count      (err_desc_count),
    .err_close_order     (err_close_order),
    .err_done_dead       (err_done_dead),
    .err_claim_held      (err_claim_held),
    .err_event_lost      (err_event_lost),
    .err_disp_cmd        (err_disp_cmd)
  );

  // memory BIST
  logic              bist_start;
  logic [MACROS-1:0] bist_done;
  logic [MACROS-1:0] bist_fail;

  tdu_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .slice_start (slice_bist_start),
    .slice_done  (slice_bist_done),
    .slice_fail  (slice_bist_fail),
    .desc_start  (desc_bist_start),
    .desc_done   (desc_bist_done),
    .desc_fail   (desc_bist_fail),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // core registers
  logic [ERR_BITS-1:0]    err_set;
  logic                   core_req;
  logic                   core_write;
  logic [RING_ADDR_W-1:0] core_addr;
  logic [RING_DATA_W-1:0] core_wdata;
  logic                   core_ack;
  logic [RING_DATA_W-1:0] core_rdata;
  logic                   core_err;

  always_comb begin
    err_set                  = '0;
    err_set[ERR_RASTER_REQ]  = err_raster_req;
    err_set[ERR_DESC_ORDER]  = err_desc_order;
    err_set[ERR_DESC_COUNT]  = err_desc_count;
    err_set[ERR_CLOSE_ORDER] = err_close_order;
    err_set[ERR_DONE_DEAD]   = err_done_dead;
    err_set[ERR_CLAIM_HELD]  = err_claim_held;
    err_set[ERR_BELOW_ZERO]  = err_below_zero;
    err_set[ERR_NO_CLAIM]    = err_no_claim;
    err_set[ERR_LATE_READ]   = err_late_read;
    err_set[ERR_EVENT_LOST]  = err_event_lost;
    err_set[ERR_DISP_CMD]    = err_disp_cmd;
  end

  tdu_core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mbist_mode     (mbist_mode),
    .core_ready     (core_ready),
    .ring_req       (core_req),
    .ring_write     (core_write),
    .ring_addr      (core_addr),
    .ring_wdata     (core_wdata),
    .ring_ack       (core_ack),
    .ring_rdata     (core_rdata),
    .ring_err       (core_err),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .err_set        (err_set),
    .stat_raster    (stat_raster),
    .stat_compute   (stat_compute),
    .bist_start     (bist_start),
    .launch_credits (launch_credits)
  );

  // register ring node
  tdu_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .node_id        (ring_in_node_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_rsp    (ring_in_rsp),
    .ring_in_write  (ring_in_write),
    .ring_in_err    (ring_in_err),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_rsp   (ring_out_rsp),
    .ring_out_write (ring_out_write),
    .ring_out_err   (ring_out_err),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .core_err       (core_err),
    .core_ready     (core_ready)
  );

endmodule
