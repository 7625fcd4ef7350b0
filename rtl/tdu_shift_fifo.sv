// FIFO that shifts toward its head, so the head and its valid come straight
// from flops. A push into a full FIFO is dropped and reported.
module tdu_shift_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             dropped,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] used;
  logic [WIDTH-1:0] entry [DEPTH];

  logic             pop;
  logic             push_ok;
  logic [DEPTH-1:0] used_shift;
  logic [DEPTH-1:0] fill;

  assign pop     = used[0] && out_ready;
  assign push_ok = push && !used[DEPTH-1];
  assign dropped = push && used[DEPTH-1];

  // occupancy after the pop, then the first free place takes the push
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (i == DEPTH - 1) begin
        used_shift[i] = pop ? 1'b0 : used[i];
      end else begin
        used_shift[i] = pop ? used[i+1] : used[i];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        fill[i] = push_ok && !used_shift[i];
      end else begin
        fill[i] = push_ok && !used_shift[i] && used_shift[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      used <= used_shift | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (fill[i]) begin
        entry[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  assign out_valid = used[0];
  assign out_data  = entry[0];

endmodule
