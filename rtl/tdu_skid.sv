// Two-entry skid buffer. Valid, data and ready all leave from flops, so a
// stage built from it can sit on either side of a partition boundary.
module tdu_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // main register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= in_valid || spare_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || out_ready) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // spare register, filled when the output stalls while a beat arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready && out_valid && !out_ready) begin
      spare_data <= in_data;
    end
  end

  assign in_ready = !spare_valid;

endmodule
