// Edge tests, depth and the held state of one column of pixel-views.
module hsr_evaluator
  import hsr_pkg::*;
#(
  parameter  int COLUMN      = 0,                         // x offset within the evaluator group
  localparam int PASSES      = PIXEL_VIEWS / EVALUATORS,
  localparam int EDGE_W      = EDGE_C1_W + 1,
  localparam int DEPTH_SUM_W = Z01_W + 1
) (
  input  logic                            clk,
  input  logic                            scan_en,

  input  logic [2:0][EDGE_W-1:0]          edge_row,      // C + A * x0 + B * y
  input  logic [DEPTH_SUM_W-1:0]          depth_row,     // Z0 + Zx * x0 + Zy * y
  input  logic [2:0][EDGE_AB_W-1:0]       edge_step,     // A
  input  logic [Z_GRAD_W-1:0]             depth_step,    // Zx
  input  logic                            first_next,
  input  logic                            empty,
  input  logic [FUNC_W-1:0]               func_next,
  input  logic [PASSES-1:0]               pass_next,

  input  logic [TAG_W-1:0]                tag,
  input  logic [DEPTH_W-1:0]              clear_depth,

  output logic [PASSES-1:0][DEPTH_W-1:0]  held_depth,
  output logic [PASSES-1:0][TAG_W-1:0]    held_tag,
  output logic [PASSES-1:0]               held_cov
);

  // COLUMN IN SIGNED DIGITS
  // A * COLUMN and Zx * COLUMN are summed as at most three shifted terms.
  function automatic logic [4:0] column_digits(int sign);
    int rest;
    int digit;
    rest = COLUMN;
    for (int b = 0; b < 5; b++) begin
      digit = (rest % 2 == 0) ? 0 : 2 - rest % 4;
      column_digits[b] = digit == sign;
      rest = (rest - digit) / 2;
    end
  endfunction

  localparam logic [4:0] PLUS  = column_digits(1);
  localparam logic [4:0] MINUS = column_digits(-1);

  // EDGE TESTS
  logic signed [EDGE_W-1:0] edge_value [3];
  logic [2:0]               edge_in;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      edge_value[i] = $signed(edge_row[i]);
      for (int b = 0; b < 5; b++) begin
        if (PLUS[b]) begin
          edge_value[i] = edge_value[i] + (EDGE_W'($signed(edge_step[i])) <<< b);
        end
        if (MINUS[b]) begin
          edge_value[i] = edge_value[i] - (EDGE_W'($signed(edge_step[i])) <<< b);
        end
      end
      edge_in[i] = ~edge_value[i][EDGE_W-1];
    end
  end

  // DEPTH
  logic signed [DEPTH_SUM_W-1:0] depth_value;

  always_comb begin
    depth_value = $signed(depth_row);
    for (int b = 0; b < 5; b++) begin
      if (PLUS[b]) begin
        depth_value = depth_value + (DEPTH_SUM_W'($signed(depth_step)) <<< b);
      end
      if (MINUS[b]) begin
        depth_value = depth_value - (DEPTH_SUM_W'($signed(depth_step)) <<< b);
      end
    end
  end

  // EVALUATION REGISTERS
  // The pass select, first flag and function are registered in every
  // evaluator to keep their fanout off the compare loop.
  logic                       covered;
  logic [DEPTH_SUM_W-9:0]     depth_scaled;  // depth sum divided by 256, clamped in the next stage
  logic                       first;
  logic [FUNC_W-1:0]          func;
  logic [PASSES-1:0]          pass_select;

  always_ff @(posedge clk) begin
    covered <= &edge_in & ~empty;
    depth_scaled <= depth_value[DEPTH_SUM_W-1:8];
    first <= first_next;
    func <= func_next;
    pass_select <= pass_next;
  end

  // CLAMP
  logic [DEPTH_W-1:0] new_depth;

  always_comb begin
    if (depth_scaled[DEPTH_SUM_W-9]) begin
      new_depth = '0;
    end else if (|depth_scaled[DEPTH_SUM_W-10:DEPTH_W]) begin
      new_depth = '1;
    end else begin
      new_depth = depth_scaled[DEPTH_W-1:0];
    end
  end

  // SELECT AND COMPARE
  logic [DEPTH_W-1:0] held_selected;
  logic [DEPTH_W-1:0] reference;
  logic [5:0]         nibble_below;
  logic [5:0]         nibble_equal;
  logic [2:0]         byte_below;
  logic [2:0]         byte_equal;
  logic               below;
  logic               equal;
  logic               depth_pass;
  logic               pass;
  logic               write;

  always_comb begin
    held_selected = '0;
    for (int k = 0; k < PASSES; k++) begin
      held_selected = held_selected | (held_depth[k] & {DEPTH_W{pass_select[k]}});
    end
  end

  assign reference = first ? clear_depth : held_selected;

  // Compare by nibbles and bytes so that the loop stays a shallow tree
  always_comb begin
    for (int n = 0; n < 6; n++) begin
      nibble_below[n] = new_depth[4*n +: 4] < reference[4*n +: 4];
      nibble_equal[n] = new_depth[4*n +: 4] == reference[4*n +: 4];
    end
    for (int b = 0; b < 3; b++) begin
      byte_below[b] = nibble_below[2*b+1] | (nibble_equal[2*b+1] & nibble_below[2*b]);
      byte_equal[b] = nibble_equal[2*b+1] & nibble_equal[2*b];
    end
  end

  assign below = byte_below[2] | (byte_equal[2] & byte_below[1]) | (byte_equal[2] & byte_equal[1] & byte_below[0]);
  assign equal = &byte_equal;

  always_comb begin
    unique case (func)
      FUNC_NEVER:    depth_pass = 1'b0;
      FUNC_LESS:     depth_pass = below;
      FUNC_EQUAL:    depth_pass = equal;
      FUNC_LEQUAL:   depth_pass = below | equal;
      FUNC_GREATER:  depth_pass = ~below & ~equal;
      FUNC_NOTEQUAL: depth_pass = ~equal;
      FUNC_GEQUAL:   depth_pass = ~below;
      FUNC_ALWAYS:   depth_pass = 1'b1;
    endcase
  end

  assign pass = covered & depth_pass;
  assign write = pass | first;

  // REWRITE
  // The pass result gates the clock of the selected pixel-view, so the held
  // registers need no recirculating multiplexer.
  logic [DEPTH_W-1:0] write_depth;
  logic [TAG_W-1:0]   write_tag;
  logic [PASSES-1:0]  load;

  assign write_depth = pass ? new_depth : clear_depth;
  assign write_tag = pass ? tag : '0;
  assign load = pass_select & {PASSES{write}};

  for (genvar k = 0; k < PASSES; k++) begin : g_pass
    logic               pass_clk;
    logic [DEPTH_W-1:0] depth_q;
    logic [TAG_W-1:0]   tag_q;
    logic               cov_q;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      depth_q <= write_depth;
      tag_q <= write_tag;
      cov_q <= pass;
    end

    assign held_depth[k] = depth_q;
    assign held_tag[k] = tag_q;
    assign held_cov[k] = cov_q;
  end

endmodule
