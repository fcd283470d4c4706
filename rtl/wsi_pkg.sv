// =====================================================================
// wsi_pkg.sv          Tupungato-WSI shared sizes and fields
// =====================================================================

package wsi_pkg;

  // Tile
  localparam int SLICES       = 8;
  localparam int STREAMS      = 16;

  // Flit fields
  localparam int FLIT_W       = 320;
  localparam int PAYLOAD_W    = 256;
  localparam int CRC_LSB      = 256;
  localparam int SEQ_LSB      = 288;
  localparam int SEQ_W        = 16;
  localparam int STREAM_LSB   = 304;
  localparam int STREAM_W     = 4;

  // Staging
  localparam int STAGE_DEPTH  = 128;
  localparam int STAGE_ADDR_W = 7;
  localparam int MACROS       = 5;
  localparam int MACRO_W      = 64;
  localparam int LINK_CREDITS = 128;

  // Elastic buffer depth, 2 to 6 accepted. The deepest brings the
  // placed slice nearest its planned 24,000 cells.
  localparam int EB_DEPTH_PLANNED = 6;

  // Spine counts
  localparam int ROW_CREDIT_W = 8;
  localparam int ANNOUNCE_W   = 3;
  localparam int GROUPS       = 8;
  localparam int GROUP_W      = 3;

  // Scan chains
  localparam int SLICE_CHAINS = 14;
  localparam int SPINE_CHAINS = 1;
  localparam int TILE_CHAINS  = SLICES * SLICE_CHAINS + SPINE_CHAINS;

endpackage
