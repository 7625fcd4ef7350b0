// Registers the slices' status outputs next to the spine and derives
// core_ready and the port enables from them. core_ready rises once every slice
// has been seen clearing after reset and has finished, and then stays high
// until the next reset.
module tdu_spine_status
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mbist_mode,

  input  logic [3:0][MARK_W-1:0]     slice_markers,
  input  logic [3:0][MARK_W-1:0]     slice_retired,
  input  logic [3:0]                 slice_idle,
  input  logic [3:0]                 slice_clearing,
  input  logic [3:0]                 slice_err_below_zero,
  input  logic [3:0]                 slice_err_no_claim,
  input  logic [3:0]                 slice_err_late_read,
  input  logic [3:0]                 slice_stat_raster,
  input  logic [3:0]                 slice_stat_compute,

  output logic [3:0][MARK_W-1:0]     markers,
  output logic [3:0][MARK_W-1:0]     retired,
  output logic [3:0]                 idle,
  output logic [3:0]                 clearing,
  output logic                       err_below_zero,
  output logic                       err_no_claim,
  output logic                       err_late_read,
  output logic [3:0]                 stat_raster,
  output logic [3:0]                 stat_compute,

  output logic                       core_ready,
  output logic                       port_open
);

  logic [3:0] clear_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers        <= '0;
      retired        <= '0;
      idle           <= '0;
      clearing       <= '0;
      err_below_zero <= 1'b0;
      err_no_claim   <= 1'b0;
      err_late_read  <= 1'b0;
      stat_raster    <= '0;
      stat_compute   <= '0;
    end else begin
      markers        <= slice_markers;
      retired        <= slice_retired;
      idle           <= slice_idle;
      clearing       <= slice_clearing;
      err_below_zero <= |slice_err_below_zero;
      err_no_claim   <= |slice_err_no_claim;
      err_late_read  <= |slice_err_late_read;
      stat_raster    <= slice_stat_raster;
      stat_compute   <= slice_stat_compute;
    end
  end

  // first scoreboard clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
      core_ready <= 1'b0;
      port_open  <= 1'b0;
    end else begin
      clear_seen <= clear_seen | clearing;
      if ((clear_seen == 4'hf) && (clearing == 4'h0)) begin
        core_ready <= 1'b1;
      end
      port_open <= core_ready && !mbist_mode && (clearing == 4'h0);
    end
  end

endmodule
