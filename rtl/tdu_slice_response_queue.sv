// Response queue whose head register drives the port. A push goes straight into
// the head when the head is free or leaving and nothing waits behind it, so an
// uncontended response leaves one cycle after its push. Later pushes wait in a
// small FIFO in order.
module tdu_slice_response_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int WAIT_DEPTH = DEPTH - 1;
  localparam int WAIT_COUNT_W = $clog2(WAIT_DEPTH + 1);

  logic                    head_free;
  logic                    wait_empty;
  logic                    wait_full;
  logic                    wait_push;
  logic                    wait_pop;
  logic [WIDTH-1:0]        wait_head;
  logic [WAIT_COUNT_W-1:0] wait_count;

  assign head_free = !out_valid || out_ready;
  assign wait_pop  = head_free && !wait_empty;
  assign wait_push = push && !(head_free && wait_empty);

  tdu_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (WAIT_DEPTH)
  ) u_wait (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (wait_push),
    .push_data (push_data),
    .pop       (wait_pop),
    .head      (wait_head),
    .empty     (wait_empty),
    .full      (wait_full),
    .count     (wait_count)
  );

  // head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= push || !wait_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= wait_empty ? push_data : wait_head;
    end
  end

  assign count = ($clog2(DEPTH+1))'(out_valid) + ($clog2(DEPTH+1))'(wait_count);

  // The issue stage counts responses in flight, so a push never finds the queue full.
`ifndef SYNTHESIS
  // Checked only once a reset has been seen: until the top's reset reaches
  // the slice, its registers hold their power-up values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(wait_push && wait_full));
    end
  end
`endif

endmodule
