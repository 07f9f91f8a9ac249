`timescale 1ps / 1ps

module hsr_tile_reset_tb;
  import hsr_pkg::*;

  localparam int PERIOD_PS     = 889;
  localparam int RESET_CYCLES  = 16;
  localparam int IDLE_CYCLES   = 300;
  localparam int TAIL_CYCLES   = 100;
  localparam int TILE          = 5;
  localparam int PASSES        = PIXEL_VIEWS / EVALUATORS;
  localparam int TOKEN_DELAY   = 1 + PASSES + 7;  // beat 0 at the pin to token at the pin
  localparam int REPORT_LIMIT  = 10;

  // DUT
  logic              clk = 1'b0;
  logic              rst = 1'bx;
  logic              beat_valid = 1'b0;
  logic [BEAT_W-1:0] beat_data = {{(BEAT_W-1){1'bx}}, 1'b0};
  logic              drain_valid;
  logic [DRAIN_W-1:0] drain_data;
  logic              token;
  logic [3:0]        scan_out;

  hsr_tile dut (
    .clk         (clk),
    .rst         (rst),
    .tile_id     (3'(TILE)),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .token       (token),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out)
  );

  always begin
    #(PERIOD_PS / 2);
    clk = 1'b1;
    #(PERIOD_PS - PERIOD_PS / 2);
    clk = 1'b0;
  end

  // CYCLE COUNT
  // Cycle n runs from rising edge n to rising edge n + 1. Inputs change just
  // after a rising edge and outputs are sampled at the falling edge.
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // OUTPUT CHECKS
  localparam int PORTS = 4;
  localparam int PORT_DRAIN_VALID = 0;
  localparam int PORT_TOKEN       = 1;
  localparam int PORT_SCAN_OUT    = 2;
  localparam int PORT_DRAIN_DATA  = 3;

  string port_name [PORTS];
  int    samples [PORTS];
  int    unknowns [PORTS];
  int    wrongs = 0;
  bit    checking = 1'b0;
  bit    drain_checking = 1'b0;  // from the second reset edge
  bit    in_reset = 1'b0;

  initial begin
    port_name[PORT_DRAIN_VALID] = "drain_valid";
    port_name[PORT_TOKEN] = "token";
    port_name[PORT_SCAN_OUT] = "scan_out";
    port_name[PORT_DRAIN_DATA] = "drain_data";
    for (int port = 0; port < PORTS; port++) begin
      samples[port] = 0;
      unknowns[port] = 0;
    end
  end

  task automatic check_known(int port, logic [127:0] value, int width);
    string bits;
    samples[port]++;
    if ((^value) === 1'bx) begin
      unknowns[port]++;
      if (unknowns[port] <= REPORT_LIMIT) begin
        bits = "";
        for (int b = width - 1; b >= 0; b--)
          bits = {bits, $sformatf("%b", value[b])};
        $display("UNKNOWN cycle=%0d port=%s value=%s", cycle, port_name[port], bits);
      end
    end
  endtask

  task automatic wrong(string what);
    wrongs++;
    $display("WRONG cycle=%0d %s", cycle, what);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check_known(PORT_TOKEN, 128'(token), 1);
      check_known(PORT_SCAN_OUT, 128'(scan_out), 4);
    end
    if (drain_checking) begin
      check_known(PORT_DRAIN_VALID, 128'(drain_valid), 1);

      // Tiles not draining drive zeros, because the top merges the buses with an OR.
      check_known(PORT_DRAIN_DATA, 128'(drain_data), DRAIN_W);
      if (drain_valid === 1'b0 && drain_data !== '0)
        wrong($sformatf("drain_data %h while drain_valid is low", drain_data));
    end
    if (in_reset && token !== 1'b0)
      wrong($sformatf("token %b while rst is high", token));
    if (in_reset && drain_checking && drain_valid !== 1'b0)
      wrong($sformatf("drain_valid %b while rst is high", drain_valid));
  end

  // TRANSFER RECORD
  int token_cycles [$];
  int drain_cycles [$];

  always @(negedge clk) begin
    if (checking && token === 1'b1)
      token_cycles.push_back(cycle);
    if (checking && drain_valid === 1'b1)
      drain_cycles.push_back(cycle);
  end

  // PRIMITIVE
  // One primitive that is both first and last of its screen tile and covers
  // columns 4 to 11 of every row.
  function automatic logic [BEAT_W-1:0] beat0_word();
    logic [BEAT_W-1:0] word;
    word = '0;
    word[B0_EDGE_LSB + 0 * B0_EDGE_STEP +: EDGE_AB_W] = 24'sd1;
    word[B0_EDGE_LSB + 1 * B0_EDGE_STEP +: EDGE_AB_W] = -24'sd1;
    word[B0_EDGE_LSB + 2 * B0_EDGE_STEP + EDGE_AB_W +: EDGE_AB_W] = 24'sd1;
    word[B0_ZX_LSB +: Z_GRAD_W] = 28'sd256;
    word[B0_ZY_LSB +: Z_GRAD_W] = 28'sd512;
    word[B0_TAG_LSB +: TAG_W] = 10'h2a5;
    word[B0_FUNC_LSB +: FUNC_W] = FUNC_LESS;
    word[B0_CLEAR_LSB +: DEPTH_W] = 24'hffffff;
    word[B0_FIRST] = 1'b1;
    word[B0_LAST] = 1'b1;
    return word;
  endfunction

  // View 1 is shifted by two pixels.
  function automatic logic [BEAT_W-1:0] beat1_word();
    logic [BEAT_W-1:0] word;
    word = '0;
    word[BEAT_INDEX] = 1'b1;
    word[B1_C0_LSB + 0 * B1_C0_STEP +: EDGE_C_W] = -36'sd4;
    word[B1_C0_LSB + 1 * B1_C0_STEP +: EDGE_C_W] = 36'sd11;
    word[B1_C0_LSB + 2 * B1_C0_STEP +: EDGE_C_W] = -36'sd10;
    word[B1_C1_LSB + 0 * B1_C1_STEP +: EDGE_C1_W] = -37'sd2;
    word[B1_C1_LSB + 1 * B1_C1_STEP +: EDGE_C1_W] = 37'sd9;
    word[B1_C1_LSB + 2 * B1_C1_STEP +: EDGE_C1_W] = -37'sd10;
    word[B1_Z00_LSB +: Z0_W] = 32'h0010_0000;
    word[B1_Z01_LSB +: Z01_W] = 40'sh00_0010_0200;
    return word;
  endfunction

  // SEQUENCE
  int beat0_cycle;
  int start_cycle;
  int reset_edges;

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    #0;
    for (int port = 0; port < PORTS; port++)
      $display("PORT %0s %0s", port_name[port], (port == PORT_DRAIN_DATA) ? "data drain_valid" : "control");

    // rst is unknown for three cycles after power-up, then high for its minimum
    repeat (3)
      next_cycle();
    rst = 1'b1;
    reset_edges = 0;
    while (reset_edges < RESET_CYCLES) begin
      @(posedge clk);
      reset_edges++;
      if (reset_edges == 1) begin
        @(negedge clk);
        checking = 1'b1;
        in_reset = 1'b1;
        $display("CHECKING time=%0t cycle=%0d", $time, cycle);
      end
      // rst stays out of the drain select, so the drain output is cleared at the second edge.
      if (reset_edges == 2) begin
        @(negedge clk);
        drain_checking = 1'b1;
      end
    end
    #1;
    rst = 1'b0;
    in_reset = 1'b0;
    $display("RESET rst high_edges=%0d minimum=%0d", reset_edges, RESET_CYCLES);

    // idle
    repeat (IDLE_CYCLES)
      next_cycle();

    // one primitive and the drain of its snapshot
    beat0_cycle = cycle;
    beat_valid = 1'b1;
    beat_data = beat0_word();
    next_cycle();
    beat_data = beat1_word();
    next_cycle();
    beat_valid = 1'b0;
    beat_data = {{(BEAT_W-1){1'bx}}, 1'b0};
    while (cycle < beat0_cycle + TOKEN_DELAY)
      next_cycle();
    start_cycle = cycle;
    beat_data[BEAT_DRAIN] = 1'b1;
    next_cycle();
    beat_data[BEAT_DRAIN] = 1'b0;
    while (cycle < start_cycle + DRAIN_LATENCY + 256 + TAIL_CYCLES)
      next_cycle();
    @(negedge clk);
    checking = 1'b0;
    drain_checking = 1'b0;

    // transfer results
    if (token_cycles.size() != 1 || token_cycles[0] != beat0_cycle + TOKEN_DELAY)
      wrong($sformatf("token in %0d cycles, expected one in cycle %0d", token_cycles.size(), beat0_cycle + TOKEN_DELAY));
    else
      $display("TRANSFER token cycle=%0d after beat 0 in cycle %0d", token_cycles[0], beat0_cycle);
    if (drain_cycles.size() != 32 || drain_cycles[0] != start_cycle + DRAIN_LATENCY + 32 * TILE
        || drain_cycles[31] != start_cycle + DRAIN_LATENCY + 32 * TILE + 31)
      wrong($sformatf("drain_valid in %0d cycles, expected cycles %0d to %0d", drain_cycles.size(),
                      start_cycle + DRAIN_LATENCY + 32 * TILE, start_cycle + DRAIN_LATENCY + 32 * TILE + 31));
    else
      $display("TRANSFER drain cycles=%0d first=%0d after start in cycle %0d", drain_cycles.size(), drain_cycles[0], start_cycle);

    for (int port = 0; port < PORTS; port++)
      $display("SAMPLES %0s %0d unknown %0d", port_name[port], samples[port], unknowns[port]);
    $display("DONE level=hsr_tile cycles=%0d wrong=%0d", cycle, wrongs);
    $finish;
  end

endmodule
