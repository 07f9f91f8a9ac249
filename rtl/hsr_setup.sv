// View-1 constants and the two beat words of the head primitive.
module hsr_setup
  import hsr_pkg::*;
(
  input  logic                clk,

  input  logic [PRIM_W-1:0]   head_prim,
  input  logic [OFFSET_W:0]   head_shift,
  input  logic [FUNC_W-1:0]   head_func,
  input  logic [DEPTH_W-1:0]  head_clear,

  input  logic                send_beat0,
  input  logic                send_beat1,
  input  logic                first,          // first of screen tile, for beat 0
  input  logic                drain_start,

  output logic                beat_valid,
  output logic [BEAT_W-1:0]   beat_data
);

  localparam int SUM_W  = Z01_W;             // widest view-1 constant
  localparam int DIGITS = (OFFSET_W + 1) / 2;  // radix-4 digits of the shift

  // ELABORATION CHECKS
  if (B0_USED > BEAT_W || B1_USED > BEAT_W) begin : g_beat_width
    $error("beat fields exceed the tile beat port");
  end

  if (DIGITS != 6) begin : g_digits
    $error("the carry-save tree is written for six Booth terms");
  end

  // PRIMITIVE FIELDS
  logic signed [EDGE_AB_W-1:0] edge_a [3];
  logic signed [EDGE_AB_W-1:0] edge_b [3];
  logic signed [EDGE_C_W-1:0]  edge_c [3];
  logic signed [Z_GRAD_W-1:0]  depth_x;
  logic signed [Z_GRAD_W-1:0]  depth_y;
  logic [Z0_W-1:0]             depth_origin;

  for (genvar i = 0; i < 3; i++) begin : g_fields
    localparam int BASE = PRIM_EDGE_LSB + PRIM_EDGE_STEP * i;

    assign edge_a[i] = head_prim[BASE +: EDGE_AB_W];
    assign edge_b[i] = head_prim[BASE + EDGE_AB_W +: EDGE_AB_W];
    assign edge_c[i] = head_prim[BASE + 2 * EDGE_AB_W +: EDGE_C_W];
  end

  assign depth_x = head_prim[PRIM_ZX_LSB +: Z_GRAD_W];
  assign depth_y = head_prim[PRIM_ZY_LSB +: Z_GRAD_W];
  assign depth_origin = head_prim[PRIM_Z0_LSB +: Z0_W];

  // STAGE 1: CARRY-SAVE PRODUCTS
  // Each view-1 constant is reduced to a sum and a carry word here and added
  // up in stage 2. A multiply with its own carry chain followed by a second
  // add does not fit one cycle at SS. The head holds still while it waits, so
  // both stages run every cycle and hsr_ctrl sends beat 1 no sooner than two
  // cycles after the head loads.

  // {carry, sum} of three words
  function automatic logic [2*SUM_W-1:0] compress(
    input logic [SUM_W-1:0] a,
    input logic [SUM_W-1:0] b,
    input logic [SUM_W-1:0] c
  );
    logic [SUM_W-1:0] carry;

    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, a ^ b ^ c};
  endfunction

  // addend + multiplicand * shift, modulo 2^SUM_W, as {carry, sum}
  function automatic logic [2*SUM_W-1:0] multiply_add(
    input logic [SUM_W-1:0]  addend,
    input logic [SUM_W-1:0]  multiplicand,  // sign-extended
    input logic [OFFSET_W:0] shift
  );
    logic [OFFSET_W+1:0]           bits;
    logic [DIGITS-1:0][SUM_W-1:0]  term;
    logic [SUM_W-1:0]              correction;
    logic [SUM_W-1:0]              magnitude;
    logic                          one;
    logic                          two;
    logic                          negative;
    logic [1:0][SUM_W-1:0]         level1_low;
    logic [1:0][SUM_W-1:0]         level1_high;
    logic [1:0][SUM_W-1:0]         level2_low;
    logic [1:0][SUM_W-1:0]         level2_high;
    logic [1:0][SUM_W-1:0]         level3;

    // radix-4 Booth terms
    bits = {shift, 1'b0};
    correction = '0;
    for (int j = 0; j < DIGITS; j++) begin
      one = bits[2 * j + 1] ^ bits[2 * j];
      two = (bits[2 * j + 2] & ~bits[2 * j + 1] & ~bits[2 * j]) | (~bits[2 * j + 2] & bits[2 * j + 1] & bits[2 * j]);
      negative = bits[2 * j + 2];
      magnitude = ({SUM_W{one}} & multiplicand) | ({SUM_W{two}} & (multiplicand << 1));
      term[j] = (magnitude ^ {SUM_W{negative}}) << (2 * j);
      correction[2 * j] = negative;
    end

    // eight words down to two
    level1_low = compress(addend, term[0], term[1]);
    level1_high = compress(term[2], term[3], term[4]);
    level2_low = compress(level1_low[0], level1_low[1], level1_high[0]);
    level2_high = compress(level1_high[1], term[5], correction);
    level3 = compress(level2_low[0], level2_low[1], level2_high[0]);
    return compress(level3[0], level3[1], level2_high[1]);
  endfunction

  logic [1:0][SUM_W-1:0] edge_words [3];  // {carry, sum}
  logic [1:0][SUM_W-1:0] depth_words;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_words[i] = multiply_add(SUM_W'(edge_c[i]), SUM_W'(edge_a[i]), head_shift);
    end
    depth_words = multiply_add(SUM_W'(depth_origin), SUM_W'(depth_x), head_shift);
  end

  logic [EDGE_C1_W-1:0] edge_sum_q [3];
  logic [EDGE_C1_W-1:0] edge_carry_q [3];
  logic [Z01_W-1:0]     depth_sum_q;
  logic [Z01_W-1:0]     depth_carry_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      edge_sum_q[i] <= edge_words[i][0][EDGE_C1_W-1:0];
      edge_carry_q[i] <= edge_words[i][1][EDGE_C1_W-1:0];
    end
    depth_sum_q <= depth_words[0];
    depth_carry_q <= depth_words[1];
  end

  // STAGE 2: VIEW-1 CONSTANTS
  logic [EDGE_C1_W-1:0] edge_c1 [3];
  logic [Z01_W-1:0]     depth_origin1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      edge_c1[i] <= edge_sum_q[i] + edge_carry_q[i];
    end
    depth_origin1 <= depth_sum_q + depth_carry_q;
  end

  // BEAT 0
  logic [BEAT_W-1:0] beat0;

  always_comb begin
    beat0 = '0;
    beat0[BEAT_DRAIN] = drain_start;
    for (int i = 0; i < 3; i++) begin
      beat0[B0_EDGE_LSB + B0_EDGE_STEP * i +: EDGE_AB_W] = edge_a[i];
      beat0[B0_EDGE_LSB + B0_EDGE_STEP * i + EDGE_AB_W +: EDGE_AB_W] = edge_b[i];
    end
    beat0[B0_ZX_LSB +: Z_GRAD_W] = depth_x;
    beat0[B0_ZY_LSB +: Z_GRAD_W] = depth_y;
    beat0[B0_TAG_LSB +: TAG_W] = head_prim[PRIM_TAG_LSB +: TAG_W];
    beat0[B0_FUNC_LSB +: FUNC_W] = head_func;
    beat0[B0_CLEAR_LSB +: DEPTH_W] = head_clear;
    beat0[B0_FIRST] = first;
    beat0[B0_LAST] = head_prim[PRIM_LAST];
    beat0[B0_EMPTY] = head_prim[PRIM_EMPTY];
  end

  // BEAT 1
  logic [BEAT_W-1:0] beat1;

  always_comb begin
    beat1 = '0;
    beat1[BEAT_DRAIN] = drain_start;
    beat1[BEAT_INDEX] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      beat1[B1_C0_LSB + B1_C0_STEP * i +: EDGE_C_W] = edge_c[i];
      beat1[B1_C1_LSB + B1_C1_STEP * i +: EDGE_C1_W] = edge_c1[i];
    end
    beat1[B1_Z00_LSB +: Z0_W] = depth_origin;
    beat1[B1_Z01_LSB +: Z01_W] = depth_origin1;
  end

  // SPINE INPUT
  // The word select is the beat-1 flag alone, which is a flop, so that the
  // issue decision only reaches beat_valid.
  assign beat_data = send_beat1 ? beat1 : beat0;
  assign beat_valid = send_beat0 | send_beat1;

endmodule
