// Two-entry skid buffer whose ready is a flop of its own. The ready is low in
// reset and while the port is closed. A beat flagged with in_close shuts the
// port behind it until reopen, so nothing more is taken while that beat is
// served. The data registers are loaded through clock gates.
module tdu_port_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             open,
  input  logic             in_close,
  input  logic             reopen,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             closed;

  logic             take;
  logic             advance;
  logic             spare_next;
  logic             closed_next;

  assign take    = in_valid && in_ready;
  assign advance = !out_valid || out_ready;

  // in_ready is only high while the spare is empty, so a beat never
  // arrives while the spare drains
  assign spare_next  = !advance && (spare_valid || take);
  assign closed_next = (closed && !reopen) || (take && in_close);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      closed      <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= take || spare_valid;
      end
      spare_valid <= spare_next;
      closed      <= closed_next;
      in_ready    <= open && !closed_next && !spare_next;
    end
  end

  // data
  tdu_data_reg #(
    .WIDTH (WIDTH)
  ) u_out_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (advance && (take || spare_valid)),
    .d       (spare_valid ? spare_data : in_data),
    .q       (out_data)
  );

  tdu_data_reg #(
    .WIDTH (WIDTH)
  ) u_spare_data (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (take && !advance),
    .d       (in_data),
    .q       (spare_data)
  );

endmodule
