diff -ruN a/tb/cordoba_mqa_tb.sv b/tb/cordoba_mqa_tb.sv
--- a/tb/cordoba_mqa_tb.sv
+++ b/tb/cordoba_mqa_tb.sv
@@ -41,6 +41,9 @@
   // Latest entry after a credit pulse that its pop still coalesces
   localparam int CREDIT_RACE_CYCLES = 2;
 
+  // Share of crossed quotes in the workload's traffic
+  localparam int CROSSED_PERCENT = 5;
+
   localparam int REQUEST_WITHHOLD = 0;
   localparam int REQUEST_RETURN_PERIOD = 1;
   localparam int REQUEST_CREDITS = 2;
@@ -56,6 +59,7 @@
   mqa_random random;
   mqa_random fill_random;
   mqa_random bus_random;
+  mqa_random cross_random;
 
   // Clocks, resets and ports
   logic clk = 1'b0;
@@ -228,6 +232,7 @@
     random = new(seed);
     fill_random = new(seed + 1000003);
     bus_random = new(seed + 2000003);
+    cross_random = new(seed + 3000017);
     hclk_offset_ns = 0.05 + 0.01 * real'(random.below(200));
     link = new();
     foreach (slice_model[k])
@@ -851,25 +856,68 @@
   // Stimulus tasks
   // Random values are drawn one statement at a time, because the order in
   // which a simulator evaluates the operands of one expression is free.
-  function automatic logic [35:0] offer(int port, int session, int handle, int class_id, int gap = 0);
-    logic [159:0] data;
-    logic [111:0] payload;
+  function automatic logic [35:0] post_offer(int port, int session, int handle, int class_id, logic [111:0] payload, int gap);
     logic [35:0] reference;
     offer_t item;
-    serial[port]++;
     reference = {2'(port), 34'(serial[port])};
-    payload[111:88] = 24'(random.next());
-    payload[87:56] = 32'(random.next());
-    payload[55:32] = 24'(random.next());
-    payload[31:0] = 32'(serial[port]);
-    data = build_entry(3'(session), 7'(handle), 2'(class_id), payload, reference);
-    item.data = data;
+    item.data = build_entry(3'(session), 7'(handle), 2'(class_id), payload, reference);
     item.gap = gap;
     item.posted = $realtime;
     offers[port].push_back(item);
     return reference;
   endfunction
 
+  // The bid price is the port's serial, so every payload differs. A crossed
+  // quote moves the serial to its ask price and bids that or more.
+  function automatic logic [35:0] offer(int port, int session, int handle, int class_id, int gap = 0, bit crossed = 0);
+    logic [111:0] payload;
+    int wide;
+    int above;
+    serial[port]++;
+    payload[111:88] = 24'(random.next());
+    payload[87:56] = 32'(random.next());
+    payload[55:32] = 24'(random.next());
+    payload[31:0] = 32'(serial[port]);
+
+    // Keep the ask above the bid unless a crossed quote is asked for
+    if (payload[87:56] <= payload[31:0])
+      payload[87:56] = ~payload[87:56];
+
+    // Cross the quote at the serial, with both quantities non-zero
+    if (crossed) begin
+      wide = cross_random.below(4);
+      above = (wide == 0) ? cross_random.below(1 << 30) : cross_random.below(2);
+      payload[87:56] = 32'(serial[port]);
+      payload[31:0] = 32'(serial[port]) + 32'(above);
+      if (payload[111:88] == 0)
+        payload[111:88] = 24'd1;
+      if (payload[55:32] == 0)
+        payload[55:32] = 24'd1;
+    end
+    return post_offer(port, session, handle, class_id, payload, gap);
+  endfunction
+
+  // Offer a quote with the prices and quantities given
+  function automatic logic [35:0] offer_quote(int port, int slot, int class_id, logic [31:0] bid_price,
+                                              logic [23:0] bid_quantity, logic [31:0] ask_price,
+                                              logic [23:0] ask_quantity, int gap = 0);
+    serial[port]++;
+    return post_offer(port, slot / 128, slot % 128, class_id, {ask_quantity, ask_price, bid_quantity, bid_price}, gap);
+  endfunction
+
+  // Offer a crossed quote at a random price, bid equal to the ask or one tick above
+  function automatic logic [35:0] offer_crossed(int port, int slot, int class_id, int gap = 0);
+    logic [31:0] price;
+    logic [23:0] bid_quantity;
+    logic [23:0] ask_quantity;
+    int above;
+    price = 32'(random.next()) >> 1;
+    above = random.below(2);
+    bid_quantity = 24'(random.between(1, 'hFF_FFFF));
+    ask_quantity = 24'(random.between(1, 'hFF_FFFF));
+    return offer_quote(port, slot, class_id, price + 32'(above), bid_quantity, price, ask_quantity, gap);
+  endfunction
+
   function automatic logic [35:0] offer_any(int port, int sessions, int gap = 0);
     int session;
     int handle;
@@ -880,8 +928,8 @@
     return offer(port, session, handle, class_id, gap);
   endfunction
 
-  function automatic logic [35:0] offer_slot(int port, int slot, int class_id, int gap = 0);
-    return offer(port, slot / 128, slot % 128, class_id, gap);
+  function automatic logic [35:0] offer_slot(int port, int slot, int class_id, int gap = 0, bit crossed = 0);
+    return offer(port, slot / 128, slot % 128, class_id, gap, crossed);
   endfunction
 
   function automatic int weighted_class();
@@ -1140,6 +1188,13 @@
       "reset_core": test_reset_core();
       "reset_fabric": test_reset_fabric();
       "reset_both": test_reset_both();
+      "crossed_equal": test_crossed_equal();
+      "crossed_one_sided": test_crossed_one_sided();
+      "crossed_pending": test_crossed_pending();
+      "crossed_window": test_crossed_window();
+      "crossed_stall": test_crossed_stall();
+      "crossed_shed": test_crossed_shed();
+      "crossed_back_to_back": test_crossed_back_to_back();
       default: mqa_log::fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
@@ -1169,6 +1224,7 @@
     real rate;
     int cycles;
     int slot;
+    bit crossed;
 
     bring_up(12, 4);
     for (int k = 0; k < PORTS; k++) begin
@@ -1177,7 +1233,9 @@
     end
     write_limit(3, 7, 100);
 
-    // Queue the offers: new series, and now and then a requote of a recent one
+    // Queue the offers: new series, and now and then a requote of a recent one.
+    // Crossed quotes are drawn from their own generator, so the series and
+    // classes stay those of a workload without them.
     cycles = 3000;
     for (int i = 0; i < cycles; i++)
       for (int k = 0; k < PORTS; k++) begin
@@ -1185,10 +1243,11 @@
           slot = ((i - random.between(8, 40)) * 389 + k * 257) % SLOTS;
         else
           slot = (i * 389 + k * 257) % SLOTS;
-        void'(offer_slot(k, slot, weighted_class()));
+        crossed = cross_random.below(100) < CROSSED_PERCENT;
+        void'(offer_slot(k, slot, weighted_class(), 0, crossed));
       end
     offer_start = cycle;
-    mqa_log::note($sformatf("workload: %0d entries offered on each port", cycles));
+    mqa_log::note($sformatf("workload: %0d entries offered on each port, %0d%% of them crossed", cycles, CROSSED_PERCENT));
 
     // Sample registers during traffic
     wait_cycles(1300);
@@ -1212,10 +1271,14 @@
 
     wait_quiet("workload");
     reconcile_all(1);
-    for (int k = 0; k < PORTS; k++)
-      mqa_log::note($sformatf("workload: slice %0d accepted %0d, coalesced %0d, throttled %0d, full %0d, shed %0d, sent %0d",
+    for (int k = 0; k < PORTS; k++) begin
+      mqa_log::note($sformatf("workload: slice %0d accepted %0d, coalesced %0d, throttled %0d, crossed %0d, full %0d, shed %0d, sent %0d",
                               k, slice_model[k].count_accept, slice_model[k].count_coalesce, slice_model[k].count_throttle,
-                              slice_model[k].count_full, slice_model[k].count_shed, slice_model[k].count_dispatch));
+                              slice_model[k].count_crossed, slice_model[k].count_full, slice_model[k].count_shed,
+                              slice_model[k].count_dispatch));
+      if (slice_model[k].count_crossed == 0)
+        mqa_log::fail($sformatf("workload: slice %0d rejected no crossed quote", k));
+    end
     if (slice_model[3].count_throttle == 0)
       mqa_log::fail("workload: session 7 of slice 3 was never throttled");
     check_counters("workload");
@@ -2888,4 +2951,427 @@
     check_counters("reset_both");
   endtask
 
+  // Crossed quotes
+  function automatic longint transfer_cycle(int port, logic [35:0] reference);
+    if (!slice_model[port].reference_index.exists(reference))
+      return -1;
+    return slice_model[port].entries[slice_model[port].reference_index[reference]].cycle;
+  endfunction
+
+  function automatic logic [23:0] any_quantity();
+    return 24'(random.between(1, 'hFF_FFFF));
+  endfunction
+
+  // Spend every egress credit on class 3 words of session 7, so that later
+  // words wait in their queues
+  task automatic use_up_credits(string label);
+    set_withhold(1);
+    for (int k = 0; k < PORTS; k++)
+      for (int i = 0; i < 24 + link.credit / PORTS; i++)
+        void'(offer(k, 7, 127 - i, 3));
+    wait_offers(label);
+    wait_cycles(20);
+    if (link.credit != 0)
+      mqa_log::fail($sformatf("%s: %0d egress credits left with words waiting", label, link.credit));
+  endtask
+
+  // Price edge: one tick below the ask, equal, and each bit alone and cleared
+  task automatic test_crossed_equal();
+    logic [35:0] crossed_entries[PORTS][$];
+    logic [35:0] taken[PORTS][$];
+    logic [31:0] value;
+    logic [31:0] high_bid[8] = '{32'h8000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000,
+                                 32'h7FFF_FFFF, 32'hFFFF_FFFE, 32'h0000_0000, 32'h8000_0000};
+    logic [31:0] high_ask[8] = '{32'h7FFF_FFFF, 32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0000,
+                                 32'h8000_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h8000_0001};
+    int slot;
+
+    bring_up(12, 4);
+    mqa_log::note("crossed_equal: bid one tick below, equal to and above the ask, on every bit");
+    for (int k = 0; k < PORTS; k++) begin
+      slot = 0;
+      for (int b = 0; b < 32; b++) begin
+        value = 32'h1 << b;
+        taken[k].push_back(offer_quote(k, slot, random.below(4), value - 32'h1, any_quantity(), value, any_quantity()));
+        crossed_entries[k].push_back(offer_quote(k, slot + 1, random.below(4), value, any_quantity(), value, any_quantity()));
+        crossed_entries[k].push_back(offer_quote(k, slot + 2, random.below(4), ~value, any_quantity(), ~value, any_quantity()));
+        slot += 3;
+      end
+
+      // Prices with bit 31 set are compared unsigned
+      for (int h = 0; h < 8; h++) begin
+        if (high_bid[h] >= high_ask[h])
+          crossed_entries[k].push_back(offer_quote(k, slot, random.below(4), high_bid[h], 24'hFF_FFFF, high_ask[h], 24'h1));
+        else
+          taken[k].push_back(offer_quote(k, slot, random.below(4), high_bid[h], 24'h1, high_ask[h], 24'hFF_FFFF));
+        slot++;
+      end
+    end
+    wait_offers("crossed_equal");
+    wait_quiet("crossed_equal");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++) begin
+      foreach (crossed_entries[k][i])
+        expect_outcome(k, crossed_entries[k][i], OUTCOME_CROSSED, "crossed_equal");
+      foreach (taken[k][i])
+        expect_outcome(k, taken[k][i], OUTCOME_NEW, "crossed_equal, bid below the ask");
+      mqa_log::note($sformatf("crossed_equal: port %0d rejected %0d crossed quotes and sent %0d others",
+                              k, slice_model[k].count_crossed, slice_model[k].count_dispatch));
+    end
+    check_counters("crossed_equal");
+  endtask
+
+  // A zero quantity on either side is never crossed
+  task automatic test_crossed_one_sided();
+    logic [35:0] crossed_entries[PORTS][$];
+    logic [35:0] taken[PORTS][$];
+    logic [31:0] price;
+    int slot;
+
+    bring_up(12, 4);
+    mqa_log::note("crossed_one_sided: crossed prices with one quantity zero, and each quantity bit alone");
+    for (int k = 0; k < PORTS; k++) begin
+      slot = 0;
+      for (int i = 0; i < 4; i++) begin
+        price = (i == 3) ? 32'hFFFF_FFFF : 32'(random.next()) >> 1;
+        taken[k].push_back(offer_quote(k, slot, random.below(4), price, 24'h0, price, any_quantity()));
+        taken[k].push_back(offer_quote(k, slot + 1, random.below(4), price + 32'(i % 2), any_quantity(), price, 24'h0));
+        taken[k].push_back(offer_quote(k, slot + 2, random.below(4), price, 24'h0, price, 24'h0));
+        slot += 3;
+      end
+      for (int b = 0; b < 24; b++) begin
+        price = 32'(random.next()) >> 1;
+        crossed_entries[k].push_back(offer_quote(k, slot, random.below(4), price, 24'h1 << b, price, any_quantity()));
+        crossed_entries[k].push_back(offer_quote(k, slot + 1, random.below(4), price, any_quantity(), price, 24'h1 << b));
+        slot += 2;
+      end
+    end
+    wait_offers("crossed_one_sided");
+    wait_quiet("crossed_one_sided");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++) begin
+      foreach (crossed_entries[k][i])
+        expect_outcome(k, crossed_entries[k][i], OUTCOME_CROSSED, "crossed_one_sided, one quantity bit");
+      foreach (taken[k][i])
+        expect_outcome(k, taken[k][i], OUTCOME_NEW, "crossed_one_sided, one-sided quote");
+    end
+    check_counters("crossed_one_sided");
+  endtask
+
+  // A crossed requote leaves the pending version and its queue word alone
+  task automatic test_crossed_pending();
+    logic [35:0] first[PORTS][$];
+    logic [35:0] crossed_entries[PORTS][$];
+    logic [35:0] later[PORTS][$];
+    logic [31:0] depth;
+    int first_class;
+    int class_count[PORTS][CLASSES];
+    int slot;
+
+    bring_up(32, 4);
+    mqa_log::note("crossed_pending: crossed requotes of pending slots with no dispatch credit");
+    use_up_credits("crossed_pending");
+    for (int k = 0; k < PORTS; k++)
+      for (int c = 0; c < CLASSES; c++) begin
+        reg_read(slice_word_address(k, WORD_QUEUE_DEPTH + c), depth);
+        class_count[k][c] = int'(depth[7:0]);
+      end
+    for (int k = 0; k < PORTS; k++) begin
+      for (int i = 0; i < 16; i++) begin
+        slot = 128 * (1 + i % 4) + 4 * k + i / 4 + 16 * (i % 2);
+        first_class = random.below(4);
+        class_count[k][first_class]++;
+        first[k].push_back(offer_slot(k, slot, first_class));
+        crossed_entries[k].push_back(offer_crossed(k, slot, (first_class + 1 + random.below(3)) % 4, random.below(3)));
+        if (i % 2 == 1)
+          later[k].push_back(offer_slot(k, slot, random.below(4), random.below(3)));
+      end
+    end
+    wait_offers("crossed_pending");
+    wait_quiet("crossed_pending", 32);
+
+    // The crossed requotes pushed no queue word
+    for (int k = 0; k < PORTS; k++)
+      for (int c = 0; c < CLASSES; c++)
+        reg_expect(slice_word_address(k, WORD_QUEUE_DEPTH + c), class_count[k][c], 32'hFF, "crossed_pending with no credit");
+    set_withhold(0);
+    wait_quiet("crossed_pending");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++) begin
+      foreach (crossed_entries[k][i])
+        expect_outcome(k, crossed_entries[k][i], OUTCOME_CROSSED, "crossed_pending");
+      foreach (first[k][i]) begin
+        expect_outcome(k, first[k][i], OUTCOME_NEW, "crossed_pending first quote");
+        if (i % 2 == 0 && slice_model[k].pop_cycle_of(first[k][i]) < 0)
+          mqa_log::fail($sformatf("crossed_pending: the pending version 0x%09h on port %0d did not leave", first[k][i], k));
+      end
+      foreach (later[k][i]) begin
+        expect_outcome(k, later[k][i], OUTCOME_COALESCE, "crossed_pending requote after a crossed one");
+        if (slice_model[k].version_of(later[k][i]) != slice_model[k].version_of(first[k][2 * i + 1]) + 1)
+          mqa_log::fail($sformatf("crossed_pending: requote 0x%09h on port %0d has version %0d after version %0d",
+                                  later[k][i], k, slice_model[k].version_of(later[k][i]),
+                                  slice_model[k].version_of(first[k][2 * i + 1])));
+      end
+    end
+
+    // Crossed requotes racing the pop of their slot, every bank
+    mqa_log::note("crossed_pending: crossed requotes 0 to 9 cycles behind the first quote, with credit");
+    for (int gap = 0; gap < 10; gap++)
+      for (int bank = 0; bank < 4; bank++)
+        for (int k = 0; k < PORTS; k++) begin
+          slot = 128 * 6 + 4 * (gap + 10 * k) + bank;
+          void'(offer_slot(k, slot, random.below(4), 20));
+          void'(offer_crossed(k, slot, random.below(4), gap));
+        end
+    wait_offers("crossed_pending");
+    wait_quiet("crossed_pending");
+    for (int k = 0; k < PORTS; k++)
+      for (int c = 0; c < CLASSES; c++)
+        reg_expect(slice_word_address(k, WORD_QUEUE_DEPTH + c), 0, 32'hFF, "crossed_pending after the races");
+    check_counters("crossed_pending");
+  endtask
+
+  // A crossed entry over its window gets the throttle reject
+  task automatic test_crossed_window();
+    logic [35:0] sequence_entries[PORTS][$];
+    logic [35:0] blocked[PORTS][$];
+    outcome_t expected[7] = '{OUTCOME_NEW, OUTCOME_CROSSED, OUTCOME_NEW, OUTCOME_NEW,
+                              OUTCOME_THROTTLE, OUTCOME_THROTTLE, OUTCOME_THROTTLE};
+    bit crossed_at[7] = '{0, 1, 0, 0, 1, 0, 1};
+
+    bring_up(32, 4);
+    for (int k = 0; k < PORTS; k++) begin
+      write_bucket_cycles(k, 65535);
+      write_limit(k, 2, 4);
+      write_limit(k, 3, 0);
+    end
+
+    // Four charges fill the window, the crossed one among them
+    mqa_log::note("crossed_window: LIMIT 4 reached with a crossed quote inside the window, then crossed quotes beyond it");
+    for (int k = 0; k < PORTS; k++) begin
+      for (int i = 0; i < 7; i++)
+        if (crossed_at[i])
+          sequence_entries[k].push_back(offer_crossed(k, 2 * 128 + 8 * k + i, random.below(4)));
+        else
+          sequence_entries[k].push_back(offer_slot(k, 2 * 128 + 8 * k + i, random.below(4)));
+      for (int i = 0; i < 4; i++)
+        blocked[k].push_back(offer_crossed(k, 3 * 128 + i, random.below(4), (i == 0) ? 5 : 0));
+    end
+    wait_offers("crossed_window");
+    wait_quiet("crossed_window");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++) begin
+      foreach (sequence_entries[k][i])
+        expect_outcome(k, sequence_entries[k][i], expected[i], $sformatf("crossed_window entry %0d", i));
+      foreach (blocked[k][i])
+        expect_outcome(k, blocked[k][i], OUTCOME_THROTTLE, "crossed_window at LIMIT 0");
+      if (slice_model[k].count_throttle != 7 || slice_model[k].count_crossed != 1)
+        mqa_log::fail($sformatf("crossed_window: port %0d gave %0d throttle and %0d crossed-quote notices, expected 7 and 1",
+                                k, slice_model[k].count_throttle, slice_model[k].count_crossed));
+      reg_expect(slice_word_address(k, WORD_WINDOW_TOTAL + 2), 7, 32'hF_FFFF, "crossed_window");
+      reg_expect(slice_word_address(k, WORD_WINDOW_TOTAL + 3), 4, 32'hF_FFFF, "crossed_window");
+    end
+    check_counters("crossed_window");
+  endtask
+
+  // Crossed entries for a bank whose write buffer is full pass at once
+  // With bank 0 popped every cycle its write buffer cannot drain, so two new
+  // series fill it and the third waits. The crossed burst between them must
+  // pass one entry a cycle.
+  task automatic test_crossed_stall();
+    logic [35:0] burst[$];
+    logic [35:0] crossed_entries[$];
+    int queued[$];
+    int slot;
+    int next_slot;
+    longint previous;
+    longint now_cycle;
+
+    bring_up(32, 4);
+    slice_model[0].stamp_slack = 100000;
+    mqa_log::note("crossed_stall: crossed quotes for bank 0 of slice 0 while pops read it every cycle");
+    set_withhold(1);
+    for (int i = 0; i < 160; i++) begin
+      slot = (i % 8) * 128 + 4 * (i / 8);
+      queued.push_back(slot);
+      void'(offer_slot(0, slot, 2));
+    end
+    wait_offers("crossed_stall");
+    wait_cycles(20);
+    set_withhold(0);
+    wait_cycles(24);
+    clear_stall_counts();
+
+    // Two new series, a crossed burst, then a third new series
+    next_slot = 20;
+    for (int i = 0; i < 2; i++) begin
+      void'(offer_slot(0, (i % 8) * 128 + 4 * next_slot, 1));
+      next_slot++;
+    end
+    for (int i = 0; i < 24; i++) begin
+      if (i % 2 == 0)
+        burst.push_back(offer_crossed(0, queued[i], random.below(4)));
+      else
+        burst.push_back(offer_crossed(0, 4 * (40 + i), random.below(4)));
+    end
+    void'(offer_slot(0, 4 * next_slot, 1));
+    next_slot++;
+
+    // Then new series, requotes and crossed quotes of bank 0 mixed
+    for (int i = 0; i < 60; i++) begin
+      if (i % 3 == 0)
+        crossed_entries.push_back(offer_crossed(0, queued[queued.size() - 1 - i], random.below(4)));
+      else if (i % 3 == 1)
+        void'(offer_slot(0, queued[queued.size() - 1 - i], 1 + i % 3));
+      else begin
+        void'(offer_slot(0, (i % 8) * 128 + 4 * next_slot, 1 + i % 3));
+        next_slot++;
+      end
+    end
+    wait_offers("crossed_stall");
+    mqa_log::note($sformatf("crossed_stall: port 0 held off %0d cycles, longest %0d", ready_low_cycles[0], ready_low_longest[0]));
+    if (ready_low_longest[0] < 2)
+      mqa_log::fail("crossed_stall: bank 0 entries and pops never stalled port 0 for two cycles");
+    wait_quiet("crossed_stall");
+    reconcile_all(1);
+
+    // The burst passed one entry a cycle
+    previous = transfer_cycle(0, burst[0]);
+    for (int i = 1; i < burst.size(); i++) begin
+      now_cycle = transfer_cycle(0, burst[i]);
+      if (now_cycle != previous + 1)
+        mqa_log::fail($sformatf("crossed_stall: crossed entry %0d of the burst passed %0d cycles after the one before",
+                                i, now_cycle - previous));
+      previous = now_cycle;
+    end
+    foreach (burst[i])
+      expect_outcome(0, burst[i], OUTCOME_CROSSED, "crossed_stall burst");
+    foreach (crossed_entries[i])
+      expect_outcome(0, crossed_entries[i], OUTCOME_CROSSED, "crossed_stall");
+    check_counters("crossed_stall");
+  endtask
+
+  // Crossed-quote rejects and sheds due together take the port in turn
+  task automatic test_crossed_shed();
+    logic [35:0] rejected[$];
+    int reject_port[$];
+    outcome_t reject_kind[$];
+    bit crossed;
+
+    bring_up(12, 4);
+    for (int k = 0; k < PORTS; k++) begin
+      write_stale_age(k, 0, 20);
+      write_limit(k, 6, 0);
+    end
+    set_withhold(1);
+    for (int round = 0; round < 2; round++) begin
+      mqa_log::note($sformatf("crossed_shed: round %0d, stale class 0 heads shed while crossed quotes are rejected", round));
+      force_level(0);
+      for (int k = 0; k < PORTS; k++)
+        for (int i = 0; i < 40; i++)
+          void'(offer(k, 4, 40 * round + i, 0));
+      wait_offers("crossed_shed");
+      wait_cycles(40);
+      clear_stall_counts();
+      force_level(1);
+
+      // Round 1 mixes throttle rejects in at random gaps
+      for (int k = 0; k < PORTS; k++)
+        for (int i = 0; i < 40; i++) begin
+          crossed = round == 0 || random.below(3) != 0;
+          if (crossed)
+            rejected.push_back(offer_crossed(k, 5 * 128 + 40 * round + i, 2, (round == 0) ? 0 : random.below(3)));
+          else
+            rejected.push_back(offer(k, 6, 40 * round + i, 2, random.below(3)));
+          reject_port.push_back(k);
+          reject_kind.push_back(crossed ? OUTCOME_CROSSED : OUTCOME_THROTTLE);
+        end
+      wait_offers("crossed_shed");
+      wait_cycles(120);
+      for (int k = 0; k < PORTS; k++)
+        if (round == 0 && ready_low_cycles[k] == 0)
+          mqa_log::fail($sformatf("crossed_shed: notice contention never held port %0d", k));
+      for (int k = 0; k < PORTS; k++)
+        reg_expect(slice_word_address(k, WORD_QUEUE_DEPTH + 0), 0, 32'hFF, "crossed_shed");
+      reconcile_all(0);
+      foreach (rejected[i])
+        expect_outcome(reject_port[i], rejected[i], reject_kind[i], $sformatf("crossed_shed round %0d", round));
+    end
+    release_level();
+    set_withhold(0);
+    wait_quiet("crossed_shed");
+    check_shed_counts("crossed_shed");
+    check_counters("crossed_shed");
+  endtask
+
+  // Crossed and plain entries of one session back to back
+  task automatic test_crossed_back_to_back();
+    logic [35:0] entries_sent[PORTS][$];
+    logic [35:0] stream[PORTS][$];
+    bit crossed_at[12] = '{1, 0, 1, 0, 0, 1, 1, 0, 0, 1, 0, 1};
+    int slot_at[12] = '{0, 1, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5};
+    outcome_t expected[12] = '{OUTCOME_CROSSED, OUTCOME_NEW, OUTCOME_CROSSED, OUTCOME_COALESCE, OUTCOME_NEW,
+                               OUTCOME_CROSSED, OUTCOME_CROSSED, OUTCOME_NEW, OUTCOME_NEW, OUTCOME_CROSSED,
+                               OUTCOME_THROTTLE, OUTCOME_THROTTLE};
+    int versions[12] = '{0, 1, 0, 2, 3, 0, 0, 4, 5, 0, 0, 0};
+    int accepted;
+
+    bring_up(32, 4);
+    for (int k = 0; k < PORTS; k++) begin
+      write_bucket_cycles(k, 65535);
+      write_limit(k, 1, 10);
+    end
+
+    // Twelve entries of session 1 with no dispatch credit, the last two over LIMIT 10
+    mqa_log::note("crossed_back_to_back: crossed and plain entries of one session, LIMIT 10");
+    use_up_credits("crossed_back_to_back");
+    for (int k = 0; k < PORTS; k++)
+      for (int i = 0; i < 12; i++)
+        if (crossed_at[i])
+          entries_sent[k].push_back(offer_crossed(k, 128 + 4 * slot_at[i] + k % 4, random.below(4)));
+        else
+          entries_sent[k].push_back(offer_slot(k, 128 + 4 * slot_at[i] + k % 4, random.below(4)));
+    wait_offers("crossed_back_to_back");
+    wait_quiet("crossed_back_to_back", 32);
+    for (int k = 0; k < PORTS; k++)
+      reg_expect(slice_word_address(k, WORD_WINDOW_TOTAL + 1), 12, 32'hF_FFFF, "crossed_back_to_back");
+    set_withhold(0);
+    wait_quiet("crossed_back_to_back");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++)
+      foreach (entries_sent[k][i]) begin
+        expect_outcome(k, entries_sent[k][i], expected[i], $sformatf("crossed_back_to_back entry %0d", i));
+        if (slice_model[k].version_of(entries_sent[k][i]) != versions[i])
+          mqa_log::fail($sformatf("crossed_back_to_back: entry %0d on port %0d has version %0d, expected %0d",
+                                  i, k, slice_model[k].version_of(entries_sent[k][i]), versions[i]));
+      end
+
+    // A long alternating stream of session 2 with credit
+    mqa_log::note("crossed_back_to_back: 80 entries of session 2 alternating crossed and plain");
+    for (int k = 0; k < PORTS; k++)
+      for (int i = 0; i < 80; i++)
+        if (i % 2 == 0)
+          stream[k].push_back(offer_crossed(k, 2 * 128 + i, random.below(4)));
+        else
+          stream[k].push_back(offer_slot(k, 2 * 128 + i, random.below(4)));
+    wait_offers("crossed_back_to_back");
+    wait_quiet("crossed_back_to_back");
+    reconcile_all(1);
+    for (int k = 0; k < PORTS; k++) begin
+      accepted = 0;
+      foreach (stream[k][i])
+        if (i % 2 == 0)
+          expect_outcome(k, stream[k][i], OUTCOME_CROSSED, "crossed_back_to_back stream");
+        else begin
+          accepted++;
+          expect_outcome(k, stream[k][i], OUTCOME_NEW, "crossed_back_to_back stream");
+          if (slice_model[k].version_of(stream[k][i]) != accepted)
+            mqa_log::fail($sformatf("crossed_back_to_back: plain entry %0d of the stream on port %0d has version %0d, expected %0d",
+                                    i, k, slice_model[k].version_of(stream[k][i]), accepted));
+        end
+      reg_expect(slice_word_address(k, WORD_WINDOW_TOTAL + 2), 80, 32'hF_FFFF, "crossed_back_to_back stream");
+    end
+    check_counters("crossed_back_to_back");
+  endtask
+
 endmodule
diff -ruN a/tb/mqa_reference_model.sv b/tb/mqa_reference_model.sv
--- a/tb/mqa_reference_model.sv
+++ b/tb/mqa_reference_model.sv
@@ -14,6 +14,7 @@
   localparam longint LIMIT_RESET = 'hFFFFF;
   localparam longint WINDOW_REACH = BUCKETS * BUCKET_LIMIT;
 
+  localparam logic [1:0] KIND_CROSSED = 2'd0;
   localparam logic [1:0] KIND_THROTTLE = 2'd1;
   localparam logic [1:0] KIND_FULL = 2'd2;
   localparam logic [1:0] KIND_SHED = 2'd3;
@@ -28,7 +29,8 @@
     OUTCOME_THROTTLE,
     OUTCOME_FULL,
     OUTCOME_NEW,
-    OUTCOME_COALESCE
+    OUTCOME_COALESCE,
+    OUTCOME_CROSSED
   } outcome_t;
 
   // Reporting
@@ -100,6 +102,11 @@
     return entry[159:124];
   endfunction
 
+  // Two-sided quote whose bid reaches its ask, compared unsigned
+  function automatic bit entry_crossed(logic [159:0] entry);
+    return entry[67:44] != 0 && entry[123:100] != 0 && entry[43:12] >= entry[99:68];
+  endfunction
+
   function automatic logic [159:0] build_entry(logic [2:0] session, logic [6:0] handle,
                                                 logic [1:0] class_id, logic [111:0] payload,
                                                 logic [35:0] reference);
@@ -280,6 +287,7 @@
     int count_full;
     int count_shed;
     int count_dispatch;
+    int count_crossed;
 
     function new(int index);
       this.index = index;
@@ -313,6 +321,7 @@
       count_full = 0;
       count_shed = 0;
       count_dispatch = 0;
+      count_crossed = 0;
     endfunction
 
     function string where();
@@ -408,10 +417,6 @@
       kind = word[1:0];
       if (word[63:50] != 0)
         mqa_log::fail($sformatf("%s: notice 0x%016h has bits [63:50] set", where(), word));
-      if (kind == 2'd0) begin
-        mqa_log::fail($sformatf("%s: notice 0x%016h has kind 0", where(), word));
-        return;
-      end
       if (kind == KIND_SHED) begin
         if (word[49:30] != 0)
           mqa_log::fail($sformatf("%s: shed notice 0x%016h has version bits [49:30] set", where(), word));
@@ -445,7 +450,19 @@
       if (word[13:4] != entry_slot(entries[position].data))
         mqa_log::fail($sformatf("%s: reject notice for 0x%09h names slot 0x%03h, the entry has 0x%03h",
                                 where(), reference, word[13:4], entry_slot(entries[position].data)));
-      entries[position].outcome = (kind == KIND_THROTTLE) ? OUTCOME_THROTTLE : OUTCOME_FULL;
+
+      // Match the kind to the quote
+      if (kind == KIND_CROSSED && !entry_crossed(entries[position].data))
+        mqa_log::fail($sformatf("%s: crossed-quote notice for entry 0x%09h, whose quote is not crossed (bid %0d x %0d, ask %0d x %0d)",
+                                where(), reference, entries[position].data[43:12], entries[position].data[67:44],
+                                entries[position].data[99:68], entries[position].data[123:100]));
+      if (kind == KIND_FULL && entry_crossed(entries[position].data))
+        mqa_log::fail($sformatf("%s: class-queue-full notice for entry 0x%09h, whose quote is crossed", where(), reference));
+      case (kind)
+        KIND_THROTTLE: entries[position].outcome = OUTCOME_THROTTLE;
+        KIND_CROSSED: entries[position].outcome = OUTCOME_CROSSED;
+        default: entries[position].outcome = OUTCOME_FULL;
+      endcase
       last_reject = position;
     endfunction
 
@@ -542,6 +559,18 @@
           count_full++;
           continue;
         end
+        if (entries[i].outcome == OUTCOME_CROSSED) begin
+          count_crossed++;
+          continue;
+        end
+
+        // A crossed entry is never stored, so one without its notice is a miss
+        if (entry_crossed(entries[i].data)) begin
+          if (complete)
+            mqa_log::fail($sformatf("%s: crossed entry 0x%09h (cycle %0d) had no reject notice",
+                                    where(), entry_reference(entries[i].data), entries[i].cycle));
+          continue;
+        end
         session_accepted[session].push_back(i);
         entries[i].version = session_accepted[session].size();
         slot_accepted[entry_slot(entries[i].data)].push_back(i);
