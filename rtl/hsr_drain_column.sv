// Merges the drain buses of the four tiles in one column.
module hsr_drain_column
  import hsr_pkg::*;
(
  input  logic [4*DRAIN_W-1:0] tile_drain_data,   // tile t of the column at [DRAIN_W*t +: DRAIN_W]
  output logic [DRAIN_W-1:0]   column_data
);

  assign column_data = tile_drain_data[0 +: DRAIN_W]
                     | tile_drain_data[DRAIN_W +: DRAIN_W]
                     | tile_drain_data[2*DRAIN_W +: DRAIN_W]
                     | tile_drain_data[3*DRAIN_W +: DRAIN_W];

endmodule
