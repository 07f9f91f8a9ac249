// Primitive issue, screen-tile sequencing and drain timing for the eight tiles.
module hsr_ctrl
  import hsr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,        // assertion only

  output logic       prim_ready,
  input  logic       arrival,
  input  logic       head_valid,
  input  logic       head_settled,
  input  logic       head_last,
  output logic       pop,

  output logic       send_beat0,
  output logic       send_beat1,
  output logic       first,
  output logic       drain_start,

  input  logic       write_bank_free,
  input  logic [7:0] tile_token
);

  localparam int PASSES        = passes(EVALUATORS);
  localparam int SCREEN_PIXELS = 256;

  // Cycles are counted where beat_valid and drain_start leave this block. The
  // spine delays both by one cycle, so the drain start of a screen tile lands
  // on the tile pins in the cycle of its last primitive's token.
  localparam int FILL_CYCLES   = token_latency(EVALUATORS);
  localparam int GUARD_CYCLES  = DRAIN_LATENCY + SCREEN_PIXELS - 2 - token_latency(EVALUATORS);
  localparam int TOKEN_DELAY   = token_latency(EVALUATORS) + 2;
  localparam int GAP_W         = $clog2(PASSES);
  localparam int TIMER_W       = $clog2(GUARD_CYCLES + 1);

  // BEAT SPACING
  logic [GAP_W-1:0] gap;
  logic             last_allowed;

  assign send_beat0 = head_valid & head_settled & (gap == '0) & (~head_last | last_allowed) & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= '0;
      send_beat1 <= 1'b0;
      first <= 1'b1;
    end else begin
      if (send_beat0) begin
        gap <= GAP_W'(PASSES - 1);
      end else if (gap != '0) begin
        gap <= gap - 1'b1;
      end
      send_beat1 <= send_beat0;
      if (send_beat0) begin
        first <= head_last;
      end
    end
  end

  assign pop = send_beat1;

  // PRIMITIVE CREDIT
  // The head has one entry and prim_ready leaves a flop, so the port is opened
  // for one cycle at a time, and only when the head will have room by the time
  // that transfer reaches it.
  logic head_kept;

  assign head_kept = (arrival | (head_valid & ~pop)) & ~send_beat0;

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_ready <= 1'b0;
    end else begin
      prim_ready <= ~prim_ready & ~head_kept;
    end
  end

  // DRAIN TIMING
  // A last-flagged primitive loads the timer with the cycles to its snapshot
  // token. The drain start then waits for write_bank_free and reloads the
  // timer, which holds off the next last-flagged primitive so that its token
  // comes after the final cycle of this drain.
  logic               snapshot_pending;
  logic [TIMER_W-1:0] timer;

  assign last_allowed = ~snapshot_pending & (timer == '0);
  assign drain_start = snapshot_pending & (timer == '0) & write_bank_free & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_pending <= 1'b0;
      timer <= '0;
    end else if (send_beat0 && head_last) begin
      snapshot_pending <= 1'b1;
      timer <= TIMER_W'(FILL_CYCLES);
    end else if (drain_start) begin
      snapshot_pending <= 1'b0;
      timer <= TIMER_W'(GUARD_CYCLES);
    end else if (timer != '0) begin
      timer <= timer - 1'b1;
    end
  end

  // TOKEN CHECK
  // Every tile returns its token for each beat 0 a fixed time later, and none
  // survives a reset. This history exists only for the assertion. A shift
  // loads the chains' state and staggers the clock copies, so the check holds
  // only from a core reset until the next shift.
  logic [TOKEN_DELAY-1:0] issue_history;
  logic                   token_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_history <= '0;
    end else begin
      issue_history <= {issue_history[TOKEN_DELAY-2:0], send_beat0};
    end
  end

  always_ff @(posedge clk) begin
    if (scan_en) begin
      token_check <= 1'b0;
    end else if (rst) begin
      token_check <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !scan_en && token_check) begin
      assert (tile_token == {8{issue_history[TOKEN_DELAY-1]}});
    end
  end

endmodule
