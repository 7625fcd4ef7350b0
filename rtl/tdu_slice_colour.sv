// Colour store path (S1 to S3).
// The check's access reaches the store at the end of S1. A partially covered
// write reads the old quad there, and the merged quad is written at the end of S2
// from the held write data, so the issue stage keeps the next access off that
// store for one cycle. Compute responses pass S2 with the read data and enter the
// response queue, whose head register is S3.
module tdu_slice_colour
  import tdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // access from the check
  input  logic                 access_enable,
  input  logic                 access_write,
  input  logic                 access_partial,
  input  logic                 access_att,
  input  logic [WORD_W-1:0]    access_word,
  input  logic [PIXELS-1:0]    access_mask,
  input  logic [DATA_W-1:0]    access_data,

  // compute response from the check
  input  logic                 rsp_valid,
  input  logic [1:0]           rsp_kind,
  input  logic [CTAG_W-1:0]    rsp_tag,
  input  logic [PIXELS-1:0]    rsp_flags,
  input  logic                 rsp_err,
  input  logic                 rsp_read,

  // colour stores, functional side
  output logic                 store_enable0,
  output logic                 store_write0,
  output logic [WORD_W-1:0]    store_addr0,
  output logic [DATA_W-1:0]    store_wdata0,
  input  logic [DATA_W-1:0]    store_rdata0,
  output logic                 store_enable1,
  output logic                 store_write1,
  output logic [WORD_W-1:0]    store_addr1,
  output logic [DATA_W-1:0]    store_wdata1,
  input  logic [DATA_W-1:0]    store_rdata1,

  // compute response into the response queue
  output logic                 stage_compute,
  output logic                 stage_busy,
  output logic                 cmp_push,
  output logic [1:0]           cmp_kind,
  output logic [CTAG_W-1:0]    cmp_tag,
  output logic [PIXELS-1:0]    cmp_flags,
  output logic                 cmp_err,
  output logic [DATA_W-1:0]    cmp_data
);

  // S2 register
  logic                 merge0;
  logic                 merge1;
  logic [WORD_W-1:0]    merge_word;
  logic [PIXELS-1:0]    merge_mask;
  logic [DATA_W-1:0]    merge_data;
  logic                 merge_clk;

  logic                 held_valid;
  logic [1:0]           held_kind;
  logic [CTAG_W-1:0]    held_tag;
  logic [PIXELS-1:0]    held_flags;
  logic                 held_err;
  logic                 held_read;
  logic                 held_att;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge0     <= 1'b0;
      merge1     <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      merge0     <= access_enable && access_partial && !access_att;
      merge1     <= access_enable && access_partial && access_att;
      held_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_kind  <= rsp_kind;
    held_tag   <= rsp_tag;
    held_flags <= rsp_flags;
    held_err   <= rsp_err;
    held_read  <= rsp_read;
    held_att   <= access_att;
  end

  // write data of a partial write, clocked only for partial writes
  tdu_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (access_enable && access_partial),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_word <= access_word;
    merge_mask <= access_mask;
    merge_data <= access_data;
  end

  // merged quads
  logic [DATA_W-1:0] merged0;
  logic [DATA_W-1:0] merged1;

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      merged0[p*PIXEL_W +: PIXEL_W] = merge_mask[p] ? merge_data[p*PIXEL_W +: PIXEL_W] : store_rdata0[p*PIXEL_W +: PIXEL_W];
      merged1[p*PIXEL_W +: PIXEL_W] = merge_mask[p] ? merge_data[p*PIXEL_W +: PIXEL_W] : store_rdata1[p*PIXEL_W +: PIXEL_W];
    end
  end

  // store inputs: the merged write of S2 or the access of S1
  logic access0;
  logic access1;

  assign access0 = access_enable && !access_att;
  assign access1 = access_enable && access_att;

  assign store_enable0 = merge0 || access0;
  assign store_write0  = merge0 || (access0 && access_write);
  assign store_addr0   = merge0 ? merge_word : access_word;
  assign store_wdata0  = merge0 ? merged0 : access_data;

  assign store_enable1 = merge1 || access1;
  assign store_write1  = merge1 || (access1 && access_write);
  assign store_addr1   = merge1 ? merge_word : access_word;
  assign store_wdata1  = merge1 ? merged1 : access_data;

  // compute response
  assign stage_compute = held_valid;
  assign stage_busy    = held_valid || merge0 || merge1;
  assign cmp_push      = held_valid;
  assign cmp_kind      = held_kind;
  assign cmp_tag       = held_tag;
  assign cmp_flags     = held_flags;
  assign cmp_err       = held_err;
  assign cmp_data      = held_read ? (held_att ? store_rdata1 : store_rdata0) : '0;

  // The issue stage keeps S1 off a store that S2 is writing.
`ifndef SYNTHESIS
  // Checked only once a reset has been seen: until the top's reset reaches
  // the slice, its registers hold their power-up values.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(merge0 && access0) && !(merge1 && access1));
    end
  end
`endif

endmodule
