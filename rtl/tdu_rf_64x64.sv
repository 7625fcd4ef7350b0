// Scoreboard macro with its BIST collar.
module tdu_rf_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        mbist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        read_enable,
  input  logic [5:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic [5:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic        march_enable;
  logic        march_write;
  logic [5:0]  march_addr;
  logic [63:0] march_wdata;

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  tdu_march #(
    .ADDR_W    (6),
    .DATA_W    (64),
    .DUAL_PORT (1'b1)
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
    .mem_rdata  (read_data)
  );

  // collar muxes
  assign macro_ren   = mbist_mode ? march_enable : read_enable;
  assign macro_raddr = mbist_mode ? march_addr : read_addr;
  assign macro_wen   = mbist_mode ? march_write : write_enable;
  assign macro_waddr = mbist_mode ? march_addr : write_addr;
  assign macro_wdata = mbist_mode ? march_wdata : write_data;
  assign macro_wmask = mbist_mode ? '1 : write_mask;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

endmodule
