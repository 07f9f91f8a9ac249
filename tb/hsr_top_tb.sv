`timescale 1ns/1ps

module hsr_top_tb;

  // COMMAND CODES
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_PRIM         = 8'h01;
  localparam logic [7:0] OP_WRITE        = 8'h02;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_SEGMENT      = 8'h04;
  localparam logic [7:0] OP_DRAIN        = 8'h05;
  localparam logic [7:0] OP_CORE_RESET   = 8'h06;
  localparam logic [7:0] OP_REG_RESET    = 8'h07;
  localparam logic [7:0] OP_BOTH_RESET   = 8'h08;
  localparam logic [7:0] OP_WRITE_START  = 8'h09;
  localparam logic [7:0] OP_WAIT         = 8'h0A;
  localparam logic [7:0] OP_WRITE_WAIT   = 8'h0B;
  localparam logic [7:0] OP_HOLD         = 8'h0C;
  localparam logic [7:0] OP_GROUP        = 8'h0D;
  localparam logic [7:0] OP_RANDOM_DRIVE = 8'h0E;
  localparam logic [7:0] OP_SWEEP_CORE   = 8'h0F;
  localparam logic [7:0] OP_SWEEP_REG    = 8'h10;
  localparam logic [7:0] OP_COUNT_READ   = 8'h11;
  localparam logic [7:0] OP_COLLISION    = 8'h12;
  localparam logic [7:0] OP_RESET_READ   = 8'h13;

  // LIMITS
  localparam int COMMANDS        = 16384;
  localparam int DISPATCHES      = 65536;
  localparam int DEPTHS          = 131072;
  localparam int CORE_GRACE      = 4;      // clk edges from rst_n low until the outputs must be low
  localparam int REG_GRACE       = 4;      // reg_clk edges from reg_rst_n low until reg_ack must be low
  localparam int STALL_CYCLES    = 1000;
  localparam int PRIM_TIMEOUT    = 20000;
  localparam int REG_TIMEOUT     = 200;
  localparam int IDLE_TIMEOUT    = 40000;
  localparam longint RUN_CYCLES  = 400000;
  localparam real REG_PERIOD     = 10.0;
  localparam real SCAN_PERIOD    = 2.5;    // capture clock, 400 MHz
  localparam real REG_PHASE      = 3.217;  // first reg_clk edge, off the clk grid
  localparam real CORE_SKEW      = 0.3;    // reset edges land this far after a clk edge
  localparam real REG_SKEW       = 3.1;
  localparam real DRIVE_DELAY    = 0.05;   // inputs change this long after the edge that samples them
  localparam real EDGE_MARGIN    = 0.02;   // least distance between a clk edge and the reg_clk edge of a timed request

  // VISIBLE COUNT
  localparam logic [7:0] VISIBLE_COUNT = 8'h04;
  localparam int TAKE_EDGES      = 3;      // clk edges from the reg_clk edge that registers a request to the core taking it
  localparam int IDLE_EDGES      = 3;      // reg_clk edges of idle port before a timed access

  // READ SWEEP
  localparam logic [7:0]  CLEAR_DEPTH       = 8'h03;
  localparam logic [31:0] HELD_CLEAR_DEPTH  = 32'h0000_0123;
  localparam logic [31:0] RESET_CLEAR_DEPTH = 32'h00FF_FFFF;
  localparam int          RESET_CYCLES      = 16;     // core reset minimum
  localparam real         SWEEP_STEP        = 0.1;
  localparam int          ONSET_EDGES       = 2;      // clk edges from rst_n low before the flops take the reset
  localparam int          CLEARED_EDGES     = 4;      // clk edges from rst_n low until the core is in reset

  // SHIFT
  localparam int  SHIFT_STARTS     = 8;
  localparam int  SHIFT_PERIODS    = 400;
  localparam real SHIFT_STAGGER    = 0.625;
  localparam int  TILE_PRIMITIVES  = 6;
  localparam int  STOP_CYCLES      = 8;     // the copies stop 0 to 7 scan_clk0 cycles after the last primitive

  // PORTS
  logic         clk = 0;
  logic         rst_n = 1;
  logic         prim_valid = 0;
  logic         prim_ready;
  logic [351:0] prim_data = '0;
  logic         disp_valid;
  logic         disp_ready = 0;
  logic [31:0]  disp_data;
  logic         depth_valid;
  logic         depth_ready = 0;
  logic [47:0]  depth_data;
  logic         reg_clk;
  logic         reg_rst_n = 1;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  // CLOCK SELECTION
  // The capture run stops clk and reg_clk at the ports and drives the bench clock on all four
  // scan clocks, aligned as in capture, so the unit moves only if test_mode selects them. The
  // register host and its monitor then run on the scan clock too, as the register domain does.
  // In shift the copies leave the bench clock and are driven staggered by scan_shift.
  bit         capture = 0;
  bit         shift = 0;
  logic       register_clock = 0;
  logic       port_clk;
  logic       port_reg_clk;
  logic [3:0] scan_clk;
  logic [3:0] shift_clk = '0;

  assign reg_clk = capture ? clk : register_clock;
  assign port_clk = clk & ~capture;
  assign port_reg_clk = register_clock & ~capture;
  assign scan_clk = shift ? shift_clk : {4{clk & capture}};

  hsr_top dut (
    .clk         (port_clk),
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
    .reg_clk     (port_reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_clk0   (scan_clk[0]),
    .scan_clk1   (scan_clk[1]),
    .scan_clk2   (scan_clk[2]),
    .scan_clk3   (scan_clk[3]),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // VECTORS
  logic [383:0] commands [COMMANDS];
  logic [31:0]  expected_dispatch [DISPATCHES];
  logic [47:0]  expected_depth [DEPTHS];

  string  test_name;
  string  run_name;
  string  cases;
  int     seed;
  real    period_ns;
  int     ready_percent;
  bit     input_gaps;
  bit     failed;
  longint cycle;
  longint idle_cycles;

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s (clk cycle %0d, %0t)", run_name, reason, cycle, $realtime);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    real   high;
    string name;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    if ($value$plusargs("test=%s", name) && (name == "capture" || name == "shift_resume")) begin
      capture = 1;
      test_mode = 1;
      period_ns = SCAN_PERIOD;
    end
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1;
      #(high) clk = 0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      register_clock = 1;
      #(REG_PERIOD / 2.0) register_clock = 0;
      #(REG_PERIOD / 2.0);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // REGISTER HOST STATE
  bit          reg_busy;
  bit          reg_acked;
  logic [31:0] reg_result;
  realtime     reg_request_time, reg_ack_time;
  realtime     reg_ack_earliest;    // reg_ack rose after this time and by reg_ack_time
  realtime     core_fall_time, core_rise_time;
  bit          core_reset_in_transfer;
  realtime     reg_ack_time_of_write, reg_ack_earliest_of_write;
  int          outcome_count [3];   // write acknowledged before, during and after a core reset

  // OUTPUT CHECK STATE
  bit          checking;
  bit          hold;
  bit          dispatch_hold = 0;
  int          dispatch_pointer, dispatch_end;
  int          depth_pointer, depth_end;
  int          dispatch_count, depth_count, primitive_count, register_count;
  longint      depth_mark_cycle [2];
  int          depth_mark_count [2];

  bit          group_active;
  int          group_size, group_split;
  int          group_dispatch_start [2], group_dispatch_length [2], group_depth_start [2];
  logic [6:0]  group_sequence;
  int          group_dispatch_tile, group_dispatch_index;
  int          group_depth_tile, group_depth_index;

  function automatic string entry_text(logic [31:0] entry);
    return $sformatf("%08h (sequence %0d end %0d tag %0d mask %02h quad %0d)", entry, entry[31:25],
                     entry[24], entry[23:14], entry[13:6], entry[5:0]);
  endfunction

  function automatic string depth_text(logic [47:0] word, int index);
    return $sformatf("%012h (view 1 %06h view 0 %06h, quad %0d pixel %0d of its screen tile)", word,
                     word[47:24], word[23:0], (index % 256) / 4, index % 4);
  endfunction

  task automatic set_segment(input logic [127:0] segment);
    dispatch_pointer = segment[31:0];
    dispatch_end     = segment[63:32];
    depth_pointer    = segment[95:64];
    depth_end        = segment[127:96];
  endtask

  // OUTPUT STOPS
  // The stalls run stops each stream for long stretches and opens it fully at other times,
  // so that either stream falls far behind the other in turn.
  bit     long_stalls;
  int     stop_left [2];
  int     stop_state [2];      // 0 stopped, 1 random, 2 open
  longint stopped_moves [2];   // transfers on the other stream while this one is stopped

  function automatic bit stream_ready(input int stream);
    if (!long_stalls)
      return chance(ready_percent);
    if (stop_left[stream] == 0) begin
      stop_state[stream] = int'(random_next() % 3);
      stop_left[stream] = stop_state[stream] == 0 ? 200 + int'(random_next() % 2500)
                                                  : 50 + int'(random_next() % 1500);
    end
    stop_left[stream]--;
    case (stop_state[stream])
      0:       return 0;
      1:       return chance(ready_percent);
      default: return 1;
    endcase
  endfunction

  // VISIBLE COUNT STATE
  // The bench keeps its own count from the entries that it sees transferred. An access to 0x04
  // that starts on an idle port is timed: the core takes it in the cycle that ends at the third
  // clk edge after the reg_clk edge that registers the request. A write to 0x04 that is not
  // timed leaves the bench's count unknown until the next timed load or core reset.
  logic [31:0] count_value;
  bit          count_known = 0;
  bit          count_write_in_flight = 0;
  realtime     clk_edge_time, clk_period_seen;

  bit          access_arm = 0;      // the next request registered on reg_clk is timed
  bit          access_pending = 0;  // registered and not yet taken
  bit          access_counting = 0; // clk edges are counted from the registering edge
  bit          access_taken;
  bit          access_write;
  logic [31:0] access_data;
  realtime     access_registered;   // the reg_clk edge that registered it
  int          access_edges;        // clk edges since then
  logic [31:0] access_count;        // bench's count in the cycle of the take
  bit          access_count_known;
  bit          access_valid, access_ready;
  longint      access_cycle;

  bit          collision = 0;       // disp_ready opens in the cycles before, of and after the take
  int          collision_count, count_read_count, count_write_count;

  function automatic bit clk_edge_near(input realtime moment);
    real offset;
    if (clk_period_seen <= 0.0)
      return 1;
    offset = moment - clk_edge_time;
    offset = offset - $floor(offset / clk_period_seen) * clk_period_seen;
    return offset < EDGE_MARGIN || clk_period_seen - offset < EDGE_MARGIN;
  endfunction

  // CORE PORT MONITOR
  int     core_low_edges;
  int     core_release_edges;
  bit     disp_waiting, depth_waiting;
  logic [31:0] disp_held;
  logic [47:0] depth_held;

  always @(posedge clk) begin
    logic [31:0] expected_entry;
    logic [47:0] expected_word;
    int          variant;
    int          index;

    // reset window
    if (!rst_n) begin
      core_low_edges++;
      core_release_edges = 0;
    end else if (core_low_edges > 0) begin
      core_release_edges++;
      if (core_release_edges > 2)
        core_low_edges = 0;
    end
    if (core_low_edges >= CORE_GRACE && (prim_ready || disp_valid || depth_valid))
      fail($sformatf("core in reset but prim_ready %0b disp_valid %0b depth_valid %0b",
                     prim_ready, disp_valid, depth_valid));

    // visible count
    if (clk_edge_time > 0.0)
      clk_period_seen = $realtime - clk_edge_time;
    clk_edge_time = $realtime;
    if (core_low_edges > 0) begin
      access_pending = 0;
      access_counting = 0;
      collision = 0;
      count_value = '0;
      count_known = !count_write_in_flight;
    end else begin
      if (access_counting && $realtime > access_registered) begin
        access_edges++;
        if (access_pending && access_edges == TAKE_EDGES) begin
          access_pending = 0;
          access_counting = collision;
          access_taken = 1;
          access_count = count_value;
          access_count_known = count_known;
          access_valid = disp_valid;
          access_ready = disp_ready;
          access_cycle = cycle;
          if (access_write) begin
            count_value = access_data;
            count_known = 1;
          end
        end
        if (collision && access_edges >= TAKE_EDGES - 1) begin
          if (!(disp_valid && disp_ready))
            fail($sformatf("no dispatch transfer %0d cycles from the cycle in which the core took the access to %02h",
                           access_edges - TAKE_EDGES, VISIBLE_COUNT));
          if (access_edges == TAKE_EDGES + 1) begin
            collision = 0;
            access_counting = 0;
          end
        end
      end
      if (disp_valid && disp_ready && !disp_data[24])
        count_value += 32'($countones(disp_data[13:6]));
    end

    if (checking && rst_n && core_low_edges == 0) begin

      // scan_out is low in functional and capture mode
      if (scan_out !== '0)
        fail($sformatf("scan_out %09h with scan_en low", scan_out));

      if (long_stalls && disp_valid && disp_ready && stop_state[1] == 0)
        stopped_moves[1]++;
      if (long_stalls && depth_valid && depth_ready && stop_state[0] == 0)
        stopped_moves[0]++;

      // held outputs stay put
      if (disp_waiting && (!disp_valid || disp_data !== disp_held))
        fail($sformatf("dispatch entry %08h withdrawn or changed before its transfer", disp_held));
      if (depth_waiting && (!depth_valid || depth_data !== depth_held))
        fail($sformatf("depth word %012h withdrawn or changed before its transfer", depth_held));

      // dispatch stream
      if (disp_valid && disp_ready) begin
        dispatch_count++;
        idle_cycles = 0;
        if (group_active && group_dispatch_tile < group_size) begin
          variant = group_dispatch_tile < group_split ? 0 : 1;
          index = group_dispatch_start[variant] + group_dispatch_index;
          expected_entry = expected_dispatch[index];
          expected_entry[31:25] = group_sequence + 7'(group_dispatch_tile);
          if (disp_data !== expected_entry)
            fail($sformatf("dispatch mismatch in screen tile %0d of the held group (%0d accepted before the write): expected %s, seen %s",
                           group_dispatch_tile, group_split, entry_text(expected_entry), entry_text(disp_data)));
          if (expected_entry[24]) begin
            group_dispatch_tile++;
            group_dispatch_index = 0;
          end else begin
            group_dispatch_index++;
          end
        end else if (group_active) begin
          fail($sformatf("dispatch entry %s after the held group", entry_text(disp_data)));
        end else if (dispatch_pointer >= dispatch_end) begin
          fail($sformatf("unexpected dispatch entry %s after entry %0d", entry_text(disp_data), dispatch_pointer));
        end else begin
          expected_entry = expected_dispatch[dispatch_pointer];
          if (disp_data !== expected_entry)
            fail($sformatf("dispatch entry %0d: expected %s, seen %s", dispatch_pointer,
                           entry_text(expected_entry), entry_text(disp_data)));
          dispatch_pointer++;
        end
      end

      // depth stream
      if (depth_valid && depth_ready) begin
        depth_count++;
        idle_cycles = 0;
        if (depth_count == depth_mark_count[0])
          depth_mark_cycle[0] = cycle;
        if (depth_count == depth_mark_count[1])
          depth_mark_cycle[1] = cycle;
        if (group_active && group_depth_tile < group_size) begin
          variant = group_depth_tile < group_split ? 0 : 1;
          expected_word = expected_depth[group_depth_start[variant] + group_depth_index];
          if (depth_data !== expected_word)
            fail($sformatf("depth mismatch in screen tile %0d of the held group (%0d accepted before the write): expected %s, seen %012h",
                           group_depth_tile, group_split, depth_text(expected_word, group_depth_index), depth_data));
          group_depth_index++;
          if (group_depth_index == 256) begin
            group_depth_tile++;
            group_depth_index = 0;
          end
        end else if (group_active) begin
          fail($sformatf("depth word %012h after the held group", depth_data));
        end else if (depth_pointer >= depth_end) begin
          fail($sformatf("unexpected depth word %012h after word %0d", depth_data, depth_pointer));
        end else begin
          expected_word = expected_depth[depth_pointer];
          if (depth_data !== expected_word)
            fail($sformatf("depth word %0d: expected %s, seen %012h", depth_pointer,
                           depth_text(expected_word, depth_pointer), depth_data));
          depth_pointer++;
        end
      end

      disp_waiting = disp_valid && !disp_ready;
      disp_held = disp_data;
      depth_waiting = depth_valid && !depth_ready;
      depth_held = depth_data;
    end else begin
      disp_waiting = 0;
      depth_waiting = 0;
    end

    // watchdog
    idle_cycles++;
    if (idle_cycles > IDLE_TIMEOUT)
      fail($sformatf("no transfer on any port for %0d cycles: dispatch %0d of %0d, depth %0d of %0d, prim_valid %0b prim_ready %0b disp_valid %0b depth_valid %0b reg_req %0b reg_ack %0b",
                     IDLE_TIMEOUT, dispatch_pointer, dispatch_end, depth_pointer, depth_end, prim_valid,
                     prim_ready, disp_valid, depth_valid, reg_req, reg_ack));
    if (cycle > RUN_CYCLES)
      fail($sformatf("run longer than %0d cycles", RUN_CYCLES));

    // output backpressure
    disp_ready <= (collision && access_counting && access_edges >= TAKE_EDGES - 2 && access_edges <= TAKE_EDGES)
                  || (!hold && !dispatch_hold && stream_ready(0));
    depth_ready <= !hold && stream_ready(1);
  end

  // REGISTER PORT MONITOR
  int  reg_low_edges;
  int  reg_release_edges;
  bit  reg_checking;
  bit  ack_before, request_before;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_release_edges = 0;
    end else if (reg_low_edges > 0) begin
      reg_release_edges++;
      if (reg_release_edges > 2)
        reg_low_edges = 0;
    end
    if (reg_low_edges >= REG_GRACE && reg_ack)
      fail("reg_ack high while the register domain is in reset");

    if (!reg_rst_n && (access_arm || access_pending)) begin
      if (access_write)
        count_known = 0;
      access_arm = 0;
      access_pending = 0;
      access_counting = 0;
      collision = 0;
    end else if (access_arm && reg_req) begin
      access_arm = 0;
      access_pending = 1;
      access_counting = 1;
      access_edges = 0;
      access_registered = $realtime;
    end

    if (reg_checking && reg_rst_n && reg_low_edges == 0) begin
      if (reg_ack && !ack_before && !request_before)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_before && request_before && core_low_edges == 0 && !core_reset_in_transfer)
        fail("reg_ack fell while reg_req was high");
    end
    ack_before = reg_ack;
    request_before = reg_req;
  end

  // REGISTER TRANSFERS

  // Raises reg_req at once, so callers start it just after a reg_clk edge or mid-cycle.
  // Sequential code drives the ports DRIVE_DELAY after an edge, because Verilator lets a
  // nonblocking assignment made by a resumed process reach the design at that same edge.
  task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    bit count_write;
    reg_busy = 1;
    reg_acked = 0;
    core_reset_in_transfer = 0;
    count_write = write && address == VISIBLE_COUNT;
    if (count_write) begin
      count_write_in_flight = 1;
      if (!access_arm)
        count_known = 0;
    end
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_request_time = $realtime;

    waited = 0;
    forever begin
      reg_ack_earliest = $realtime;
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        reg_acked = 1;
        reg_result = reg_rdata;
        reg_ack_time = $realtime;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT)
        fail($sformatf("no reg_ack within %0d reg_clk cycles of a %s at %02h", REG_TIMEOUT,
                       write ? "write" : "read", address));
    end

    #(DRIVE_DELAY);
    reg_req = 0;
    if (reg_acked) begin
      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > REG_TIMEOUT)
          fail($sformatf("reg_ack stayed high for %0d reg_clk cycles after reg_req fell", REG_TIMEOUT));
      end while (reg_ack && reg_rst_n);
      register_count++;
      idle_cycles = 0;
    end
    if (count_write)
      count_write_in_flight = 0;
    reg_busy = 0;
  endtask

  task automatic reg_start_aligned(input logic write, input logic [7:0] address, input logic [31:0] data);
    reg_busy = 1;
    fork
      begin
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_transfer(write, address, data);
      end
    join_none
  endtask

  task automatic reg_wait_idle();
    while (reg_busy)
      @(posedge clk);
  endtask

  // A timed access starts on an idle port, and its request is registered by a reg_clk edge
  // that is clear of every clk edge, so that the cycle in which the core takes it is known.
  task automatic timed_transfer(input logic write, input logic [31:0] data);
    reg_wait_idle();
    repeat (IDLE_EDGES) @(posedge reg_clk);
    while (!capture && clk_edge_near($realtime + REG_PERIOD))
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    access_arm = 1;
    access_write = write;
    access_data = data;
    access_taken = 0;
    reg_transfer(write, VISIBLE_COUNT, data);
    if (reg_acked && !access_taken)
      fail($sformatf("access to %02h acknowledged before the cycle in which the core takes it", VISIBLE_COUNT));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    if (address == VISIBLE_COUNT) begin
      timed_transfer(1, data);
      count_write_count++;
    end else begin
      reg_wait_idle();
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      reg_transfer(1, address, data);
    end
    if (!reg_acked)
      fail($sformatf("write to %02h abandoned outside a register reset", address));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    if (address == VISIBLE_COUNT) begin
      timed_transfer(0, 0);
    end else begin
      reg_wait_idle();
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      reg_transfer(0, address, 0);
    end
    if (!reg_acked)
      fail($sformatf("read of %02h abandoned outside a register reset", address));
    data = reg_result;
  endtask

  // Stimulus demands on the cycle in which the core took the last timed access: an entry
  // waiting (bit 0), and disp_ready low (bit 1).
  task automatic check_take(input logic [1:0] demand);
    if (demand[0] && !access_valid)
      fail($sformatf("no dispatch entry waiting in cycle %0d, in which the core took the access to %02h",
                     access_cycle, VISIBLE_COUNT));
    if (demand[1] && access_ready)
      fail($sformatf("disp_ready high in cycle %0d, in which the core took the access to %02h",
                     access_cycle, VISIBLE_COUNT));
  endtask

  // A read of the count is checked against the bench's own count in the cycle in which the
  // core took it, and also against the model where the model's value holds (bit 2).
  task automatic check_count_read(input logic [2:0] flags, input logic [31:0] modelled);
    logic [31:0] seen;
    register_read(VISIBLE_COUNT, seen);
    check_take(flags[1:0]);
    if (!access_count_known && !flags[2])
      fail("read of the count with no expected value");
    if (access_count_known && seen !== access_count)
      fail($sformatf("read of %02h taken in cycle %0d: expected %08h from the entries transferred, seen %08h",
                     VISIBLE_COUNT, access_cycle, access_count, seen));
    if (flags[2] && seen !== modelled)
      fail($sformatf("read of %02h: expected %08h from the model, seen %08h", VISIBLE_COUNT, modelled, seen));
    count_read_count++;
  endtask

  // A load or read that the core takes in the cycle of a transfer, with one transfer in the
  // cycle before and one after. The dispatch stream is held, so these are its only transfers.
  task automatic run_collision(input logic write, input logic model_known, input logic [31:0] data);
    logic [31:0] seen;
    if (!dispatch_hold)
      fail("collision with the dispatch stream not held");
    collision = 1;
    if (write)
      register_write(VISIBLE_COUNT, data);
    else
      register_read(VISIBLE_COUNT, seen);
    while (collision)
      @(posedge clk);
    if (!write) begin
      if (!access_count_known && !model_known)
        fail("read of the count with no expected value");
      if (access_count_known && seen !== access_count)
        fail($sformatf("read of %02h taken in the cycle of a transfer: expected %08h, seen %08h",
                       VISIBLE_COUNT, access_count, seen));
      if (model_known && seen !== data)
        fail($sformatf("read of %02h taken in the cycle of a transfer: expected %08h from the model, seen %08h",
                       VISIBLE_COUNT, data, seen));
      count_read_count++;
    end
    collision_count++;
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] seen;
    register_read(address, seen);
    if (seen !== expected)
      fail($sformatf("read of %02h: expected %08h, seen %08h", address, expected, seen));
  endtask

  // Outcome of a write that met a core reset, per the rules for a core reset alone.
  task automatic check_after_core_reset(input logic [7:0] address, input logic [31:0] written,
                                        input logic [31:0] cleared);
    logic [31:0] seen;
    string       timing;
    timing = $sformatf(" (request %0t, rst_n low %0t to %0t, reg_ack rose between %0t and %0t)",
                       reg_request_time, core_fall_time, core_rise_time, reg_ack_earliest_of_write,
                       reg_ack_time_of_write);
    register_read(address, seen);
    if (reg_ack_time_of_write < core_fall_time) begin
      outcome_count[0]++;
      if (seen !== cleared)
        fail($sformatf("write to %02h acknowledged before the core reset survived it: expected %08h, seen %08h%s",
                       address, cleared, seen, timing));
    end else if (reg_ack_earliest_of_write > core_rise_time + 3 * REG_PERIOD) begin
      outcome_count[2]++;
      if (seen !== written)
        fail($sformatf("write to %02h in flight during a core reset and acknowledged over 3 reg_clk cycles after it did not take effect: expected %08h, seen %08h%s",
                       address, written, seen, timing));
    end else begin
      outcome_count[1]++;
      if (seen !== written && seen !== cleared)
        fail($sformatf("write to %02h acknowledged during a core reset: expected %08h or %08h, seen %08h%s",
                       address, written, cleared, seen, timing));
    end
  endtask

  // RESETS
  task automatic core_reset(input int cycles, input logic [127:0] segment);
    @(posedge clk);
    #(CORE_SKEW);
    prim_valid = 0;
    rst_n = 0;
    core_fall_time = $realtime;
    if (reg_busy)
      core_reset_in_transfer = 1;
    #(cycles * period_ns);
    rst_n = 1;
    core_rise_time = $realtime;
    set_segment(segment);
  endtask

  task automatic both_reset(input int core_cycles, input int reg_cycles, input logic [127:0] segment);
    @(posedge reg_clk);
    #(REG_SKEW);
    prim_valid = 0;
    reg_req = 0;
    rst_n = 0;
    reg_rst_n = 0;
    core_fall_time = $realtime;
    fork
      begin
        #(core_cycles * period_ns);
        // rst_n rises 4 clk cycles after reg_rst_n, so that the register reset has cleared the request between the domains
        wait (reg_rst_n === 1'b1);
        #(4 * period_ns);
        rst_n = 1;
        core_rise_time = $realtime;
      end
      begin
        #(reg_cycles * REG_PERIOD);
        reg_rst_n = 1;
      end
    join
    // the core is still in reset for two edges, which clear the bench's count
    count_write_in_flight = 0;
    set_segment(segment);
    checking = 1;
    reg_checking = 1;
  endtask

  // A read whose request is registered while the core is in reset. The core takes it as it
  // leaves reset.
  task automatic reset_read(input logic [7:0] address, input int cycles, input logic [31:0] expected,
                            input logic [127:0] segment);
    reg_wait_idle();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    fork
      reg_transfer(0, address, 0);
    join_none
    #0;
    core_reset(cycles, segment);
    while (reg_busy)
      @(posedge clk);
    if (!reg_acked)
      fail($sformatf("read of %02h in flight during a core reset was not acknowledged", address));
    if (reg_result !== expected)
      fail($sformatf("read of %02h in flight during a core reset: expected %08h, seen %08h", address,
                     expected, reg_result));
  endtask

  task automatic random_drive(input int cycles);
    checking = 0;
    reg_checking = 0;
    count_write_in_flight = 1;
    count_known = 0;
    fork
      repeat (cycles) begin
        @(posedge clk);
        #(DRIVE_DELAY);
        prim_valid = random_next() % 2 == 0;
        prim_data = {11{random_next()}} ^ {random_next(), 320'b0};
      end
      repeat (cycles / 11 + 1) begin
        @(posedge reg_clk);
        #(DRIVE_DELAY);
        reg_req = random_next() % 2 == 0;
        reg_write = random_next() % 2 == 0;
        reg_addr = 8'(random_next() % 6);
        reg_wdata = random_next();
      end
    join
  endtask

  // PRIMITIVE INPUT
  task automatic send_primitive(input logic [351:0] word);
    int waited;
    bit taken;
    if (input_gaps && chance(30))
      repeat (1 + random_next() % 6) begin
        @(posedge clk);
        #(DRIVE_DELAY);
      end
    #(DRIVE_DELAY);
    prim_valid = 1;
    prim_data = word;
    waited = 0;
    do begin
      @(posedge clk);
      taken = prim_ready;
      #(DRIVE_DELAY);
      waited++;
      if (waited > PRIM_TIMEOUT)
        fail($sformatf("prim_ready low for %0d cycles with primitive %0d waiting", PRIM_TIMEOUT, primitive_count));
    end while (!taken);
    prim_valid = 0;
    primitive_count++;
    idle_cycles = 0;
  endtask

  task automatic wait_drained(input int dispatch_mark, input int depth_mark);
    while (group_active ? (group_dispatch_tile < group_size || group_depth_tile < group_size)
                        : (dispatch_pointer < dispatch_mark || depth_pointer < depth_mark))
      @(posedge clk);
    group_active = 0;
  endtask

  // HELD GROUP
  // The outputs are held until prim_ready stays low, so the last primitives taken are still
  // queued in the unit when the register write lands. All primitives of the group are equal,
  // and the first group_split of them must use the old register value.
  task automatic run_group(input int first_command);
    logic [383:0] command;
    logic [383:0] write_command;
    int           waited;
    bit           stalled;
    bit           taken;

    group_size = commands[first_command][375:352];
    command = commands[first_command];
    group_dispatch_start[0]  = command[31:0];
    group_dispatch_length[0] = command[63:32];
    group_dispatch_start[1]  = command[95:64];
    group_dispatch_length[1] = command[127:96];
    group_depth_start[0]     = command[159:128];
    group_depth_start[1]     = command[191:160];
    group_sequence           = command[198:192];
    group_dispatch_tile = 0;
    group_dispatch_index = 0;
    group_depth_tile = 0;
    group_depth_index = 0;
    write_command = commands[first_command + group_size + 1];
    if (write_command[383:376] != OP_WRITE)
      fail("held group without its register write");
    stalled = 0;

    for (int i = 0; i < group_size; i++) begin
      command = commands[first_command + 1 + i];
      #(DRIVE_DELAY);
      prim_valid = 1;
      prim_data = command[351:0];
      waited = 0;
      do begin
        @(posedge clk);
        taken = prim_ready;
        #(DRIVE_DELAY);
        waited++;
        if (!stalled && waited >= STALL_CYCLES) begin
          stalled = 1;
          group_split = i;
          group_active = 1;
          reg_start_aligned(1, write_command[359:352], write_command[31:0]);
          while (reg_busy) begin
            @(posedge clk);
            if (prim_ready)
              fail("primitive accepted during the register write while the outputs were held");
            #(DRIVE_DELAY);
          end
          if (!reg_acked)
            fail("held group write abandoned");
          hold = 0;
        end
        if (waited > PRIM_TIMEOUT + STALL_CYCLES)
          fail("prim_ready stuck low after the held group was released");
      end while (!taken);
      primitive_count++;
      idle_cycles = 0;
    end
    prim_valid = 0;
    if (!stalled)
      fail($sformatf("prim_ready never fell with the outputs held, after %0d screen tiles", group_size));
    if (group_split == 0)
      fail("prim_ready fell before the first primitive of the held group");
    $display("held group: write to %02h after %0d of %0d screen tiles were accepted", write_command[359:352],
             group_split, group_size);
  endtask

  // CORE RESET DURING EACH CYCLE OF A TRANSFER
  task automatic sweep_core(input logic [7:0] address, input logic [31:0] first_value,
                            input logic [31:0] reset_value, input logic [31:0] mask);
    realtime start;
    int      length;
    logic [31:0] value;

    @(posedge reg_clk);
    #(DRIVE_DELAY);
    start = $realtime;
    reg_transfer(1, address, first_value);
    length = int'(($realtime - start) / period_ns) + 2;

    for (int offset = 0; offset <= length; offset++) begin
      value = (first_value + 32'(offset + 1) * 32'h9E3779B1) & mask;
      if (value == reset_value)
        value = value ^ 32'h1;
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      fork
        reg_transfer(1, address, value);
      join_none
      #0;

      // reset asserted offset clk cycles after the request
      @(posedge clk);
      repeat (offset) @(posedge clk);
      #(CORE_SKEW);
      rst_n = 0;
      core_fall_time = $realtime;
      core_reset_in_transfer = reg_busy;
      #(16 * period_ns);
      rst_n = 1;
      core_rise_time = $realtime;

      while (reg_busy)
        @(posedge clk);
      reg_ack_time_of_write = reg_ack_time;
      reg_ack_earliest_of_write = reg_ack_earliest;
      if (!reg_acked)
        fail($sformatf("write to %02h abandoned by a core reset %0d cycles after its request", address, offset));
      check_after_core_reset(address, value, reset_value);
    end
    $display("core reset sweep: %0d offsets over a %0d-cycle transfer, acknowledged %0d before, %0d during, %0d after the reset",
             length + 1, length - 2, outcome_count[0], outcome_count[1], outcome_count[2]);
  endtask

  // REGISTER RESET DURING EACH CYCLE OF A TRANSFER
  task automatic sweep_register(input logic [7:0] address, input logic [31:0] old_value,
                                input logic [31:0] first_value, input logic [31:0] mask);
    realtime start;
    int      length;
    logic [31:0] value;
    bit      acked_before;
    int      abandoned;

    @(posedge reg_clk);
    #(DRIVE_DELAY);
    start = $realtime;
    reg_transfer(1, address, first_value);
    length = int'(($realtime - start) / REG_PERIOD) + 2;

    abandoned = 0;
    for (int offset = 0; offset <= length; offset++) begin
      value = (first_value + 32'(offset + 1) * 32'h61C88647) & mask;
      if (value == old_value)
        value = value ^ 32'h1;
      register_write(address, old_value);

      @(posedge reg_clk);
      #(DRIVE_DELAY);
      fork
        reg_transfer(1, address, value);
      join_none
      #0;
      repeat (offset) @(posedge reg_clk);
      #(REG_SKEW);
      acked_before = reg_acked;
      if (!acked_before)
        abandoned++;
      reg_rst_n = 0;
      #(4 * REG_PERIOD);
      reg_rst_n = 1;

      // next transfer in the first cycle after the reset
      while (reg_busy)
        @(posedge clk);
      reg_transfer(0, address, 0);
      if (!reg_acked)
        fail($sformatf("read after a register reset %0d cycles into a write was not acknowledged", offset));
      if (acked_before ? reg_result !== value : (reg_result !== value && reg_result !== old_value))
        fail($sformatf("register reset %0d reg_clk cycles into a write to %02h: read %08h, expected %08h%s",
                       offset, address, reg_result, value,
                       acked_before ? "" : $sformatf(" or %08h", old_value)));
    end
    $display("register reset sweep: %0d offsets over a %0d-cycle transfer, %0d abandoned", length + 1,
             length - 2, abandoned);
  endtask

  // CORE RESET SWEPT ACROSS A READ
  // A core reset alone starts at each step across a read of CLEAR_DEPTH, from the request until
  // reg_ack rises. The core takes the read in the cycle that ends at the third clk edge after the
  // reg_clk edge that registers it. A read taken before the reset can act must return the value
  // held. The flops take the reset from the third clk edge after rst_n falls, so a read that
  // would be taken there or later is taken as the core leaves reset and must return the reset
  // value.
  // No step is at a zero delay, for the reason given at shift_copy.
  task automatic read_sweep();
    realtime request_time, reset_time, span;
    longint  registered_edges, reset_edges, take_edge;
    int      steps, taken_held, taken_reset;
    int      returned_held, returned_reset, wrong;
    logic [31:0] expected;

    both_reset(20, 5, '0);
    register_write(CLEAR_DEPTH, HELD_CLEAR_DEPTH);
    reg_wait_idle();
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_transfer(0, CLEAR_DEPTH, 0);
    if (!reg_acked || reg_result !== HELD_CLEAR_DEPTH)
      fail($sformatf("read of %02h without a reset returned %08h", CLEAR_DEPTH, reg_result));
    span = reg_ack_earliest - reg_request_time;
    steps = int'(span / SWEEP_STEP) + 1;

    for (int step = 0; step < steps; step++) begin
      register_write(CLEAR_DEPTH, HELD_CLEAR_DEPTH);

      // request registered clear of every clk edge
      reg_wait_idle();
      repeat (IDLE_EDGES) @(posedge reg_clk);
      while (clk_edge_near($realtime + REG_PERIOD))
        @(posedge reg_clk);
      #(DRIVE_DELAY);
      request_time = $realtime;
      fork
        reg_transfer(0, CLEAR_DEPTH, 0);
        begin
          @(posedge reg_clk);
          registered_edges = cycle;
        end
      join_none

      // rst_n falls clear of every clk edge, so the edge that samples it is known
      reset_time = request_time + (step + 1) * SWEEP_STEP;
      if (clk_edge_near(reset_time))
        reset_time += 3 * EDGE_MARGIN;
      #(reset_time - $realtime);
      rst_n = 0;
      reset_edges = cycle;
      core_fall_time = $realtime;
      core_reset_in_transfer = reg_busy;
      #(RESET_CYCLES * period_ns);
      rst_n = 1;
      core_rise_time = $realtime;
      while (reg_busy)
        @(posedge clk);
      repeat (CLEARED_EDGES) @(posedge clk);
      if (!reg_acked)
        fail($sformatf("read of %02h abandoned by a core reset %0.1f ns after its request", CLEAR_DEPTH,
                       reset_time - request_time));

      // outcome
      take_edge = registered_edges + TAKE_EDGES;
      if (reg_result === HELD_CLEAR_DEPTH)
        returned_held++;
      else if (reg_result === RESET_CLEAR_DEPTH)
        returned_reset++;
      else
        fail($sformatf("read of %02h met by a core reset returned %08h, neither %08h nor the reset value %08h",
                       CLEAR_DEPTH, reg_result, HELD_CLEAR_DEPTH, RESET_CLEAR_DEPTH));
      if (take_edge <= reset_edges + ONSET_EDGES) begin
        taken_held++;
        expected = HELD_CLEAR_DEPTH;
      end else begin
        taken_reset++;
        expected = RESET_CLEAR_DEPTH;
      end
      if (reg_result !== expected) begin
        if (wrong == 0)
          $display("read sweep: read of %02h taken at clk edge %0d returned %08h, expected %08h (request %0t, rst_n low %0t, first edge after it %0d)",
                   CLEAR_DEPTH, take_edge, reg_result, expected, request_time, reset_time, reset_edges + 1);
        wrong++;
      end
    end

    $display("read sweep: %0d reads, core reset moved in %0.1f ns steps over %0.1f ns", steps, SWEEP_STEP, span);
    $display("read sweep: %0d taken with %08h held, %0d taken as the core leaves reset", taken_held,
             HELD_CLEAR_DEPTH, taken_reset);
    $display("read sweep: %0d returned %08h, %0d returned the reset value %08h", returned_held, HELD_CLEAR_DEPTH,
             returned_reset, RESET_CLEAR_DEPTH);
    if (wrong > 0)
      fail($sformatf("%0d of %0d reads met by a core reset did not return the value held in the cycle in which the core took them",
                     wrong, steps));
  endtask

  // SHIFT WITH WORK IN FLIGHT
  // A screen tile of full-tile primitives is still in the unit when the copies stop and the
  // staggered shift starts. The scan chains are stitched after synthesis, so in RTL the shift
  // only clocks the flops functionally with scan_en high and every clock gate open. What this
  // shows on RTL is that the assertions hold off through the shift and that both resets bring
  // the unit back, not that they clear a loaded chain state.
  function automatic logic [351:0] full_tile_primitive(input logic [9:0] tag, input logic last,
                                                       input logic [31:0] depth);
    logic [351:0] word;
    word = '0;
    word[9:0] = tag;
    word[10] = last;
    for (int i = 0; i < 3; i++)
      word[60 + 84 * i] = 1'b1;   // C = 1, A = B = 0
    word[351:320] = depth;
    return word;
  endfunction

  // Each copy drives the scan_in bits of its own chains just after its falling edge, half a
  // period from the edge that samples them.
  // Copy 0 starts without a delay statement, because Verilator passes a change made after a #0
  // through continuous assignments only at the next event.
  task automatic shift_copy(input int copy, input int periods);
    if (copy > 0)
      #(copy * SHIFT_STAGGER);
    repeat (periods) begin
      shift_clk[copy] = 1;
      #(SCAN_PERIOD / 2.0);
      shift_clk[copy] = 0;
      #(DRIVE_DELAY);
      scan_in[8 * copy +: 8] = 8'(random_next());
      if (copy == 0)
        scan_in[35:32] = 4'(random_next());
      #(SCAN_PERIOD / 2.0 - DRIVE_DELAY);
    end
  endtask

  task automatic scan_shift(input int periods);
    // copies stopped low, then scan_en a full period ahead of the first shift edge
    @(negedge clk);
    shift = 1;
    #(SCAN_PERIOD / 4.0);
    scan_en = 1;
    #(SCAN_PERIOD);

    fork
      shift_copy(0, periods);
      shift_copy(1, periods);
      shift_copy(2, periods);
      shift_copy(3, periods);
    join

    // scan_en falls after the last edge of scan_clk3, and the first aligned edge comes a full
    // period after both
    scan_en = 0;
    scan_in = '0;
    #(SCAN_PERIOD);
    @(negedge clk);
    shift = 0;
  endtask

  task automatic shift_resume();
    int resume;
    int stop;

    resume = -1;
    for (int i = 0; i < COMMANDS && resume < 0; i++)
      if (commands[i][383:376] == OP_BOTH_RESET)
        resume = i;
    if (resume < 0)
      fail("capture vectors without both resets");

    for (int start = 0; start < SHIFT_STARTS; start++) begin
      wait_drained(dispatch_end, depth_end);
      checking = 0;
      reg_checking = 0;
      for (int i = 0; i < TILE_PRIMITIVES; i++)
        send_primitive(full_tile_primitive(10'(TILE_PRIMITIVES * start + i), i == TILE_PRIMITIVES - 1,
                                           32'(32'h0100_0000 - 32'(i) * 32'h0001_0000)));
      stop = int'(random_next() % STOP_CYCLES);
      repeat (stop) @(posedge clk);
      $display("shift start %0d: copies stopped %0d scan_clk0 cycles after the last primitive was accepted, at %0t",
               start, stop, $realtime);
      scan_shift(SHIFT_PERIODS);

      // both resets, then the capture traffic checked against the model
      run_commands(resume);
    end
    $display("shift resume: %0d starts of %0d shift periods each, every one followed by checked traffic", SHIFT_STARTS,
             SHIFT_PERIODS);
  endtask

  // COMMAND LOOP
  int workload_tiles;

  task automatic run_commands(input int first);
    int           pc;
    bit           done;
    logic [383:0] command;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [351:0] data;
    bit           acked_before;

    pc = first;
    done = 0;
    while (!done) begin
      command  = commands[pc];
      op       = command[383:376];
      argument = command[375:352];
      data     = command[351:0];
      case (op)
        OP_END:
          done = 1;
        OP_PRIM:
          send_primitive(data);
        OP_WRITE: begin
          register_write(argument[7:0], data[31:0]);
          if (argument[7:0] == VISIBLE_COUNT)
            check_take(argument[9:8]);
        end
        OP_READ:
          check_read(argument[7:0], data[31:0]);
        OP_SEGMENT: begin
          if (dispatch_pointer != dispatch_end || depth_pointer != depth_end)
            fail("new segment before the previous one drained");
          set_segment(data[127:0]);
        end
        OP_DRAIN:
          wait_drained(data[31:0], data[63:32]);
        OP_CORE_RESET:
          core_reset(argument, data[127:0]);
        OP_REG_RESET: begin
          @(posedge reg_clk);
          #(REG_SKEW);
          acked_before = reg_acked;
          reg_rst_n = 0;
          #(argument * REG_PERIOD);
          reg_rst_n = 1;
          if (reg_busy)
            fail("register host still busy after a register reset");
          reg_transfer(0, data[7:0], 0);
          if (!reg_acked)
            fail("first read after a register reset not acknowledged");
          if (acked_before ? reg_result !== data[63:32]
                         : (reg_result !== data[63:32] && reg_result !== data[95:64]))
            fail($sformatf("read of %02h after a register reset during its write: seen %08h, expected %08h or %08h",
                           data[7:0], reg_result, data[63:32], data[95:64]));
        end
        OP_BOTH_RESET:
          both_reset(argument[11:0], argument[23:12], data[127:0]);
        OP_WRITE_START: begin
          reg_wait_idle();
          reg_start_aligned(1, argument[7:0], data[31:0]);
        end
        OP_WAIT:
          repeat (argument) @(posedge clk);
        OP_WRITE_WAIT: begin
          while (reg_busy)
            @(posedge clk);
          if (!reg_acked)
            fail($sformatf("write to %02h in flight during a core reset was not acknowledged", argument[7:0]));
          reg_ack_time_of_write = reg_ack_time;
          reg_ack_earliest_of_write = reg_ack_earliest;
          check_after_core_reset(argument[7:0], data[31:0], data[63:32]);
        end
        OP_HOLD: begin
          hold = argument[0];
          dispatch_hold = argument[1];
        end
        OP_GROUP: begin
          run_group(pc);
          pc = pc + argument + 1;
        end
        OP_RANDOM_DRIVE:
          random_drive(argument);
        OP_SWEEP_CORE: begin
          sweep_core(argument[7:0], data[159:128], data[191:160], data[223:192]);
          set_segment(data[127:0]);
        end
        OP_SWEEP_REG:
          sweep_register(argument[7:0], data[159:128], data[191:160], data[223:192]);
        OP_COUNT_READ:
          check_count_read(argument[10:8], data[31:0]);
        OP_COLLISION:
          run_collision(argument[8], argument[10], data[31:0]);
        OP_RESET_READ:
          reset_read(argument[7:0], argument[23:8], data[159:128], data[127:0]);
        default:
          fail($sformatf("unknown command %02h at line %0d", op, pc));
      endcase
      pc++;

      // throughput marks
      if (test_name == "workload" && depth_mark_count[1] < 0 && depth_end > 0) begin
        workload_tiles = depth_end / 256;
        depth_mark_count[0] = 2 * 256;
        depth_mark_count[1] = workload_tiles * 256;
      end
    end
  endtask

  // SEQUENCER
  initial begin
    string  vectors;
    longint cycles;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    run_name = test_name == "random" ? $sformatf("random_seed%0d", seed) : test_name;
    random_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    void'(random_next());

    case (test_name)
      "workload": begin ready_percent = 100; input_gaps = 0; end
      "random":   begin ready_percent = 55;  input_gaps = 1; end
      "resets":   begin ready_percent = 70;  input_gaps = 1; end
      "capture",
      "shift_resume": begin ready_percent = 70;  input_gaps = 1; end
      "stalls":   begin ready_percent = 60;  input_gaps = 1; long_stalls = 1; end
      default:    begin ready_percent = 80;  input_gaps = 0; end
    endcase

    if (test_name == "read_sweep") begin
      read_sweep();
    end else begin
      vectors = test_name == "shift_resume" ? "capture" : run_name;
      if (!$value$plusargs("cases=%s", cases))
        cases = "tests/cases";
      $readmemh({cases, "/", vectors, ".cmd"}, commands);
      $readmemh({cases, "/", vectors, ".disp"}, expected_dispatch);
      $readmemh({cases, "/", vectors, ".depth"}, expected_depth);
      if (commands[0][383:376] == OP_END)
        fail($sformatf("no commands read for run %s", vectors));

      depth_mark_count[0] = -1;
      depth_mark_count[1] = -1;
      run_commands(0);
      if (test_name == "shift_resume")
        shift_resume();
    end

    wait_drained(dispatch_end, depth_end);
    repeat (300) @(posedge clk);

    // FIGURE pixel_views_per_kcycle: 512 pixel-views for each screen tile from 3 to N,
    // over the clk cycles from the last depth transfer of screen tile 2 to that of N.
    if (test_name == "workload") begin
      cycles = depth_mark_cycle[1] - depth_mark_cycle[0];
      if (workload_tiles < 10 || cycles <= 0)
        fail("workload too short to measure");
      $display("FIGURE pixel_views_per_kcycle %0d", longint'(512 * (workload_tiles - 2)) * 1000 / cycles);
      $display("workload: %0d screen tiles, %0d cycles over screen tiles 3 to %0d", workload_tiles, cycles, workload_tiles);
    end

    if (long_stalls) begin
      $display("stalls: %0d dispatch transfers while depth was stopped, %0d depth transfers while dispatch was stopped",
               stopped_moves[1], stopped_moves[0]);
      if (stopped_moves[0] < 32 || stopped_moves[1] < 32)
        fail("stimulus never let one stream run while the other was stopped");
    end

    if (count_read_count > 0 || count_write_count > 0)
      $display("visible count: %0d reads, %0d loads, %0d in the cycle of a transfer", count_read_count,
               count_write_count, collision_count);
    $display("%s: %0d primitives, %0d dispatch entries, %0d depth words, %0d register transfers, %0d cycles",
             run_name, primitive_count, dispatch_count, depth_count, register_count, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
