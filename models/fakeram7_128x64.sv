// Behavioural model of the kit's fakeram7_128x64 (single port).
// Read data appears after the clock edge and holds until the next read.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];
  logic [63:0] word;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        word = memory[addr_in];
        if (tdu_macro_fault_pkg::fault_enable && tdu_macro_fault_pkg::fault_hits($sformatf("%m"), int'(addr_in))) begin
          word[tdu_macro_fault_pkg::fault_bit] = !word[tdu_macro_fault_pkg::fault_bit];
        end
        rd_out <= word;
      end
    end
  end

endmodule
