--- a/rtl/hsr_regs.sv
+++ b/rtl/hsr_regs.sv
@@ -16,19 +16,23 @@
   output logic [OFFSET_W-1:0] view_offset0,
   output logic [OFFSET_W-1:0] view_offset1,
   output logic [FUNC_W-1:0]   depth_func,
-  output logic [DEPTH_W-1:0]  clear_depth
+  output logic [DEPTH_W-1:0]  clear_depth,
+  output logic                count_load,
+  output logic [31:0]         count_value,
+  input  logic [31:0]         visible_count
 );
 
-  localparam logic [7:0] ADDR_VIEW_OFFSET0 = 8'h00;
-  localparam logic [7:0] ADDR_VIEW_OFFSET1 = 8'h01;
-  localparam logic [7:0] ADDR_DEPTH_FUNC   = 8'h02;
-  localparam logic [7:0] ADDR_CLEAR_DEPTH  = 8'h03;
+  localparam logic [7:0] ADDR_VIEW_OFFSET0  = 8'h00;
+  localparam logic [7:0] ADDR_VIEW_OFFSET1  = 8'h01;
+  localparam logic [7:0] ADDR_DEPTH_FUNC    = 8'h02;
+  localparam logic [7:0] ADDR_CLEAR_DEPTH   = 8'h03;
+  localparam logic [7:0] ADDR_VISIBLE_COUNT = 8'h04;
 
   // REGISTER CLOCK HALF
   logic               request;            // level to the core
   logic               hold_write;
   logic [7:0]         hold_address;
-  logic [DEPTH_W-1:0] hold_data;          // widest register
+  logic [31:0]        hold_data;          // widest register
   logic               acknowledge;        // level from the core
   logic               acknowledge_seen;
   logic [31:0]        core_read_data;
@@ -70,18 +74,13 @@
     end
   end
 
-  // no register is wider than 24 bits
-  logic [31-DEPTH_W:0] unused_write_data;
-
-  assign unused_write_data = reg_wdata[31:DEPTH_W];
-
   // Held from the start until the request is dropped, so the core reads
   // them settled once its synchronized request rises.
   always_ff @(posedge reg_clk) begin
     if (start) begin
       hold_write <= reg_write;
       hold_address <= reg_addr;
-      hold_data <= reg_wdata[DEPTH_W-1:0];
+      hold_data <= reg_wdata;
     end
   end
 
@@ -136,16 +135,21 @@
     end
   end
 
+  // VISIBLE_COUNT is held in hsr_visible_count beside the dispatch output
+  assign count_load = write_access & (hold_address == ADDR_VISIBLE_COUNT);
+  assign count_value = hold_data;
+
   // READ DATA
   logic [31:0] read_value;
 
   always_comb begin
     case (hold_address)
-      ADDR_VIEW_OFFSET0: read_value = 32'(view_offset0);
-      ADDR_VIEW_OFFSET1: read_value = 32'(view_offset1);
-      ADDR_DEPTH_FUNC:   read_value = 32'(depth_func);
-      ADDR_CLEAR_DEPTH:  read_value = 32'(clear_depth);
-      default:           read_value = '0;
+      ADDR_VIEW_OFFSET0:  read_value = 32'(view_offset0);
+      ADDR_VIEW_OFFSET1:  read_value = 32'(view_offset1);
+      ADDR_DEPTH_FUNC:    read_value = 32'(depth_func);
+      ADDR_CLEAR_DEPTH:   read_value = 32'(clear_depth);
+      ADDR_VISIBLE_COUNT: read_value = visible_count;
+      default:            read_value = '0;
     endcase
   end
 
--- a/rtl/hsr_top.sv
+++ b/rtl/hsr_top.sv
@@ -91,22 +91,28 @@
   logic [OFFSET_W-1:0] view_offset1;
   logic [FUNC_W-1:0]   depth_func;
   logic [DEPTH_W-1:0]  clear_depth;
+  logic                count_load;
+  logic [31:0]         count_value;
+  logic [31:0]         visible_count;
 
   hsr_regs u_regs (
-    .reg_clk      (register_clk),
-    .reg_rst      (register_rst),
-    .reg_req      (reg_req),
-    .reg_write    (reg_write),
-    .reg_addr     (reg_addr),
-    .reg_wdata    (reg_wdata),
-    .reg_ack      (reg_ack),
-    .reg_rdata    (reg_rdata),
-    .clk          (core_clk),
-    .rst          (core_rst),
-    .view_offset0 (view_offset0),
-    .view_offset1 (view_offset1),
-    .depth_func   (depth_func),
-    .clear_depth  (clear_depth)
+    .reg_clk       (register_clk),
+    .reg_rst       (register_rst),
+    .reg_req       (reg_req),
+    .reg_write     (reg_write),
+    .reg_addr      (reg_addr),
+    .reg_wdata     (reg_wdata),
+    .reg_ack       (reg_ack),
+    .reg_rdata     (reg_rdata),
+    .clk           (core_clk),
+    .rst           (core_rst),
+    .view_offset0  (view_offset0),
+    .view_offset1  (view_offset1),
+    .depth_func    (depth_func),
+    .clear_depth   (clear_depth),
+    .count_load    (count_load),
+    .count_value   (count_value),
+    .visible_count (visible_count)
   );
 
   // PRIMITIVE INPUT
@@ -256,6 +262,17 @@
     .depth_data    (depth_data)
   );
 
+  hsr_visible_count u_visible_count (
+    .clk        (core_clk),
+    .rst        (core_rst),
+    .load       (count_load),
+    .load_value (count_value),
+    .disp_valid (disp_valid),
+    .disp_ready (disp_ready),
+    .disp_data  (disp_data),
+    .count      (visible_count)
+  );
+
   // SCAN
   // The top's own four chains are stitched after synthesis, which connects
   // scan_in[35:32] and drives scan_out[35:32].
--- /dev/null
+++ b/rtl/hsr_visible_count.sv
@@ -0,0 +1,53 @@
+// Count of the covered pixel-views sent on the dispatch stream.
+module hsr_visible_count
+  import hsr_pkg::*;
+(
+  input  logic              clk,
+  input  logic              rst,
+  input  logic              load,
+  input  logic [31:0]       load_value,
+  input  logic              disp_valid,
+  input  logic              disp_ready,
+  input  logic [DISP_W-1:0] disp_data,
+  output logic [31:0]       count
+);
+
+  // DISPATCH ENTRY FIELDS
+  localparam int QUAD_W   = 6;
+  localparam int MASK_W   = 8;
+  localparam int MASK_LSB = QUAD_W;
+  localparam int END_BIT  = QUAD_W + MASK_W + TAG_W;
+
+  logic [MASK_W-1:0] mask;
+  logic              entry_end;
+
+  assign mask = disp_data[MASK_LSB +: MASK_W];
+  assign entry_end = disp_data[END_BIT];
+
+  // MASK POPULATION
+  logic [3:0] mask_ones;
+
+  always_comb begin
+    mask_ones = '0;
+    for (int k = 0; k < MASK_W; k++)
+      mask_ones = mask_ones + 4'(mask[k]);
+  end
+
+  // NEXT COUNT
+  // disp_ready arrives late in the cycle, so it only selects between two sums
+  // built from flops. The reset is folded into both to keep it off that select.
+  // base and sum are kept as nets: mapped freely, synthesis pulls disp_ready
+  // into the adder's carry chain, eight gates ahead of the count flops.
+  (* keep *) logic [31:0] base;
+  logic [3:0]  increment;
+  (* keep *) logic [31:0] sum;
+
+  assign base = rst ? '0 : (load ? load_value : count);
+  assign increment = (!rst && disp_valid && !entry_end) ? mask_ones : '0;
+  assign sum = base + 32'(increment);
+
+  always_ff @(posedge clk) begin
+    count <= disp_ready ? sum : base;
+  end
+
+endmodule
