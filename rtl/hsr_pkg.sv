// Field positions, widths and fixed latencies shared by the top and the tile.
package hsr_pkg;

  // PRIMITIVE WORD
  localparam int PRIM_W         = 352;
  localparam int TAG_W          = 10;
  localparam int DEPTH_W        = 24;
  localparam int WORD_W         = TAG_W + DEPTH_W;  // plane word {tag, depth}
  localparam int EDGE_AB_W      = 24;
  localparam int EDGE_C_W       = 36;
  localparam int EDGE_C1_W      = 37;
  localparam int Z_GRAD_W       = 28;
  localparam int Z0_W           = 32;
  localparam int Z01_W          = 40;
  localparam int OFFSET_W       = 11;
  localparam int FUNC_W         = 3;

  localparam int PRIM_TAG_LSB   = 0;
  localparam int PRIM_LAST      = 10;
  localparam int PRIM_EMPTY     = 11;
  localparam int PRIM_EDGE_LSB  = 12;
  localparam int PRIM_EDGE_STEP = 84;  // A, B, C of one edge
  localparam int PRIM_ZX_LSB    = 264;
  localparam int PRIM_ZY_LSB    = 292;
  localparam int PRIM_Z0_LSB    = 320;

  // BEAT WORD ON THE SPINE
  localparam int BEAT_W         = 293;
  localparam int BEAT_DRAIN     = 0;   // drain start, valid in every cycle
  localparam int BEAT_INDEX     = 1;   // 0 for beat 0, 1 for beat 1

  localparam int B0_EDGE_LSB    = 2;   // A at +0, B at +24
  localparam int B0_EDGE_STEP   = 48;
  localparam int B0_ZX_LSB      = 146;
  localparam int B0_ZY_LSB      = 174;
  localparam int B0_TAG_LSB     = 202;
  localparam int B0_FUNC_LSB    = 212;
  localparam int B0_CLEAR_LSB   = 215;
  localparam int B0_FIRST       = 239;
  localparam int B0_LAST        = 240;
  localparam int B0_EMPTY       = 241;
  localparam int B0_USED        = 242;

  localparam int B1_C0_LSB      = 2;
  localparam int B1_C0_STEP     = 36;
  localparam int B1_C1_LSB      = 110;
  localparam int B1_C1_STEP     = 37;
  localparam int B1_Z00_LSB     = 221;
  localparam int B1_Z01_LSB     = 253;
  localparam int B1_USED        = 293;

  // DRAIN WORD
  localparam int DRAIN_W        = 70;  // {cov1, tag1, depth1, cov0, tag0, depth0}

  // DISPATCH AND DEPTH STREAMS
  localparam int DISP_W         = 32;
  localparam int DEPTH_OUT_W    = 48;

  // DEPTH FUNCTIONS
  localparam logic [2:0] FUNC_NEVER    = 3'd0;
  localparam logic [2:0] FUNC_LESS     = 3'd1;
  localparam logic [2:0] FUNC_EQUAL    = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL   = 3'd3;
  localparam logic [2:0] FUNC_GREATER  = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL   = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS   = 3'd7;

  // TILE SIZE AND LATENCIES
  localparam int EVALUATORS     = 16;  // 8, 16 or 32
  localparam int PIXEL_VIEWS    = 64;  // per tile
  localparam int DRAIN_LATENCY  = 3;

  function automatic int passes(int evaluators);
    return PIXEL_VIEWS / evaluators;
  endfunction

  // Cycles from beat 0 registered at the tile to its token at the tile pin.
  function automatic int token_latency(int evaluators);
    return passes(evaluators) + 7;
  endfunction

endpackage
