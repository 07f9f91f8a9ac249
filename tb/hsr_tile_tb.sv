module hsr_tile_tb;
  import hsr_pkg::EVALUATORS;

  localparam int PASSES       = 64 / EVALUATORS;
  localparam int TOKEN_DELAY  = 1 + PASSES + 7;  // beat 0 at the pin to token at the pin
  localparam int DRAIN_DELAY  = 3;
  localparam int DRAIN_PIXELS = 256;
  localparam int WORKLOAD_SCREENS = 10;
  localparam int NEVER        = -1000000;

  // DUT
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [2:0]   tile_id = 3'd0;
  logic         beat_valid = 1'b0;
  logic [292:0] beat_data = '0;
  logic         drain_valid;
  logic [69:0]  drain_data;
  logic         token;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  hsr_tile dut (
    .clk         (clk),
    .rst         (rst),
    .tile_id     (tile_id),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .drain_valid (drain_valid),
    .drain_data  (drain_data),
    .token       (token),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCK
  real period_ns;
  real high_ns;
  real low_ns;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // RANDOM NUMBERS
  // A local generator keeps the stimulus the same in every simulator and
  // under any reseeding of $urandom.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic longint random_below(longint limit);
    return longint'(random64() % longint'(limit));
  endfunction

  function automatic longint sign_extend(longint value, int width);
    longint shifted;
    shifted = value << (64 - width);
    return shifted >>> (64 - width);
  endfunction

  function automatic longint random_signed(int width);
    return sign_extend(longint'(random64()), width);
  endfunction

  // Random magnitude as well as sign, so that small gradients are common.
  function automatic longint random_scaled(int width);
    int bits;
    bits = 1 + int'(random_below(width));
    return random_signed(bits);
  endfunction

  function automatic logic [292:0] random_word();
    logic [292:0] word;
    for (int i = 0; i < 5; i++) begin
      word[64 * i +: 64] = random64();
    end
    return word;
  endfunction

  // PRIMITIVE
  typedef struct {
    longint a[3];
    longint b[3];
    longint c0[3];  // view 0, 36 bits
    longint c1[3];  // view 1, 37 bits
    longint zx;
    longint zy;
    longint z00;    // view 0, unsigned 32 bits
    longint z01;    // view 1, signed 40 bits
    longint tag;
    longint func;
    longint clear;
    bit     last;
    bit     empty;
  } primitive_t;

  function automatic primitive_t flat_primitive(longint depth, longint tag, longint func);
    primitive_t p;
    for (int i = 0; i < 3; i++) begin
      p.a[i] = 0;
      p.b[i] = 0;
      p.c0[i] = 0;
      p.c1[i] = 0;
    end
    p.zx = 0;
    p.zy = 0;
    p.z00 = depth * 256;
    p.z01 = depth * 256;
    p.tag = tag;
    p.func = func;
    p.clear = 24'hFFFFFF;
    p.last = 1'b0;
    p.empty = 1'b0;
    return p;
  endfunction

  function automatic logic [292:0] pack_beat0(primitive_t p, bit first);
    logic [292:0] word;
    word = '0;
    word[1] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      word[2 + 48 * i +: 24] = p.a[i][23:0];
      word[26 + 48 * i +: 24] = p.b[i][23:0];
    end
    word[146 +: 28] = p.zx[27:0];
    word[174 +: 28] = p.zy[27:0];
    word[202 +: 10] = p.tag[9:0];
    word[212 +: 3] = p.func[2:0];
    word[215 +: 24] = p.clear[23:0];
    word[239] = first;
    word[240] = p.last;
    word[241] = p.empty;
    return word;
  endfunction

  function automatic logic [292:0] pack_beat1(primitive_t p);
    logic [292:0] word;
    word = '0;
    word[1] = 1'b1;
    for (int i = 0; i < 3; i++) begin
      word[2 + 36 * i +: 36] = p.c0[i][35:0];
      word[110 + 37 * i +: 37] = p.c1[i][36:0];
    end
    word[221 +: 32] = p.z00[31:0];
    word[253 +: 40] = p.z01[39:0];
    return word;
  endfunction

  // REFERENCE STATE
  longint held_depth [2][2][16];  // [view][row][column]
  longint held_tag   [2][2][16];
  bit     held_cover [2][2][16];

  logic [69:0] snapshot_words [32];
  bit          snapshot_valid = 1'b0;
  int          snapshot_cycle = 0;
  logic [69:0] drain_words [32];
  bit          drain_active = 1'b0;
  bit          drain_tail = 1'b0;  // first cycle after rst rises
  int          drain_start = 0;

  int          token_due [$];
  int          token_origin [$];

  logic [292:0] held_beat0 = '0;
  bit           beat0_pending = 1'b0;
  int           beat0_cycle = 0;

  // STATISTICS
  // Every bench variable is initialised in its declaration. Verilator folded
  // values set in the main initial block into constants across its waits.
  int     worst_latency = 0;
  longint primitives_done = 0;
  longint snapshots_done = 0;
  longint drains_done = 0;
  longint pixels_checked = 0;
  longint covered_views = 0;
  longint passed_views = 0;
  longint func_passed [8] = '{default: 0};
  longint func_failed [8] = '{default: 0};
  longint clamped_low = 0;
  longint clamped_high = 0;
  longint valid_words = 0;
  int     resets_done = 0;
  int     drains_cut = 0;
  int     tail_pixels = 0;
  int     tail_pixels_shown = 0;
  int     tokens_dropped = 0;
  int     beats_after_reset = 0;
  int     tight_turns = 0;        // screen tile started PASSES cycles after the last one

  function automatic bit depth_test(longint func, longint new_depth, longint reference);
    case (func)
      0: return 1'b0;
      1: return new_depth < reference;
      2: return new_depth == reference;
      3: return new_depth <= reference;
      4: return new_depth > reference;
      5: return new_depth != reference;
      6: return new_depth >= reference;
      default: return 1'b1;
    endcase
  endfunction

  // CHECKING
  int cycle = 0;
  bit checking = 1'b0;
  bit failed = 1'b0;
  int reset_run = 0;
  string test_name = "workload";

  // The calling process carries on after $finish until it blocks, so every
  // later step and the final verdict test the flag.
  task automatic fail(string reason);
    if (!failed) begin
      $display("cycle %0d, test %s, tile_id %0d", cycle, test_name, tile_id);
      $display("BENCH FAIL %s", reason);
    end
    failed = 1'b1;
    $finish;
  endtask

  function automatic string word_text(logic [69:0] word);
    return $sformatf("view0 depth %06h tag %0d cov %0d, view1 depth %06h tag %0d cov %0d",
                     word[23:0], word[33:24], word[34], word[58:35], word[68:59], word[69]);
  endfunction

  task automatic check_outputs();
    bit          expected_token;
    bit          expected_valid;
    logic [69:0] expected_data;
    int          pixel;

    expected_token = token_due.size() > 0 && token_due[0] == cycle;
    expected_valid = 1'b0;
    expected_data = '0;
    pixel = -1;
    if (drain_active) begin
      pixel = cycle - drain_start - DRAIN_DELAY;
      if (pixel >= 0 && pixel / 32 == int'(tile_id)) begin
        expected_valid = 1'b1;
        expected_data = drain_words[pixel % 32];
      end
    end

    // In the first cycle of a reset the tile may still show the drain's scheduled pixel, because
    // rst stays out of the drain output's select, or it may clear the bus. Any other value fails.
    if (drain_tail && expected_valid) begin
      tail_pixels++;
      if (drain_valid === 1'b0 && drain_data === '0) begin
        expected_valid = 1'b0;
        expected_data = '0;
      end else begin
        tail_pixels_shown++;
      end
    end

    if (checking) begin
      if (token !== expected_token) begin
        if (expected_token) begin
          fail($sformatf("token missing, beat 0 of the primitive was at the pin in cycle %0d", token_origin[0]));
        end else if (token_due.size() > 0) begin
          fail($sformatf("unexpected token, the next one is due in cycle %0d", token_due[0]));
        end else begin
          fail("unexpected token, none is due");
        end
      end
      if (drain_valid !== expected_valid) begin
        fail($sformatf("drain_valid %b, expected %b (drain pixel %0d)", drain_valid, expected_valid, pixel));
      end
      if (drain_data !== expected_data) begin
        $display("expected %s", word_text(expected_data));
        $display("got      %s", word_text(drain_data));
        fail($sformatf("drain_data mismatch at drain pixel %0d (x %0d, y %0d)", pixel, pixel % 16, pixel / 16));
      end
      if (expected_valid) begin
        pixels_checked++;
      end
    end

    if (expected_token) begin
      if (cycle - (token_origin[0] + 1) > worst_latency) begin
        worst_latency = cycle - (token_origin[0] + 1);
      end
      void'(token_due.pop_front());
      void'(token_origin.pop_front());
    end
    if (token_due.size() > 0 && token_due[0] <= cycle) begin
      fail("testbench token queue out of order");
    end
    if (drain_active && pixel == DRAIN_PIXELS - 1) begin
      drain_active = 1'b0;
      drains_done++;
    end
    if (drain_tail) begin
      if (drain_active) begin
        drains_cut++;
      end
      drain_active = 1'b0;
      drain_tail = 1'b0;
    end
  endtask

  // MODEL
  task automatic apply_primitive(logic [292:0] beat0, logic [292:0] beat1, int origin);
    longint a [3];
    longint b [3];
    longint c [2][3];
    longint z0 [2];
    longint zx;
    longint zy;
    longint tag;
    longint func;
    longint clear;
    bit     first;
    bit     last;
    bit     empty;
    longint y;
    longint depth;
    longint reference;
    bit     covered;
    bit     passed;

    for (int i = 0; i < 3; i++) begin
      a[i] = sign_extend(longint'(beat0[2 + 48 * i +: 24]), 24);
      b[i] = sign_extend(longint'(beat0[26 + 48 * i +: 24]), 24);
      c[0][i] = sign_extend(longint'(beat1[2 + 36 * i +: 36]), 36);
      c[1][i] = sign_extend(longint'(beat1[110 + 37 * i +: 37]), 37);
    end
    zx = sign_extend(longint'(beat0[146 +: 28]), 28);
    zy = sign_extend(longint'(beat0[174 +: 28]), 28);
    tag = longint'(beat0[202 +: 10]);
    func = longint'(beat0[212 +: 3]);
    clear = longint'(beat0[215 +: 24]);
    first = beat0[239];
    last = beat0[240];
    empty = beat0[241];
    z0[0] = longint'(beat1[221 +: 32]);
    z0[1] = sign_extend(longint'(beat1[253 +: 40]), 40);

    for (int v = 0; v < 2; v++) begin
      for (int r = 0; r < 2; r++) begin
        y = 2 * longint'(tile_id) + r;
        for (longint x = 0; x < 16; x++) begin
          covered = !empty;
          for (int i = 0; i < 3; i++) begin
            if (c[v][i] + a[i] * x + b[i] * y < 0) begin
              covered = 1'b0;
            end
          end

          depth = (z0[v] + zx * x + zy * y) >>> 8;
          if (depth < 0) begin
            depth = 0;
            clamped_low++;
          end
          if (depth > 24'hFFFFFF) begin
            depth = 24'hFFFFFF;
            clamped_high++;
          end

          reference = first ? clear : held_depth[v][r][x];
          passed = covered && depth_test(func, depth, reference);
          if (covered) begin
            covered_views++;
            if (passed) begin
              func_passed[func]++;
            end else begin
              func_failed[func]++;
            end
          end

          if (passed) begin
            held_depth[v][r][x] = depth;
            held_tag[v][r][x] = tag;
            held_cover[v][r][x] = 1'b1;
            passed_views++;
          end else if (first) begin
            held_depth[v][r][x] = clear;
            held_tag[v][r][x] = 0;
            held_cover[v][r][x] = 1'b0;
          end
        end
      end
    end

    token_due.push_back(origin + TOKEN_DELAY);
    token_origin.push_back(origin);
    primitives_done++;

    if (last) begin
      if (snapshot_valid) begin
        fail("testbench sequencing, a snapshot was overwritten before its drain");
      end
      for (int r = 0; r < 2; r++) begin
        for (int x = 0; x < 16; x++) begin
          snapshot_words[16 * r + x] = {held_cover[1][r][x], held_tag[1][r][x][9:0], held_depth[1][r][x][23:0],
                                        held_cover[0][r][x], held_tag[0][r][x][9:0], held_depth[0][r][x][23:0]};
          if (held_cover[0][r][x] || held_cover[1][r][x]) begin
            valid_words++;
          end
        end
      end
      snapshot_valid = 1'b1;
      snapshot_cycle = origin + TOKEN_DELAY;
      snapshots_done++;
    end
  endtask

  task automatic model_inputs(bit reset_in, bit valid_in, logic [292:0] data_in);
    if (reset_in) begin
      // A drain in progress runs one more cycle
      if (drain_active && reset_run == 0) begin
        drain_tail = 1'b1;
      end else begin
        drain_active = 1'b0;
      end
      tokens_dropped += token_due.size();
      token_due.delete();
      token_origin.delete();
      snapshot_valid = 1'b0;
      beat0_pending = 1'b0;
      return;
    end

    if (data_in[0]) begin
      if (!snapshot_valid || snapshot_cycle > cycle || drain_active) begin
        fail("testbench sequencing, drain start without a snapshot");
      end
      drain_words = snapshot_words;
      snapshot_valid = 1'b0;
      drain_active = 1'b1;
      drain_start = cycle;
    end

    if (valid_in && !data_in[1]) begin
      held_beat0 = data_in;
      beat0_pending = 1'b1;
      beat0_cycle = cycle;
    end else if (valid_in && data_in[1]) begin
      if (!beat0_pending || beat0_cycle != cycle - 1) begin
        fail("testbench sequencing, beat 1 without beat 0");
      end
      apply_primitive(held_beat0, data_in, beat0_cycle);
      beat0_pending = 1'b0;
    end
  endtask

  // DRIVER
  int  watchdog_cycles = 300000;
  int  reset_from = 0;
  int  reset_to = 20;
  int  next_tile_id = 0;
  bit  noisy_idle = 1'b0;
  int  last_beat0 = NEVER;
  int  screen_end_beat0 = NEVER;
  int  drain_due = NEVER;
  int  drain_end = NEVER;
  bit  screen_open = 1'b0;

  bit           request_pending = 1'b0;
  bit           request_valid = 1'b0;
  logic [292:0] request_data = '0;
  bit           request_accepted = 1'b0;
  event         stepped;

  function automatic logic [292:0] idle_word();
    logic [292:0] word;
    word = '0;
    if (noisy_idle) begin
      word = random_word();
      word[0] = 1'b0;
    end
    return word;
  endfunction

  // Every cycle checks its outputs and then drives its inputs, at the
  // falling edge, so that no delta-cycle ordering matters.
  always @(negedge clk) begin
    if (!failed) begin
      cycle_work();
    end
  end

  task automatic cycle_work();
    bit           reset_in;
    logic         valid;
    logic [292:0] data;

    check_outputs();

    reset_in = cycle >= reset_from && cycle < reset_to;
    valid = request_pending && request_valid;
    data = valid ? request_data : idle_word();
    data[0] = data[0] | (cycle == drain_due);
    if (reset_in) begin
      valid = random64() % 2 == 0;
      data = random_word();
      last_beat0 = NEVER;
      screen_end_beat0 = NEVER;
      drain_due = NEVER;
      drain_end = NEVER;
      screen_open = 1'b0;
      if (cycle == reset_from + 1) begin
        tile_id = 3'(next_tile_id);
      end
    end

    if (!reset_in && reset_run > 0) begin
      resets_done++;
      if (valid && !data[1]) begin
        beats_after_reset++;
      end
    end

    rst = reset_in;
    beat_valid = valid;
    beat_data = data;
    model_inputs(reset_in, valid, data);

    if (reset_in) begin
      reset_run++;
    end else begin
      reset_run = 0;
    end
    if (reset_run >= 2) begin
      checking = 1'b1;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog, the test ran too long");
    end
    cycle++;
    request_accepted = !reset_in;
    request_pending = 1'b0;
    -> stepped;
  endtask

  task automatic step(bit valid_in, logic [292:0] data_in, output bit accepted);
    request_valid = valid_in;
    request_data = data_in;
    request_pending = 1'b1;
    @(stepped);
    accepted = request_accepted;
  endtask

  task automatic idle();
    bit accepted;
    step(1'b0, '0, accepted);
  endtask

  // Earliest legal beat 0 under the spacing, drain and reset rules
  function automatic int earliest_beat0(int spacing, bit last);
    int earliest;
    earliest = last_beat0 + spacing;
    if (last && drain_end - TOKEN_DELAY + 1 > earliest) begin
      earliest = drain_end - TOKEN_DELAY + 1;
    end
    if (reset_to > cycle && reset_from <= cycle && reset_to > earliest) begin
      earliest = reset_to;
    end
    return earliest;
  endfunction

  task automatic send(primitive_t p, int spacing, int drain_wait);
    bit accepted0;
    bit accepted1;
    bit first;

    if (spacing < PASSES) begin
      spacing = PASSES;
    end
    while (cycle < earliest_beat0(spacing, p.last)) begin
      idle();
    end

    first = !screen_open;
    step(1'b1, pack_beat0(p, first), accepted0);
    if (accepted0) begin
      last_beat0 = cycle - 1;
    end
    step(1'b1, pack_beat1(p), accepted1);
    if (!(accepted0 && accepted1)) begin
      return;
    end

    if (first && last_beat0 == screen_end_beat0 + PASSES) begin
      tight_turns++;
    end

    screen_open = !p.last;
    if (p.last) begin
      screen_end_beat0 = last_beat0;
      drain_due = last_beat0 + TOKEN_DELAY + drain_wait;
      drain_end = drain_due + DRAIN_DELAY + DRAIN_PIXELS - 1;
    end
  endtask

  task automatic flush();
    while (cycle <= drain_end + 2 || cycle <= drain_due + 2 || token_due.size() > 0 || cycle < reset_to + 2) begin
      idle();
    end
  endtask

  task automatic reset_at(int from, int length, int new_tile_id);
    reset_from = from;
    reset_to = from + length;
    next_tile_id = new_tile_id;
  endtask

  // STIMULUS
  // Edge through a point near the tile, with view 1 shifted by a 12-bit offset.
  function automatic primitive_t random_edge(primitive_t p, int i);
    longint x0;
    longint y0;
    longint shift;
    longint choice;

    choice = random_below(10);
    shift = random_signed(12);
    if (choice < 3) begin
      p.a[i] = random_scaled(12);
      p.b[i] = random_scaled(12);
      p.c0[i] = (longint'(1) << 30) + random_scaled(20);
      p.c1[i] = p.c0[i] + p.a[i] * shift;
    end else if (choice < 8) begin
      p.a[i] = random_scaled(24);
      p.b[i] = random_scaled(24);
      x0 = random_below(20) - 2;
      y0 = 2 * longint'(tile_id) + random_below(4) - 1;
      p.c0[i] = -(p.a[i] * x0 + p.b[i] * y0) + random_scaled(24);
      p.c1[i] = p.c0[i] + p.a[i] * shift;
    end else begin
      p.a[i] = random_signed(24);
      p.b[i] = random_signed(24);
      p.c0[i] = random_signed(36);
      p.c1[i] = random_signed(37);
    end
    return p;
  endfunction

  function automatic primitive_t random_primitive(longint screen_clear);
    primitive_t p;
    longint choice;
    longint level;

    p = flat_primitive(0, random_below(1024), 1);
    for (int i = 0; i < 3; i++) begin
      p = random_edge(p, i);
    end

    choice = random_below(8);
    if (choice < 3) begin
      level = 24'h400000 + 24'h100 * random_below(4);
      p.z00 = level * 256 + random_below(256);
      p.z01 = (level + random_below(3) - 1) * 256 + random_below(256);
    end else if (choice < 6) begin
      p.zx = random_scaled(16);
      p.zy = random_scaled(16);
      p.z00 = (24'h400000 + random_scaled(10)) * 256 + random_below(256);
      p.z01 = p.z00 + random_scaled(14);
    end else begin
      p.zx = random_scaled(28);
      p.zy = random_scaled(28);
      p.z00 = longint'(random64() & 64'hFFFFFFFF);
      p.z01 = random_below(2) == 0 ? random_signed(40) : p.z00 + p.zx * random_signed(12);
    end

    p.func = random_below(3) == 0 ? 1 : random_below(8);
    p.clear = random_below(6) == 0 ? longint'(random64() & 64'hFFFFFF) : screen_clear;
    p.empty = random_below(20) == 0;
    return p;
  endfunction

  // Covers the whole tile, and is nearer than primitive k - 1 at every pixel-view
  function automatic primitive_t workload_primitive(int k);
    primitive_t p;
    longint base;

    p = flat_primitive(0, random_below(1024), 1);
    for (int i = 0; i < 3; i++) begin
      p.a[i] = random_signed(10);
      p.b[i] = random_signed(10);
      p.c0[i] = (longint'(1) << 30) + random_signed(20);
      p.c1[i] = p.c0[i] + p.a[i] * random_signed(12);
    end
    base = 24'hF00000 - longint'(k) * 24'h030000;
    p.zx = random_signed(19);
    p.zy = random_signed(19);
    p.z00 = base * 256 + random_below(256);
    p.z01 = p.z00 + random_signed(21);
    p.last = k == 63;
    return p;
  endfunction

  task automatic send_random_screen(int length, int spacing_mode);
    primitive_t p;
    longint     clear;
    int         spacing;
    int         drain_wait;

    clear = random_below(3) == 0 ? longint'(random64() & 64'hFFFFFF) : 24'hFFFFFF;
    for (int k = 0; k < length; k++) begin
      p = random_primitive(clear);
      p.last = k == length - 1;
      spacing = PASSES;
      if (spacing_mode > 0 && random_below(4) == 0) begin
        spacing = PASSES + int'(random_below(8));
      end
      if (spacing_mode > 1 && random_below(50) == 0) begin
        spacing = PASSES + int'(random_below(300));
      end
      drain_wait = random_below(2) == 0 ? 0 : int'(random_below(20));
      if (random_below(30) == 0) begin
        drain_wait = int'(random_below(400));
      end
      send(p, spacing, drain_wait);
    end
  endtask

  task automatic send_empty_screen();
    primitive_t p;
    p = flat_primitive(0, 0, 0);
    for (int i = 0; i < 3; i++) begin
      p = random_edge(p, i);
    end
    p.func = random_below(8);
    p.tag = random_below(1024);
    p.clear = longint'(random64() & 64'hFFFFFF);
    p.empty = 1'b1;
    p.last = 1'b1;
    send(p, PASSES, int'(random_below(4)));
  endtask

  function automatic int random_length();
    longint choice;
    choice = random_below(10);
    if (choice < 6) begin
      return 1 + int'(random_below(8));
    end else if (choice < 9) begin
      return 9 + int'(random_below(32));
    end
    return 41 + int'(random_below(40));
  endfunction

  // TESTS
  task automatic run_workload();
    for (int s = 0; s < WORKLOAD_SCREENS; s++) begin
      for (int k = 0; k < 64; k++) begin
        send(workload_primitive(k), PASSES, 0);
      end
    end
    flush();
    $display("FIGURE token_latency_cycles %0d", worst_latency);

    // At this spacing the first pass of the new screen tile is written on the
    // clock edge at which the finished one is copied into the drain buffer.
    if (tight_turns != WORKLOAD_SCREENS - 1) begin
      fail($sformatf("stimulus started %0d of %0d screen tiles at the tightest spacing", tight_turns, WORKLOAD_SCREENS - 1));
    end
  endtask

  task automatic run_random();
    for (int segment = 0; segment < 3; segment++) begin
      if (segment > 0) begin
        flush();
        reset_at(cycle, 16 + int'(random_below(8)), int'(random_below(8)));
      end
      for (int s = 0; s < 28; s++) begin
        if (random_below(12) == 0) begin
          send_empty_screen();
        end else begin
          send_random_screen(random_length(), 2);
        end
      end
    end
    flush();

    for (int f = 1; f < 7; f++) begin
      if (func_passed[f] == 0 || func_failed[f] == 0) begin
        fail($sformatf("stimulus never passed and failed depth function %0d", f));
      end
    end
  endtask

  // One-primitive and two-primitive screen tiles
  task automatic send_single(primitive_t p);
    p.last = 1'b1;
    send(p, PASSES, 0);
  endtask

  task automatic send_pair(primitive_t first, primitive_t second);
    first.last = 1'b0;
    send(first, PASSES, 0);
    second.last = 1'b1;
    send(second, PASSES, 0);
  endtask

  task automatic fields_edges();
    primitive_t p;
    longint     extremes [2];
    longint     row;

    extremes[0] = -(longint'(1) << 23);
    extremes[1] = (longint'(1) << 23) - 1;
    row = 2 * longint'(tile_id);

    // A at both extremes, boundary exactly on a pixel
    for (int i = 0; i < 3; i++) begin
      for (int e = 0; e < 2; e++) begin
        p = flat_primitive(24'h123456, 100 + 2 * i + e, 7);
        p.a[i] = extremes[e];
        p.c0[i] = -extremes[e] * 7;
        p.c1[i] = -extremes[e] * 9;
        send_single(p);
      end
    end

    // B at both extremes, boundary between the tile's rows
    for (int i = 0; i < 3; i++) begin
      for (int e = 0; e < 2; e++) begin
        p = flat_primitive(24'h654321, 200 + 2 * i + e, 7);
        p.b[i] = extremes[e];
        p.c0[i] = -extremes[e] * (row + 1);
        p.c1[i] = -extremes[e] * row;
        send_single(p);
      end
    end

    // C at both extremes in both views
    for (int i = 0; i < 3; i++) begin
      p = flat_primitive(24'h00ABCD, 300 + i, 7);
      p.c0[i] = -(longint'(1) << 35);
      p.c1[i] = (longint'(1) << 36) - 1;
      send_single(p);
      p.c0[i] = (longint'(1) << 35) - 1;
      p.c1[i] = -(longint'(1) << 36);
      send_single(p);
    end

    // Edge sums beyond the 37-bit range of C
    p = flat_primitive(24'h0F0F0F, 310, 7);
    for (int i = 0; i < 3; i++) begin
      p.a[i] = extremes[1];
      p.b[i] = extremes[1];
      p.c0[i] = (longint'(1) << 35) - 1;
      p.c1[i] = (longint'(1) << 36) - 1;
    end
    send_single(p);
    for (int i = 0; i < 3; i++) begin
      p.a[i] = extremes[0];
      p.b[i] = extremes[0];
      p.c0[i] = -(longint'(1) << 35);
      p.c1[i] = -(longint'(1) << 36);
    end
    send_single(p);

    // Diagonal boundaries at full gradient, exact on a line of pixels
    p = flat_primitive(24'h0F0F0F, 320, 7);
    p.a[0] = extremes[0];
    p.b[0] = extremes[0];
    p.c0[0] = -extremes[0] * (row + 8);
    p.c1[0] = -extremes[0] * (row + 3);
    p.a[1] = extremes[1];
    p.b[1] = extremes[0];
    p.c0[1] = -extremes[1] * 2 + extremes[1] * row;
    p.c1[1] = extremes[1] * row;
    p.a[2] = 1;
    p.b[2] = extremes[1];
    p.c0[2] = -extremes[1] * row - 1;
    p.c1[2] = -extremes[1] * row;
    send_single(p);
  endtask

  task automatic fields_depths();
    primitive_t p;
    longint     grad_max;
    longint     grad_min;

    grad_max = (longint'(1) << 27) - 1;
    grad_min = -(longint'(1) << 27);

    // Zx and Zy at their extremes, clamping at both ends
    p = flat_primitive(0, 400, 7);
    p.zx = grad_max;
    p.z00 = 0;
    p.z01 = 0;
    send_single(p);
    p.zx = grad_min;
    p.z00 = 32'hFFFFFFFF;
    p.z01 = (longint'(1) << 39) - 1;
    send_single(p);
    p.zx = grad_max;
    p.zy = grad_max;
    p.z00 = 32'hFFFFFFFF;
    p.z01 = -(longint'(1) << 39);
    send_single(p);
    p.zx = grad_min;
    p.zy = grad_min;
    p.z00 = 0;
    p.z01 = (longint'(1) << 39) - 1;
    send_single(p);
    p.zx = 0;
    p.zy = grad_max;
    p.z00 = 32'h80000000;
    p.z01 = -(longint'(1) << 31);
    send_single(p);
    p.zy = grad_min;
    send_single(p);

    // Exactly at the clamping points
    p = flat_primitive(0, 410, 7);
    p.zx = 1;
    p.zy = 0;
    p.z00 = 32'hFFFFFFF8;
    p.z01 = -8;
    send_single(p);
    p.zx = 64;
    p.zy = -1;
    p.z00 = 0;
    p.z01 = (longint'(1) << 32) - 7 * 64;
    send_single(p);
    p.zx = -17;
    p.zy = 3;
    p.z00 = 100;
    p.z01 = 255;
    send_single(p);
  endtask

  // The second primitive crosses the first one's depth in mid-row, so
  // every function sees less, equal and greater in one screen tile.
  task automatic fields_functions();
    primitive_t first;
    primitive_t second;
    longint     levels [4];

    levels[0] = 24'h800000;
    levels[1] = 24'h7FFFFF;
    levels[2] = 24'h000007;
    levels[3] = 24'hFFFFF8;
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < 8; f++) begin
        first = flat_primitive(levels[l], 500 + f, 7);
        second = flat_primitive(0, 600 + f, f);
        second.zx = 256;
        second.z00 = (levels[l] - 7) * 256;
        second.z01 = (levels[l] - 8) * 256 + 255;
        send_pair(first, second);
      end
    end

    // The first primitive against the clear depth
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < 8; f++) begin
        first = flat_primitive(0, 700 + f, f);
        first.zx = 256;
        first.zy = 3;
        first.z00 = (levels[l] - 7) * 256;
        first.z01 = (levels[l] - 9) * 256;
        first.clear = levels[l];
        send_single(first);
      end
    end
  endtask

  task automatic fields_tags();
    primitive_t front;
    primitive_t back;

    // Tag 1023 alone
    front = flat_primitive(24'h000100, 1023, 1);
    send_single(front);

    // Tag 1023 in front of tag 0 over part of the tile
    back = flat_primitive(24'h000200, 0, 1);
    front = flat_primitive(24'h000100, 1023, 1);
    front.a[0] = 1;
    front.c0[0] = -5;
    front.c1[0] = -11;
    send_pair(back, front);

    // Tag 1023 behind a nearer primitive
    back = flat_primitive(24'h000100, 1023, 1);
    front = flat_primitive(24'h000080, 7, 1);
    front.a[1] = -1;
    front.c0[1] = 9;
    front.c1[1] = 3;
    send_pair(back, front);

    // Every tag bit alone
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      front = flat_primitive(24'h000300, longint'(1) << bit_index, 1);
      send_single(front);
    end
  endtask

  task automatic fields_empty();
    primitive_t full;
    primitive_t nothing;

    // Empty screen tile with live fields and a clear depth of its own
    nothing = flat_primitive(24'h000010, 55, 7);
    nothing.empty = 1'b1;
    nothing.clear = 24'h5A5A5A;
    send_single(nothing);

    // Full, empty, full
    full = flat_primitive(24'h000020, 66, 7);
    send_single(full);
    nothing.clear = 24'hA5A5A5;
    send_single(nothing);
    send_single(full);

    // A later empty primitive that would pass everywhere
    nothing.clear = 24'h000000;
    send_pair(full, nothing);

    // Edges that cover nothing, first and later
    nothing = flat_primitive(24'h000010, 77, 7);
    nothing.empty = 1'b0;
    nothing.c0[2] = -1;
    nothing.c1[2] = -1;
    nothing.clear = 24'h00FF00;
    send_single(nothing);
    send_pair(full, nothing);
  endtask

  task automatic run_fields();
    for (int t = 0; t < 8; t++) begin
      if (t > 0) begin
        flush();
        reset_at(cycle, 16, t == 1 ? 7 : t - 1);
        flush();
      end
      fields_edges();
      fields_empty();
      if (t == 0 || t == 1) begin
        fields_depths();
        fields_functions();
        fields_tags();
      end
    end
    flush();
  endtask

  task automatic run_reset();
    int offset;

    // Reset at every point of a primitive, then a beat right after
    for (int point = 0; point < TOKEN_DELAY + 2; point++) begin
      send_random_screen(3, 0);
      flush();
      reset_at(cycle + point, 16 + int'(random_below(8)), int'(random_below(8)));
      send_random_screen(2 + int'(random_below(6)), 0);
      send_random_screen(1 + int'(random_below(6)), 1);
    end

    // Reset in mid-traffic, with the next screen tile in flight
    for (int round = 0; round < 6; round++) begin
      send_random_screen(4, 0);
      reset_at(cycle + 1 + int'(random_below(60)), 16 + int'(random_below(16)), int'(random_below(8)));
      send_random_screen(40, 0);
      send_random_screen(2, 0);
    end

    // Reset at points of a drain, inside and outside the tile's own pixels
    for (int round = 0; round < 12; round++) begin
      send_random_screen(2, 0);
      case (round % 4)
        0: offset = 32 * int'(tile_id) + int'(random_below(32));
        1: offset = int'(random_below(DRAIN_PIXELS));
        2: offset = 32 * int'(tile_id) + 31 + int'(random_below(3));
        default: offset = int'(random_below(4)) - 3;
      endcase
      reset_at(drain_due + DRAIN_DELAY + offset, 16 + int'(random_below(8)), int'(random_below(8)));
      send_random_screen(2 + int'(random_below(20)), 0);
      send_random_screen(3, 1);
    end

    flush();

    if (drains_cut == 0 || tail_pixels == 0 || tokens_dropped == 0 || beats_after_reset < resets_done) begin
      fail("stimulus missed a reset case");
    end
  endtask

  // MAIN
  int seed = 1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ longint'(seed) * 64'hBF58476D1CE4E5B9;
    for (int i = 0; i < 4; i++) begin
      void'(random64());
    end

    case (test_name)
      "workload": next_tile_id = 3;
      "random": next_tile_id = int'(random_below(8));
      "reset": next_tile_id = 5;
      default: next_tile_id = 0;
    endcase
    reset_at(0, 20, next_tile_id);

    case (test_name)
      "workload": run_workload();
      "random": begin
        noisy_idle = 1'b1;
        run_random();
      end
      "fields": run_fields();
      "reset": begin
        noisy_idle = 1'b1;
        run_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("primitives %0d, snapshots %0d, drains %0d, drained pixels checked %0d, cycles %0d",
             primitives_done, snapshots_done, drains_done, pixels_checked, cycle);
    $display("covered pixel-views %0d, passed %0d, clamped low %0d, clamped high %0d",
             covered_views, passed_views, clamped_low, clamped_high);
    $display("resets %0d, beat 0 in the first cycle after %0d, drains cut %0d, tokens dropped %0d",
             resets_done, beats_after_reset, drains_cut, tokens_dropped);
    $display("drain pixels due in a reset's first cycle %0d, shown %0d",
             tail_pixels, tail_pixels_shown);
    $display("screen tiles started at the tightest spacing %0d", tight_turns);
    if (drains_done == 0 || pixels_checked == 0 || primitives_done == 0 || valid_words == 0) begin
      fail("nothing was checked");
    end
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog in simulated time, test %s", test_name);
    $finish;
  end

endmodule
