// Sculpin-HSR top: primitive setup, spine, eight tiles, drain, resolver and registers.
module hsr_top
  import hsr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  prim_valid,
  output logic                  prim_ready,
  input  logic [PRIM_W-1:0]     prim_data,

  output logic                  disp_valid,
  input  logic                  disp_ready,
  output logic [DISP_W-1:0]     disp_data,

  output logic                  depth_valid,
  input  logic                  depth_ready,
  output logic [DEPTH_OUT_W-1:0] depth_data,

  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  output logic                  reg_ack,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,

  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  scan_clk0,
  input  logic                  scan_clk1,
  input  logic                  scan_clk2,
  input  logic                  scan_clk3,
  input  logic [35:0]           scan_in,
  output logic [35:0]           scan_out
);

  localparam int TILES = 8;

  // CLOCKS
  logic       core_clk;
  logic       register_clk;
  logic [3:0] tile_clk;
  logic [3:0] scan_clk;

  assign scan_clk = {scan_clk3, scan_clk2, scan_clk1, scan_clk0};

  hsr_clock_mux u_core_clock_mux (
    .clk_func  (clk),
    .clk_test  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  hsr_clock_mux u_register_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (scan_clk0),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  // tiles 2k and 2k+1 share scan clock k
  for (genvar k = 0; k < 4; k++) begin : g_tile_clock
    hsr_clock_mux u_tile_clock_mux (
      .clk_func  (clk),
      .clk_test  (scan_clk[k]),
      .test_mode (test_mode),
      .clk_out   (tile_clk[k])
    );
  end

  // RESETS
  logic core_rst;
  logic register_rst;

  hsr_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (rst_n),
    .rst      (core_rst)
  );

  hsr_reset_sync u_register_reset_sync (
    .clk      (register_clk),
    .rst_n_in (reg_rst_n),
    .rst      (register_rst)
  );

  // REGISTERS
  logic [OFFSET_W-1:0] view_offset0;
  logic [OFFSET_W-1:0] view_offset1;
  logic [FUNC_W-1:0]   depth_func;
  logic [DEPTH_W-1:0]  clear_depth;
  logic                count_load;
  logic [31:0]         count_value;
  logic [31:0]         visible_count;

  hsr_regs u_regs (
    .reg_clk       (register_clk),
    .reg_rst       (register_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .view_offset0  (view_offset0),
    .view_offset1  (view_offset1),
    .depth_func    (depth_func),
    .clear_depth   (clear_depth),
    .count_load    (count_load),
    .count_value   (count_value),
    .visible_count (visible_count)
  );

  // PRIMITIVE INPUT
  logic                arrival;
  logic                pop;
  logic                head_valid;
  logic                head_settled;
  logic [PRIM_W-1:0]   head_prim;
  logic [OFFSET_W:0]   head_shift;
  logic [FUNC_W-1:0]   head_func;
  logic [DEPTH_W-1:0]  head_clear;

  hsr_prim_in u_prim_in (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .prim_valid   (prim_valid),
    .prim_ready   (prim_ready),
    .prim_data    (prim_data),
    .view_offset0 (view_offset0),
    .view_offset1 (view_offset1),
    .depth_func   (depth_func),
    .clear_depth  (clear_depth),
    .pop          (pop),
    .arrival      (arrival),
    .head_valid   (head_valid),
    .head_settled (head_settled),
    .head_prim    (head_prim),
    .head_shift   (head_shift),
    .head_func    (head_func),
    .head_clear   (head_clear)
  );

  // CONTROL
  logic                       send_beat0;
  logic                       send_beat1;
  logic                       first;
  logic                       drain_start;
  logic                       write_bank_free;
  logic [TILES-1:0]           tile_token;

  hsr_ctrl u_ctrl (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .prim_ready      (prim_ready),
    .arrival         (arrival),
    .head_valid      (head_valid),
    .head_settled    (head_settled),
    .head_last       (head_prim[PRIM_LAST]),
    .pop             (pop),
    .send_beat0      (send_beat0),
    .send_beat1      (send_beat1),
    .first           (first),
    .drain_start     (drain_start),
    .write_bank_free (write_bank_free),
    .tile_token      (tile_token)
  );

  // SETUP
  logic              beat_valid;
  logic [BEAT_W-1:0] beat_data;

  hsr_setup u_setup (
    .clk         (core_clk),
    .head_prim   (head_prim),
    .head_shift  (head_shift),
    .head_func   (head_func),
    .head_clear  (head_clear),
    .send_beat0  (send_beat0),
    .send_beat1  (send_beat1),
    .first       (first),
    .drain_start (drain_start),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data)
  );

  // SPINE
  logic              tile_rst;
  logic              tile_beat_valid;
  logic [BEAT_W-1:0] tile_beat_data;

  hsr_spine u_spine (
    .clk             (core_clk),
    .rst             (core_rst),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .tile_rst        (tile_rst),
    .tile_beat_valid (tile_beat_valid),
    .tile_beat_data  (tile_beat_data)
  );

  // TILES
  logic [TILES-1:0]         tile_drain_valid;
  logic [TILES*DRAIN_W-1:0] tile_drain_data;
  logic [TILES*4-1:0]       tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    hsr_tile u_tile (
      .clk         (tile_clk[t / 2]),
      .rst         (tile_rst),
      .tile_id     (3'(t)),
      .beat_valid  (tile_beat_valid),
      .beat_data   (tile_beat_data),
      .drain_valid (tile_drain_valid[t]),
      .drain_data  (tile_drain_data[DRAIN_W * t +: DRAIN_W]),
      .token       (tile_token[t]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[4 * t +: 4]),
      .scan_out    (tile_scan_out[4 * t +: 4])
    );
  end

  // DRAIN AND RESOLVER
  logic             resolve_ready;
  logic             resolve_done;
  logic             read_enable;
  logic [7:0]       read_address;
  logic [DRAIN_W-1:0] read_data;

  hsr_drain u_drain (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .tile_drain_valid (tile_drain_valid),
    .tile_drain_data  (tile_drain_data),
    .write_bank_free  (write_bank_free),
    .resolve_ready    (resolve_ready),
    .resolve_done     (resolve_done),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_data        (read_data)
  );

  hsr_resolver u_resolver (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .resolve_ready (resolve_ready),
    .resolve_done  (resolve_done),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .disp_valid    (disp_valid),
    .disp_ready    (disp_ready),
    .disp_data     (disp_data),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (depth_data)
  );

  hsr_visible_count u_visible_count (
    .clk        (core_clk),
    .rst        (core_rst),
    .load       (count_load),
    .load_value (count_value),
    .disp_valid (disp_valid),
    .disp_ready (disp_ready),
    .disp_data  (disp_data),
    .count      (visible_count)
  );

  // SCAN
  // The top's own four chains are stitched after synthesis, which connects
  // scan_in[35:32] and drives scan_out[35:32].
  logic [3:0] unused_top_scan_in;

  assign unused_top_scan_in = scan_in[35:32];
  assign scan_out[31:0] = tile_scan_out & {32{scan_en}};
  assign scan_out[35:32] = '0;

endmodule
