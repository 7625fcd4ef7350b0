// Scoreboard clear: writes the clear entry into all 64 words of both scoreboards,
// one word a cycle. It runs after every reset and on a clear command.
module tdu_slice_clear
  import tdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  output logic              clearing,
  output logic              clearing_next,

  output logic              write_enable,
  output logic [WORD_W-1:0] write_addr
);

  logic [WORD_W-1:0] word;

  assign clearing_next = start || (clearing && (word != '1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      word     <= '0;
    end else begin
      clearing <= clearing_next;
      if (start) begin
        word <= '0;
      end else if (clearing) begin
        word <= word + 1'b1;
      end
    end
  end

  assign write_enable = clearing;
  assign write_addr   = word;

endmodule
