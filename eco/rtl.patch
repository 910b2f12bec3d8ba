--- a/rtl/fex_apb.sv
+++ b/rtl/fex_apb.sv
@@ -21,6 +21,9 @@
   output logic [2:0]  counter_select
 );
 
+  // Select code that no counter uses, which asks the core side to clear them all
+  localparam logic [2:0] ClearSelect = 3'd7;
+
   logic [9:0]  word;
   logic        request;
   logic [2:0]  startup;
@@ -28,7 +31,10 @@
   logic        is_control;
   logic        is_lane_disable;
   logic        is_status;
+  logic        is_clear;
   logic        is_counter;
+  logic        counter_read;
+  logic        counter_clear;
   logic        access_error;
   logic [31:0] read_value;
   logic        counter_start;
@@ -75,9 +81,13 @@
   assign is_control = word == 10'd0;
   assign is_lane_disable = word == 10'd1;
   assign is_status = word == 10'd2;
+  assign is_clear = word == 10'd3;
   assign is_counter = (word >= 10'd4) & (word <= 10'd8);
-  assign access_error = ~(is_control | is_lane_disable | is_status | is_counter) | (apb_pwrite & (is_status | is_counter)) | (~apb_pwrite & is_counter & core_in_reset);
-  assign counter_start = request & is_counter & ~apb_pwrite & ~core_in_reset;
+  assign counter_read = is_counter & ~apb_pwrite;
+  assign counter_clear = is_clear & apb_pwrite & apb_pwdata[0];
+  assign access_error = ~(is_control | is_lane_disable | is_status | is_clear | is_counter) | (apb_pwrite & (is_status | is_counter)) | ((counter_read | counter_clear) & core_in_reset);
+  // A clear takes the counter handshake, so it completes as a counter read does
+  assign counter_start = request & (counter_read | counter_clear) & ~core_in_reset;
 
   // Read data of the registers
   always_comb begin
@@ -134,7 +144,7 @@
     if (!rst_n) begin
       counter_select <= '0;
     end else if (counter_start) begin
-      counter_select <= 3'(word - 10'd4);
+      counter_select <= counter_clear ? ClearSelect : 3'(word - 10'd4);
     end
   end
 
--- a/rtl/fex_core_control.sv
+++ b/rtl/fex_core_control.sv
@@ -18,6 +18,9 @@
   input  logic        event_stall
 );
 
+  // Select code of a clear, which no counter uses
+  localparam logic [2:0] ClearSelect = 3'd7;
+
   logic [2:0]  startup;
   logic        armed;
   logic        toggle_seen;
@@ -25,6 +28,7 @@
   logic        settings_arrive;
   logic        settings_valid;
   logic        request_seen;
+  logic        counter_clear;
   logic [7:0]  executed_bits;
   logic [7:0]  passed_bits;
   logic [3:0]  accepted_bits;
@@ -86,6 +90,9 @@
     end
   end
 
+  // Clear the counters in the cycle that takes a request with the clear code
+  assign counter_clear = request_seen & ~counter_ack & (counter_select == ClearSelect);
+
   // Event counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -102,14 +109,26 @@
     end else begin
       executed_bits <= event_executed;
       passed_bits <= event_passed;
-      accepted_bits <= event_accepted;
-      dropped_bits <= event_dropped;
       stall_bit <= event_stall;
-      executed_count <= executed_count + 32'(ones(executed_bits));
-      passed_count <= passed_count + 32'(ones(passed_bits));
-      accepted_count <= accepted_count + 32'(ones({4'd0, accepted_bits}));
-      dropped_count <= dropped_count + 32'(ones({4'd0, dropped_bits}));
-      stall_count <= stall_count + 32'(stall_bit);
+      // Write-backs reach their increment registers a cycle after their compare, so
+      // a clear empties those too, and every counter drops the events of the same cycles
+      if (counter_clear) begin
+        accepted_bits <= '0;
+        dropped_bits <= '0;
+        executed_count <= '0;
+        passed_count <= '0;
+        accepted_count <= '0;
+        dropped_count <= '0;
+        stall_count <= '0;
+      end else begin
+        accepted_bits <= event_accepted;
+        dropped_bits <= event_dropped;
+        executed_count <= executed_count + 32'(ones(executed_bits));
+        passed_count <= passed_count + 32'(ones(passed_bits));
+        accepted_count <= accepted_count + 32'(ones({4'd0, accepted_bits}));
+        dropped_count <= dropped_count + 32'(ones({4'd0, dropped_bits}));
+        stall_count <= stall_count + 32'(stall_bit);
+      end
     end
   end
 
