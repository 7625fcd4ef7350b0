// Two-entry skid buffer whose ready is its own flop. The ready is low in reset
// and in every cycle that follows a low enable_next, so a port can be closed
// for a clear or a test mode without a path from any input to the ready.
module tdu_slice_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             enable_next,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic accept;
  logic skid_ready;
  logic spare_next;

  assign accept = in_valid && in_ready;

  tdu_skid #(
    .WIDTH (WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept),
    .in_ready  (skid_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  // next state of the skid's spare register
  assign spare_next = out_valid && !out_ready && (!skid_ready || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= enable_next && !spare_next;
    end
  end

endmodule
