// Marooner-TDU shared sizes and encodings
package tdu_pkg;

  // tile and quad addressing
  localparam int QUAD_W    = 8;   // {qy[3:0], qx[3:0]}
  localparam int WORD_W    = 6;   // {qy[3:1], qx[3:1]} inside a slice
  localparam int BIN_W     = 4;   // {qy[3:2], qx[3:2]}
  localparam int SUBPASS_W = 6;
  localparam logic [SUBPASS_W-1:0] SUBPASS_NONE = 6'd63;
  localparam int COUNT_W   = 5;   // pending raster writes, pending compute reads
  localparam int MARK_W    = 7;   // markers, claim ends and retired subpasses counted in a tile

  // quad data
  localparam int PIXELS    = 4;
  localparam int PIXEL_W   = 64;
  localparam int DATA_W    = PIXELS * PIXEL_W;
  localparam int ENTRY_W   = 16;  // scoreboard entry of one pixel
  localparam int SB_W      = PIXELS * ENTRY_W;

  // scoreboard entry fields
  localparam int ENTRY_LW_LSB = 10;  // last-writing subpass [15:10]
  localparam int ENTRY_PW_LSB = 5;   // pending raster writes [9:5]
  localparam int ENTRY_PC_LSB = 0;   // pending compute reads [4:0]
  localparam logic [ENTRY_W-1:0] ENTRY_CLEAR = {SUBPASS_NONE, 5'd0, 5'd0};

  // tags and workgroups
  localparam int TAG_W     = 8;
  localparam int LINK_W    = 2;
  localparam int CTAG_W    = LINK_W + TAG_W;  // compute tag inside the design: {link, tag}
  localparam int WG_W      = 7;
  localparam int DESC_W    = 64;
  localparam int DESC_WORDS = 128;

  // sizing
  localparam int PQ_DEPTH  = 8;
  localparam int AGE_LIMIT = 8;
  localparam int LAUNCH_CREDITS_RESET = 4;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS   = 48;
  localparam int RING_SCAN_CHAINS  = 1;
  localparam int SCAN_W = 4 * SLICE_SCAN_CHAINS + TOP_SCAN_CHAINS + RING_SCAN_CHAINS;

  // BIST status bits
  localparam int MACROS = 17;

  // raster request kinds
  localparam logic [1:0] RAST_WRITE = 2'd0;
  localparam logic [1:0] RAST_END   = 2'd1;
  localparam logic [1:0] RAST_TILE  = 2'd2;

  // link request kinds
  localparam logic [1:0] LREQ_READ    = 2'd0;
  localparam logic [1:0] LREQ_WRITE   = 2'd1;
  localparam logic [1:0] LREQ_RELEASE = 2'd2;
  localparam logic [1:0] LREQ_DONE    = 2'd3;

  // link response kinds
  localparam logic [1:0] LRSP_READ    = 2'd0;
  localparam logic [1:0] LRSP_WRITE   = 2'd1;
  localparam logic [1:0] LRSP_RELEASE = 2'd2;
  localparam logic [1:0] LRSP_LAUNCH  = 2'd3;

  // dispatch command kinds
  localparam logic [1:0] DCMD_LOAD  = 2'd0;
  localparam logic [1:0] DCMD_CLOSE = 2'd1;
  localparam logic [1:0] DCMD_TILE  = 2'd2;

  // dispatch event kinds
  localparam logic [1:0] DEVT_RETIRED = 2'd0;
  localparam logic [1:0] DEVT_SKIPPED = 2'd1;
  localparam logic [1:0] DEVT_TILE    = 2'd2;
  localparam logic [1:0] DEVT_DONE    = 2'd3;

  // scoreboard operations, top to slice
  localparam logic [1:0] SBOP_CLAIM     = 2'd0;
  localparam logic [1:0] SBOP_CLAIM_END = 2'd1;
  localparam logic [1:0] SBOP_CLEAR     = 2'd2;

  // descriptor fields
  localparam int DESC_SUBPASS_LSB = 0;
  localparam int DESC_BIN_LSB     = 6;
  localparam int DESC_LINK_LSB    = 10;

  // ring frame
  localparam int RING_NODE_W = 4;
  localparam int RING_ADDR_W = 8;
  localparam int RING_DATA_W = 32;

  // ring registers
  localparam logic [RING_ADDR_W-1:0] REG_NODE_INFO     = 8'h00;
  localparam logic [RING_ADDR_W-1:0] REG_NODE_STATUS   = 8'h01;
  localparam logic [RING_ADDR_W-1:0] REG_CONTROL       = 8'h10;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_DONE     = 8'h11;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_FAIL     = 8'h12;
  localparam logic [RING_ADDR_W-1:0] REG_ERR_FLAGS     = 8'h13;
  localparam logic [RING_ADDR_W-1:0] REG_CYCLES        = 8'h14;
  localparam logic [RING_ADDR_W-1:0] REG_RASTER_COUNT  = 8'h15;
  localparam logic [RING_ADDR_W-1:0] REG_COMPUTE_COUNT = 8'h16;

  // error flag bits
  localparam int ERR_RASTER_REQ   = 0;
  localparam int ERR_DESC_ORDER   = 1;
  localparam int ERR_DESC_COUNT   = 2;
  localparam int ERR_CLOSE_ORDER  = 3;
  localparam int ERR_DONE_DEAD    = 4;
  localparam int ERR_CLAIM_HELD   = 5;
  localparam int ERR_BELOW_ZERO   = 6;
  localparam int ERR_NO_CLAIM     = 7;
  localparam int ERR_LATE_READ    = 8;
  localparam int ERR_EVENT_LOST   = 9;
  localparam int ERR_DISP_CMD     = 10;
  localparam int ERR_BITS         = 11;

endpackage
