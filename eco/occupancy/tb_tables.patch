--- a/tb/stevia_tb.sv
+++ b/tb/stevia_tb.sv
@@ -1888,6 +1888,146 @@
     wait_cycles(60);
   endtask
 
+  // Table t of the all-tables run opens with a source length of 28 - 4t
+  // and takes rules of that length up to the one below the opening of
+  // table t - 1. No earlier table is compatible with them, so each rule
+  // goes to the table of its band.
+  function automatic int band_low(input int table_index);
+    return 28 - 4 * table_index;
+  endfunction
+
+  function automatic int band_high(input int table_index);
+    return table_index == 0 ? 32 : 31 - 4 * table_index;
+  endfunction
+
+  // the general rule matches every key that the specific one matches
+  function automatic bit covers(input logic [127:0] general, input logic [127:0] specific);
+    if (general[23:18] > specific[23:18] || general[17:12] > specific[17:12]) return 0;
+    if (((general[127:96] ^ specific[127:96]) & address_mask(general[23:18])) != 32'd0) return 0;
+    if (((general[95:64] ^ specific[95:64]) & address_mask(general[17:12])) != 32'd0) return 0;
+    return general[63:24] == specific[63:24];
+  endfunction
+
+  // Every table holds a full bucket and a rule at the complement address,
+  // so both values of every bucket bit are stored in every table. The
+  // rule in slot 0 of each full bucket outranks the rule that an earlier
+  // table holds for the same key, so a table with a stale maximum priority
+  // would be skipped. Destination lengths with bit 3 clear sit in slot 0
+  // of table 4. Table 7's full bucket is 0x20, and it is thinned last to
+  // one rule, which the merge scan must find there.
+  task automatic run_all_tables();
+    logic [7:0] pattern [TABLES] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h69, 8'h96, 8'h0F, 8'h20};
+    int order [SLOTS] = '{2, 0, 3, 1};
+    logic [127:0] opening [TABLES];
+    logic [127:0] stack [TABLES][SLOTS];
+    logic [127:0] early [TABLES];
+    logic [127:0] joint [TABLES];
+    directory_t mask [TABLES];
+    logic [127:0] candidate;
+    logic [31:0] keep;
+    logic [7:0] bucket;
+    bit covered;
+    int s;
+    int deadline;
+    set_watchdog(17000);
+    lookup_stream = 1;
+    pulse_reset(8);
+
+    // one opening split per table, each waiting for its sweep
+    for (int t = 0; t < TABLES; t++) begin
+      opening[t] = rule($urandom, band_low(t), $urandom, 0, 4000 + t, 4100 + t, t, 3'b000, 1 + t);
+      mask[t] = mask_of(opening[t]);
+      opening[t] = in_bucket(opening[t], mask[t], ~pattern[t]);
+      insert(opening[t]);
+    end
+
+    // Full buckets, slot 0 first in priority. No slot may match every key
+    // of a slot behind it, or that slot would never answer a lookup.
+    for (int t = 0; t < TABLES; t++)
+      for (s = 0; s < SLOTS; s++) begin
+        for (int attempt = 0; attempt < 64; attempt++) begin
+          candidate = s == 0 ? random_beat() : stack[t][0];
+          keep = address_mask(band_low(t));
+          candidate[127:96] = (candidate[127:96] & keep) | ($urandom & ~keep);
+          candidate[95:64] = $urandom;
+          candidate[23:18] = band_low(t) + (s + t) % (band_high(t) - band_low(t) + 1);
+          candidate[17:12] = (5 * t + 11 * s + 3) % 33;
+          candidate[11:9] = 3'b000;
+          candidate[8:0] = s == 0 ? 110 + 20 * t : 20 * t + 60 - 10 * s;
+          if (s == 0) candidate = in_bucket(candidate, mask[t], pattern[t]);
+          covered = 0;
+          for (int above = 0; above < s; above++)
+            if (covers(stack[t][above], candidate)) covered = 1;
+          if (!covered) break;
+        end
+        stack[t][s] = candidate;
+      end
+
+    // the earlier table's rule for each slot 0 rule's key, in a bucket of its own
+    for (int t = 1; t < TABLES; t++) begin
+      for (int attempt = 0; attempt < 64; attempt++) begin
+        candidate = stack[t][0];
+        keep = address_mask(stack[t][0][23:18]);
+        candidate[127:96] = (candidate[127:96] & keep) | ($urandom & ~keep);
+        candidate[23:18] = band_low(t - 1) + $urandom_range(0, band_high(t - 1) - band_low(t - 1));
+        candidate[17:12] = $urandom_range(0, 32);
+        candidate[8:0] = 100 + 20 * t;
+        bucket = bucket_of(candidate[127:24], mask[t - 1]);
+        if (bucket != pattern[t - 1] && bucket != 8'(~pattern[t - 1])) break;
+      end
+      early[t] = candidate;
+      joint[t] = candidate;
+      if (stack[t][0][17:12] > candidate[17:12]) joint[t][17:12] = stack[t][0][17:12];
+    end
+
+    for (int t = 0; t < TABLES; t++) begin
+      foreach (order[i]) insert(stack[t][order[i]]);
+      if (t > 0) begin
+        insert(early[t]);
+        focus.push_back(joint[t]);
+        focus_table.push_back(-1);
+      end
+    end
+    wait_quiet();
+
+    // the model holds every rule where the run meant it to be
+    for (int t = 0; t < TABLES; t++) begin
+      if (model.slot_at(t, 8'(~pattern[t]), 0) !== opening[t])
+        fail($sformatf("table %0d: opening rule not in slot 0 of bucket %h", t, ~pattern[t]));
+      for (s = 0; s < SLOTS; s++)
+        if (model.slot_at(t, pattern[t], s) !== stack[t][s])
+          fail($sformatf("table %0d: bucket %h slot %0d does not hold the rule placed for it", t, pattern[t], s));
+      if (t > 0 && holder(early[t]) != t - 1)
+        fail($sformatf("the rule for key %0d is in table %0d, not %0d", t, holder(early[t]), t - 1));
+    end
+
+    // lookups alone, on every rule and every joint key
+    refocus();
+    for (int t = 1; t < TABLES; t++) begin
+      focus.push_back(joint[t]);
+      focus_table.push_back(-1);
+    end
+    wait_cycles(800);
+
+    // table 7 down to its rule in bucket 0x20, then empty
+    remove(opening[7]);
+    for (s = SLOTS - 1; s > 0; s--) remove(stack[7][s], s % 2);
+
+    // A scan that misses bucket 0x20 never ends, so the merge gets a
+    // deadline well short of the report timeout.
+    deadline = cycle + 1000;
+    while ((config_beats.size() > 0 || reports.size() > 0) && cycle < deadline) @(negedge clk);
+    if (config_beats.size() > 0 || reports.size() > 0) fail("the merge of table 7 did not find its rule in bucket 0x20");
+    wait_quiet();
+    expect_status(last_tag, STATUS_DELETED | FLAG_KEPT);
+    expect_scan(last_tag, int'(pattern[7]) + 1);
+    wait_cycles(200);
+    remove(stack[7][0]);
+    wait_quiet();
+    expect_status(last_tag, STATUS_DELETED | FLAG_DISABLED);
+    wait_cycles(60);
+  endtask
+
   task automatic run_scenario(input string name);
     scenario_start = cycle + 1;
     check_booking = 1;
@@ -1910,6 +2050,7 @@
       "version_wrap": run_version_wrap();
       "occupancy": run_occupancy();
       "occupancy_reset_e1": run_occupancy_reset();
+      "all_tables": run_all_tables();
       default: begin
         $display("BENCH FAIL unknown test %s", name);
         $finish;
