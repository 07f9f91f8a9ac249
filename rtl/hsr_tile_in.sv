// Beat registers, held primitive fields and the row constants of each pass.
module hsr_tile_in
  import hsr_pkg::*;
#(
  localparam int PASSES      = PIXEL_VIEWS / EVALUATORS,
  localparam int GROUPS      = (EVALUATORS + 15) / 16,
  localparam int EDGE_W      = EDGE_C1_W + 1,
  localparam int DEPTH_SUM_W = Z01_W + 1
) (
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic [2:0]                          tile_id,
  input  logic                                beat_valid,
  input  logic [BEAT_W-1:0]                   beat_data,

  output logic [GROUPS-1:0][2:0][EDGE_W-1:0]  edge_row,
  output logic [GROUPS-1:0][DEPTH_SUM_W-1:0]  depth_row,
  output logic [2:0][EDGE_AB_W-1:0]           edge_step,
  output logic [Z_GRAD_W-1:0]                 depth_step,
  output logic                                first,
  output logic                                empty,
  output logic [FUNC_W-1:0]                   func,
  output logic [PASSES-1:0]                   pass_next,

  output logic [TAG_W-1:0]                    tag,
  output logic [DEPTH_W-1:0]                  clear_depth,

  output logic                                done,          // last pass of a primitive written
  output logic                                last,
  output logic [2:0]                          tile_number
);

  // STAGE TIMING
  // Cycles are counted from beat 0 at the pin and give the stage of pass 0.
  // Pass k follows k cycles later in every stage.
  localparam int DONE_TAP    = token_latency(EVALUATORS);
  localparam int WRITE_STAGE = DONE_TAP - PASSES + 1;
  localparam int EVAL_STAGE  = WRITE_STAGE - 1;
  localparam int CONST_STAGE = WRITE_STAGE - 2;
  localparam int ROW_STAGE   = WRITE_STAGE - 3;

  localparam int EDGE_OFFSET_W  = EDGE_AB_W + 5;
  localparam int DEPTH_OFFSET_W = Z_GRAD_W + 5;

  // A held copy serves one primitive for PASSES cycles, so a field that must
  // move further than that goes through more than one gated link.
  function automatic int link_count(int delay);
    return (delay + PASSES - 1) / PASSES;
  endfunction

  function automatic int link_tap(int start, int delay, int link);
    return start - 1 + ((link * PASSES < delay) ? link * PASSES : delay);
  endfunction

  function automatic logic [PASSES-1:0] row_mask(int group);
    for (int k = 0; k < PASSES; k++) begin
      row_mask[k] = ((k * EVALUATORS + 16 * group) / 16) % 2 == 1;
    end
  endfunction

  function automatic logic [PASSES-1:0] half_mask(int group);
    for (int k = 0; k < PASSES; k++) begin
      half_mask[k] = (k * EVALUATORS + 16 * group) % 16 >= 8;
    end
  endfunction

  function automatic logic [PASSES-1:0] view_mask(int group);
    for (int k = 0; k < PASSES; k++) begin
      view_mask[k] = (k * EVALUATORS + 16 * group) / 32 == 1;
    end
  endfunction

  typedef struct packed {
    logic [2:0][EDGE_AB_W-1:0] a;
    logic [2:0][EDGE_AB_W-1:0] b;
    logic [Z_GRAD_W-1:0]       zx;
    logic [Z_GRAD_W-1:0]       zy;
    logic [TAG_W-1:0]          tag;
    logic [FUNC_W-1:0]         func;
    logic [DEPTH_W-1:0]        clear;
    logic                      first;
    logic                      last;
    logic                      empty;
  } beat0_t;

  typedef struct packed {
    logic [2:0][EDGE_C_W-1:0]  c0;
    logic [2:0][EDGE_C1_W-1:0] c1;
    logic [Z0_W-1:0]           z00;
    logic [Z01_W-1:0]          z01;
  } beat1_t;

  typedef struct packed {
    logic [2:0][EDGE_AB_W-1:0] a;
    logic [Z_GRAD_W-1:0]       zx;
    logic                      first;
    logic                      empty;
    logic [FUNC_W-1:0]         func;
  } evaluation_t;

  typedef struct packed {
    logic [TAG_W-1:0]          tag;
    logic [DEPTH_W-1:0]        clear;
    logic                      last;
  } control_t;

  // BEAT FIELDS
  // The edge fields are gathered in plain vectors and assigned to the struct
  // members whole, because Icarus leaves a member undriven when a continuous
  // assignment targets one element of it.
  beat0_t                    beat0_in;
  beat1_t                    beat1_in;
  logic [2:0][EDGE_AB_W-1:0] edge_a;
  logic [2:0][EDGE_AB_W-1:0] edge_b;
  logic [2:0][EDGE_C_W-1:0]  edge_c0;
  logic [2:0][EDGE_C1_W-1:0] edge_c1;

  for (genvar i = 0; i < 3; i++) begin : g_edge_fields
    assign edge_a[i] = beat_data[B0_EDGE_LSB + B0_EDGE_STEP * i +: EDGE_AB_W];
    assign edge_b[i] = beat_data[B0_EDGE_LSB + B0_EDGE_STEP * i + EDGE_AB_W +: EDGE_AB_W];
    assign edge_c0[i] = beat_data[B1_C0_LSB + B1_C0_STEP * i +: EDGE_C_W];
    assign edge_c1[i] = beat_data[B1_C1_LSB + B1_C1_STEP * i +: EDGE_C1_W];
  end

  assign beat0_in.a = edge_a;
  assign beat0_in.b = edge_b;
  assign beat1_in.c0 = edge_c0;
  assign beat1_in.c1 = edge_c1;
  assign beat0_in.zx = beat_data[B0_ZX_LSB +: Z_GRAD_W];
  assign beat0_in.zy = beat_data[B0_ZY_LSB +: Z_GRAD_W];
  assign beat0_in.tag = beat_data[B0_TAG_LSB +: TAG_W];
  assign beat0_in.func = beat_data[B0_FUNC_LSB +: FUNC_W];
  assign beat0_in.clear = beat_data[B0_CLEAR_LSB +: DEPTH_W];
  assign beat0_in.first = beat_data[B0_FIRST];
  assign beat0_in.last = beat_data[B0_LAST];
  assign beat0_in.empty = beat_data[B0_EMPTY];
  assign beat1_in.z00 = beat_data[B1_Z00_LSB +: Z0_W];
  assign beat1_in.z01 = beat_data[B1_Z01_LSB +: Z01_W];

  // PRIMITIVE TAPS
  logic                load_beat0;
  logic                load_beat1;
  logic [DONE_TAP:0]   tap;  // tap[j] is high j cycles after beat 0 at the pin

  assign load_beat0 = beat_valid & ~beat_data[BEAT_INDEX];
  assign load_beat1 = beat_valid & beat_data[BEAT_INDEX];
  assign tap[0] = load_beat0 & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      tap[DONE_TAP:1] <= '0;
    end else begin
      tap[DONE_TAP:1] <= tap[DONE_TAP-1:0];
    end
  end

  always_ff @(posedge clk) begin
    tile_number <= tile_id;
  end

  // PORT REGISTERS
  logic   beat0_clk;
  logic   beat1_clk;
  beat0_t beat0_port;
  beat1_t beat1_port;

  hsr_clock_gate u_beat0_gate (
    .clk         (clk),
    .enable      (load_beat0),
    .test_enable (scan_en),
    .gated_clk   (beat0_clk)
  );

  hsr_clock_gate u_beat1_gate (
    .clk         (clk),
    .enable      (load_beat1),
    .test_enable (scan_en),
    .gated_clk   (beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_port <= beat0_in;
  end

  always_ff @(posedge beat1_clk) begin
    beat1_port <= beat1_in;
  end

  // BEAT 0 HOLD FOR THE ROW STAGE
  localparam int BEAT0_LINKS = link_count(ROW_STAGE - 1);

  beat0_t beat0_chain [BEAT0_LINKS+1];
  beat0_t beat0_held;

  assign beat0_chain[0] = beat0_port;

  for (genvar l = 1; l <= BEAT0_LINKS; l++) begin : g_beat0_hold
    logic   link_clk;
    beat0_t link_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap[link_tap(1, ROW_STAGE - 1, l)]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= beat0_chain[l-1];
    end

    assign beat0_chain[l] = link_q;
  end

  assign beat0_held = beat0_chain[BEAT0_LINKS];

  // BEAT 1 HOLD FOR THE CONSTANT STAGE
  localparam int BEAT1_LINKS = link_count(CONST_STAGE - 2);

  beat1_t beat1_chain [BEAT1_LINKS+1];
  beat1_t constants;

  assign beat1_chain[0] = beat1_port;

  for (genvar l = 1; l <= BEAT1_LINKS; l++) begin : g_beat1_hold
    logic   link_clk;
    beat1_t link_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap[link_tap(2, CONST_STAGE - 2, l)]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= beat1_chain[l-1];
    end

    assign beat1_chain[l] = link_q;
  end

  assign constants = beat1_chain[BEAT1_LINKS];

  // EVALUATION STAGE HOLD
  localparam int EVALUATION_LINKS = link_count(EVAL_STAGE - ROW_STAGE);

  evaluation_t evaluation_chain [EVALUATION_LINKS+1];
  evaluation_t evaluation;

  assign evaluation_chain[0] = {
    beat0_held.a,
    beat0_held.zx,
    beat0_held.first,
    beat0_held.empty,
    beat0_held.func
  };

  for (genvar l = 1; l <= EVALUATION_LINKS; l++) begin : g_evaluation_hold
    logic  link_clk;
    evaluation_t link_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap[link_tap(ROW_STAGE, EVAL_STAGE - ROW_STAGE, l)]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= evaluation_chain[l-1];
    end

    assign evaluation_chain[l] = link_q;
  end

  assign evaluation = evaluation_chain[EVALUATION_LINKS];
  assign edge_step = evaluation.a;
  assign depth_step = evaluation.zx;
  assign first = evaluation.first;
  assign empty = evaluation.empty;
  assign func = evaluation.func;

  // WRITE STAGE HOLD
  localparam int CONTROL_LINKS = link_count(WRITE_STAGE - ROW_STAGE);

  control_t control_chain [CONTROL_LINKS+1];
  control_t control;

  assign control_chain[0] = {
    beat0_held.tag,
    beat0_held.clear,
    beat0_held.last
  };

  for (genvar l = 1; l <= CONTROL_LINKS; l++) begin : g_control_hold
    logic     link_clk;
    control_t link_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (tap[link_tap(ROW_STAGE, WRITE_STAGE - ROW_STAGE, l)]),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_q <= control_chain[l-1];
    end

    assign control_chain[l] = link_q;
  end

  assign control = control_chain[CONTROL_LINKS];
  assign tag = control.tag;
  assign clear_depth = control.clear;
  assign last = control.last;

  // PASS CONSTANTS
  // Row, column half and view are decoded a cycle early from the taps,
  // so their wide multiplexer selects start at a flop.
  logic [PASSES-1:0] row_pass_next;
  logic [PASSES-1:0] const_pass_next;

  assign row_pass_next = tap[ROW_STAGE-1 +: PASSES];
  assign const_pass_next = tap[CONST_STAGE-1 +: PASSES];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [PASSES-1:0] ROW_MASK  = row_mask(g);
    localparam logic [PASSES-1:0] HALF_MASK = half_mask(g);
    localparam logic [PASSES-1:0] VIEW_MASK = view_mask(g);

    logic              row;
    logic              half;
    logic              view;
    logic signed [4:0] y;
    logic signed [4:0] x;

    always_ff @(posedge clk) begin
      row <= |(row_pass_next & ROW_MASK);
      half <= |(row_pass_next & HALF_MASK);
      view <= |(const_pass_next & VIEW_MASK);
    end

    assign y = $signed({1'b0, tile_number, row});
    assign x = $signed({1'b0, half, 3'b000});

    // Edges
    for (genvar i = 0; i < 3; i++) begin : g_edge
      logic signed [EDGE_OFFSET_W-1:0] offset;
      logic signed [EDGE_OFFSET_W-1:0] offset_q;
      logic signed [EDGE_W-1:0]        view_constant;

      assign offset = $signed(beat0_held.b[i]) * y + $signed(beat0_held.a[i]) * x;
      assign view_constant = view ? EDGE_W'($signed(constants.c1[i])) : EDGE_W'($signed(constants.c0[i]));

      always_ff @(posedge clk) begin
        offset_q <= offset;
        edge_row[g][i] <= view_constant + EDGE_W'(offset_q);
      end
    end

    // Depth
    logic signed [DEPTH_OFFSET_W-1:0] depth_offset;
    logic signed [DEPTH_OFFSET_W-1:0] depth_offset_q;
    logic signed [DEPTH_SUM_W-1:0]    depth_view;

    assign depth_offset = $signed(beat0_held.zy) * y + $signed(beat0_held.zx) * x;
    assign depth_view = view ? DEPTH_SUM_W'($signed(constants.z01)) : DEPTH_SUM_W'(constants.z00);

    always_ff @(posedge clk) begin
      depth_offset_q <= depth_offset;
      depth_row[g] <= depth_view + DEPTH_SUM_W'(depth_offset_q);
    end
  end

  assign pass_next = tap[EVAL_STAGE +: PASSES];
  assign done = tap[DONE_TAP];

endmodule
