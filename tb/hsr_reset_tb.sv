`timescale 1ps / 1ps

module hsr_reset_tb;
  import hsr_pkg::*;

  localparam int CLK_PERIOD_PS     = 889;
  localparam int REG_CLK_PERIOD_PS = 10000;
  localparam int REG_CLK_PHASE_PS  = 3217;  // first reg_clk edge, unrelated to clk
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int RESET_ORDER       = 4;     // clk edges from reg_rst_n rising to rst_n rising
  localparam int IN_RESET_EDGE     = 4;
  localparam int IDLE_CYCLES       = 300;
  localparam int TAIL_CYCLES       = 100;
  localparam int TIMEOUT_CYCLES    = 3000;
  localparam int REPORT_LIMIT      = 10;
  localparam logic [10:0] OFFSET1  = 11'd2;

  // DUT
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b1;
  logic                   prim_valid = 1'b0;
  logic                   prim_ready;
  logic [PRIM_W-1:0]      prim_data = 'x;
  logic                   disp_valid;
  logic                   disp_ready = 1'b1;
  logic [DISP_W-1:0]      disp_data;
  logic                   depth_valid;
  logic                   depth_ready = 1'b1;
  logic [DEPTH_OUT_W-1:0] depth_data;
  logic                   reg_clk = 1'b0;
  logic                   reg_rst_n = 1'b1;
  logic                   reg_req = 1'b0;
  logic                   reg_ack;
  logic                   reg_write = 1'bx;
  logic [7:0]             reg_addr = 'x;
  logic [31:0]            reg_wdata = 'x;
  logic [31:0]            reg_rdata;
  logic [35:0]            scan_out;

  hsr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .prim_valid  (prim_valid),
    .prim_ready  (prim_ready),
    .prim_data   (prim_data),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_data   (disp_data),
    .depth_valid (depth_valid),
    .depth_ready (depth_ready),
    .depth_data  (depth_data),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_clk0   (1'b0),
    .scan_clk1   (1'b0),
    .scan_clk2   (1'b0),
    .scan_clk3   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  always begin
    #(CLK_PERIOD_PS / 2);
    clk = 1'b1;
    #(CLK_PERIOD_PS - CLK_PERIOD_PS / 2);
    clk = 1'b0;
  end

  initial begin
    #(REG_CLK_PHASE_PS);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLK_PERIOD_PS / 2);
      reg_clk = 1'b0;
      #(REG_CLK_PERIOD_PS / 2);
    end
  end

  // CYCLE COUNTS
  int cycle = 0;
  int reg_cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  // OUTPUT CHECKS
  localparam int PORTS            = 8;
  localparam int PORT_PRIM_READY  = 0;
  localparam int PORT_DISP_VALID  = 1;
  localparam int PORT_DEPTH_VALID = 2;
  localparam int PORT_SCAN_OUT    = 3;
  localparam int PORT_REG_ACK     = 4;
  localparam int PORT_DISP_DATA   = 5;
  localparam int PORT_DEPTH_DATA  = 6;
  localparam int PORT_REG_RDATA   = 7;

  string port_name [PORTS];
  string port_kind [PORTS];
  int    samples [PORTS];
  int    unknowns [PORTS];
  int    wrongs = 0;
  bit    core_checking = 1'b0;
  bit    core_in_reset = 1'b0;
  bit    reg_checking = 1'b0;
  bit    reg_in_reset = 1'b0;

  initial begin
    port_name[PORT_PRIM_READY] = "prim_ready";
    port_name[PORT_DISP_VALID] = "disp_valid";
    port_name[PORT_DEPTH_VALID] = "depth_valid";
    port_name[PORT_SCAN_OUT] = "scan_out";
    port_name[PORT_REG_ACK] = "reg_ack";
    port_name[PORT_DISP_DATA] = "disp_data";
    port_name[PORT_DEPTH_DATA] = "depth_data";
    port_name[PORT_REG_RDATA] = "reg_rdata";
    port_kind[PORT_PRIM_READY] = "control";
    port_kind[PORT_DISP_VALID] = "control";
    port_kind[PORT_DEPTH_VALID] = "control";
    port_kind[PORT_SCAN_OUT] = "control";
    port_kind[PORT_REG_ACK] = "control";
    port_kind[PORT_DISP_DATA] = "data disp_valid";
    port_kind[PORT_DEPTH_DATA] = "data depth_valid";
    port_kind[PORT_REG_RDATA] = "data reg_ack";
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
        $display("UNKNOWN cycle=%0d port=%0s value=%0s", cycle, port_name[port], bits);
      end
    end
  endtask

  task automatic wrong(string what);
    wrongs++;
    $display("WRONG cycle=%0d %0s", cycle, what);
  endtask

  // Data is checked only while its valid is high.
  always @(negedge clk) begin
    if (core_checking) begin
      check_known(PORT_PRIM_READY, 128'(prim_ready), 1);
      check_known(PORT_DISP_VALID, 128'(disp_valid), 1);
      check_known(PORT_DEPTH_VALID, 128'(depth_valid), 1);
      check_known(PORT_SCAN_OUT, 128'(scan_out), 36);
      if (disp_valid !== 1'b0)
        check_known(PORT_DISP_DATA, 128'(disp_data), DISP_W);
      if (depth_valid !== 1'b0)
        check_known(PORT_DEPTH_DATA, 128'(depth_data), DEPTH_OUT_W);
    end
    if (core_in_reset && {prim_ready, disp_valid, depth_valid} !== 3'b000)
      wrong($sformatf("prim_ready %b disp_valid %b depth_valid %b while the core is in reset",
                      prim_ready, disp_valid, depth_valid));
  end

  always @(negedge reg_clk) begin
    if (reg_checking) begin
      check_known(PORT_REG_ACK, 128'(reg_ack), 1);
      if (reg_ack !== 1'b0)
        check_known(PORT_REG_RDATA, 128'(reg_rdata), 32);
    end
    if (reg_in_reset && reg_ack !== 1'b0)
      wrong($sformatf("reg_ack %b while the register domain is in reset", reg_ack));
  end

  // OUTPUT STREAMS
  // Both readys stay high, so every cycle with a valid is a transfer.
  int depth_count = 0;
  int entry_count = 0;
  int marker_count = 0;

  always @(negedge clk) begin
    if (core_checking && depth_valid === 1'b1)
      depth_count++;
    if (core_checking && disp_valid === 1'b1) begin
      if (disp_data[24] === 1'b1) begin
        marker_count++;
        if (disp_data !== {7'd0, 1'b1, 24'd0})
          wrong($sformatf("end marker %h, expected sequence 0", disp_data));
      end else begin
        entry_count++;
      end
    end
  end

  // RESETS
  // Both resets at their minimum lengths, with rst_n rising RESET_ORDER clk
  // edges after reg_rst_n so that the pair clears both halves of the handshake.
  int  reg_reset_edges = 0;
  int  core_reset_edges = 0;
  int  order_edges = 0;
  bit  reg_released = 1'b0;
  bit  core_released = 1'b0;

  initial begin
    repeat (2)
      @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    while (reg_reset_edges < REG_RESET_CYCLES) begin
      @(posedge reg_clk);
      reg_reset_edges++;
      if (reg_reset_edges == IN_RESET_EDGE) begin
        reg_in_reset = 1'b1;
        reg_checking = 1'b1;
        $display("CHECKING reg_clk time=%0t", $time);
      end
    end
    #1;
    reg_rst_n = 1'b1;
    reg_released = 1'b1;
    $display("RESET reg_rst_n low_edges=%0d minimum=%0d", reg_reset_edges, REG_RESET_CYCLES);
    repeat (2)
      @(posedge reg_clk);
    reg_in_reset = 1'b0;
  end

  always @(posedge clk)
    if (reg_released && !core_released)
      order_edges <= order_edges + 1;

  initial begin
    wait (reg_rst_n === 1'b0);
    repeat (REG_RESET_CYCLES - 1)
      @(posedge reg_clk);
    #1;
    rst_n = 1'b0;
    while (core_reset_edges < CORE_RESET_CYCLES || order_edges < RESET_ORDER) begin
      @(posedge clk);
      core_reset_edges++;
      if (core_reset_edges == IN_RESET_EDGE) begin
        core_in_reset = 1'b1;
        core_checking = 1'b1;
        $display("CHECKING clk time=%0t", $time);
      end
      #1;
    end
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("RESET rst_n low_edges=%0d minimum=%0d", core_reset_edges, CORE_RESET_CYCLES);
    $display("RESET order clk_edges=%0d minimum=%0d", order_edges, RESET_ORDER);
    repeat (2)
      @(posedge clk);
    core_in_reset = 1'b0;
  end

  // REGISTER TRANSFERS
  task automatic register_transfer(logic write, logic [7:0] address, logic [31:0] data,
                                   output logic [31:0] read_data);
    int start;
    start = cycle;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b1 && cycle < start + TIMEOUT_CYCLES);
    read_data = reg_rdata;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    do
      @(negedge reg_clk);
    while (reg_ack !== 1'b0 && cycle < start + TIMEOUT_CYCLES);
    if (cycle >= start + TIMEOUT_CYCLES)
      wrong($sformatf("register transfer to %h timed out", address));
  endtask

  // PRIMITIVE
  // First and last of its screen tile, covering columns 4 to 11 of view 0.
  function automatic logic [PRIM_W-1:0] primitive_word();
    logic [PRIM_W-1:0] word;
    word = '0;
    word[PRIM_TAG_LSB +: TAG_W] = 10'h2a5;
    word[PRIM_LAST] = 1'b1;
    word[PRIM_EDGE_LSB + 0 * PRIM_EDGE_STEP +: EDGE_AB_W] = 24'sd1;
    word[PRIM_EDGE_LSB + 0 * PRIM_EDGE_STEP + 2 * EDGE_AB_W +: EDGE_C_W] = -36'sd4;
    word[PRIM_EDGE_LSB + 1 * PRIM_EDGE_STEP +: EDGE_AB_W] = -24'sd1;
    word[PRIM_EDGE_LSB + 1 * PRIM_EDGE_STEP + 2 * EDGE_AB_W +: EDGE_C_W] = 36'sd11;
    word[PRIM_EDGE_LSB + 2 * PRIM_EDGE_STEP + EDGE_AB_W +: EDGE_AB_W] = 24'sd1;
    word[PRIM_ZX_LSB +: Z_GRAD_W] = 28'sd256;
    word[PRIM_ZY_LSB +: Z_GRAD_W] = 28'sd512;
    word[PRIM_Z0_LSB +: Z0_W] = 32'h0010_0000;
    return word;
  endfunction

  // SEQUENCE
  logic [31:0] read_back;
  int          accept_cycle;

  initial begin
    #0;
    for (int port = 0; port < PORTS; port++)
      $display("PORT %0s %0s", port_name[port], port_kind[port]);

    // idle, counted in cycles of the slower clock
    wait (core_released && !core_in_reset && !reg_in_reset);
    repeat (IDLE_CYCLES)
      @(posedge reg_clk);

    // register write and read back
    register_transfer(1'b1, 8'h01, 32'(OFFSET1), read_back);
    register_transfer(1'b0, 8'h01, 'x, read_back);
    if (read_back !== 32'(OFFSET1))
      wrong($sformatf("VIEW_OFFSET1 read back %h, expected %h", read_back, 32'(OFFSET1)));
    else
      $display("TRANSFER register write and read back %h", read_back);

    // one primitive
    @(posedge clk);
    #1;
    prim_valid = 1'b1;
    prim_data = primitive_word();
    accept_cycle = cycle + TIMEOUT_CYCLES;
    do
      @(negedge clk);
    while (prim_ready !== 1'b1 && cycle < accept_cycle);
    if (prim_ready === 1'b1) begin
      accept_cycle = cycle;
      $display("TRANSFER primitive accepted in cycle %0d", accept_cycle);
    end else begin
      wrong("primitive not accepted");
    end
    @(posedge clk);
    #1;
    prim_valid = 1'b0;
    prim_data = 'x;

    // its screen tile on both output streams
    while ((depth_count < 256 || marker_count < 1) && cycle < accept_cycle + TIMEOUT_CYCLES)
      @(posedge clk);
    repeat (TAIL_CYCLES)
      @(posedge reg_clk);
    @(negedge clk);
    core_checking = 1'b0;
    reg_checking = 1'b0;

    if (depth_count != 256 || marker_count != 1 || entry_count == 0)
      wrong($sformatf("%0d depth transfers, %0d entries and %0d end markers; expected 256, some and 1",
                      depth_count, entry_count, marker_count));
    else
      $display("TRANSFER streams depth=%0d entries=%0d markers=%0d", depth_count, entry_count, marker_count);

    for (int port = 0; port < PORTS; port++)
      $display("SAMPLES %0s %0d unknown %0d", port_name[port], samples[port], unknowns[port]);
    $display("DONE level=hsr_top cycles=%0d wrong=%0d", cycle, wrongs);
    $finish;
  end

endmodule
