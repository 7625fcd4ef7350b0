// Memory BIST control: one start pulse registered near each slice and the
// descriptor memory, and the collected done and fail bits of all 17 collars.
module tdu_bist_ctrl
  import tdu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       start,

  output logic [3:0]                 slice_start,
  input  logic [3:0][3:0]            slice_done,
  input  logic [3:0][3:0]            slice_fail,

  output logic                       desc_start,
  input  logic                       desc_done,
  input  logic                       desc_fail,

  output logic [MACROS-1:0]          bist_done,
  output logic [MACROS-1:0]          bist_fail
);

  logic start_spine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_spine <= 1'b0;
      slice_start <= '0;
      desc_start  <= 1'b0;
    end else begin
      start_spine <= start;
      slice_start <= {4{start_spine}};
      desc_start  <= start_spine;
    end
  end

  // status, bit 4*slice + macro, bit 16 the descriptor memory
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= '0;
      bist_fail <= '0;
    end else begin
      bist_done <= {desc_done, slice_done[3], slice_done[2], slice_done[1], slice_done[0]};
      bist_fail <= {desc_fail, slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0]};
    end
  end

endmodule
