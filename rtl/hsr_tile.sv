// One tile: two screen rows of both eye views.
module hsr_tile
  import hsr_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [2:0]         tile_id,
  input  logic               beat_valid,
  input  logic [BEAT_W-1:0]  beat_data,
  output logic               drain_valid,
  output logic [DRAIN_W-1:0] drain_data,
  output logic               token,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out
);

  localparam int PASSES      = PIXEL_VIEWS / EVALUATORS;
  localparam int GROUPS      = (EVALUATORS + 15) / 16;
  localparam int GROUP_SIZE  = EVALUATORS / GROUPS;
  localparam int EDGE_W      = EDGE_C1_W + 1;
  localparam int DEPTH_SUM_W = Z01_W + 1;

  // ELABORATION CHECKS
  if (B0_USED > BEAT_W || B1_USED > BEAT_W) begin : g_beat_width_check
    $error("beat fields use %0d and %0d bits, beat_data has %0d", B0_USED, B1_USED, BEAT_W);
  end

  if (EVALUATORS != 8 && EVALUATORS != 16 && EVALUATORS != 32) begin : g_evaluators_check
    $error("EVALUATORS is %0d, the tile supports 8, 16 or 32", EVALUATORS);
  end

  if (DRAIN_LATENCY != 3) begin : g_drain_latency_check
    $error("DRAIN_LATENCY is %0d, the drain pipeline has 3 stages", DRAIN_LATENCY);
  end

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // BEAT INPUT
  logic [GROUPS-1:0][2:0][EDGE_W-1:0] edge_row;
  logic [GROUPS-1:0][DEPTH_SUM_W-1:0] depth_row;
  logic [2:0][EDGE_AB_W-1:0]          edge_step;
  logic [Z_GRAD_W-1:0]                depth_step;
  logic                               first;
  logic                               empty;
  logic [FUNC_W-1:0]                  func;
  logic [PASSES-1:0]                  pass_next;
  logic [TAG_W-1:0]                   tag;
  logic [DEPTH_W-1:0]                 clear_depth;
  logic                               done;
  logic                               last;
  logic [2:0]                         tile_number;

  hsr_tile_in u_tile_in (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tile_id     (tile_id),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .edge_row    (edge_row),
    .depth_row   (depth_row),
    .edge_step   (edge_step),
    .depth_step  (depth_step),
    .first       (first),
    .empty       (empty),
    .func        (func),
    .pass_next   (pass_next),
    .tag         (tag),
    .clear_depth (clear_depth),
    .done        (done),
    .last        (last),
    .tile_number (tile_number)
  );

  // EVALUATORS
  logic [EVALUATORS-1:0][PASSES-1:0][DEPTH_W-1:0] held_depth;
  logic [EVALUATORS-1:0][PASSES-1:0][TAG_W-1:0]   held_tag;
  logic [EVALUATORS-1:0][PASSES-1:0]              held_cov;

  for (genvar j = 0; j < EVALUATORS; j++) begin : g_evaluator
    hsr_evaluator #(
      .COLUMN (j % GROUP_SIZE)
    ) u_evaluator (
      .clk         (clk),
      .scan_en     (scan_en),
      .edge_row    (edge_row[j / GROUP_SIZE]),
      .depth_row   (depth_row[j / GROUP_SIZE]),
      .edge_step   (edge_step),
      .depth_step  (depth_step),
      .first_next  (first),
      .empty       (empty),
      .func_next   (func),
      .pass_next   (pass_next),
      .tag         (tag),
      .clear_depth (clear_depth),
      .held_depth  (held_depth[j]),
      .held_tag    (held_tag[j]),
      .held_cov    (held_cov[j])
    );
  end

  // PIXEL-VIEW ORDER
  // Pixel-view n = 32 * view + 16 * row + x is held by evaluator n % EVALUATORS in pass n / EVALUATORS.
  logic [PIXEL_VIEWS-1:0][DEPTH_W-1:0] view_depth;
  logic [PIXEL_VIEWS-1:0][TAG_W-1:0]   view_tag;
  logic [PIXEL_VIEWS-1:0]              view_cov;

  for (genvar n = 0; n < PIXEL_VIEWS; n++) begin : g_view
    assign view_depth[n] = held_depth[n % EVALUATORS][n / EVALUATORS];
    assign view_tag[n] = held_tag[n % EVALUATORS][n / EVALUATORS];
    assign view_cov[n] = held_cov[n % EVALUATORS][n / EVALUATORS];
  end

  // DRAIN
  hsr_tile_drain u_tile_drain (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .tile_number (tile_number),
    .drain_start (beat_data[BEAT_DRAIN]),
    .done        (done),
    .last        (last),
    .view_depth  (view_depth),
    .view_tag    (view_tag),
    .view_cov    (view_cov),
    .token       (token),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

endmodule
