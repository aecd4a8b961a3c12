--- a/tb/stevia_tb.sv
+++ c/tb/stevia_tb.sv	2026-12-24 21:53:27.910852777 +0000
@@ -2028,6 +2028,97 @@
     wait_cycles(60);
   endtask
 
+  // Tables 0 to 3 open with source lengths of 28, 24, 20 and 8, and table 2
+  // with a destination length of 14, so that its hash takes destination bit
+  // 18 and its rules set that bit. Slot 2 of two full buckets of table 3
+  // holds rules of source length 10 and 14. Each probe key differs from its
+  // slot 2 rule in source bit 18 alone, just past the first length and just
+  // inside the second, so it must hit the first rule and miss the second.
+  // Then the first bucket overflows, and the split moves its rules from
+  // table 3 to table 4 past table 0, which must leave them alone.
+  task automatic run_prefix_compare();
+    int lengths [2] = '{10, 14};
+    logic [7:0] buckets [2] = '{8'h3A, 8'hC5};
+    logic [127:0] opening [4];
+    logic [127:0] held [2][SLOTS - 1];
+    logic [127:0] member;
+    logic [127:0] probe [2];
+    directory_t mask;
+    logic [31:0] sources [2];
+    logic [127:0] extra;
+    set_watchdog(12000);
+    lookup_stream = 1;
+    pulse_reset(8);
+
+    // opening splits
+    opening[0] = rule($urandom, 28, $urandom, 0, 1300, 1301, 6, 3'b000, 10);
+    opening[1] = rule($urandom, 24, $urandom, 0, 1300, 1301, 6, 3'b000, 11);
+    opening[2] = rule($urandom, 20, $urandom | 32'h0004_0000, 14, 1300, 1301, 6, 3'b000, 12);
+    opening[3] = rule($urandom, 8, $urandom, 0, 1300, 1301, 6, 3'b000, 13);
+    foreach (opening[t]) begin
+      insert(opening[t]);
+      wait_quiet();
+      expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);
+    end
+
+    // table 2 rules with destination bit 18 set and clear
+    member = rule($urandom, 22, $urandom | 32'h0004_0000, 15, 1302, 1303, 17, 3'b000, 40);
+    insert(member);
+    member[82] = 1'b0;
+    member[8:0] = 9'd41;
+    insert(member);
+
+    // table 3 buckets, slot 2 in priority
+    mask = mask_of(opening[3]);
+    for (int i = 0; i < 2; i++) begin
+      sources[i] = $urandom;
+      for (int s = 0; s < SLOTS - 1; s++) begin
+        held[i][s] = rule(sources[i] ^ (32'h8000_0000 >> s), s == 2 ? lengths[i] : 12 + 2 * s, $urandom, 4 * i + s,
+                          1400 + s, 1500 + i, 0, 3'b000, 200 - 40 * s);
+        held[i][s] = in_bucket(held[i][s], mask, buckets[i]);
+        insert(held[i][s], s % 2);
+      end
+      probe[i] = held[i][2];
+      probe[i][114] = ~probe[i][114];
+      probe[i][23:12] = {6'd32, 6'd32};
+    end
+    wait_quiet();
+    for (int i = 0; i < 2; i++)
+      for (int s = 0; s < SLOTS - 1; s++)
+        if (model.slot_at(3, buckets[i], s) !== held[i][s])
+          fail($sformatf("table 3: bucket %h slot %0d does not hold the rule placed for it", buckets[i], s));
+
+    // lookups on the probes and on every rule
+    refocus();
+    for (int repeat_count = 0; repeat_count < 4; repeat_count++)
+      foreach (probe[i]) begin
+        focus.push_back(probe[i]);
+        focus_table.push_back(-1);
+      end
+    wait_cycles(400);
+
+    // split of the first bucket
+    for (int s = SLOTS - 1; s <= SLOTS; s++) begin
+      extra = rule(sources[0] ^ (32'h8000_0000 >> s), 16, $urandom, 8, 1400 + s, 1500, 0, 3'b000, 200 - 40 * s);
+      insert(in_bucket(extra, mask, buckets[0]));
+      wait_quiet();
+    end
+    expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);
+    for (int s = 0; s < SLOTS - 1; s++)
+      if (holder(held[0][s]) != 4) fail($sformatf("rule %0d of bucket %h is in table %0d, not 4", s, buckets[0],
+                                                  holder(held[0][s])));
+
+    // Keys equal to the moved rules hash as the rules do in every table.
+    refocus();
+    for (int s = 0; s < SLOTS - 1; s++) begin
+      extra = held[0][s];
+      extra[23:12] = {6'd32, 6'd32};
+      focus.push_back(extra);
+      focus_table.push_back(-1);
+    end
+    wait_cycles(300);
+  endtask
+
   task automatic run_scenario(input string name);
     scenario_start = cycle + 1;
     check_booking = 1;
@@ -2051,6 +2142,7 @@
       "occupancy": run_occupancy();
       "occupancy_reset_e1": run_occupancy_reset();
       "all_tables": run_all_tables();
+      "prefix_compare": run_prefix_compare();
       default: begin
         $display("BENCH FAIL unknown test %s", name);
         $finish;
