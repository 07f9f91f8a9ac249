// Count of the covered pixel-views sent on the dispatch stream.
module hsr_visible_count
  import hsr_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              load,
  input  logic [31:0]       load_value,
  input  logic              disp_valid,
  input  logic              disp_ready,
  input  logic [DISP_W-1:0] disp_data,
  output logic [31:0]       count
);

  // DISPATCH ENTRY FIELDS
  localparam int QUAD_W   = 6;
  localparam int MASK_W   = 8;
  localparam int MASK_LSB = QUAD_W;
  localparam int END_BIT  = QUAD_W + MASK_W + TAG_W;

  logic [MASK_W-1:0] mask;
  logic              entry_end;

  assign mask = disp_data[MASK_LSB +: MASK_W];
  assign entry_end = disp_data[END_BIT];

  // MASK POPULATION
  logic [3:0] mask_ones;

  always_comb begin
    mask_ones = '0;
    for (int k = 0; k < MASK_W; k++)
      mask_ones = mask_ones + 4'(mask[k]);
  end

  // NEXT COUNT
  // disp_ready arrives late in the cycle, so it only selects between two sums
  // built from flops. The reset is folded into both to keep it off that select.
  // base and sum are kept as nets: mapped freely, synthesis pulls disp_ready
  // into the adder's carry chain, eight gates ahead of the count flops.
  (* keep *) logic [31:0] base;
  logic [3:0]  increment;
  (* keep *) logic [31:0] sum;

  assign base = rst ? '0 : (load ? load_value : count);
  assign increment = (!rst && disp_valid && !entry_end) ? mask_ones : '0;
  assign sum = base + 32'(increment);

  always_ff @(posedge clk) begin
    count <= disp_ready ? sum : base;
  end

endmodule
