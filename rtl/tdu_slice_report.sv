// Retire and idle reports of the slice.
// Subpass r retires here once its end marker and its claim end have passed the
// check and no write of r or earlier is still parked or in the check.
module tdu_slice_report
  import tdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 clear_start,
  input  logic                 marker_passed,
  input  logic                 claim_end_passed,
  input  logic                 check_holds_write,
  input  logic [SUBPASS_W-1:0] check_subpass,
  input  logic                 queue_holds_retire,
  input  logic                 busy,

  output logic [MARK_W-1:0]    markers,
  output logic [MARK_W-1:0]    claim_ends,
  output logic [MARK_W-1:0]    retired,
  output logic                 raster_hold,
  output logic                 idle
);

  logic check_holds_retire;
  logic retire;

  assign check_holds_retire = check_holds_write && ({1'b0, check_subpass} <= retired);
  assign retire = (markers > retired) && (claim_ends > retired) && !queue_holds_retire && !check_holds_retire;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      markers    <= '0;
      claim_ends <= '0;
      retired    <= '0;
    end else begin
      if (marker_passed) begin
        markers <= markers + 1'b1;
      end
      if (claim_end_passed) begin
        claim_ends <= claim_ends + 1'b1;
      end
      if (retire) begin
        retired <= retired + 1'b1;
      end
    end
  end

  // After an end marker the raster input waits for its claim end.
  assign raster_hold = (markers != claim_ends) || marker_passed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !busy;
    end
  end

endmodule
