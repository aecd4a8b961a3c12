--- a/tb/cls_model.sv
+++ b/tb/cls_model.sv
@@ -13,6 +13,7 @@
   localparam logic [3:0] OPCODE_INSERT = 4'd1;
   localparam logic [3:0] OPCODE_DELETE = 4'd2;
   localparam logic [3:0] OPCODE_SYNC = 4'd3;
+  localparam logic [3:0] OPCODE_OCCUPANCY = 4'd4;
 
   localparam logic [7:0] STATUS_INSERTED = 8'd1;
   localparam logic [7:0] STATUS_DELETED = 8'd2;
@@ -20,6 +21,7 @@
   localparam logic [7:0] STATUS_NO_ROOM = 8'd4;
   localparam logic [7:0] STATUS_MALFORMED = 8'd5;
   localparam logic [7:0] STATUS_SYNC = 8'd6;
+  localparam logic [7:0] STATUS_OCCUPANCY = 8'd7;
   localparam logic [7:0] FLAG_SPLIT = 8'h10;
   localparam logic [7:0] FLAG_DISABLED = 8'h20;
   localparam logic [7:0] FLAG_KEPT = 8'h40;
@@ -149,6 +151,7 @@
   class cls_reference;
 
     directory_t directory [TABLES];
+    bit swept [TABLES];
     logic [511:0] buckets [TABLES * BUCKETS];
     int version;
 
@@ -166,6 +169,7 @@
     // alone, because a table is only read after the sweep that enables it.
     function void reset();
       for (int t = 0; t < TABLES; t++) directory[t] = '0;
+      for (int t = 0; t < TABLES; t++) swept[t] = 0;
       for (int i = 0; i < TABLES * BUCKETS; i++) buckets[i] = EMPTY_BUCKET;
       version = 0;
       bucket_log.delete();
@@ -219,6 +223,13 @@
       return count;
     endfunction
 
+    // the table that the background sweep clears next, or -1
+    function int sweep_target();
+      for (int t = 0; t < TABLES; t++)
+        if (!directory[t].enabled && !swept[t]) return t;
+      return -1;
+    endfunction
+
     function int lowest_disabled();
       for (int t = 0; t < TABLES; t++)
         if (!directory[t].enabled) return t;
@@ -314,12 +325,21 @@
       end
     endfunction
 
-    // An enabled table starts empty, since it was swept while disabled.
+    // An enabled table starts empty, since the split waits for its sweep.
+    // A disabled one is swept again.
     function void directory_token(input int table_index, input directory_t value);
       step();
       if (value.enabled && !directory[table_index].enabled)
         for (int b = 0; b < BUCKETS; b++) write_bucket(table_index, b, EMPTY_BUCKET);
       write_directory(table_index, value);
+      swept[table_index] = value.enabled;
+    endfunction
+
+    // enable, swept and rule count of one table
+    function logic [12:0] table_state(input int table_index);
+      logic [10:0] count;
+      count = directory[table_index].enabled ? 11'(occupancy(table_index)) : 11'd0;
+      return {directory[table_index].enabled, swept[table_index], count};
     endfunction
 
     function report_t insert(input logic [15:0] tag, input logic [127:0] rule);
@@ -449,7 +469,10 @@
       lengths_bad = (src_len_of(rule) > 6'd32) || (dst_len_of(rule) > 6'd32);
       report = '0;
       report.tag = tag;
-      if (opcode == OPCODE_INSERT && !lengths_bad) report = insert(tag, rule);
+      if (opcode == OPCODE_OCCUPANCY) begin
+        report.status = STATUS_OCCUPANCY;
+        report.location = table_state(rule[2:0]);
+      end else if (opcode == OPCODE_INSERT && !lengths_bad) report = insert(tag, rule);
       else if (opcode == OPCODE_DELETE && !lengths_bad) report = delete_rule(tag, rule);
       else if (opcode == OPCODE_SYNC) report.status = STATUS_SYNC;
       else report.status = STATUS_MALFORMED;
--- a/tb/stevia_tb.sv
+++ b/tb/stevia_tb.sv
@@ -68,6 +68,9 @@
     int lows_at_key;
     logic has_header;
     int beats;
+    logic simple;
+    int sweep_needed;
+    int sweep_credit;
   } report_entry_t;
 
   typedef struct packed {
@@ -140,6 +143,17 @@
   int single_lows;
   int lows_at_report;
   int unreported_beats;
+
+  // Background sweep as far as the bench can follow it. A one-cycle booking
+  // with no packet outstanding is a clear, and one behind queries and syncs
+  // alone is a clear once their reports are taken off. Any other may be a
+  // clear too, so it only widens the margin for a query's swept bit.
+  int sweep_table;
+  int sweep_count;
+  int sweep_pending;
+  int sweep_slack;
+  int queries_checked;
+  int swept_judged;
   int queue_full_until;
   bit run_exempt;
 
@@ -194,6 +208,12 @@
     unreported_beats = 0;
     queue_full_until = -1;
     run_exempt = 0;
+    sweep_table = -1;
+    sweep_count = 0;
+    sweep_pending = 0;
+    sweep_slack = 0;
+    queries_checked = 0;
+    swept_judged = 0;
     lookup_stream = 0;
     offer_valid = 0;
     offer_config = 0;
@@ -299,6 +319,55 @@
     return model.version;
   endfunction
 
+  // one clear, on the table that the model sweeps next
+  function automatic void count_clear();
+    int t;
+    t = model.sweep_target();
+    if (t < 0) begin
+      sweep_slack++;
+      return;
+    end
+    if (t != sweep_table) begin
+      sweep_slack += sweep_count;
+      sweep_table = t;
+      sweep_count = 0;
+    end
+    sweep_count++;
+    if (sweep_count == BUCKETS) begin
+      model.swept[t] = 1;
+      sweep_table = -1;
+      sweep_count = 0;
+    end
+  endfunction
+
+  function automatic bit simple_period();
+    logic [3:0] opcode;
+    foreach (reports[i])
+      if (!reports[i].simple) return 0;
+    opcode = model.pending_header[119:116];
+    return !model.header_pending || opcode == OPCODE_SYNC || opcode == OPCODE_OCCUPANCY;
+  endfunction
+
+  function automatic void take_single_low();
+    if (reports.size() == 0 && unreported_beats == 0) begin
+      count_clear();
+    end else if (simple_period()) begin
+      sweep_pending++;
+    end else begin
+      sweep_slack += 1 + sweep_pending;
+      sweep_pending = 0;
+    end
+  endfunction
+
+  // uncounted clears after which a disabled table could be swept
+  function automatic int clears_needed(input int table_index);
+    int needed;
+    needed = 0;
+    for (int t = 0; t <= table_index; t++)
+      if (!model.directory[t].enabled && !model.swept[t]) needed += BUCKETS - (t == sweep_table ? sweep_count : 0);
+    return needed;
+  endfunction
+
   function automatic void check_lookup(input lookup_entry_t entry, input logic [47:0] data);
     int low;
     int high;
@@ -335,6 +404,7 @@
   function automatic void check_report(input logic [47:0] data);
     report_entry_t entry;
     received_t record;
+    logic [12:0] expected;
     int reads;
     if (reports.size() == 0) begin
       fail($sformatf("report %h with no packet outstanding", data));
@@ -347,7 +417,33 @@
     if (lookups.size() > 0 && lookups[0].cycle < entry.cycle)
       fail($sformatf("report %h left before the lookup %h of cycle %0d, which came before its key beat",
                      entry.report.tag, lookups[0].tag, lookups[0].cycle));
-    if (data[47:32] !== entry.report.tag || data[29:22] !== entry.report.status ||
+    // sweep accounting
+    sweep_slack = sweep_slack > entry.sweep_credit ? sweep_slack - entry.sweep_credit : 0;
+    if (entry.simple && sweep_pending > 0) sweep_pending--;
+    if (reports.size() == 0 && unreported_beats == 0) begin
+      repeat (sweep_pending) count_clear();
+      sweep_pending = 0;
+    end
+
+    // A disabled table's swept bit is judged unless uncounted bookings
+    // could have finished its sweep.
+    expected = entry.report.location;
+    if (entry.report.status == STATUS_OCCUPANCY) begin
+      queries_checked++;
+      if (verbose)
+        $display("cycle %0d: query %h needs %0d clears beyond those counted, margin %0d", cycle, entry.report.tag,
+                 entry.sweep_needed, sweep_slack + sweep_pending);
+      if (entry.sweep_needed >= 0 && sweep_slack + sweep_pending >= entry.sweep_needed && !$isunknown(data[11]))
+        expected[11] = data[11];
+      else
+        swept_judged++;
+      if (data[47:32] !== entry.report.tag || data[29:22] !== entry.report.status ||
+          data[21:13] !== entry.report.version[8:0] || data[12:0] !== expected)
+        fail($sformatf("occupancy: tag %h status %h version %0d enabled %b swept %b count %0d, expected tag %h status %h version %0d enabled %b swept %b count %0d",
+                       data[47:32], data[29:22], data[21:13], data[12], data[11], data[10:0], entry.report.tag,
+                       entry.report.status, entry.report.version % VERSIONS, expected[12], expected[11],
+                       expected[10:0]));
+    end else if (data[47:32] !== entry.report.tag || data[29:22] !== entry.report.status ||
         data[21:13] !== entry.report.version[8:0] || data[12:0] !== entry.report.location)
       fail($sformatf("report: tag %h status %h version %0d location %0d/%0d/%0d, expected tag %h status %h version %0d location %0d/%0d/%0d",
                      data[47:32], data[29:22], data[21:13], data[12:10], data[9:2], data[1:0],
@@ -419,6 +515,10 @@
     single_lows = 0;
     lows_at_report = 0;
     h4_kind = -1;
+    sweep_table = -1;
+    sweep_count = 0;
+    sweep_pending = 0;
+    sweep_slack = 0;
   endfunction
 
   function automatic void take_transfer();
@@ -426,6 +526,8 @@
     report_entry_t pending;
     report_t report;
     bit header_before;
+    logic [127:0] header;
+    bit was_open [TABLES];
     if (req_data[127:120] == TYPE_LOOKUP) begin
       entry.cycle = cycle;
       entry.tag = req_data[119:104];
@@ -438,6 +540,8 @@
       return;
     end
     header_before = model.header_pending;
+    header = model.pending_header;
+    foreach (was_open[t]) was_open[t] = !model.directory[t].enabled && !model.swept[t];
     if (req_data[127:120] == TYPE_HEADER) headers_in_flight++;
     unreported_beats++;
     if (model.take_beat(req_data, report)) begin
@@ -447,6 +551,25 @@
       pending.lows_at_key = single_lows;
       pending.has_header = (req_data[127:120] == TYPE_HEADER) || (req_data[127:120] == TYPE_KEY && header_before);
       pending.beats = (req_data[127:120] == TYPE_HEADER) ? 1 : (req_data[127:120] == TYPE_KEY && header_before) ? 2 : 1;
+      pending.simple = report.status == STATUS_SYNC || report.status == STATUS_OCCUPANCY;
+      pending.sweep_needed = -1;
+      if (report.status == STATUS_OCCUPANCY && !report.location[12] && !report.location[11])
+        pending.sweep_needed = clears_needed(header[78:76]);
+
+      // Bookings known not to be clears are taken off the margin at the
+      // report: the report itself, a merge's scan reads and the directory
+      // tokens. A split waits for its target's sweep, so the clears that
+      // the bench did not count on that table go too.
+      pending.sweep_credit = 0;
+      if (!pending.simple) pending.sweep_credit = 1 + report.scan_reads + report.status[4] + report.status[5];
+      foreach (was_open[t])
+        if (was_open[t] && model.directory[t].enabled) begin
+          pending.sweep_credit += BUCKETS - (t == sweep_table ? sweep_count : 0);
+          if (t == sweep_table) begin
+            sweep_table = -1;
+            sweep_count = 0;
+          end
+        end
       reports.push_back(pending);
       item_versions.push_back(report.version);
     end
@@ -489,7 +612,10 @@
         if (!run_exempt && low_run != 1 && low_run != 4)
           fail($sformatf("req_ready was low for %0d cycles", low_run));
         last_low_run = run_exempt ? 0 : low_run;
-        if (low_run == 1) single_lows++;
+        if (low_run == 1) begin
+          single_lows++;
+          take_single_low();
+        end
         high_run = 0;
       end
       high_run++;
@@ -673,6 +799,41 @@
                      received[index].scan_reads, buckets));
   endfunction
 
+  // A query carries random bits wherever the engine must not look.
+  task automatic query(input int table_index, input int gap = 0);
+    logic [127:0] bits;
+    bits = random_beat();
+    bits[2:0] = table_index[2:0];
+    send(OPCODE_OCCUPANCY, bits, gap);
+  endtask
+
+  task automatic query_all(input int gap = 0);
+    for (int t = 0; t < TABLES; t++) query(t, gap);
+  endtask
+
+  function automatic void expect_state(input logic [15:0] tag, input bit enabled, input bit swept, input int count);
+    int index;
+    logic [12:0] state;
+    state = {enabled, swept, count[10:0]};
+    index = find_received(tag);
+    if (index < 0) fail($sformatf("no report seen for %h", tag));
+    else if (received[index].status != STATUS_OCCUPANCY || received[index].location !== state)
+      fail($sformatf("query %h ended with status %h state %h, the run was written for state %h", tag,
+                     received[index].status, received[index].location, state));
+  endfunction
+
+  // the second packet's key beat came before the first one's report
+  function automatic void expect_overlap(input logic [15:0] first, input logic [15:0] second);
+    int first_index;
+    int second_index;
+    first_index = find_received(first);
+    second_index = find_received(second);
+    if (first_index < 0 || second_index < 0) fail($sformatf("no reports seen for %h and %h", first, second));
+    else if (received[second_index].key_cycle >= received[first_index].cycle)
+      fail($sformatf("packet %h was sent in cycle %0d, after the report of %h in cycle %0d", second,
+                     received[second_index].key_cycle, first, received[first_index].cycle));
+  endfunction
+
   function automatic void set_watchdog(input int length);
     watchdog_cycles = scenario_start + length;
   endfunction
@@ -699,6 +860,8 @@
     $display("cycles %0d, lookups %0d (%0d hits), reports %0d, most version steps in one packet %0d",
              cycle, lookups_checked, hits_checked, reports_received, max_steps);
     if (max_steps > 7) fail($sformatf("model took %0d version steps for one packet", max_steps));
+    if (queries_checked > 0)
+      $display("occupancy queries %0d, swept bit judged in %0d", queries_checked, swept_judged);
     if (verbose)
       for (int t = 0; t < TABLES; t++)
         $display("table %0d: inserts %p, deletes %p, hits %p, merges or disables %0d", t, tally_insert[t],
@@ -1362,9 +1525,9 @@
     queue_beat(key_beat(16'h0300, good));
     wait_quiet();
 
-    // opcodes outside 1 to 3
+    // opcodes outside 1 to 4
     opcodes[0] = 4'd0;
-    opcodes[1] = 4'd4;
+    opcodes[1] = 4'd5;
     opcodes[2] = 4'd7;
     opcodes[3] = 4'd15;
     foreach (opcodes[i]) send(opcodes[i], good, i % 2);
@@ -1606,6 +1769,125 @@
     if (known_version < VERSIONS) fail($sformatf("the last report saw version %0d, short of the wrap", known_version));
   endtask
 
+  // Queries of every table between inserts, a split, deletes and a merge,
+  // some of them sent while the split or the merge is still running.
+  task automatic run_occupancy();
+    logic [127:0] anchor;
+    logic [127:0] moving [5];
+    logic [127:0] bits;
+    logic [15:0] split_tag;
+    logic [15:0] merge_tag;
+    logic [15:0] tags [4];
+    set_watchdog(9000);
+    lookup_stream = 1;
+    pulse_reset(8);
+    anchor = rule(ip(10, 12, 0, 0), 16, ip(20, 12, 0, 0), 16, 5001, 53, 17, 3'b000, 10);
+    moving[0] = rule(ip(10, 12, 3, 0), 24, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
+    moving[1] = rule(ip(10, 12, 4, 0), 24, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
+    moving[2] = rule(ip(10, 12, 3, 128), 25, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 30);
+    moving[3] = rule(ip(10, 12, 3, 4), 32, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 50);
+    moving[4] = rule(ip(10, 12, 3, 0), 26, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 45);
+
+    // every table disabled and not yet swept
+    query_all(1);
+    wait_quiet();
+
+    // table 0 enabled by the first split, then filled one rule at a time
+    insert(anchor);
+    query(0);
+    tags[0] = last_tag;
+    query(1, 2);
+    for (int i = 0; i < 4; i++) begin
+      insert(moving[i], i % 2);
+      query(0);
+    end
+    wait_quiet();
+    expect_state(tags[0], 1, 1, 1);
+    expect_state(last_tag, 1, 1, 5);
+
+    // The full bucket splits into table 1. The queries behind it must see
+    // every move, and the one with bad lengths and stray rule bits is still
+    // a query.
+    insert(moving[4]);
+    split_tag = last_tag;
+    query(1);
+    tags[0] = last_tag;
+    bits = random_beat();
+    bits[23:18] = 6'd63;
+    bits[17:12] = 6'd40;
+    bits[11:3] = 9'h1A5;
+    bits[2:0] = 3'd0;
+    send(OPCODE_OCCUPANCY, bits);
+    tags[1] = last_tag;
+    query(2, 1);
+    wait_quiet();
+    expect_status(split_tag, STATUS_INSERTED | FLAG_SPLIT);
+    expect_state(tags[0], 1, 1, 4);
+    expect_state(tags[1], 1, 1, 2);
+    expect_overlap(split_tag, tags[0]);
+    expect_overlap(split_tag, tags[1]);
+    query_all();
+
+    // deletes down to one rule in table 1, which is merged into table 0
+    remove(moving[1]);
+    query(1);
+    remove(moving[1], 1);
+    remove(moving[0]);
+    query(1, 2);
+    remove(moving[2]);
+    merge_tag = last_tag;
+    query(1);
+    tags[2] = last_tag;
+    query(0);
+    tags[3] = last_tag;
+    wait_quiet();
+    expect_status(merge_tag, STATUS_DELETED | FLAG_DISABLED);
+    expect_state(tags[2], 0, 0, 0);
+    expect_state(tags[3], 1, 1, 3);
+    expect_overlap(merge_tag, tags[2]);
+    query_all();
+
+    // the merged table is swept again
+    while (!model.swept[1] && cycle < scenario_start + 8000) @(negedge clk);
+    query(1);
+    tags[0] = last_tag;
+    wait_quiet();
+    expect_state(tags[0], 0, 1, 0);
+    wait_cycles(60);
+  endtask
+
+  // Rules left in table 0 across a short reset, and tables never enabled
+  // since power-up, must report a count of 0. The swept bits are followed
+  // until the sweep has passed every table.
+  task automatic run_occupancy_reset();
+    logic [127:0] rules [3];
+    set_watchdog(15000);
+    lookup_stream = 1;
+    pulse_reset(4);
+    for (int i = 0; i < 3; i++)
+      rules[i] = rule(ip(10, 14, i, 0), 16 + 4 * i, ip(20, 14, 0, 0), 16, 700 + i, 80, 6, 3'b000, 20 + i);
+    query_all();
+    for (int i = 0; i < 3; i++) insert(rules[i]);
+    query(0);
+    wait_quiet();
+    expect_state(last_tag, 1, 1, 3);
+    wait_cycles(20);
+
+    pulse_reset(4);
+    query_all();
+    for (int t = 0; t < TABLES; t++) begin
+      while (!model.swept[t] && cycle < scenario_start + 14000) @(negedge clk);
+      query(t);
+      if (t + 1 < TABLES) query(t + 1);
+      wait_quiet();
+    end
+    query_all();
+    wait_quiet();
+    for (int t = 0; t < TABLES; t++)
+      if (!model.swept[t]) fail($sformatf("table %0d was not seen swept after the reset", t));
+    wait_cycles(60);
+  endtask
+
   task automatic run_scenario(input string name);
     scenario_start = cycle + 1;
     check_booking = 1;
@@ -1626,6 +1908,8 @@
       "prefix_lengths": run_prefix_lengths();
       "merge_scan": run_merge_scan();
       "version_wrap": run_version_wrap();
+      "occupancy": run_occupancy();
+      "occupancy_reset_e1": run_occupancy_reset();
       default: begin
         $display("BENCH FAIL unknown test %s", name);
         $finish;
