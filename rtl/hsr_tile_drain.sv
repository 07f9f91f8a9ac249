// Completion token, drain buffer and drain sequencing of one tile.
module hsr_tile_drain
  import hsr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,
  input  logic [2:0]                         tile_number,
  input  logic                               drain_start,
  input  logic                               done,
  input  logic                               last,

  input  logic [PIXEL_VIEWS-1:0][DEPTH_W-1:0] view_depth,
  input  logic [PIXEL_VIEWS-1:0][TAG_W-1:0]   view_tag,
  input  logic [PIXEL_VIEWS-1:0]              view_cov,

  output logic                               token,
  output logic                               drain_valid,
  output logic [DRAIN_W-1:0]                 drain_data
);

  localparam int ROW_VIEWS = 16;            // one screen row of one view

  // TOKEN
  logic token_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      token <= 1'b0;
    end else begin
      token <= done;
    end
  end

  always_ff @(posedge clk) begin
    token_last <= last;
  end

  // SNAPSHOT
  logic                               snapshot;
  logic [PIXEL_VIEWS-1:0][DEPTH_W-1:0] buffer_depth;
  logic [PIXEL_VIEWS-1:0][TAG_W-1:0]   buffer_tag;
  logic [PIXEL_VIEWS-1:0]              buffer_cov;

  assign snapshot = token & token_last;

  for (genvar g = 0; g < PIXEL_VIEWS / ROW_VIEWS; g++) begin : g_buffer
    logic                             buffer_clk;
    logic [ROW_VIEWS-1:0][DEPTH_W-1:0] depth_q;
    logic [ROW_VIEWS-1:0][TAG_W-1:0]   tag_q;
    logic [ROW_VIEWS-1:0]              cov_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (snapshot),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      depth_q <= view_depth[ROW_VIEWS*g +: ROW_VIEWS];
      tag_q <= view_tag[ROW_VIEWS*g +: ROW_VIEWS];
      cov_q <= view_cov[ROW_VIEWS*g +: ROW_VIEWS];
    end

    assign buffer_depth[ROW_VIEWS*g +: ROW_VIEWS] = depth_q;
    assign buffer_tag[ROW_VIEWS*g +: ROW_VIEWS] = tag_q;
    assign buffer_cov[ROW_VIEWS*g +: ROW_VIEWS] = cov_q;
  end

  // DRAIN SEQUENCE
  logic       start;
  logic       active;
  logic [7:0] pixel;   // screen-tile pixel 16 * y + x

  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
    end else begin
      start <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (pixel == 8'd255) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pixel <= '0;
    end else if (active) begin
      pixel <= pixel + 8'd1;
    end
  end

  // DRAIN OUTPUT
  logic [5:0]         view0_index;
  logic [5:0]         view1_index;
  logic               shown;
  logic [DRAIN_W-1:0] word;

  assign view0_index = {1'b0, pixel[4:0]};
  assign view1_index = {1'b1, pixel[4:0]};
  // The reset stays out of this select. Flat timing of the routed top (make flat-timing) missed
  // setup by 0.7 ps from the spine's tile_rst through it into drain_data, since the tile asked
  // 336.7 ps of setup on its rst pin. active is cleared at the first reset edge, so the output
  // registers are cleared at the second, well within the reset's minimum length.
  assign shown = active & (pixel[7:5] == tile_number);
  assign word = {
    buffer_cov[view1_index],
    buffer_tag[view1_index],
    buffer_depth[view1_index],
    buffer_cov[view0_index],
    buffer_tag[view0_index],
    buffer_depth[view0_index]
  };

  always_ff @(posedge clk) begin
    drain_valid <= shown;
    drain_data <= shown ? word : '0;
  end

endmodule
