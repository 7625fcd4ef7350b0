// Output of one link: round-robin choice among the four slices' responses for
// this link and the dispatcher's launches, into one output register next to
// the carrying slice's feedthrough. The grant to a slice depends on the
// feedthrough's ready in the same cycle, so cmp_rsp_ready is not a flop.
module tdu_xbar_out
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // slice responses addressed to this link
  input  logic [3:0]                 slice_valid,
  output logic [3:0]                 slice_ready,
  input  logic [3:0][1:0]            slice_kind,
  input  logic [3:0][TAG_W-1:0]      slice_tag,
  input  logic [3:0][PIXELS-1:0]     slice_flags,
  input  logic [3:0]                 slice_err,
  input  logic [3:0][DATA_W-1:0]     slice_data,

  // launches
  input  logic                       launch_valid,
  output logic                       launch_ready,
  input  logic [WG_W-1:0]            launch_wg,
  input  logic [DESC_W-1:0]          launch_desc,

  // one slice response passed on
  output logic                       rsp_return,

  // carrying slice's feedthrough
  output logic                       ft_valid,
  input  logic                       ft_ready,
  output logic [1:0]                 ft_kind,
  output logic [TAG_W-1:0]           ft_tag,
  output logic [PIXELS-1:0]          ft_flags,
  output logic                       ft_err,
  output logic [DATA_W-1:0]          ft_data
);

  localparam int RSP_W = 2 + TAG_W + PIXELS + 1 + DATA_W;

  logic [4:0]       request;
  logic [4:0]       grant;
  logic             merge_valid;
  logic             merge_ready;
  logic [RSP_W-1:0] merge;

  assign request     = {launch_valid, slice_valid};
  assign merge_valid = |request;

  tdu_rr_arb #(
    .N (5)
  ) u_arb (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (merge_valid && merge_ready),
    .grant   (grant)
  );

  always_comb begin
    merge = '0;
    for (int s = 0; s < 4; s++) begin
      if (grant[s]) begin
        merge = merge | {slice_kind[s], slice_tag[s], slice_flags[s], slice_err[s], slice_data[s]};
      end
    end
    if (grant[4]) begin
      merge = merge | {LRSP_LAUNCH, 1'b0, launch_wg, {PIXELS{1'b0}}, 1'b0, {(DATA_W - DESC_W){1'b0}}, launch_desc};
    end
  end

  assign slice_ready  = grant[3:0] & {4{merge_ready}};
  assign launch_ready = grant[4] && merge_ready;
  assign rsp_return   = (|grant[3:0]) && merge_ready;

  // The feedthrough behind the output register holds a two-entry skid buffer
  // with a registered ready, so one register keeps the full rate.
  logic [RSP_W-1:0] out_data;

  assign merge_ready = !ft_valid || ft_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ft_valid <= 1'b0;
    end else if (merge_ready) begin
      ft_valid <= merge_valid;
    end
  end

  tdu_data_reg #(
    .WIDTH (RSP_W)
  ) u_out_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (merge_valid && merge_ready),
    .d       (merge),
    .q       (out_data)
  );

  assign {ft_kind, ft_tag, ft_flags, ft_err, ft_data} = out_data;

endmodule
