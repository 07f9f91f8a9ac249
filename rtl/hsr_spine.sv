// Spine register at the foot of the centre channel, driving all eight tiles.
module hsr_spine
  import hsr_pkg::*;
(
  input  logic              clk,

  input  logic              rst,
  input  logic              beat_valid,
  input  logic [BEAT_W-1:0] beat_data,

  output logic              tile_rst,
  output logic              tile_beat_valid,
  output logic [BEAT_W-1:0] tile_beat_data
);

  // Upstream holds beat_valid and the drain start low in reset, and the tiles
  // ignore both while tile_rst is high, so this bank needs no reset of its own.
  always_ff @(posedge clk) begin
    tile_rst <= rst;
    tile_beat_valid <= beat_valid;
    tile_beat_data <= beat_data;
  end

endmodule
