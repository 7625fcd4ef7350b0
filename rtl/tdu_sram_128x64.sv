// Descriptor memory macro with its BIST collar.
module tdu_sram_128x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        march_enable;
  logic        march_write;
  logic [6:0]  march_addr;
  logic [63:0] march_wdata;

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wd;

  tdu_march #(
    .ADDR_W    (7),
    .DATA_W    (64),
    .DUAL_PORT (1'b0)
  ) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start && mbist_mode),
    .done       (bist_done),
    .fail       (bist_fail),
    .mem_enable (march_enable),
    .mem_write  (march_write),
    .mem_addr   (march_addr),
    .mem_wdata  (march_wdata),
    .mem_rdata  (rdata)
  );

  // collar muxes
  assign macro_ce   = mbist_mode ? march_enable : enable;
  assign macro_we   = mbist_mode ? march_write : write;
  assign macro_addr = mbist_mode ? march_addr : addr;
  assign macro_wd   = mbist_mode ? march_wdata : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wd),
    .rd_out  (rdata)
  );

endmodule
