diff -ruN a/rtl/mqa_class_queue.sv b/rtl/mqa_class_queue.sv
--- a/rtl/mqa_class_queue.sv
+++ b/rtl/mqa_class_queue.sv
@@ -12,6 +12,8 @@
   output logic        head_valid,
   output logic [57:0] head_word,
   output logic        head_load,
+  output logic        next_valid,
+  output logic [31:0] next_stamp,
   output logic        full,
   output logic [7:0]  depth
 );
@@ -106,6 +108,11 @@
   // Load the head register
   assign head_next = head_from_write ? write_word : (refill_bypass ? write_word_last : ram_rdata[57:0]);
 
+  // Tell the dispatcher whether the class has a head in the next cycle and,
+  // when head_load is set, the arrival stamp of the word that the head takes
+  assign next_valid = head_valid_next;
+  assign next_stamp = head_next[57:26];
+
   assign head_enable = refill | head_from_write;
 
   mqa_clock_gate u_head_gate (
diff -ruN a/rtl/mqa_dispatcher.sv b/rtl/mqa_dispatcher.sv
--- a/rtl/mqa_dispatcher.sv
+++ b/rtl/mqa_dispatcher.sv
@@ -10,6 +10,8 @@
   input  logic [3:0]       head_valid,
   input  logic [3:0][57:0] head_word,
   input  logic [3:0]       head_load,
+  input  logic [3:0]       next_valid,
+  input  logic [3:0][31:0] next_stamp,
   output logic [3:0]       pop,
   input  logic             shed_ready,
   output logic             read_valid,
@@ -56,25 +58,34 @@
   logic        disp_clock;
 
   // Flag stale heads a cycle ahead
-  // A head that is stale in the next cycle has an age of at least STALE_AGE
-  // now. The flag is cleared whenever the head changes and is rebuilt for
-  // the new head a cycle later, so a shed never acts on a fresh head.
-  // Only the low half of the age is subtracted, because STALE_AGE has 16
+  // The flag of a class is built for the word that heads the class in the
+  // next cycle: the word that the head loads now when head_load is set, else
+  // the head itself. That word is stale in the next cycle when its age, the
+  // cycle count less its arrival stamp, is at least STALE_AGE now. Both ages
+  // are judged and the pop only chooses between them, so the pick in the
+  // next cycle always sees the flag of the head that it picks.
+  // Only the low half of an age is subtracted, because STALE_AGE has 16
   // bits. The high half is only tested for zero, by an equality.
-  for (genvar c = 0; c < 4; c++) begin : g_stale
-    logic [31:0] stamp;
+  function automatic logic aged(input logic [31:0] count, input logic [31:0] stamp, input logic [15:0] limit);
     logic [16:0] age_low;
     logic        age_high_zero;
+    age_low = {1'b0, count[15:0]} - {1'b0, stamp[15:0]};
+    age_high_zero = age_low[16] ? (count[31:16] == stamp[31:16] + 16'd1) : (count[31:16] == stamp[31:16]);
+    return ~age_high_zero | (age_low[15:0] >= limit);
+  endfunction
+
+  for (genvar c = 0; c < 4; c++) begin : g_stale
+    logic head_aged;
+    logic next_aged;
 
-    assign stamp = head_word[c][57:26];
-    assign age_low = {1'b0, cycle_count[15:0]} - {1'b0, stamp[15:0]};
-    assign age_high_zero = age_low[16] ? (cycle_count[31:16] == stamp[31:16] + 16'd1) : (cycle_count[31:16] == stamp[31:16]);
+    assign head_aged = aged(cycle_count, head_word[c][57:26], stale_age[c]);
+    assign next_aged = aged(cycle_count, next_stamp[c], stale_age[c]);
 
     always_ff @(posedge clk) begin
       if (rst) begin
         stale[c] <= 1'b0;
       end else begin
-        stale[c] <= head_valid[c] & ~head_load[c] & (~age_high_zero | (age_low[15:0] >= stale_age[c]));
+        stale[c] <= next_valid[c] & (head_load[c] ? next_aged : head_aged);
       end
     end
   end
diff -ruN a/rtl/mqa_slice.sv b/rtl/mqa_slice.sv
--- a/rtl/mqa_slice.sv
+++ b/rtl/mqa_slice.sv
@@ -61,6 +61,8 @@
   logic [3:0]       head_valid;
   logic [3:0][57:0] head_word;
   logic [3:0]       head_load;
+  logic [3:0]       next_valid;
+  logic [3:0][31:0] next_stamp;
   logic [3:0][7:0]  queue_depth;
 
   logic             read_valid;
@@ -190,6 +192,8 @@
       .head_valid      (head_valid[c]),
       .head_word       (head_word[c]),
       .head_load       (head_load[c]),
+      .next_valid      (next_valid[c]),
+      .next_stamp      (next_stamp[c]),
       .full            (queue_full[c]),
       .depth           (queue_depth[c])
     );
@@ -206,6 +210,8 @@
     .head_valid     (head_valid),
     .head_word      (head_word),
     .head_load      (head_load),
+    .next_valid     (next_valid),
+    .next_stamp     (next_stamp),
     .pop            (pop),
     .shed_ready     (shed_ready),
     .read_valid     (read_valid),
