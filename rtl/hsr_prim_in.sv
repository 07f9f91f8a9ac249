// Primitive input register and one-entry skid buffer ahead of setup.
module hsr_prim_in
  import hsr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,        // assertion only

  input  logic                prim_valid,
  input  logic                prim_ready,     // as driven on the port this cycle
  input  logic [PRIM_W-1:0]   prim_data,

  input  logic [OFFSET_W-1:0] view_offset0,
  input  logic [OFFSET_W-1:0] view_offset1,
  input  logic [FUNC_W-1:0]   depth_func,
  input  logic [DEPTH_W-1:0]  clear_depth,

  input  logic                pop,            // beat 1 of the head leaves this cycle
  output logic                arrival,        // accepted primitive moves to the head
  output logic                head_valid,
  output logic                head_settled,   // head unchanged since the last cycle
  output logic [PRIM_W-1:0]   head_prim,
  output logic [OFFSET_W:0]   head_shift,     // VIEW_OFFSET1 - VIEW_OFFSET0
  output logic [FUNC_W-1:0]   head_func,
  output logic [DEPTH_W-1:0]  head_clear
);

  // INPUT REGISTER
  // Nothing sits between the port and these flops, since 360 ps of the cycle
  // are spent outside. Acceptance is worked out one cycle later.
  logic                input_valid;
  logic                input_ready;
  logic [PRIM_W-1:0]   input_prim;
  logic [OFFSET_W-1:0] input_offset0;
  logic [OFFSET_W-1:0] input_offset1;
  logic [FUNC_W-1:0]   input_func;
  logic [DEPTH_W-1:0]  input_clear;

  always_ff @(posedge clk) begin
    input_valid <= prim_valid;
    input_prim <= prim_data;
    input_offset0 <= view_offset0;
    input_offset1 <= view_offset1;
    input_func <= depth_func;
    input_clear <= clear_depth;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= prim_ready;
    end
  end

  assign arrival = input_valid & input_ready;

  // VIEW SHIFT
  logic [OFFSET_W:0] input_shift;

  assign input_shift = {input_offset1[OFFSET_W-1], input_offset1} - {input_offset0[OFFSET_W-1], input_offset0};

  // HEAD ENTRY
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_settled <= 1'b0;
    end else begin
      head_valid <= arrival | (head_valid & ~pop);
      head_settled <= head_valid & ~arrival;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      head_prim <= input_prim;
      head_shift <= input_shift;
      head_func <= input_func;
      head_clear <= input_clear;
    end
  end

  // HEAD CHECK
  // hsr_ctrl raises prim_ready only when the head will be free for the
  // arrival. After a shift the head holds the chains' state, so the check
  // holds only from a core reset until the next shift.
  logic head_check;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      head_check <= 1'b0;
    end else if (rst) begin
      head_check <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !scan_en && head_check) begin
      assert (!(arrival && head_valid && !pop));
    end
  end

endmodule
