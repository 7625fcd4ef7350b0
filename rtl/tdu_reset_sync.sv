// Reset synchronizer. The pin is sampled by two flops without a reset of
// their own and the result is used as a synchronous reset. In scan mode the
// pin drives the reset directly, so test patterns control it.
module tdu_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage  <= rst_pin_n;
    second_stage <= first_stage;
  end

  assign rst_sync_n = scan_mode ? rst_pin_n : second_stage;

endmodule
