// Behavioural model of the kit's fakeram7_64x256 (single port, no write mask).
// Read data appears after the clock edge and holds until the next read.
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  function automatic logic [255:0] read_word(logic [5:0] addr);
    logic [255:0] word;
    word = memory[addr];
    if (tdu_macro_fault_pkg::fault_enable && tdu_macro_fault_pkg::fault_hits($sformatf("%m"), int'(addr))) begin
      word[tdu_macro_fault_pkg::fault_bit] = !word[tdu_macro_fault_pkg::fault_bit];
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= read_word(addr_in);
    end
  end

endmodule
