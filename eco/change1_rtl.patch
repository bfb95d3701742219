diff -ruN a/rtl/mqa_cross_check.sv b/rtl/mqa_cross_check.sv
--- a/rtl/mqa_cross_check.sv
+++ b/rtl/mqa_cross_check.sv
@@ -0,0 +1,31 @@
+// Crossed-quote check
+
+module mqa_cross_check (
+  input  logic [159:0] entry,
+  input  logic         window_reject,
+  output logic         reject,
+  output logic         crossed_only
+);
+
+  logic [31:0] bid_price;
+  logic [23:0] bid_quantity;
+  logic [31:0] ask_price;
+  logic [23:0] ask_quantity;
+  logic        two_sided;
+  logic        crossed;
+
+  // Split the prices and quantities
+  assign bid_price = entry[43:12];
+  assign bid_quantity = entry[67:44];
+  assign ask_price = entry[99:68];
+  assign ask_quantity = entry[123:100];
+
+  // Compare a two-sided quote
+  assign two_sided = (|bid_quantity) & (|ask_quantity);
+  assign crossed = two_sided & (bid_price >= ask_price);
+
+  // A window reject takes precedence
+  assign reject = window_reject | crossed;
+  assign crossed_only = crossed & ~window_reject;
+
+endmodule
diff -ruN a/rtl/mqa_slice.sv b/rtl/mqa_slice.sv
--- a/rtl/mqa_slice.sv
+++ b/rtl/mqa_slice.sv
@@ -43,6 +43,7 @@
   logic             throttle_valid;
   logic [159:0]     throttle_data;
   logic             throttle_reject;
+  logic             throttle_crossed;
   logic             throttle_take;
 
   logic             req_write;
@@ -138,6 +139,7 @@
     .out_valid  (throttle_valid),
     .out_data   (throttle_data),
     .out_reject (throttle_reject),
+    .out_crossed (throttle_crossed),
     .out_take   (throttle_take),
     .cfg_write  (req_write),
     .cfg_addr   (req_addr),
@@ -154,6 +156,7 @@
     .in_valid              (throttle_valid),
     .in_data               (throttle_data),
     .in_reject             (throttle_reject),
+    .in_crossed            (throttle_crossed),
     .in_take               (throttle_take),
     .queue_full            (queue_full),
     .queue_write           (queue_write),
diff -ruN a/rtl/mqa_slot_store.sv b/rtl/mqa_slot_store.sv
--- a/rtl/mqa_slot_store.sv
+++ b/rtl/mqa_slot_store.sv
@@ -8,6 +8,7 @@
   input  logic         in_valid,
   input  logic [159:0] in_data,
   input  logic         in_reject,
+  input  logic         in_crossed,
   output logic         in_take,
   input  logic [3:0]   queue_full,
   output logic [3:0]   queue_write,
@@ -87,7 +88,7 @@
 
   assign store_accept = stored;
   assign store_coalesce = store & pending;
-  assign store_reject_throttle = take & in_reject;
+  assign store_reject_throttle = take & in_reject & ~in_crossed;
   assign store_reject_full = fresh & class_full;
 
   // Count accepted entries per session for the version
@@ -196,6 +197,6 @@
   // Pass rejects to the notice unit
   assign reject_load = take;
   assign reject_valid = (take & in_reject) | (fresh & class_full);
-  assign reject_word = {in_data[159:124], slot, entry_class, in_reject ? 2'd1 : 2'd2};
+  assign reject_word = {in_data[159:124], slot, entry_class, ~in_reject, in_reject & ~in_crossed};
 
 endmodule
diff -ruN a/rtl/mqa_throttle.sv b/rtl/mqa_throttle.sv
--- a/rtl/mqa_throttle.sv
+++ b/rtl/mqa_throttle.sv
@@ -12,6 +12,7 @@
   output logic         out_valid,
   output logic [159:0] out_data,
   output logic         out_reject,
+  output logic         out_crossed,
   input  logic         out_take,
   input  logic         cfg_write,
   input  logic [7:0]   cfg_addr,
@@ -25,6 +26,8 @@
   logic [2:0]         session;
   logic               take;
   logic               reject;
+  logic               entry_reject;
+  logic               crossed_only;
   logic               output_clock;
   logic [SESSIONS-1:0] charge;
   logic [SESSIONS-1:0] increment;
@@ -55,6 +58,14 @@
   // Compare with the window total
   assign reject = effective_total[session] >= limit[session];
 
+  // Reject a crossed quote too
+  mqa_cross_check u_cross_check (
+    .entry         (in_data),
+    .window_reject (reject),
+    .reject        (entry_reject),
+    .crossed_only  (crossed_only)
+  );
+
   always_ff @(posedge clk) begin
     if (rst) begin
       out_valid <= 1'b0;
@@ -72,7 +83,8 @@
 
   always_ff @(posedge output_clock) begin
     out_data <= in_data;
-    out_reject <= reject;
+    out_reject <= entry_reject;
+    out_crossed <= crossed_only;
   end
 
   // Bucket timer
