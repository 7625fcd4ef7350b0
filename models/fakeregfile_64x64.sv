// Behavioural model of the kit's fakeregfile_64x64 (one read port, one write
// port with a bit mask). A read in the cycle of a write to the same word
// returns the old word.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  function automatic logic [63:0] read_word(logic [5:0] addr);
    logic [63:0] word;
    word = memory[addr];
    if (tdu_macro_fault_pkg::fault_enable && tdu_macro_fault_pkg::fault_hits($sformatf("%m"), int'(addr))) begin
      word[tdu_macro_fault_pkg::fault_bit] = !word[tdu_macro_fault_pkg::fault_bit];
    end
    return word;
  endfunction

  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in);
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
