package tdu_pkg;
  localparam int SLICE_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS   = 2;
  localparam int RING_SCAN_CHAINS  = 1;
endpackage
