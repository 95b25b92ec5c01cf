// Shared field positions and sizes
package trs_pkg;

  // Lane record, as carried on hit_data (lane 1 in the upper 200 bits)
  localparam int LANE_BITS    = 200;
  localparam int LANE_WARP    = 0;    // [2:0]
  localparam int LANE_NUMBER  = 3;    // [7:3]
  localparam int LANE_HANDLE  = 8;    // [23:8]
  localparam int LANE_U       = 24;   // [55:24] FP32
  localparam int LANE_V       = 56;   // [87:56] FP32
  localparam int LANE_T       = 88;   // [119:88] FP32 hit distance
  localparam int LANE_WIDTH   = 120;  // [135:120] FP16 cone width
  localparam int LANE_SPREAD  = 136;  // [151:136] FP16 spread angle
  localparam int LANE_NDOTD   = 152;  // [167:152] FP16 |n.d|
  localparam int LANE_SCALE   = 168;  // [199:168] FP32 texel scale

  // Staging entry
  localparam int ENTRY_BITS   = 88;
  localparam int ENTRY_U      = 0;    // [31:0]
  localparam int ENTRY_V      = 32;   // [63:32]
  localparam int ENTRY_GRAD   = 64;   // [79:64] FP16
  localparam int ENTRY_WARP   = 80;   // [82:80]
  localparam int ENTRY_LANE   = 83;   // [87:83]

  // Messages, tags and returns
  localparam int SLOTS        = 4;
  localparam int BINS         = 4;
  localparam int TAGS         = 128;
  localparam int TAG_BITS     = 7;
  localparam int WARPS        = 8;
  localparam int WARP_BITS    = 3;
  localparam int LANES        = 32;
  localparam int LANE_NUMBER_BITS = 5;
  localparam int GROUPS       = 8;
  localparam int RGBA_BITS    = 64;

  // Lane-origin row: slot s in bits [9*s +: 9] as {valid, lane, warp}
  localparam int ORIGIN_BITS  = 9;

  // Scan chains: twenty on clk, one on hclk
  localparam int SCAN_CHAINS  = 21;

endpackage
