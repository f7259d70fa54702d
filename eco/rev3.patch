diff -ruN a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -45,14 +45,14 @@
     input  logic        search_busy
 );
 
-    localparam logic [3:0] VERSION = 4'd2;
+    localparam logic [3:0] VERSION = 4'd3;
 
     logic        access_write;
     logic        access_read;
     logic [3:0]  access_bank;
 
     logic [15:0] scratch;
-    logic [4:0]  flags;
+    logic [5:0]  flags;
     logic [15:0] perf_blocks;
     logic [15:0] perf_busy;
     logic [15:0] perf_fields;
@@ -62,12 +62,14 @@
     logic        field_seen;
     logic        block_seen;
     logic [1:0]  frame;
+    logic        ref_valid_seen;
 
     logic        underrun_event;
     logic        overrun_event;
     logic        field_event;
     logic        block_event;
     logic        busy_event;
+    logic        ref_lost_event;
 
     logic [15:0] index_select;
     logic [15:0] write_bank0;
@@ -112,12 +114,14 @@
             field_seen    <= 1'b0;
             block_seen    <= 1'b0;
             frame         <= 2'd0;
+            ref_valid_seen <= 1'b0;
         end else begin
             underrun_seen <= underrun_toggle;
             overrun_seen  <= overrun_toggle;
             field_seen    <= field_toggle;
             block_seen    <= block_toggle;
             frame         <= frame + 2'd1;
+            ref_valid_seen <= ref_valid;
         end
     end
 
@@ -126,6 +130,10 @@
     assign field_event    = field_toggle ^ field_seen;
     assign block_event    = block_toggle ^ block_seen;
 
+    // ref_valid comes from clk_div2 registers of the scheduler, whose edges include ours.
+    // Its copy clears with rst_n, so a reset by itself sets no REF_LOST.
+    assign ref_lost_event = ref_valid_seen & ~ref_valid;
+
     // Four clk_div4 cycles make one frame of 16 core cycles, sampled once in its last cycle
     assign busy_event = busy & (&frame);
 
@@ -183,10 +191,10 @@
     // port_down comes from the idle monitor, which holds it for whole clk_div4 cycles.
     always_ff @(posedge clk_div4 or negedge rst_n) begin
         if (!rst_n) begin
-            flags <= 5'd0;
+            flags <= 6'd0;
         end else begin
-            flags <= (flags & ~(reg_wdata[4:0] & {5{write_bank2[1]}}))
-                   | {field_event, malformed, port_down, overrun_event, underrun_event};
+            flags <= (flags & ~(reg_wdata[5:0] & {6{write_bank2[1]}}))
+                   | {ref_lost_event, field_event, malformed, port_down, overrun_event, underrun_event};
         end
     end
 
@@ -236,7 +244,7 @@
             4'd1: begin
                 bank0_value = {4'd0, VERSION, 2'd0, 6'(LANES)};
                 bank1_value = {13'd0, rate_gain};
-                bank2_value = {11'd0, flags};
+                bank2_value = {10'd0, flags};
                 bank3_value = {12'd0, mem_outstanding};
             end
             4'd2: begin
diff -ruN a/tb/jyc_tb.sv b/tb/jyc_tb.sv
--- a/tb/jyc_tb.sv
+++ b/tb/jyc_tb.sv
@@ -401,10 +401,10 @@
       field_time_ns[i] = -1.0;
     end
 
-    $readmemh({"tests/cases/", case_name, "/stim.memh"}, stim);
-    $readmemh({"tests/cases/", case_name, "/events.memh"}, events);
-    $readmemh({"tests/cases/", case_name, "/expect.memh"}, expected);
-    $readmemh({"tests/cases/", case_name, "/fields.memh"}, fields);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/stim.memh"}, stim);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/events.memh"}, events);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/expect.memh"}, expected);
+    $readmemh({"build/rev3/tests/cases/", case_name, "/fields.memh"}, fields);
 
     while (record_count < RECORD_CAPACITY && stim[record_count][15] == 1'b0) begin
       record_count++;
