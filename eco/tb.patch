--- a/tb/hsr_top_tb.sv
+++ b/tb/hsr_top_tb.sv
@@ -20,6 +20,9 @@
   localparam logic [7:0] OP_RANDOM_DRIVE = 8'h0E;
   localparam logic [7:0] OP_SWEEP_CORE   = 8'h0F;
   localparam logic [7:0] OP_SWEEP_REG    = 8'h10;
+  localparam logic [7:0] OP_COUNT_READ   = 8'h11;
+  localparam logic [7:0] OP_COLLISION    = 8'h12;
+  localparam logic [7:0] OP_RESET_READ   = 8'h13;
 
   // LIMITS
   localparam int COMMANDS        = 16384;
@@ -38,6 +41,12 @@
   localparam real CORE_SKEW      = 0.3;    // reset edges land this far after a clk edge
   localparam real REG_SKEW       = 3.1;
   localparam real DRIVE_DELAY    = 0.05;   // inputs change this long after the edge that samples them
+  localparam real EDGE_MARGIN    = 0.02;   // least distance between a clk edge and the reg_clk edge of a timed request
+
+  // VISIBLE COUNT
+  localparam logic [7:0] VISIBLE_COUNT = 8'h04;
+  localparam int TAKE_EDGES      = 3;      // clk edges from the reg_clk edge that registers a request to the core taking it
+  localparam int IDLE_EDGES      = 3;      // reg_clk edges of idle port before a timed access
 
   // PORTS
   logic         clk = 0;
@@ -116,6 +125,7 @@
 
   string  test_name;
   string  run_name;
+  string  cases;
   int     seed;
   real    period_ns;
   int     ready_percent;
@@ -190,6 +200,7 @@
   // OUTPUT CHECK STATE
   bit          checking;
   bit          hold;
+  bit          dispatch_hold = 0;
   int          dispatch_pointer, dispatch_end;
   int          depth_pointer, depth_end;
   int          dispatch_count, depth_count, primitive_count, register_count;
@@ -244,6 +255,41 @@
     endcase
   endfunction
 
+  // VISIBLE COUNT STATE
+  // The bench keeps its own count from the entries that it sees transferred. An access to 0x04
+  // that starts on an idle port is timed: the core takes it in the cycle that ends at the third
+  // clk edge after the reg_clk edge that registers the request. A write to 0x04 that is not
+  // timed leaves the bench's count unknown until the next timed load or core reset.
+  logic [31:0] count_value;
+  bit          count_known = 0;
+  bit          count_write_in_flight = 0;
+  realtime     clk_edge_time, clk_period_seen;
+
+  bit          access_arm = 0;      // the next request registered on reg_clk is timed
+  bit          access_pending = 0;  // registered and not yet taken
+  bit          access_counting = 0; // clk edges are counted from the registering edge
+  bit          access_taken;
+  bit          access_write;
+  logic [31:0] access_data;
+  realtime     access_registered;   // the reg_clk edge that registered it
+  int          access_edges;        // clk edges since then
+  logic [31:0] access_count;        // bench's count in the cycle of the take
+  bit          access_count_known;
+  bit          access_valid, access_ready;
+  longint      access_cycle;
+
+  bit          collision = 0;       // disp_ready opens in the cycles before, of and after the take
+  int          collision_count, count_read_count, count_write_count;
+
+  function automatic bit clk_edge_near(input realtime moment);
+    real offset;
+    if (clk_period_seen <= 0.0)
+      return 1;
+    offset = moment - clk_edge_time;
+    offset = offset - $floor(offset / clk_period_seen) * clk_period_seen;
+    return offset < EDGE_MARGIN || clk_period_seen - offset < EDGE_MARGIN;
+  endfunction
+
   // CORE PORT MONITOR
   int     core_low_edges;
   int     core_release_edges;
@@ -270,6 +316,47 @@
       fail($sformatf("core in reset but prim_ready %0b disp_valid %0b depth_valid %0b",
                      prim_ready, disp_valid, depth_valid));
 
+    // visible count
+    if (clk_edge_time > 0.0)
+      clk_period_seen = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+    if (core_low_edges > 0) begin
+      access_pending = 0;
+      access_counting = 0;
+      collision = 0;
+      count_value = '0;
+      count_known = !count_write_in_flight;
+    end else begin
+      if (access_counting && $realtime > access_registered) begin
+        access_edges++;
+        if (access_pending && access_edges == TAKE_EDGES) begin
+          access_pending = 0;
+          access_counting = collision;
+          access_taken = 1;
+          access_count = count_value;
+          access_count_known = count_known;
+          access_valid = disp_valid;
+          access_ready = disp_ready;
+          access_cycle = cycle;
+          if (access_write) begin
+            count_value = access_data;
+            count_known = 1;
+          end
+        end
+        if (collision && access_edges >= TAKE_EDGES - 1) begin
+          if (!(disp_valid && disp_ready))
+            fail($sformatf("no dispatch transfer %0d cycles from the cycle in which the core took the access to %02h",
+                           access_edges - TAKE_EDGES, VISIBLE_COUNT));
+          if (access_edges == TAKE_EDGES + 1) begin
+            collision = 0;
+            access_counting = 0;
+          end
+        end
+      end
+      if (disp_valid && disp_ready && !disp_data[24])
+        count_value += 32'($countones(disp_data[13:6]));
+    end
+
     if (checking && rst_n && core_low_edges == 0) begin
 
       // scan_out is low in functional and capture mode
@@ -369,7 +456,8 @@
       fail($sformatf("run longer than %0d cycles", RUN_CYCLES));
 
     // output backpressure
-    disp_ready <= !hold && stream_ready(0);
+    disp_ready <= (collision && access_counting && access_edges >= TAKE_EDGES - 2 && access_edges <= TAKE_EDGES)
+                  || (!hold && !dispatch_hold && stream_ready(0));
     depth_ready <= !hold && stream_ready(1);
   end
 
@@ -391,6 +479,21 @@
     if (reg_low_edges >= REG_GRACE && reg_ack)
       fail("reg_ack high while the register domain is in reset");
 
+    if (!reg_rst_n && (access_arm || access_pending)) begin
+      if (access_write)
+        count_known = 0;
+      access_arm = 0;
+      access_pending = 0;
+      access_counting = 0;
+      collision = 0;
+    end else if (access_arm && reg_req) begin
+      access_arm = 0;
+      access_pending = 1;
+      access_counting = 1;
+      access_edges = 0;
+      access_registered = $realtime;
+    end
+
     if (reg_checking && reg_rst_n && reg_low_edges == 0) begin
       if (reg_ack && !ack_before && !request_before)
         fail("reg_ack rose without a request");
@@ -408,9 +511,16 @@
   // nonblocking assignment made by a resumed process reach the design at that same edge.
   task automatic reg_transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
     int waited;
+    bit count_write;
     reg_busy = 1;
     reg_acked = 0;
     core_reset_in_transfer = 0;
+    count_write = write && address == VISIBLE_COUNT;
+    if (count_write) begin
+      count_write_in_flight = 1;
+      if (!access_arm)
+        count_known = 0;
+    end
     reg_req = 1;
     reg_write = write;
     reg_addr = address;
@@ -448,6 +558,8 @@
       register_count++;
       idle_cycles = 0;
     end
+    if (count_write)
+      count_write_in_flight = 0;
     reg_busy = 0;
   endtask
 
@@ -467,25 +579,105 @@
       @(posedge clk);
   endtask
 
-  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
+  // A timed access starts on an idle port, and its request is registered by a reg_clk edge
+  // that is clear of every clk edge, so that the cycle in which the core takes it is known.
+  task automatic timed_transfer(input logic write, input logic [31:0] data);
     reg_wait_idle();
-    @(posedge reg_clk);
+    repeat (IDLE_EDGES) @(posedge reg_clk);
+    while (!capture && clk_edge_near($realtime + REG_PERIOD))
+      @(posedge reg_clk);
     #(DRIVE_DELAY);
-    reg_transfer(1, address, data);
+    access_arm = 1;
+    access_write = write;
+    access_data = data;
+    access_taken = 0;
+    reg_transfer(write, VISIBLE_COUNT, data);
+    if (reg_acked && !access_taken)
+      fail($sformatf("access to %02h acknowledged before the cycle in which the core takes it", VISIBLE_COUNT));
+  endtask
+
+  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
+    if (address == VISIBLE_COUNT) begin
+      timed_transfer(1, data);
+      count_write_count++;
+    end else begin
+      reg_wait_idle();
+      @(posedge reg_clk);
+      #(DRIVE_DELAY);
+      reg_transfer(1, address, data);
+    end
     if (!reg_acked)
       fail($sformatf("write to %02h abandoned outside a register reset", address));
   endtask
 
   task automatic register_read(input logic [7:0] address, output logic [31:0] data);
-    reg_wait_idle();
-    @(posedge reg_clk);
-    #(DRIVE_DELAY);
-    reg_transfer(0, address, 0);
+    if (address == VISIBLE_COUNT) begin
+      timed_transfer(0, 0);
+    end else begin
+      reg_wait_idle();
+      @(posedge reg_clk);
+      #(DRIVE_DELAY);
+      reg_transfer(0, address, 0);
+    end
     if (!reg_acked)
       fail($sformatf("read of %02h abandoned outside a register reset", address));
     data = reg_result;
   endtask
 
+  // Stimulus demands on the cycle in which the core took the last timed access: an entry
+  // waiting (bit 0), and disp_ready low (bit 1).
+  task automatic check_take(input logic [1:0] demand);
+    if (demand[0] && !access_valid)
+      fail($sformatf("no dispatch entry waiting in cycle %0d, in which the core took the access to %02h",
+                     access_cycle, VISIBLE_COUNT));
+    if (demand[1] && access_ready)
+      fail($sformatf("disp_ready high in cycle %0d, in which the core took the access to %02h",
+                     access_cycle, VISIBLE_COUNT));
+  endtask
+
+  // A read of the count is checked against the bench's own count in the cycle in which the
+  // core took it, and also against the model where the model's value holds (bit 2).
+  task automatic check_count_read(input logic [2:0] flags, input logic [31:0] modelled);
+    logic [31:0] seen;
+    register_read(VISIBLE_COUNT, seen);
+    check_take(flags[1:0]);
+    if (!access_count_known && !flags[2])
+      fail("read of the count with no expected value");
+    if (access_count_known && seen !== access_count)
+      fail($sformatf("read of %02h taken in cycle %0d: expected %08h from the entries transferred, seen %08h",
+                     VISIBLE_COUNT, access_cycle, access_count, seen));
+    if (flags[2] && seen !== modelled)
+      fail($sformatf("read of %02h: expected %08h from the model, seen %08h", VISIBLE_COUNT, modelled, seen));
+    count_read_count++;
+  endtask
+
+  // A load or read that the core takes in the cycle of a transfer, with one transfer in the
+  // cycle before and one after. The dispatch stream is held, so these are its only transfers.
+  task automatic run_collision(input logic write, input logic model_known, input logic [31:0] data);
+    logic [31:0] seen;
+    if (!dispatch_hold)
+      fail("collision with the dispatch stream not held");
+    collision = 1;
+    if (write)
+      register_write(VISIBLE_COUNT, data);
+    else
+      register_read(VISIBLE_COUNT, seen);
+    while (collision)
+      @(posedge clk);
+    if (!write) begin
+      if (!access_count_known && !model_known)
+        fail("read of the count with no expected value");
+      if (access_count_known && seen !== access_count)
+        fail($sformatf("read of %02h taken in the cycle of a transfer: expected %08h, seen %08h",
+                       VISIBLE_COUNT, access_count, seen));
+      if (model_known && seen !== data)
+        fail($sformatf("read of %02h taken in the cycle of a transfer: expected %08h from the model, seen %08h",
+                       VISIBLE_COUNT, data, seen));
+      count_read_count++;
+    end
+    collision_count++;
+  endtask
+
   task automatic check_read(input logic [7:0] address, input logic [31:0] expected);
     logic [31:0] seen;
     register_read(address, seen);
@@ -557,14 +749,39 @@
         reg_rst_n = 1;
       end
     join
+    // the core is still in reset for two edges, which clear the bench's count
+    count_write_in_flight = 0;
     set_segment(segment);
     checking = 1;
     reg_checking = 1;
   endtask
 
+  // A read whose request is registered while the core is in reset. The core takes it as it
+  // leaves reset.
+  task automatic reset_read(input logic [7:0] address, input int cycles, input logic [31:0] expected,
+                            input logic [127:0] segment);
+    reg_wait_idle();
+    @(posedge reg_clk);
+    #(DRIVE_DELAY);
+    fork
+      reg_transfer(0, address, 0);
+    join_none
+    #0;
+    core_reset(cycles, segment);
+    while (reg_busy)
+      @(posedge clk);
+    if (!reg_acked)
+      fail($sformatf("read of %02h in flight during a core reset was not acknowledged", address));
+    if (reg_result !== expected)
+      fail($sformatf("read of %02h in flight during a core reset: expected %08h, seen %08h", address,
+                     expected, reg_result));
+  endtask
+
   task automatic random_drive(input int cycles);
     checking = 0;
     reg_checking = 0;
+    count_write_in_flight = 1;
+    count_known = 0;
     fork
       repeat (cycles) begin
         @(posedge clk);
@@ -815,9 +1032,11 @@
       default:    begin ready_percent = 80;  input_gaps = 0; end
     endcase
 
-    $readmemh({"tests/cases/", run_name, ".cmd"}, commands);
-    $readmemh({"tests/cases/", run_name, ".disp"}, expected_dispatch);
-    $readmemh({"tests/cases/", run_name, ".depth"}, expected_depth);
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
+    $readmemh({cases, "/", run_name, ".cmd"}, commands);
+    $readmemh({cases, "/", run_name, ".disp"}, expected_dispatch);
+    $readmemh({cases, "/", run_name, ".depth"}, expected_depth);
     if (commands[0][383:376] == OP_END)
       fail($sformatf("no commands read for run %s", run_name));
 
@@ -835,8 +1054,11 @@
           done = 1;
         OP_PRIM:
           send_primitive(data);
-        OP_WRITE:
+        OP_WRITE: begin
           register_write(argument[7:0], data[31:0]);
+          if (argument[7:0] == VISIBLE_COUNT)
+            check_take(argument[9:8]);
+        end
         OP_READ:
           check_read(argument[7:0], data[31:0]);
         OP_SEGMENT: begin
@@ -882,8 +1104,10 @@
           reg_ack_earliest_of_write = reg_ack_earliest;
           check_after_core_reset(argument[7:0], data[31:0], data[63:32]);
         end
-        OP_HOLD:
+        OP_HOLD: begin
           hold = argument[0];
+          dispatch_hold = argument[1];
+        end
         OP_GROUP: begin
           run_group(pc);
           pc = pc + argument + 1;
@@ -896,6 +1120,12 @@
         end
         OP_SWEEP_REG:
           sweep_register(argument[7:0], data[159:128], data[191:160], data[223:192]);
+        OP_COUNT_READ:
+          check_count_read(argument[10:8], data[31:0]);
+        OP_COLLISION:
+          run_collision(argument[8], argument[10], data[31:0]);
+        OP_RESET_READ:
+          reset_read(argument[7:0], argument[23:8], data[159:128], data[127:0]);
         default:
           fail($sformatf("unknown command %02h at line %0d", op, pc));
       endcase
@@ -929,6 +1159,9 @@
         fail("stimulus never let one stream run while the other was stopped");
     end
 
+    if (count_read_count > 0 || count_write_count > 0)
+      $display("visible count: %0d reads, %0d loads, %0d in the cycle of a transfer", count_read_count,
+               count_write_count, collision_count);
     $display("%s: %0d primitives, %0d dispatch entries, %0d depth words, %0d register transfers, %0d cycles",
              run_name, primitive_count, dispatch_count, depth_count, register_count, cycle);
     $display("BENCH PASS");
