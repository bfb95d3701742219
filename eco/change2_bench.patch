diff -ruN a/tb/cordoba_mqa_tb.sv b/tb/cordoba_mqa_tb.sv
--- a/tb/cordoba_mqa_tb.sv
+++ b/tb/cordoba_mqa_tb.sv
@@ -44,6 +44,9 @@
   // Share of crossed quotes in the workload's traffic
   localparam int CROSSED_PERCENT = 5;
 
+  // Words that fill one slice's merger buffer
+  localparam int MERGER_WORDS = 7;
+
   localparam int REQUEST_WITHHOLD = 0;
   localparam int REQUEST_RETURN_PERIOD = 1;
   localparam int REQUEST_CREDITS = 2;
@@ -1195,6 +1198,8 @@
       "crossed_stall": test_crossed_stall();
       "crossed_shed": test_crossed_shed();
       "crossed_back_to_back": test_crossed_back_to_back();
+      "stale_dispatch": test_stale_dispatch();
+      "stale_order": test_stale_order();
       default: mqa_log::fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -3374,4 +3379,164 @@
     check_counters("crossed_back_to_back");
   endtask
 
+  // Stale heads
+  // Each slice is run in turn from a core reset, so that the link starts
+  // with no egress credit.
+  task automatic restart_core();
+    core_reset(20);
+    wait_link_up();
+    wait_core_ready();
+  endtask
+
+  // Fill the slice's merger buffer with class 3 words of session 7
+  function automatic void fill_merger(int k, ref int series[$]);
+    for (int i = 0; i < MERGER_WORDS; i++) begin
+      series.push_back(7 * 128 + i);
+      void'(offer_slot(k, 7 * 128 + i, 3));
+    end
+  endfunction
+
+  function automatic int pops_of(int k, bit shed, int class_id);
+    int count;
+    count = 0;
+    foreach (slice_model[k].pops[j])
+      if (slice_model[k].pops[j].shed == shed && int'(slice_model[k].pops[j].class_id) == class_id)
+        count++;
+    return count;
+  endfunction
+
+  // Every series offered leaves exactly once, in a shed notice or at egress
+  function automatic void expect_each_once(int k, int series[$], string label);
+    int left[int];
+    int slot;
+    foreach (slice_model[k].pops[j]) begin
+      slot = int'(slice_model[k].pops[j].slot);
+      left[slot] = left.exists(slot) ? left[slot] + 1 : 1;
+    end
+    foreach (series[i])
+      if (!left.exists(series[i]) || left[series[i]] != 1)
+        mqa_log::fail($sformatf("%s: %s left slice %0d %0d times, expected once", label, slot_name(10'(series[i])), k,
+                                left.exists(series[i]) ? left[series[i]] : 0));
+    if (left.num() != series.size())
+      mqa_log::fail($sformatf("%s: %0d series left slice %0d, %0d were offered", label, left.num(), k, series.size()));
+  endfunction
+
+  // Stale class 0 heads are shed, never dispatched, while credit returns
+  task automatic test_stale_dispatch();
+    bring_up(0, 4);
+    for (int k = 0; k < PORTS; k++) begin
+      if (k != 0)
+        restart_core();
+      stale_dispatch_slice(k);
+    end
+  endtask
+
+  task automatic stale_dispatch_slice(int k);
+    int series[$];
+    int shed_count;
+    int sent_count;
+
+    mqa_log::note($sformatf("stale_dispatch: slice %0d, 40 class 0 series behind a full merger buffer", k));
+    set_withhold(1);
+    fill_merger(k, series);
+    for (int i = 0; i < 40; i++) begin
+      series.push_back(128 + i);
+      void'(offer_slot(k, 128 + i, 0));
+    end
+    reg_write(ADDRESS_OVERLOAD_HIGH, 'hFFFF);
+    write_stale_age(k, 0, 5);
+    wait_offers("stale_dispatch");
+
+    // Age every class 0 word well past STALE_AGE
+    wait_cycles(20);
+    reg_expect(slice_word_address(k, WORD_QUEUE_DEPTH + 0), 40, 32'hFF, "stale_dispatch before the level");
+    reg_expect(slice_word_address(k, WORD_QUEUE_DEPTH + 3), 0, 32'hFF, "stale_dispatch before the level");
+    if (slice_model[k].pops.size() != 0)
+      mqa_log::fail($sformatf("stale_dispatch: slice %0d popped %0d words before the level was forced", k, slice_model[k].pops.size()));
+
+    // Force level 1 with the notice port free, then return credit
+    force_level(1);
+    mqa_log::note("stale_dispatch: 64 credits, then one for every word received");
+    add_credits(64);
+    set_withhold(0);
+    wait_cycles(20);
+    wait_quiet("stale_dispatch");
+    release_level();
+
+    // Count sheds and egress words at the pins
+    shed_count = 0;
+    sent_count = 0;
+    for (int c = 0; c < CLASSES; c++) begin
+      shed_count += pops_of(k, 1, c);
+      sent_count += pops_of(k, 0, c);
+    end
+    mqa_log::note($sformatf("stale_dispatch: slice %0d shed %0d class 0 words and sent %0d class 0 and %0d class 3 words",
+                            k, pops_of(k, 1, 0), pops_of(k, 0, 0), pops_of(k, 0, 3)));
+    if (pops_of(k, 1, 0) != 40 || shed_count != 40)
+      mqa_log::fail($sformatf("stale_dispatch: slice %0d gave %0d shed notices, %0d of class 0, expected 40 of class 0",
+                              k, shed_count, pops_of(k, 1, 0)));
+    if (pops_of(k, 0, 0) != 0)
+      mqa_log::fail($sformatf("stale_dispatch: slice %0d sent %0d stale class 0 words at egress", k, pops_of(k, 0, 0)));
+    if (pops_of(k, 0, 3) != MERGER_WORDS || sent_count != MERGER_WORDS)
+      mqa_log::fail($sformatf("stale_dispatch: slice %0d sent %0d words, %0d of class 3, expected the %0d class 3 words",
+                              k, sent_count, pops_of(k, 0, 3), MERGER_WORDS));
+    expect_each_once(k, series, "stale_dispatch");
+    check_counters($sformatf("stale_dispatch slice %0d", k));
+  endtask
+
+  // The lowest stale class is shed first
+  task automatic test_stale_order();
+    bring_up(0, 4);
+    for (int k = 0; k < PORTS; k++) begin
+      if (k != 0)
+        restart_core();
+      stale_order_slice(k);
+    end
+  endtask
+
+  task automatic stale_order_slice(int k);
+    int series[$];
+    int sent_other;
+    string order;
+
+    mqa_log::note($sformatf("stale_order: slice %0d, ten class 0 and ten class 1 series, alternating", k));
+    set_withhold(1);
+    fill_merger(k, series);
+    for (int c = 0; c < CLASSES; c++)
+      write_stale_age(k, c, 10);
+    reg_write(ADDRESS_OVERLOAD_HIGH, 'hFFFF);
+    for (int i = 0; i < 20; i++) begin
+      series.push_back(2 * 128 + i);
+      void'(offer_slot(k, 2 * 128 + i, i % 2));
+    end
+    wait_offers("stale_order");
+    wait_cycles(40);
+    force_level(2);
+    wait_cycles(60);
+
+    // Read the classes of the shed notices in port order
+    order = "";
+    foreach (slice_model[k].pops[j])
+      if (slice_model[k].pops[j].shed)
+        order = {order, $sformatf("%0d", slice_model[k].pops[j].class_id)};
+    mqa_log::note($sformatf("stale_order: slice %0d shed classes %s", k, order));
+    if (order != "00000000001111111111")
+      mqa_log::fail($sformatf("stale_order: slice %0d shed classes in the order %s, expected ten of class 0 and then ten of class 1",
+                              k, order));
+
+    // Drain the class 3 words
+    // The wait lets the credits reach egress before the block can look idle.
+    release_level();
+    add_credits(MERGER_WORDS);
+    set_withhold(0);
+    wait_cycles(20);
+    wait_quiet("stale_order");
+    sent_other = pops_of(k, 0, 0) + pops_of(k, 0, 1) + pops_of(k, 0, 2);
+    if (pops_of(k, 0, 3) != MERGER_WORDS || sent_other != 0)
+      mqa_log::fail($sformatf("stale_order: slice %0d sent %0d class 3 words and %0d others, expected %0d and none",
+                              k, pops_of(k, 0, 3), sent_other, MERGER_WORDS));
+    expect_each_once(k, series, "stale_order");
+    check_counters($sformatf("stale_order slice %0d", k));
+  endtask
+
 endmodule
