// Round-robin arbiter with a one-hot grant. The requester after the last
// winner has the highest priority.
module tdu_rr_arb #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1;

  logic [INDEX_W-1:0] last;
  logic [INDEX_W-1:0] winner;
  logic [INDEX_W:0]   index;

  // lowest priority first, so the highest priority request is written last
  always_comb begin
    grant  = '0;
    winner = last;
    index  = '0;
    for (int offset = N; offset >= 1; offset--) begin
      index = {1'b0, last} + (INDEX_W + 1)'(offset);
      if (index >= (INDEX_W + 1)'(N)) begin
        index = index - (INDEX_W + 1)'(N);
      end
      if (request[index[INDEX_W-1:0]]) begin
        grant  = '0;
        grant[index[INDEX_W-1:0]] = 1'b1;
        winner = index[INDEX_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= INDEX_W'(N - 1);
    end else if (advance) begin
      last <= winner;
    end
  end

endmodule
