diff --git a/rtl/dpp_regs.sv b/rtl/dpp_regs.sv
index 6580f3f..67fa58d 100644
--- a/rtl/dpp_regs.sv
+++ b/rtl/dpp_regs.sv
@@ -50,6 +50,7 @@ module dpp_regs #(
     localparam logic [2:0] CODE_READ   = 3'd4;
 
     localparam logic [15:0] DEVICE_ID = 16'h4450;
+    localparam logic [15:0] REVISION  = 16'h0001;
 
     // Read wait, long enough for the slope read of the datapath
     localparam logic [2:0] READ_WAIT = 3'd7;
@@ -213,8 +214,11 @@ module dpp_regs #(
         end
     end
 
-    // Status counters: drops, frame errors A and B, missing pairs, command errors
+    // Status counters: drops, frame errors A and B, missing pairs, command errors.
+    // A read of a counter clears it in the cycle in which the read takes its value, and
+    // an event of that cycle is the first count after the read.
     logic [4:0]       counter_event;
+    logic [4:0]       read_clear;
     logic [4:0][15:0] counters;
 
     assign clear_counters = run_strobe && payload[3];
@@ -224,9 +228,11 @@ module dpp_regs #(
         logic        counter_clk;
         logic [15:0] value;
 
+        assign read_clear[i] = read_capture && read_address == 8'h10 + 8'(i);
+
         dpp_clock_gate u_gate (
             .clk        (clk),
-            .enable     (counter_event[i] || clear_counters),
+            .enable     (counter_event[i] || clear_counters || read_clear[i]),
             .test_enable(test_enable),
             .gated_clk  (counter_clk)
         );
@@ -234,6 +240,8 @@ module dpp_regs #(
         always_ff @(posedge counter_clk or negedge rst_n) begin
             if (!rst_n) begin
                 value <= 16'h0000;
+            end else if (read_clear[i]) begin
+                value <= {15'd0, counter_event[i]};
             end else if (clear_counters) begin
                 value <= 16'h0000;
             end else if (value != 16'hFFFF) begin
@@ -318,6 +326,7 @@ module dpp_regs #(
             8'h14:   read_result = counters[4];
             8'h18:   read_result = DEVICE_ID;
             8'h19:   read_result = 16'(POLES);
+            8'h1A:   read_result = REVISION;
             default: read_result = read_address[7:3] == 5'b00100 ? slope_rd_data : 16'h0000;
         endcase
     end
