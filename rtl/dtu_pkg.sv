// ============================================================================
// dtu_pkg.sv  -  widths and field positions shared by all levels
// ============================================================================
package dtu_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int PLANE_CACHE_ENTRIES = 8;
  localparam int LANES               = 4;
  localparam int SLICES              = 4;
  localparam int REGIONS             = 8;
  localparam int TAG_BITS            = 7;
  localparam int DEPTH_BITS          = 32;
  localparam int QUAD_WORD_BITS      = 128;

  // ---------------------------------------------------------------- bin geometry
  localparam int QX_BITS      = 6;
  localparam int QY_BITS      = 5;
  localparam int WORD_BITS    = 8;
  localparam int TILE_BITS    = 5;
  localparam int BIN_QUADS    = 2048;
  localparam int SLICE_QUADS  = 512;

  // ---------------------------------------------------------------- primitive word
  localparam int PRIM_BITS        = 128;
  localparam int PRIM_A_LSB       = 0;
  localparam int PRIM_B_LSB       = 32;
  localparam int PRIM_C_LSB       = 64;
  localparam int PRIM_REGIONS_LSB = 96;
  localparam int PRIM_FUNC_LSB    = 104;
  localparam int PRIM_WRITE_BIT   = 107;
  localparam int PRIM_KIND_BIT    = 108;

  // ---------------------------------------------------------------- converted plane word
  localparam int PLANE_BITS      = 128;
  localparam int PLANE_C_BITS    = 43;
  localparam int PLANE_AB_BITS   = 40;
  localparam int PLANE_C_LSB     = 0;
  localparam int PLANE_A_LSB     = 43;
  localparam int PLANE_B_LSB     = 83;
  localparam int PLANE_FUNC_LSB  = 123;
  localparam int PLANE_WRITE_BIT = 126;
  localparam int PLANE_LAST_BIT  = 127;
  localparam int FIX_FRACTION    = 40;
  localparam int FIX_BITS        = 48;
  localparam int ORIGIN_BITS     = 16;

  // ---------------------------------------------------------------- lane word (rasterizer)
  localparam int LANE_BITS      = 48;
  localparam int Q_KIND_LSB     = 0;
  localparam int Q_QX_LSB       = 2;
  localparam int Q_QY_LSB       = 8;
  localparam int Q_MASK_LSB     = 13;
  localparam int Q_TAG_LSB      = 17;
  localparam int Q_SPLIT_BIT    = 24;
  localparam int Q_TAG2_LSB     = 25;
  localparam int Q_MASK2_LSB    = 32;
  localparam int Q_LAST_BIT     = 36;
  localparam int Q_END_TAG_LSB  = 37;

  // slice entry: lane word bits [43:0], then retire and lane number
  localparam int SLICE_QUAD_BITS = 47;
  localparam int Q_RETIRE_BIT    = 44;
  localparam int Q_LANE_LSB      = 45;

  localparam logic [1:0] KIND_QUAD      = 2'd0;
  localparam logic [1:0] KIND_PRIM_END  = 2'd1;
  localparam logic [1:0] KIND_BIN_END   = 2'd2;
  localparam logic [1:0] KIND_MALFORMED = 2'd3;

  // ---------------------------------------------------------------- coverage word
  localparam int COV_BITS        = 24;
  localparam int C_KIND_BIT      = 0;
  localparam int C_QX_LSB        = 1;
  localparam int C_QY_LSB        = 7;
  localparam int C_PASS_LSB      = 12;
  localparam int C_TAG_LSB       = 16;
  localparam int C_LAST_BIT      = 23;
  localparam int SLICE_COV_BITS  = 26;
  localparam int C_LANE_LSB      = 24;

  // ---------------------------------------------------------------- depth functions
  localparam logic [2:0] FUNC_NEVER         = 3'd0;
  localparam logic [2:0] FUNC_LESS          = 3'd1;
  localparam logic [2:0] FUNC_EQUAL         = 3'd2;
  localparam logic [2:0] FUNC_LESS_EQUAL    = 3'd3;
  localparam logic [2:0] FUNC_GREATER       = 3'd4;
  localparam logic [2:0] FUNC_NOT_EQUAL     = 3'd5;
  localparam logic [2:0] FUNC_GREATER_EQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS        = 3'd7;

  // ---------------------------------------------------------------- storage mapping
  function automatic logic [1:0] slice_of(input logic [5:0] qx, input logic [4:0] qy);
    return {qy[0] ^ qx[1], qx[0] ^ qy[1]};
  endfunction

  function automatic logic bank_of(input logic [5:0] qx, input logic [4:0] qy);
    return qx[1] ^ qy[1] ^ qx[2] ^ qy[2];
  endfunction

  function automatic logic [7:0] word_of(input logic [5:0] qx, input logic [4:0] qy);
    return {qy[4:1], qx[5:2]};
  endfunction

  function automatic logic [4:0] tile_of(input logic [5:0] qx, input logic [4:0] qy);
    return {qy[4:3], qx[5:3]};
  endfunction

endpackage
