// Self-checking top-level testbench of stevia-cls
`timescale 1ns/1ps

module stevia_tb;
  import cls_model::*;

  localparam int LATENCY = 48;
  localparam int CREDITS = 4;
  localparam int MAX_ERRORS = 20;
  localparam int REPORT_TIMEOUT = 6000;
  localparam int SCAN_SLACK = 40;

  logic clk;
  logic rst_n;
  logic req_valid;
  logic [127:0] req_data;
  logic scan_en;
  logic [7:0] scan_in;
  wire req_ready;
  wire res_valid;
  wire [47:0] res_data;
  wire [7:0] scan_out;

  stevia_cls dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data),
    .res_valid(res_valid),
    .res_data(res_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clock
  real period_ns;
  real low_ns;
  real high_ns;

  initial begin
    clk = 1'b0;
    period_ns = 0.943;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clock period %0.3f ns", period_ns);
    low_ns = $floor(period_ns * 500.0) / 1000.0;
    high_ns = period_ns - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // scoreboard entries
  typedef struct packed {
    int cycle;
    logic [15:0] tag;
    logic [103:0] key;
    int low_version;
    int high_version;
    int high_item;
  } lookup_entry_t;

  typedef struct packed {
    report_t report;
    int cycle;
    int lookups_at_key;
    int lows_at_key;
    logic has_header;
    int beats;
    logic simple;
    int sweep_needed;
    int sweep_credit;
  } report_entry_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0] status;
    logic [12:0] location;
    int key_cycle;
    int cycle;
    int lookups;
    int scan_reads;
  } received_t;

  typedef struct packed {
    logic [127:0] data;
    int gap;
    logic header;
  } beat_t;

  cls_reference model;
  string test_name;
  bit verbose;
  bit trace_results;

  lookup_entry_t lookups [$];
  report_entry_t reports [$];
  received_t received [$];
  int item_versions [$];
  beat_t config_beats [$];
  logic [127:0] focus [$];
  int focus_table [$];

  // monitor state
  int cycle;
  int scenario_start;
  int errors;
  int watchdog_cycles;
  bit started;
  bit in_reset;
  int reset_edge;
  int release_edge;
  int resets_seen;
  int h4_kind;
  bit split_after_reset;
  int known_version;
  int last_lookup_version;
  bit report_seen;
  logic [8:0] last_report_version;
  int lookups_accepted;
  int lookups_checked;
  int hits_checked;
  int reports_received;
  int max_latency;
  int headers_queued;
  int headers_in_flight;
  int max_steps;

  // what the run reached, by table and slot
  int tally_insert [TABLES][SLOTS];
  int tally_delete [TABLES][SLOTS];
  int tally_hit [TABLES][SLOTS];
  int tally_merge [TABLES];

  // booking pattern of req_ready
  bit check_booking;
  bit previous_ready;
  int low_run;
  int high_run;
  int last_low_run;
  int longest_low_run;
  int single_lows;
  int lows_at_report;
  int unreported_beats;

  // Background sweep as far as the bench can follow it. A one-cycle booking
  // with no packet outstanding is a clear, and one behind queries and syncs
  // alone is a clear once their reports are taken off. Any other may be a
  // clear too, so it only widens the margin for a query's swept bit.
  int sweep_table;
  int sweep_count;
  int sweep_pending;
  int sweep_slack;
  int queries_checked;
  int swept_judged;
  int queue_full_until;
  bit run_exempt;

  // driver state
  bit lookup_stream;
  bit offer_valid;
  bit offer_config;
  logic [127:0] offer_data;
  int lookups_before_config;
  logic [15:0] lookup_tag;
  logic [15:0] next_tag;
  logic [15:0] last_tag;

  initial begin
    model = new();
    rst_n = 1'b0;
    req_valid = 1'b0;
    req_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = -1;
    scenario_start = 0;
    errors = 0;
    watchdog_cycles = 20000;
    started = 0;
    in_reset = 0;
    reset_edge = 0;
    release_edge = 0;
    resets_seen = 0;
    h4_kind = -1;
    split_after_reset = 0;
    known_version = 0;
    last_lookup_version = 0;
    report_seen = 0;
    last_report_version = '0;
    lookups_accepted = 0;
    lookups_checked = 0;
    hits_checked = 0;
    reports_received = 0;
    max_latency = 0;
    headers_queued = 0;
    headers_in_flight = 0;
    max_steps = 0;
    check_booking = 1;
    previous_ready = 1;
    low_run = 0;
    high_run = 0;
    last_low_run = 0;
    longest_low_run = 0;
    single_lows = 0;
    lows_at_report = 0;
    unreported_beats = 0;
    queue_full_until = -1;
    run_exempt = 0;
    sweep_table = -1;
    sweep_count = 0;
    sweep_pending = 0;
    sweep_slack = 0;
    queries_checked = 0;
    swept_judged = 0;
    lookup_stream = 0;
    offer_valid = 0;
    offer_config = 0;
    offer_data = '0;
    lookups_before_config = 0;
    lookup_tag = 16'h8000;
    next_tag = 16'h0001;
    last_tag = '0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("MISMATCH cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d mismatches", errors);
      $finish;
    end
  endfunction

  // rule and beat construction
  function automatic logic [31:0] ip(input int a, input int b, input int c, input int d);
    return {a[7:0], b[7:0], c[7:0], d[7:0]};
  endfunction

  function automatic logic [127:0] rule(input logic [31:0] src, input int src_len, input logic [31:0] dst,
                                        input int dst_len, input int src_port, input int dst_port,
                                        input int proto, input logic [2:0] wildcards, input int priority_value);
    return make_rule(src, src_len[5:0], dst, dst_len[5:0], src_port[15:0], dst_port[15:0], proto[7:0],
                     wildcards, priority_value[8:0]);
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] header_beat(input logic [3:0] opcode, input logic [15:0] tag,
                                               input logic [127:0] rule_bits);
    logic [127:0] beat;
    beat = random_beat();
    beat[127:120] = TYPE_HEADER;
    beat[119:116] = opcode;
    beat[115:100] = tag;
    beat[99:76] = rule_bits[23:0];
    return beat;
  endfunction

  function automatic logic [127:0] key_beat(input logic [15:0] tag, input logic [127:0] rule_bits);
    return {TYPE_KEY, tag, rule_bits[127:24]};
  endfunction

  // a key that the rule matches, with random bits where the rule does not look
  function automatic logic [103:0] key_for(input logic [127:0] rule_bits);
    logic [103:0] key;
    logic [31:0] keep;
    key = {$urandom, $urandom, $urandom, $urandom};
    keep = address_mask(rule_bits[23:18]);
    key[103:72] = (rule_bits[127:96] & keep) | (key[103:72] & ~keep);
    keep = address_mask(rule_bits[17:12]);
    key[71:40] = (rule_bits[95:64] & keep) | (key[71:40] & ~keep);
    if (!rule_bits[11]) key[39:24] = rule_bits[63:48];
    if (!rule_bits[10]) key[23:8] = rule_bits[47:32];
    if (!rule_bits[9]) key[7:0] = rule_bits[31:24];
    return key;
  endfunction

  // A near miss changes one bit that the rule compares. Bits that the
  // table hashes move the lookup to another bucket, so the bits that only
  // the slot compare sees are preferred.
  function automatic logic [103:0] near_miss(input logic [127:0] rule_bits, input int table_index,
                                             input logic [103:0] key);
    directory_t mask;
    int positions [$];
    int position;
    mask = '0;
    if (table_index >= 0) mask = model.directory[table_index];
    for (int k = int'(mask.src_len); k < int'(rule_bits[23:18]) && k < 32; k++) positions.push_back(72 + 31 - k);
    for (int k = int'(mask.dst_len); k < int'(rule_bits[17:12]) && k < 32; k++) positions.push_back(40 + 31 - k);
    if (!rule_bits[11] && !mask.exact_src_port) for (int k = 0; k < 16; k++) positions.push_back(24 + k);
    if (!rule_bits[10] && !mask.exact_dst_port) for (int k = 0; k < 16; k++) positions.push_back(8 + k);
    if (!rule_bits[9] && !mask.exact_proto) for (int k = 0; k < 8; k++) positions.push_back(k);
    if (positions.size() == 0) return {$urandom, $urandom, $urandom, $urandom};
    position = positions[$urandom_range(0, positions.size() - 1)];
    key[position] = ~key[position];
    return key;
  endfunction

  function automatic logic [103:0] lookup_key();
    logic [103:0] key;
    int chosen;
    int choice;
    choice = $urandom_range(0, 99);
    if (focus.size() == 0 || choice >= 90) return {$urandom, $urandom, $urandom, $urandom};
    chosen = $urandom_range(0, focus.size() - 1);
    key = key_for(focus[chosen]);
    if (choice < 35) key = near_miss(focus[chosen], focus_table[chosen], key);
    return key;
  endfunction

  // version window of a lookup, resolved when its result arrives
  function automatic int high_version(input lookup_entry_t entry);
    if (entry.high_item < 0) return entry.high_version;
    if (entry.high_item < item_versions.size()) return item_versions[entry.high_item];
    return model.version;
  endfunction

  // one clear, on the table that the model sweeps next
  function automatic void count_clear();
    int t;
    t = model.sweep_target();
    if (t < 0) begin
      sweep_slack++;
      return;
    end
    if (t != sweep_table) begin
      sweep_slack += sweep_count;
      sweep_table = t;
      sweep_count = 0;
    end
    sweep_count++;
    if (sweep_count == BUCKETS) begin
      model.swept[t] = 1;
      sweep_table = -1;
      sweep_count = 0;
    end
  endfunction

  function automatic bit simple_period();
    logic [3:0] opcode;
    foreach (reports[i])
      if (!reports[i].simple) return 0;
    opcode = model.pending_header[119:116];
    return !model.header_pending || opcode == OPCODE_SYNC || opcode == OPCODE_OCCUPANCY;
  endfunction

  function automatic void take_single_low();
    if (reports.size() == 0 && unreported_beats == 0) begin
      count_clear();
    end else if (simple_period()) begin
      sweep_pending++;
    end else begin
      sweep_slack += 1 + sweep_pending;
      sweep_pending = 0;
    end
  endfunction

  // uncounted clears after which a disabled table could be swept
  function automatic int clears_needed(input int table_index);
    int needed;
    needed = 0;
    for (int t = 0; t <= table_index; t++)
      if (!model.directory[t].enabled && !model.swept[t]) needed += BUCKETS - (t == sweep_table ? sweep_count : 0);
    return needed;
  endfunction

  function automatic void check_lookup(input lookup_entry_t entry, input logic [47:0] data);
    int low;
    int high;
    int seen;
    answer_t answer;
    low = entry.low_version;
    high = high_version(entry);
    seen = low + ((int'(data[21:13]) - low) & (VERSIONS - 1));
    lookups_checked++;
    if (data[47:32] !== entry.tag) begin
      fail($sformatf("lookup from cycle %0d: tag %h, expected %h", entry.cycle, data[47:32], entry.tag));
      return;
    end
    if (seen > high) begin
      fail($sformatf("lookup %h from cycle %0d: version %0d outside %0d..%0d", entry.tag, entry.cycle,
                     data[21:13], low % VERSIONS, high % VERSIONS));
      return;
    end
    if (seen < last_lookup_version)
      fail($sformatf("lookup %h: version %0d after a lookup that saw %0d", entry.tag, seen, last_lookup_version));
    last_lookup_version = seen;
    answer = model.lookup(entry.key, seen);
    if (answer.hit) begin
      hits_checked++;
      tally_hit[answer.location[12:10]][answer.location[1:0]]++;
    end
    if (data[31] !== answer.hit || data[30:22] !== answer.priority_value || data[12:0] !== answer.location)
      fail($sformatf("lookup %h from cycle %0d at version %0d: hit %0d priority %0d at %0d/%0d/%0d, expected hit %0d priority %0d at %0d/%0d/%0d",
                     entry.tag, entry.cycle, seen, data[31], data[30:22], data[12:10], data[9:2], data[1:0],
                     answer.hit, answer.priority_value, answer.location[12:10], answer.location[9:2],
                     answer.location[1:0]));
  endfunction

  function automatic void check_report(input logic [47:0] data);
    report_entry_t entry;
    received_t record;
    logic [12:0] expected;
    int reads;
    if (reports.size() == 0) begin
      fail($sformatf("report %h with no packet outstanding", data));
      return;
    end
    entry = reports.pop_front();
    reports_received++;
    if (entry.has_header && headers_in_flight > 0) headers_in_flight--;
    unreported_beats -= entry.beats;
    if (lookups.size() > 0 && lookups[0].cycle < entry.cycle)
      fail($sformatf("report %h left before the lookup %h of cycle %0d, which came before its key beat",
                     entry.report.tag, lookups[0].tag, lookups[0].cycle));
    // sweep accounting
    sweep_slack = sweep_slack > entry.sweep_credit ? sweep_slack - entry.sweep_credit : 0;
    if (entry.simple && sweep_pending > 0) sweep_pending--;
    if (reports.size() == 0 && unreported_beats == 0) begin
      repeat (sweep_pending) count_clear();
      sweep_pending = 0;
    end

    // A disabled table's swept bit is judged unless uncounted bookings
    // could have finished its sweep.
    expected = entry.report.location;
    if (entry.report.status == STATUS_OCCUPANCY) begin
      queries_checked++;
      if (verbose)
        $display("cycle %0d: query %h needs %0d clears beyond those counted, margin %0d", cycle, entry.report.tag,
                 entry.sweep_needed, sweep_slack + sweep_pending);
      if (entry.sweep_needed >= 0 && sweep_slack + sweep_pending >= entry.sweep_needed && !$isunknown(data[11]))
        expected[11] = data[11];
      else
        swept_judged++;
      if (data[47:32] !== entry.report.tag || data[29:22] !== entry.report.status ||
          data[21:13] !== entry.report.version[8:0] || data[12:0] !== expected)
        fail($sformatf("occupancy: tag %h status %h version %0d enabled %b swept %b count %0d, expected tag %h status %h version %0d enabled %b swept %b count %0d",
                       data[47:32], data[29:22], data[21:13], data[12], data[11], data[10:0], entry.report.tag,
                       entry.report.status, entry.report.version % VERSIONS, expected[12], expected[11],
                       expected[10:0]));
    end else if (data[47:32] !== entry.report.tag || data[29:22] !== entry.report.status ||
        data[21:13] !== entry.report.version[8:0] || data[12:0] !== entry.report.location)
      fail($sformatf("report: tag %h status %h version %0d location %0d/%0d/%0d, expected tag %h status %h version %0d location %0d/%0d/%0d",
                     data[47:32], data[29:22], data[21:13], data[12:10], data[9:2], data[1:0],
                     entry.report.tag, entry.report.status, entry.report.version % VERSIONS,
                     entry.report.location[12:10], entry.report.location[9:2], entry.report.location[1:0]));
    if (report_seen && ((data[21:13] - last_report_version) & 9'h1FF) > 9'd7)
      fail($sformatf("report %h: version stepped from %0d to %0d within one packet", data[47:32],
                     last_report_version, data[21:13]));
    if (entry.report.steps > max_steps) max_steps = entry.report.steps;

    // A merge reads slot 0 of every bucket from 0 up to its rule's, each
    // read a one-cycle booking. The count starts at the key beat or at the
    // previous report, whichever is later, so earlier packets' tokens stay
    // out of it. Reads still in flight behind the found one, the
    // destination reads, the directory token and the report make the slack.
    if (entry.report.scan_reads > 0) begin
      reads = single_lows - (entry.lows_at_key > lows_at_report ? entry.lows_at_key : lows_at_report);
      if (verbose) $display("cycle %0d: merge of packet %h, %0d one-cycle bookings for %0d buckets", cycle,
                            entry.report.tag, reads, entry.report.scan_reads);
      if (reads < entry.report.scan_reads || reads > entry.report.scan_reads + SCAN_SLACK)
        fail($sformatf("merge of packet %h: %0d one-cycle bookings, a scan up to bucket %0d reads %0d", entry.report.tag,
                       reads, entry.report.scan_reads - 1, entry.report.scan_reads));
    end
    lows_at_report = single_lows;
    if (entry.report.status[4] && !split_after_reset) begin
      split_after_reset = 1;
      if (cycle < release_edge + 8 + 5 * (BUCKETS - 1))
        fail($sformatf("first split after reset reported in cycle %0d, before table 0 can be swept", cycle));
    end
    report_seen = 1;
    last_report_version = data[21:13];
    known_version = entry.report.version;
    if (verbose)
      $display("cycle %0d: report %h status %h version %0d location %0d/%0d/%0d, key beat in cycle %0d", cycle,
               data[47:32], data[29:22], data[21:13], data[12:10], data[9:2], data[1:0], entry.cycle);
    if (entry.report.status[3:0] == STATUS_INSERTED)
      tally_insert[entry.report.location[12:10]][entry.report.location[1:0]]++;
    if (entry.report.status[3:0] == STATUS_DELETED)
      tally_delete[entry.report.location[12:10]][entry.report.location[1:0]]++;
    if (entry.report.status[3:0] == STATUS_DELETED && entry.report.status[6:5] != 2'b00)
      tally_merge[entry.report.location[12:10]]++;
    record.tag = entry.report.tag;
    record.status = entry.report.status;
    record.location = entry.report.location;
    record.key_cycle = entry.cycle;
    record.cycle = cycle;
    record.lookups = lookups_accepted - entry.lookups_at_key;
    record.scan_reads = entry.report.scan_reads;
    received.push_back(record);
  endfunction

  // everything in flight is dropped at the first edge that samples reset
  function automatic void enter_reset();
    started = 1;
    in_reset = 1;
    reset_edge = cycle + 1;
    resets_seen++;
    model.reset();
    lookups.delete();
    reports.delete();
    item_versions.delete();
    headers_in_flight = 0;
    unreported_beats = 0;
    queue_full_until = -1;
    known_version = 0;
    last_lookup_version = 0;
    report_seen = 0;
    split_after_reset = 0;
    single_lows = 0;
    lows_at_report = 0;
    h4_kind = -1;
    sweep_table = -1;
    sweep_count = 0;
    sweep_pending = 0;
    sweep_slack = 0;
  endfunction

  function automatic void take_transfer();
    lookup_entry_t entry;
    report_entry_t pending;
    report_t report;
    bit header_before;
    logic [127:0] header;
    bit was_open [TABLES];
    if (req_data[127:120] == TYPE_LOOKUP) begin
      entry.cycle = cycle;
      entry.tag = req_data[119:104];
      entry.key = req_data[103:0];
      entry.low_version = known_version;
      entry.high_version = model.version;
      entry.high_item = model.header_pending ? item_versions.size() : -1;
      lookups.push_back(entry);
      lookups_accepted++;
      return;
    end
    header_before = model.header_pending;
    header = model.pending_header;
    foreach (was_open[t]) was_open[t] = !model.directory[t].enabled && !model.swept[t];
    if (req_data[127:120] == TYPE_HEADER) headers_in_flight++;
    unreported_beats++;
    if (model.take_beat(req_data, report)) begin
      pending.report = report;
      pending.cycle = cycle;
      pending.lookups_at_key = lookups_accepted;
      pending.lows_at_key = single_lows;
      pending.has_header = (req_data[127:120] == TYPE_HEADER) || (req_data[127:120] == TYPE_KEY && header_before);
      pending.beats = (req_data[127:120] == TYPE_HEADER) ? 1 : (req_data[127:120] == TYPE_KEY && header_before) ? 2 : 1;
      pending.simple = report.status == STATUS_SYNC || report.status == STATUS_OCCUPANCY;
      pending.sweep_needed = -1;
      if (report.status == STATUS_OCCUPANCY && !report.location[12] && !report.location[11])
        pending.sweep_needed = clears_needed(header[78:76]);

      // Bookings known not to be clears are taken off the margin at the
      // report: the report itself, a merge's scan reads and the directory
      // tokens. A split waits for its target's sweep, so the clears that
      // the bench did not count on that table go too.
      pending.sweep_credit = 0;
      if (!pending.simple) pending.sweep_credit = 1 + report.scan_reads + report.status[4] + report.status[5];
      foreach (was_open[t])
        if (was_open[t] && model.directory[t].enabled) begin
          pending.sweep_credit += BUCKETS - (t == sweep_table ? sweep_count : 0);
          if (t == sweep_table) begin
            sweep_table = -1;
            sweep_count = 0;
          end
        end
      reports.push_back(pending);
      item_versions.push_back(report.version);
    end
  endfunction

  function automatic void check_ready();
    bit reset_window;
    bit ready_window;
    reset_window = cycle >= reset_edge && (in_reset || cycle <= release_edge + 3);
    ready_window = !in_reset && cycle >= release_edge + 4 && cycle <= release_edge + 7;
    if (reset_window && req_ready !== 1'b0)
      fail($sformatf("req_ready is %b in the reset window (reset edge %0d, release edge %0d)", req_ready, reset_edge,
                     release_edge));
    if (ready_window && req_ready !== 1'b1)
      fail($sformatf("req_ready is %b in cycle H+%0d", req_ready, cycle - release_edge));
    if (req_ready !== 1'b0 && req_ready !== 1'b1) fail("req_ready is unknown");
    if (reset_window || ready_window) begin
      previous_ready = 1;
      low_run = 0;
      high_run = 0;
      last_low_run = 0;
      return;
    end

    // A booked token of cost k holds req_ready low for k cycles and books
    // nothing for the next 4k. The queue can only fill when the bench has
    // sent beats beyond its credits (stray beats or a fifth packet), so a
    // low run near such a moment is not judged.
    if (unreported_beats >= 8 && (headers_in_flight > CREDITS || unreported_beats > 2 * headers_in_flight))
      queue_full_until = cycle + 4;
    if (req_ready === 1'b0) begin
      if (previous_ready) run_exempt = !check_booking || cycle <= queue_full_until;
      if (cycle <= queue_full_until) run_exempt = 1;
      if (previous_ready && !run_exempt && high_run < 4 * last_low_run)
        fail($sformatf("req_ready low again after %0d cycles behind a booking of %0d", high_run, last_low_run));
      low_run++;
      if (low_run > longest_low_run) longest_low_run = low_run;
    end else begin
      if (!previous_ready) begin
        if (!run_exempt && low_run != 1 && low_run != 4)
          fail($sformatf("req_ready was low for %0d cycles", low_run));
        last_low_run = run_exempt ? 0 : low_run;
        if (low_run == 1) begin
          single_lows++;
          take_single_low();
        end
        high_run = 0;
      end
      high_run++;
      low_run = 0;
    end
    previous_ready = (req_ready === 1'b1);
  endfunction

  function automatic void check_results();
    bit due;
    lookup_entry_t entry;
    due = lookups.size() > 0 && lookups[0].cycle + LATENCY == cycle;
    if (res_valid !== 1'b0 && res_valid !== 1'b1) begin
      fail("res_valid is unknown");
      return;
    end
    if (res_valid === 1'b0) begin
      if (due) fail($sformatf("no result for lookup %h, %0d cycles after its transfer", lookups[0].tag, LATENCY));
      return;
    end
    if (trace_results) $display("RESULT %0d %h", cycle, res_data);
    if ($isunknown(res_data)) fail($sformatf("res_data %h has unknown bits", res_data));
    if (res_data[31] === 1'b0 && res_data[30] === 1'b1) begin
      if (due) fail($sformatf("report %h displaced the result of lookup %h", res_data, lookups[0].tag));
      check_report(res_data);
      return;
    end
    if (lookups.size() == 0) begin
      fail($sformatf("lookup result %h with no lookup in flight", res_data));
      return;
    end
    entry = lookups.pop_front();
    if (cycle - entry.cycle > max_latency) max_latency = cycle - entry.cycle;
    if (cycle - entry.cycle != LATENCY)
      fail($sformatf("lookup %h transferred in cycle %0d came back after %0d cycles", entry.tag, entry.cycle,
                     cycle - entry.cycle));
    check_lookup(entry, res_data);
  endfunction

  // one observed cycle, judged from the first reset on
  function automatic void observe();
    bit transfer;
    if (!started) begin
      if (rst_n === 1'b0) enter_reset();
      return;
    end
    check_ready();
    transfer = req_valid && rst_n === 1'b1 && req_ready === 1'b1;
    if (transfer) begin
      if (cycle == release_edge + 4) h4_kind = offer_config;
      take_transfer();
      if (offer_config) begin
        lookups_before_config = config_beats[0].gap;
        void'(config_beats.pop_front());
      end else if (lookups_before_config > 0) begin
        lookups_before_config--;
      end
      offer_valid = 0;
    end
    check_results();
    if (reports.size() > 0 && cycle - reports[0].cycle > REPORT_TIMEOUT)
      fail($sformatf("no report for packet %h within %0d cycles", reports[0].report.tag, REPORT_TIMEOUT));
    if (rst_n === 1'b0 && !in_reset) begin
      enter_reset();
    end else if (rst_n === 1'b1 && in_reset) begin
      in_reset = 0;
      release_edge = cycle + 1;
    end
  endfunction

  function automatic void drive();
    if (!offer_valid) begin
      offer_config = 0;
      if (config_beats.size() > 0 && lookups_before_config == 0) begin
        offer_valid = 1;
        offer_config = 1;
        offer_data = config_beats[0].data;
      end else if (lookup_stream || lookups_before_config > 0) begin
        offer_valid = 1;
        offer_data = {TYPE_LOOKUP, lookup_tag, lookup_key()};
        lookup_tag++;
      end
    end
    req_valid <= offer_valid;
    req_data <= offer_valid ? offer_data : random_beat();
  endfunction

  always @(posedge clk) begin
    observe();
    cycle++;
    drive();
    if (cycle > watchdog_cycles) begin
      $display("MISMATCH cycle %0d: watchdog", cycle);
      $display("BENCH FAIL watchdog after %0d cycles", watchdog_cycles);
      $finish;
    end
  end

  initial begin
    #(1ms);
    $display("BENCH FAIL watchdog on simulated time");
    $finish;
  end

  // scenario steps, all taken at falling edges
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic int outstanding();
    int queued;
    queued = 0;
    foreach (config_beats[i]) if (config_beats[i].header) queued++;
    return queued + headers_in_flight;
  endfunction

  task automatic queue_beat(input logic [127:0] data, input int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.gap = gap;
    beat.header = (data[127:120] == TYPE_HEADER);
    config_beats.push_back(beat);
  endtask

  task automatic send(input logic [3:0] opcode, input logic [127:0] rule_bits, input int gap = 0,
                      input bit keep_credits = 1);
    while (keep_credits && outstanding() >= CREDITS) @(negedge clk);
    last_tag = next_tag;
    next_tag++;
    queue_beat(header_beat(opcode, last_tag, rule_bits), gap);
    queue_beat(key_beat(last_tag, rule_bits));
  endtask

  task automatic insert(input logic [127:0] rule_bits, input int gap = 0);
    send(OPCODE_INSERT, rule_bits, gap);
    focus.push_back(rule_bits);
    focus_table.push_back(-1);
  endtask

  task automatic remove(input logic [127:0] rule_bits, input int gap = 0);
    send(OPCODE_DELETE, rule_bits, gap);
  endtask

  task automatic sync(input int gap = 0);
    send(OPCODE_SYNC, random_beat(), gap);
  endtask

  task automatic wait_quiet();
    while (config_beats.size() > 0 || reports.size() > 0 || outstanding() > 0) @(negedge clk);
  endtask

  function automatic int find_received(input logic [15:0] tag);
    for (int i = received.size() - 1; i >= 0; i--)
      if (received[i].tag == tag) return i;
    return -1;
  endfunction

  task automatic wait_report(input logic [15:0] tag);
    while (find_received(tag) < 0) @(negedge clk);
  endtask

  // the scenario reached the case that it was written for
  function automatic void expect_status(input logic [15:0] tag, input logic [7:0] status);
    int index;
    index = find_received(tag);
    if (index < 0) fail($sformatf("no report seen for %h", tag));
    else if (received[index].status != status)
      fail($sformatf("packet %h ended with status %h, the run was written for %h", tag, received[index].status, status));
  endfunction

  function automatic void expect_scan(input logic [15:0] tag, input int buckets);
    int index;
    index = find_received(tag);
    if (index < 0) fail($sformatf("no report seen for %h", tag));
    else if (received[index].scan_reads != buckets)
      fail($sformatf("merge of packet %h scanned %0d buckets, the run was written for %0d", tag,
                     received[index].scan_reads, buckets));
  endfunction

  // A query carries random bits wherever the engine must not look.
  task automatic query(input int table_index, input int gap = 0);
    logic [127:0] bits;
    bits = random_beat();
    bits[2:0] = table_index[2:0];
    send(OPCODE_OCCUPANCY, bits, gap);
  endtask

  task automatic query_all(input int gap = 0);
    for (int t = 0; t < TABLES; t++) query(t, gap);
  endtask

  function automatic void expect_state(input logic [15:0] tag, input bit enabled, input bit swept, input int count);
    int index;
    logic [12:0] state;
    state = {enabled, swept, count[10:0]};
    index = find_received(tag);
    if (index < 0) fail($sformatf("no report seen for %h", tag));
    else if (received[index].status != STATUS_OCCUPANCY || received[index].location !== state)
      fail($sformatf("query %h ended with status %h state %h, the run was written for state %h", tag,
                     received[index].status, received[index].location, state));
  endfunction

  // the second packet's key beat came before the first one's report
  function automatic void expect_overlap(input logic [15:0] first, input logic [15:0] second);
    int first_index;
    int second_index;
    first_index = find_received(first);
    second_index = find_received(second);
    if (first_index < 0 || second_index < 0) fail($sformatf("no reports seen for %h and %h", first, second));
    else if (received[second_index].key_cycle >= received[first_index].cycle)
      fail($sformatf("packet %h was sent in cycle %0d, after the report of %h in cycle %0d", second,
                     received[second_index].key_cycle, first, received[first_index].cycle));
  endfunction

  function automatic void set_watchdog(input int length);
    watchdog_cycles = scenario_start + length;
  endfunction

  task automatic pulse_reset(input int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
  endtask

  // everything sent has its result, and the stream is stopped
  task automatic drain();
    int deadline;
    wait_quiet();
    lookup_stream = 0;
    deadline = cycle + 2 * LATENCY;
    while ((lookups.size() > 0 || offer_valid) && cycle < deadline) @(negedge clk);
    wait_cycles(8);
    if (lookups.size() > 0) fail($sformatf("%0d lookups never got a result", lookups.size()));
    if (reports.size() > 0) fail($sformatf("%0d reports never arrived", reports.size()));
  endtask

  task automatic finish_run();
    $display("cycles %0d, lookups %0d (%0d hits), reports %0d, most version steps in one packet %0d",
             cycle, lookups_checked, hits_checked, reports_received, max_steps);
    if (max_steps > 7) fail($sformatf("model took %0d version steps for one packet", max_steps));
    if (queries_checked > 0)
      $display("occupancy queries %0d, swept bit judged in %0d", queries_checked, swept_judged);
    if (verbose)
      for (int t = 0; t < TABLES; t++)
        $display("table %0d: inserts %p, deletes %p, hits %p, merges or disables %0d", t, tally_insert[t],
                 tally_delete[t], tally_hit[t], tally_merge[t]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d mismatches", errors);
    $finish;
  endtask

  // workload: every table in use, one split with packets queued behind it
  task automatic run_workload();
    logic [127:0] first_rule;
    logic [127:0] general [10];
    logic [127:0] crowd [5];
    logic [127:0] shapes [6];
    logic [127:0] spare [4];
    logic [15:0] split_tag;
    int split_index;
    int split_rate;
    int window_lookups;
    set_watchdog(17000);
    lookup_stream = 1;
    pulse_reset(8);

    first_rule = rule(ip(10, 0, 0, 0), 8, ip(20, 0, 0, 0), 8, 1000, 80, 6, 3'b000, 100);
    insert(first_rule);
    for (int i = 0; i < 10; i++) begin
      general[i] = rule(ip(10, 1 + i, 7 * i, 0), 24, ip(20, 3 * i, 0, 0), 16, 1000 + i, 80 + i % 2, 6, 3'b000,
                        20 + 7 * i);
      if (i < 8) insert(general[i], i % 3);
    end
    remove(general[2]);
    remove(general[5], 2);
    sync(1);

    // a full bucket in table 0, overflowed once table 1 is swept
    for (int i = 0; i < 5; i++)
      crowd[i] = rule(ip(10, 1, i + 1, 0), 24, ip(20, 5, 0, 0), 16, 2000, 443, 6, 3'b000, 50 + 10 * (i % 3));
    for (int i = 0; i < 4; i++) insert(crowd[i], i % 2);
    wait_quiet();
    wait_until(scenario_start + 2800);
    insert(crowd[4]);
    split_tag = last_tag;
    sync();
    insert(general[8], 1);
    remove(general[0]);
    wait_report(split_tag);

    // one table per mask shape, each split waiting for its sweep
    shapes[0] = rule(ip(30, 1, 0, 0), 16, ip(40, 0, 0, 0), 8, 0, 22, 6, 3'b100, 200);
    shapes[1] = rule(ip(64, 0, 0, 0), 4, ip(20, 0, 0, 0), 8, 3000, 25, 6, 3'b000, 150);
    shapes[2] = rule(ip(10, 9, 0, 0), 16, ip(20, 9, 0, 0), 16, 4000, 4001, 0, 3'b001, 120);
    shapes[3] = rule(ip(50, 0, 0, 0), 8, ip(0, 0, 0, 0), 0, 5000, 5001, 17, 3'b000, 90);
    shapes[4] = rule(ip(0, 0, 0, 0), 0, ip(60, 0, 0, 0), 8, 7, 0, 17, 3'b010, 60);
    shapes[5] = rule(ip(0, 0, 0, 0), 0, ip(0, 0, 0, 0), 0, 0, 0, 0, 3'b111, 1);
    for (int i = 0; i < 6; i++) begin
      insert(shapes[i]);
      insert(general[9 - i % 2] ^ {8'd0, i[7:0], 112'd0}, 1);
      if (i == 3) remove(general[3]);
      wait_report(last_tag);
    end

    // all tables enabled: the fifth catch-all rule finds no room
    for (int i = 0; i < 4; i++) begin
      spare[i] = rule(ip(0, 0, 0, 0), 0, ip(0, 0, 0, 0), 0, 0, 0, 0, 3'b111, 2 + i);
      insert(spare[i]);
    end
    wait_quiet();
    expect_status(last_tag, STATUS_NO_ROOM);

    // throughput with no update traffic
    while (high_run < 200) @(negedge clk);
    window_lookups = lookups_accepted;
    wait_cycles(1000);
    window_lookups = lookups_accepted - window_lookups;

    split_index = find_received(split_tag);
    split_rate = 0;
    if (split_index >= 0 && received[split_index].cycle > received[split_index].key_cycle)
      split_rate = received[split_index].lookups * 1000 / (received[split_index].cycle - received[split_index].key_cycle);
    if (split_index >= 0 && !received[split_index].status[4]) fail("the overflowing insert did not split");
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE lookups_per_kcycle %0d", window_lookups);
    $display("FIGURE split_lookups_per_kcycle %0d", split_rate);
    if (max_latency != LATENCY) fail($sformatf("latency %0d, the plan's figure is %0d", max_latency, LATENCY));
    if (window_lookups != 1000) fail($sformatf("%0d lookups in 1000 idle cycles", window_lookups));
    if (split_rate < 800) fail($sformatf("%0d lookups per 1000 cycles during the split", split_rate));
  endtask

  // reset in mid traffic, then a header and a lookup in cycle H+4
  task automatic run_reset_mid();
    logic [127:0] rules [6];
    set_watchdog(5000);
    lookup_stream = 1;
    pulse_reset(8);
    for (int i = 0; i < 6; i++)
      rules[i] = rule(ip(10, 0, i, 0), 16 + i, ip(20, 0, 0, 0), 16, 100 + i, 200, 6, 3'b000, 30 + i);
    insert(rules[0]);
    insert(rules[1], 2);
    insert(rules[2]);
    wait_quiet();
    sync();
    insert(rules[3]);
    wait_cycles(5);

    config_beats.delete();
    offer_valid = 0;
    insert(rules[4]);
    pulse_reset(6);
    wait_cycles(6);
    if (h4_kind != 1) fail("the header offered through reset was not taken in cycle H+4");
    wait_quiet();
    wait_cycles(200);

    config_beats.delete();
    offer_valid = 0;
    pulse_reset(5);
    wait_cycles(6);
    if (h4_kind != 0) fail("no lookup taken in cycle H+4");
    sync(1);
    insert(rules[5]);
    wait_cycles(150);
  endtask

  // minimum reset from a random start, and again in mid traffic
  task automatic run_reset_min_random();
    logic [127:0] rules [4];
    set_watchdog(4000);
    lookup_stream = 1;
    pulse_reset(4);
    for (int i = 0; i < 4; i++)
      rules[i] = rule(ip(172, 16, i, 0), 24, ip(192, 168, 0, 0), 16, 53, 1024 + i, 17, 3'b000, 70 - i);
    sync();
    insert(rules[0]);
    insert(rules[1], 3);
    wait_quiet();
    wait_cycles(100);
    insert(rules[2]);
    insert(rules[3]);
    wait_cycles(30);
    pulse_reset(4);
    wait_cycles(6);
    if (h4_kind < 0) fail("nothing taken in cycle H+4");
    sync();
    remove(rules[0]);
    wait_cycles(100);
  endtask

  // a beat offered in every cycle around each reset, at several phases
  task automatic run_reset_window();
    set_watchdog(3000);
    lookup_stream = 1;
    pulse_reset(5);
    for (int i = 0; i < 10; i++) begin
      sync(i % 3);
      remove(rule(ip(1, 2, 3, i), 32, ip(4, 5, 6, 7), 32, i, i, i, 3'b000, i));
      while (config_beats.size() > 3 - i % 4) @(negedge clk);
      wait_cycles(i % 5);
      pulse_reset(4 + i % 3);
      wait_cycles(40 + 11 * i);
      if (h4_kind < 0) fail("nothing taken in cycle H+4");
    end
  endtask

  // rules for the random run
  localparam int LOW_BUCKETS = 24;

  logic [127:0] pool_base [TABLES][2];
  directory_t pool_mask [TABLES];
  int table_inserts [TABLES];

  function automatic directory_t mask_of(input logic [127:0] rule_bits);
    directory_t mask;
    mask = '0;
    mask.enabled = 1;
    mask.src_len = rule_bits[23:18];
    mask.dst_len = rule_bits[17:12];
    mask.exact_src_port = !rule_bits[11];
    mask.exact_dst_port = !rule_bits[10];
    mask.exact_proto = !rule_bits[9];
    return mask;
  endfunction

  // A merge reads slot 0 of every bucket up to the rule's, so the rules of
  // this run sit in low buckets to keep merges short.
  function automatic logic [127:0] low_bucket_beat(input directory_t mask);
    logic [127:0] beat;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      beat = random_beat();
      if (bucket_of(beat[127:24], mask) < LOW_BUCKETS) break;
    end
    return beat;
  endfunction

  // Each shape is incompatible with every shape before it, so each one
  // splits into a table of its own.
  function automatic logic [127:0] shape_rule(input int shape);
    logic [127:0] result;
    logic [14:0] fields;
    case (shape)
      0: fields = {6'd28, 6'd28, 3'b000};
      1: fields = {6'd16, 6'd24, 3'b000};
      2: fields = {6'd24, 6'd16, 3'b000};
      3: fields = {6'd24, 6'd24, 3'b100};
      4: fields = {6'd24, 6'd24, 3'b010};
      5: fields = {6'd24, 6'd24, 3'b001};
      6: fields = {6'd8, 6'd8, 3'b000};
      default: fields = {6'd0, 6'd0, 3'b111};
    endcase
    result = random_beat();
    result[23:9] = fields;
    result = low_bucket_beat(mask_of(result));
    result[23:9] = fields;
    return result;
  endfunction

  // New pools when a table is enabled with another mask. The second is the
  // complement of the first, so every bit that the table hashes is stored
  // as a one in some rule that the drill deletes.
  function automatic void refresh_pools(input int table_index);
    directory_t mask;
    mask = model.directory[table_index];
    mask.max_priority = '0;
    if (pool_mask[table_index] !== mask) begin
      pool_mask[table_index] = mask;
      pool_base[table_index][0] = low_bucket_beat(mask);
      pool_base[table_index][1] = ~pool_base[table_index][0];
    end
  endfunction

  function automatic int pool_bucket(input int table_index, input int pool);
    refresh_pools(table_index);
    return bucket_of(pool_base[table_index][pool][127:24], model.directory[table_index]);
  endfunction

  // A rule for one pooled bucket of a table, preferably one that no
  // earlier table can take.
  function automatic logic [127:0] table_rule(input int table_index, input int pool);
    directory_t mask;
    logic [127:0] base;
    logic [127:0] candidate;
    logic [31:0] keep;
    bit earlier;
    refresh_pools(table_index);
    mask = model.directory[table_index];
    base = pool_base[table_index][pool];
    for (int attempt = 0; attempt < 20; attempt++) begin
      candidate = random_beat();
      keep = address_mask(mask.src_len);
      candidate[127:96] = (base[127:96] & keep) | (candidate[127:96] & ~keep);
      keep = address_mask(mask.dst_len);
      candidate[95:64] = (base[95:64] & keep) | (candidate[95:64] & ~keep);
      candidate[23:18] = mask.src_len + $urandom_range(0, 32 - int'(mask.src_len));
      candidate[17:12] = mask.dst_len + $urandom_range(0, 32 - int'(mask.dst_len));
      if (mask.exact_src_port) candidate[63:48] = base[63:48];
      if (mask.exact_dst_port) candidate[47:32] = base[47:32];
      if (mask.exact_proto) candidate[31:24] = base[31:24];
      candidate[11] = !mask.exact_src_port && candidate[11];
      candidate[10] = !mask.exact_dst_port && candidate[10];
      candidate[9] = !mask.exact_proto && candidate[9];
      if ($urandom_range(0, 3) == 0) candidate[8:0] = 9'd100;
      earlier = 0;
      for (int t = 0; t < table_index; t++)
        if (model.directory[t].enabled && compatible(candidate, model.directory[t])) earlier = 1;
      if (!earlier) break;
    end
    return candidate;
  endfunction

  function automatic int filled(input int table_index, input int bucket);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++)
      if (!is_empty(model.slot_at(table_index, bucket, s))) count++;
    return count;
  endfunction

  // lookups aim at every rule that the model holds, moved ones included
  function automatic void refocus();
    logic [127:0] slot;
    focus.delete();
    focus_table.delete();
    for (int t = 0; t < TABLES; t++)
      if (model.directory[t].enabled)
        for (int b = 0; b < BUCKETS; b++)
          for (int s = 0; s < SLOTS; s++) begin
            slot = model.slot_at(t, b, s);
            if (!is_empty(slot)) begin
              focus.push_back(slot);
              focus_table.push_back(t);
            end
          end
  endfunction

  // a rule that the model holds in a table, from its pooled buckets if it can
  function automatic bit live_rule(input int table_index, output logic [127:0] found);
    int b;
    int first;
    logic [127:0] slot;
    found = '0;
    if (!model.directory[table_index].enabled) return 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      b = pool_bucket(table_index, $urandom_range(0, 1));
      slot = model.slot_at(table_index, b, $urandom_range(0, SLOTS - 1));
      if (!is_empty(slot)) begin
        found = slot;
        return 1;
      end
    end
    first = $urandom_range(0, BUCKETS - 1);
    for (int i = 0; i < BUCKETS; i++) begin
      b = (first + i) % BUCKETS;
      for (int s = 0; s < SLOTS; s++) begin
        slot = model.slot_at(table_index, b, s);
        if (!is_empty(slot)) begin
          found = slot;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // the enabled table that holds a rule, or -1
  function automatic int holder(input logic [127:0] rule_bits);
    if (is_empty(rule_bits)) return -1;
    for (int t = 0; t < TABLES; t++)
      if (model.directory[t].enabled && compatible(rule_bits, model.directory[t]))
        if (model.find_slot(t, model.rule_bucket(rule_bits, t), rule_bits) >= 0) return t;
    return -1;
  endfunction

  // Before a merge, the first table that can take the rule gets a free
  // slot in its bucket (always for table 7, else half the time), so the
  // merge moves the rule.
  task automatic make_room(input logic [127:0] rule_bits, input int from_table);
    int b;
    for (int t = 0; t < TABLES; t++) begin
      if (t != from_table && model.directory[t].enabled && compatible(rule_bits, model.directory[t])) begin
        b = model.rule_bucket(rule_bits, t);
        if (!model.last_slot_empty(t, b) && (t == TABLES - 1 || $urandom_range(0, 1) == 0)) begin
          remove(model.slot_at(t, b, $urandom_range(0, SLOTS - 1)));
          wait_sent();
        end
        return;
      end
    end
  endtask

  // half the time the enabled table that has had the fewest inserts
  function automatic int pick_table();
    int t;
    int best;
    best = -1;
    if ($urandom_range(0, 1) == 0) begin
      for (int i = 0; i < TABLES; i++)
        if (model.directory[i].enabled && (best < 0 || table_inserts[i] < table_inserts[best])) best = i;
      if (best >= 0) return best;
    end
    for (int attempt = 0; attempt < 32; attempt++) begin
      t = $urandom_range(0, TABLES - 1);
      if (model.directory[t].enabled) return t;
    end
    return 0;
  endfunction

  task automatic wait_sent();
    while (config_beats.size() > 0) @(negedge clk);
  endtask

  // Random packets over all eight tables, four in flight, at full lookup
  // rate, then every table thinned to one rule (a merge) and to none.
  task automatic run_booking();
    logic [127:0] picked;
    int choice;
    int gap;
    int flipped;
    int t;
    int primary;
    int order [TABLES];
    int destination;
    logic [127:0] remaining;
    int drill [11] = '{10, 40, 20, 15, -2, 15, -4, 50, -1, 30, -3};
    set_watchdog(40000);
    lookup_stream = 1;
    pulse_reset(8);
    foreach (table_inserts[i]) table_inserts[i] = 0;
    foreach (pool_mask[i]) pool_mask[i] = '1;

    // eight splits, each waiting for its table's sweep
    for (int shape = 0; shape < TABLES; shape++) insert(shape_rule(shape));
    wait_sent();

    // In both pooled buckets of every table a fixed drill places rules at
    // slots 0, 1 and 2 over lower priorities, places an equal priority
    // behind its twin, and deletes at every slot.
    for (int table_index = 0; table_index < TABLES; table_index++)
      for (int pool = 0; pool < 2; pool++) begin
        wait_sent();
        primary = pool_bucket(table_index, pool);
        foreach (drill[i]) begin
          if (drill[i] > 0) begin
            picked = table_rule(table_index, pool);
            picked[8:0] = drill[i];
            insert(picked);
          end else begin
            remove(model.slot_at(table_index, primary, -drill[i] - 1));
          end
          wait_sent();
        end
      end

    // Each table's first pooled bucket is kept full and churned, so every
    // slot position sees inserts, deletes and lookups.
    while (cycle < scenario_start + 24000) begin
      wait_sent();
      refocus();
      choice = $urandom_range(0, 99);
      gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 3) : 0;
      flipped = $urandom_range(0, 127);
      t = pick_table();
      primary = pool_bucket(t, 0);
      if (filled(t, primary) < SLOTS && choice < 70) begin
        insert(table_rule(t, 0), gap);
        table_inserts[t]++;
      end else if (filled(t, primary) == SLOTS && choice < 55) begin
        remove(model.slot_at(t, primary, $urandom_range(0, SLOTS - 1)), gap);
      end else if (choice < 75) begin
        insert(table_rule(t, 1), gap);
        table_inserts[t]++;
      end else if (choice < 85 && live_rule(t, picked)) begin
        picked[flipped] = ~picked[flipped];
        remove(picked, gap);
      end else if (choice < 93 && model.occupancy(t) > 2 && live_rule(t, picked)) begin
        remove(picked, gap);
      end else begin
        sync(gap);
      end
    end

    // Thin the tables out until only table 7 is left, taking next the one
    // that received the last merged rule, then table 7. The last merge can
    // then only go into table 7. Once two tables are free, a full bucket of
    // the highest enabled table below 7 overflows and splits into one.
    foreach (order[i]) order[i] = i;
    order.shuffle();
    destination = -1;
    for (int round = 0; round < 3 * TABLES; round++) begin
      t = destination;
      if (t < 0 || !model.directory[t].enabled || t == TABLES - 1) begin
        t = -1;
        foreach (order[i])
          if (t < 0 && order[i] != TABLES - 1 && model.directory[order[i]].enabled) t = order[i];
        if (t < 0) t = TABLES - 1;
      end
      if (!model.directory[t].enabled) break;
      remaining = '0;
      if (verbose) $display("cycle %0d: thinning table %0d, %0d rules", cycle, t, model.occupancy(t));
      wait_sent();
      while (model.directory[t].enabled && live_rule(t, picked)) begin
        refocus();
        if (model.occupancy(t) == 2) begin
          remaining = picked;
          for (int b = 0; b < BUCKETS; b++)
            for (int s = 0; s < SLOTS; s++)
              if (!is_empty(model.slot_at(t, b, s)) && model.slot_at(t, b, s) !== picked) remaining = model.slot_at(t, b, s);
          make_room(remaining, t);
        end
        remove(picked, $urandom_range(0, 1));
        wait_sent();
      end
      destination = holder(remaining);
      if (round == 1) begin
        t = TABLES - 2;
        while (t > 0 && !model.directory[t].enabled) t--;
        primary = pool_bucket(t, 0);
        for (int extra = 0; extra < 6 && filled(t, primary) < SLOTS; extra++) begin
          insert(table_rule(t, 0));
          wait_sent();
        end
        insert(table_rule(t, 0));
        wait_sent();
      end
    end
    wait_quiet();
  endtask

  // one slot swept, written, deleted and written again
  task automatic run_overwrite();
    logic [127:0] first;
    logic [127:0] again;
    logic [127:0] rules [5];
    set_watchdog(5000);
    lookup_stream = 1;
    pulse_reset(8);
    first = rule(ip(10, 1, 0, 0), 16, ip(20, 1, 0, 0), 16, 1, 2, 6, 3'b000, 40);
    again = rule(ip(10, 1, 77, 5), 16, ip(20, 1, 9, 9), 16, 1, 2, 6, 3'b000, 20);
    insert(first);
    wait_quiet();
    wait_cycles(60);
    remove(first);
    wait_cycles(20);
    insert(again);
    wait_quiet();
    wait_cycles(60);

    for (int i = 0; i < 5; i++)
      rules[i] = rule(ip(10, 1, i, 1), 24 + i, ip(20, 1, 0, 0), 20, 1, 2, 6, 3'b000, 60 - 20 * (i % 3));
    insert(rules[0]);
    insert(rules[1]);
    remove(rules[0]);
    insert(rules[2]);
    insert(rules[3]);
    remove(again);
    remove(rules[3]);
    insert(rules[4]);
    insert(rules[0]);
    remove(rules[2]);
    wait_quiet();
    wait_cycles(60);
  endtask

  // lookups on every rule while a split and a merge move them
  task automatic run_version();
    logic [127:0] anchor;
    logic [127:0] moving [5];
    set_watchdog(5000);
    lookup_stream = 1;
    pulse_reset(8);
    anchor = rule(ip(10, 2, 0, 0), 16, ip(20, 2, 0, 0), 16, 5001, 53, 17, 3'b000, 10);
    moving[0] = rule(ip(10, 2, 3, 0), 24, ip(20, 2, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
    moving[1] = rule(ip(10, 2, 4, 0), 24, ip(20, 2, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
    moving[2] = rule(ip(10, 2, 3, 128), 25, ip(20, 2, 0, 0), 16, 5000, 53, 17, 3'b000, 30);
    moving[3] = rule(ip(10, 2, 3, 4), 32, ip(20, 2, 0, 0), 16, 5000, 53, 17, 3'b000, 50);
    moving[4] = rule(ip(10, 2, 3, 0), 26, ip(20, 2, 0, 0), 16, 5000, 53, 17, 3'b000, 45);
    insert(anchor);
    for (int i = 0; i < 5; i++) insert(moving[i], i % 2);
    wait_quiet();
    expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);
    wait_cycles(50);
    remove(moving[1]);
    remove(moving[0], 1);
    remove(moving[2]);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_DISABLED);
    wait_cycles(60);
  endtask

  // merges into full and open buckets, and split moves that share a bucket
  task automatic run_merge();
    logic [127:0] anchor;
    logic [127:0] crowd [10];
    logic [127:0] fill [3];
    logic [15:0] kept_tag;
    set_watchdog(12000);
    lookup_stream = 1;
    pulse_reset(8);
    anchor = rule(ip(10, 3, 0, 0), 16, ip(20, 3, 0, 0), 16, 7001, 8000, 6, 3'b000, 5);
    for (int i = 0; i < 10; i++)
      crowd[i] = rule(ip(10, 3, 3, i), 32, ip(20, 3, 0, 0), 16, 7000, 8000, 6, 3'b000, 10 + i);
    crowd[5] = rule(ip(10, 3, 3, 0), 24, ip(20, 3, 0, 0), 16, 7000, 8000, 6, 3'b000, 9);
    for (int i = 0; i < 3; i++) fill[i] = rule(ip(10, 3, 5, i), 32, ip(20, 3, 0, 0), 16, 7000, 8000, 6, 3'b000, 21 + i);
    insert(anchor);
    for (int i = 1; i <= 5; i++) insert(crowd[i]);
    for (int i = 0; i < 3; i++) insert(fill[i]);
    remove(crowd[1]);
    remove(crowd[2]);
    remove(crowd[3]);
    kept_tag = last_tag;
    wait_quiet();
    expect_status(kept_tag, STATUS_DELETED | FLAG_KEPT);
    remove(fill[0]);
    insert(crowd[7]);
    insert(crowd[8]);
    remove(fill[1]);
    remove(crowd[8]);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_DISABLED);
    remove(crowd[4]);
    remove(crowd[4]);
    wait_quiet();
    wait_cycles(60);
  endtask

  // more packets than credits, so the queue fills and holds the channel
  task automatic run_backpressure();
    logic [127:0] rules [8];
    set_watchdog(4000);
    check_booking = 0;
    lookup_stream = 1;
    pulse_reset(8);
    for (int i = 0; i < 8; i++)
      rules[i] = rule(ip(10, 5, i, 0), 24, ip(20, 5, 0, 0), 16, 300 + i % 2, 400, 6, 3'b000, 7 * i);
    wait_cycles(20);
    send(OPCODE_INSERT, rules[0], 0, 0);
    focus.push_back(rules[0]);
    focus_table.push_back(-1);
    for (int i = 1; i < 16; i++) begin
      case (i % 4)
        0: send(OPCODE_SYNC, random_beat(), i % 3, 0);
        1: send(OPCODE_DELETE, rules[(i + 3) % 8], 0, 0);
        default: begin
          send(OPCODE_INSERT, rules[i % 8], i % 2, 0);
          focus.push_back(rules[i % 8]);
          focus_table.push_back(-1);
        end
      endcase
    end
    wait_quiet();
    if (longest_low_run <= 4) fail($sformatf("the queue never held the channel (longest low run %0d)", longest_low_run));
    check_booking = 1;
    last_low_run = 0;
    for (int i = 0; i < 4; i++) remove(rules[i]);
    wait_quiet();
    wait_cycles(60);
  endtask

  // every malformed case, each followed by a good packet
  task automatic run_malformed();
    logic [127:0] good;
    logic [127:0] beat;
    logic [3:0] opcodes [4];
    set_watchdog(4000);
    lookup_stream = 1;
    pulse_reset(8);
    good = rule(ip(10, 6, 0, 0), 16, ip(20, 6, 0, 0), 16, 11, 12, 6, 3'b000, 77);

    // unknown type codes
    foreach (opcodes[i]) begin
      beat = random_beat();
      beat[127:120] = (i == 0) ? 8'h00 : (i == 1) ? 8'hA0 : (i == 2) ? 8'hC3 : 8'hFF;
      queue_beat(beat);
      sync(i % 2);
    end
    wait_quiet();

    // a key with no header
    queue_beat(key_beat(16'h0BAD, good));
    sync();
    wait_quiet();

    // a header behind a header
    queue_beat(header_beat(OPCODE_INSERT, 16'h0100, good));
    queue_beat(header_beat(OPCODE_SYNC, 16'h0101, good), 2);
    queue_beat(key_beat(16'h0101, good));
    wait_quiet();

    // a key with another tag
    queue_beat(header_beat(OPCODE_INSERT, 16'h0200, good), 1);
    queue_beat(key_beat(16'h0201, good));
    sync();
    wait_quiet();

    // An unknown beat between a header and its key is reported alone, and
    // the header stays pending for its key.
    queue_beat(header_beat(OPCODE_SYNC, 16'h0300, good), 1);
    beat = random_beat();
    beat[127:120] = 8'h5A;
    beat[119:104] = 16'h0300;
    queue_beat(beat);
    queue_beat(key_beat(16'h0300, good));
    wait_quiet();

    // opcodes outside 1 to 4
    opcodes[0] = 4'd0;
    opcodes[1] = 4'd5;
    opcodes[2] = 4'd7;
    opcodes[3] = 4'd15;
    foreach (opcodes[i]) send(opcodes[i], good, i % 2);
    wait_quiet();

    // prefix lengths above 32
    send(OPCODE_INSERT, {good[127:24], 6'd33, good[17:0]});
    send(OPCODE_DELETE, {good[127:24], good[23:18], 6'd40, good[11:0]});
    send(OPCODE_INSERT, {good[127:24], 6'd63, 6'd63, good[11:0]});
    send(OPCODE_SYNC, {good[127:24], 6'd50, good[17:0]});
    wait_quiet();

    // the same rule, well formed, after table 0 is swept
    insert(good, 3);
    insert({good[127:24], 6'd32, good[17:0]});
    remove(good, 2);
    wait_quiet();
    wait_cycles(60);
  endtask

  // the split takes the lowest disabled table, even one still being swept
  task automatic run_split_choice();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] wide;
    logic [127:0] late;
    int merge_index;
    int split_index;
    set_watchdog(8000);
    lookup_stream = 1;
    pulse_reset(8);
    first = rule(ip(10, 4, 0, 0), 16, ip(20, 4, 0, 0), 16, 9000, 9001, 6, 3'b000, 30);
    second = rule(ip(10, 4, 1, 0), 24, ip(20, 4, 1, 0), 24, 9000, 9002, 6, 3'b000, 31);
    wide = rule(ip(10, 0, 0, 0), 8, ip(20, 4, 0, 0), 16, 9000, 9001, 6, 3'b000, 12);
    late = rule(ip(10, 4, 2, 0), 24, ip(20, 4, 2, 0), 24, 0, 9003, 6, 3'b100, 40);
    insert(first);
    insert(second);
    insert(wide);
    wait_quiet();

    // tables 0 and 1 enabled, table 2 swept and disabled
    while (single_lows < 3 * BUCKETS + 40) @(negedge clk);
    remove(second);
    wait_report(last_tag);
    merge_index = find_received(last_tag);
    insert(late);
    wait_quiet();
    split_index = find_received(last_tag);
    if (received[split_index].location[12:10] != 3'd0)
      fail($sformatf("split placed the rule in table %0d", received[split_index].location[12:10]));
    if (received[split_index].cycle - received[merge_index].cycle < 1000)
      fail($sformatf("split into the merged table reported %0d cycles after the merge, too soon to have swept it",
                     received[split_index].cycle - received[merge_index].cycle));
    wait_cycles(100);
  endtask

  // many reports under full lookup traffic
  task automatic run_reports();
    logic [127:0] beat;
    set_watchdog(3000);
    lookup_stream = 1;
    pulse_reset(8);
    for (int i = 0; i < 60; i++) begin
      case ($urandom_range(0, 5))
        0, 1: sync($urandom_range(0, 3));
        2, 3: remove(rule(ip(9, 9, i, 0), 24, ip(8, 8, 0, 0), 16, i, 2 * i, 6, 3'b000, i), $urandom_range(0, 3));
        4: begin
          beat = random_beat();
          beat[127:120] = TYPE_KEY;
          queue_beat(beat);
        end
        default: send($urandom_range(4, 15), random_beat(), $urandom_range(0, 2));
      endcase
    end
    wait_quiet();
    wait_cycles(60);
  endtask

  // Inserts and deletes with a prefix length of 33 to 36 in either field,
  // between good packets. Each bad rule outranks every rule of the bucket
  // it hashes to, so a placed copy would move them, and each bad delete
  // differs from a held rule in its length alone.
  task automatic run_prefix_lengths();
    logic [127:0] base;
    logic [127:0] good [5];
    logic [127:0] edge_rule;
    logic [127:0] bad;
    int version_before;
    set_watchdog(10000);
    lookup_stream = 1;
    pulse_reset(8);
    base = rule(ip(10, 8, 0, 0), 16, ip(20, 8, 0, 0), 16, 1200, 1201, 6, 3'b000, 30);
    for (int i = 0; i < 5; i++)
      good[i] = rule(ip(10, 8, i + 1, 0), 24, ip(20, 8, 0, 64 * (i % 4)), 26, 1200, 1201, 6, 3'b000, 40 + 5 * i);
    insert(base);
    insert(good[0]);
    insert(good[1], 1);
    wait_quiet();

    // every length in either field, as insert and as delete
    version_before = model.version;
    for (int length = 33; length <= 36; length++)
      for (int field = 0; field < 2; field++) begin
        bad = good[0];
        bad[8:0] = 9'd300;
        if (field == 0) bad[23:18] = 6'(length);
        else bad[17:12] = 6'(length);
        send(OPCODE_INSERT, bad, length % 2);
        bad = good[1];
        if (field == 0) bad[23:18] = 6'(length);
        else bad[17:12] = 6'(length);
        send(OPCODE_DELETE, bad, field);
      end
    wait_quiet();
    expect_status(last_tag, STATUS_MALFORMED);
    if (model.version != version_before) fail("the model stepped the version for a malformed packet");

    // The bucket takes exactly one more rule, and the next overflows it.
    insert(good[2]);
    wait_quiet();
    expect_status(last_tag, STATUS_INSERTED);
    insert(good[3]);
    wait_quiet();
    expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);

    // bad packets between good ones, with lookups inside them
    bad = good[2];
    bad[17:12] = 6'd35;
    send(OPCODE_DELETE, bad, 2);
    remove(good[2]);
    bad = good[4];
    bad[23:18] = 6'd34;
    bad[17:12] = 6'd36;
    send(OPCODE_INSERT, bad, 3);
    insert(good[4], 1);
    bad = base;
    bad[23:18] = 6'd33;
    send(OPCODE_DELETE, bad);
    remove(base, 2);
    wait_quiet();

    // lengths of exactly 32 are rules
    edge_rule = rule(ip(10, 8, 9, 9), 32, ip(20, 8, 9, 9), 32, 1200, 1201, 6, 3'b000, 90);
    insert(edge_rule);
    wait_quiet();
    expect_status(last_tag, STATUS_INSERTED);
    wait_cycles(60);
    remove(edge_rule);
    remove(good[0]);
    wait_quiet();
    wait_cycles(60);
  endtask

  // the rule with the protocol that puts it into one bucket of a mask with
  // an exact protocol, which the hash takes unrotated
  function automatic logic [127:0] in_bucket(input logic [127:0] rule_bits, input directory_t mask, input int bucket);
    logic [127:0] result;
    result = rule_bits;
    result[31:24] = 8'd0;
    result[31:24] = bucket_of(result[127:24], mask) ^ bucket[7:0];
    return result;
  endfunction

  // Merges whose last rule sits in bucket 0 and in bucket 255, so that the
  // scan reads one bucket and then all of them, kept and moved.
  task automatic run_merge_scan();
    logic [127:0] anchor;
    logic [127:0] first;
    logic [127:0] last;
    logic [127:0] wide;
    directory_t mask;
    set_watchdog(12000);
    lookup_stream = 1;
    pulse_reset(8);
    anchor = rule(ip(10, 7, 0, 0), 16, ip(20, 7, 0, 0), 16, 6000, 6001, 6, 3'b000, 20);
    mask = mask_of(anchor);
    first = in_bucket(rule(ip(10, 7, 1, 0), 24, ip(20, 7, 0, 0), 16, 6000, 6001, 0, 3'b000, 30), mask, 0);
    last = in_bucket(rule(ip(10, 7, 2, 0), 24, ip(20, 7, 0, 0), 16, 6000, 6001, 0, 3'b000, 25), mask, BUCKETS - 1);
    wide = rule(ip(10, 0, 0, 0), 8, ip(20, 7, 0, 0), 16, 6000, 6001, 6, 3'b000, 15);
    insert(anchor);
    insert(first);
    wait_quiet();
    remove(anchor);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_KEPT);
    expect_scan(last_tag, 1);

    insert(last);
    remove(first, 1);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_KEPT);
    expect_scan(last_tag, BUCKETS);

    // a wider table behind, which takes the rule of bucket 0
    insert(wide);
    insert(first);
    wait_quiet();
    remove(last);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_DISABLED);
    expect_scan(last_tag, 1);
    wait_cycles(60);
  endtask

  // More than 512 version steps over a few tables, with lookups aimed at
  // every live rule, so lookups and reports carry the version through its
  // wrap.
  task automatic run_version_wrap();
    logic [127:0] picked;
    int t;
    int primary;
    int choice;
    set_watchdog(60000);
    lookup_stream = 1;
    pulse_reset(8);
    foreach (table_inserts[i]) table_inserts[i] = 0;
    foreach (pool_mask[i]) pool_mask[i] = '1;
    for (int shape = 0; shape < 3; shape++) insert(shape_rule(shape));
    wait_sent();
    while (model.version < VERSIONS + 100) begin
      wait_sent();
      refocus();
      choice = $urandom_range(0, 99);
      t = pick_table();
      primary = pool_bucket(t, 0);
      if (filled(t, primary) < SLOTS && choice < 45) begin
        insert(table_rule(t, 0));
        table_inserts[t]++;
      end else if (choice < 80 && live_rule(t, picked)) begin
        remove(picked);
      end else if (choice < 90) begin
        remove(table_rule(t, 1));
      end else begin
        insert(table_rule(t, 1));
        table_inserts[t]++;
      end
    end
    wait_quiet();
    if (known_version < VERSIONS) fail($sformatf("the last report saw version %0d, short of the wrap", known_version));
  endtask

  // Queries of every table between inserts, a split, deletes and a merge,
  // some of them sent while the split or the merge is still running.
  task automatic run_occupancy();
    logic [127:0] anchor;
    logic [127:0] moving [5];
    logic [127:0] bits;
    logic [15:0] split_tag;
    logic [15:0] merge_tag;
    logic [15:0] tags [4];
    set_watchdog(9000);
    lookup_stream = 1;
    pulse_reset(8);
    anchor = rule(ip(10, 12, 0, 0), 16, ip(20, 12, 0, 0), 16, 5001, 53, 17, 3'b000, 10);
    moving[0] = rule(ip(10, 12, 3, 0), 24, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
    moving[1] = rule(ip(10, 12, 4, 0), 24, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 40);
    moving[2] = rule(ip(10, 12, 3, 128), 25, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 30);
    moving[3] = rule(ip(10, 12, 3, 4), 32, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 50);
    moving[4] = rule(ip(10, 12, 3, 0), 26, ip(20, 12, 0, 0), 16, 5000, 53, 17, 3'b000, 45);

    // every table disabled and not yet swept
    query_all(1);
    wait_quiet();

    // table 0 enabled by the first split, then filled one rule at a time
    insert(anchor);
    query(0);
    tags[0] = last_tag;
    query(1, 2);
    for (int i = 0; i < 4; i++) begin
      insert(moving[i], i % 2);
      query(0);
    end
    wait_quiet();
    expect_state(tags[0], 1, 1, 1);
    expect_state(last_tag, 1, 1, 5);

    // The full bucket splits into table 1. The queries behind it must see
    // every move, and the one with bad lengths and stray rule bits is still
    // a query.
    insert(moving[4]);
    split_tag = last_tag;
    query(1);
    tags[0] = last_tag;
    bits = random_beat();
    bits[23:18] = 6'd63;
    bits[17:12] = 6'd40;
    bits[11:3] = 9'h1A5;
    bits[2:0] = 3'd0;
    send(OPCODE_OCCUPANCY, bits);
    tags[1] = last_tag;
    query(2, 1);
    wait_quiet();
    expect_status(split_tag, STATUS_INSERTED | FLAG_SPLIT);
    expect_state(tags[0], 1, 1, 4);
    expect_state(tags[1], 1, 1, 2);
    expect_overlap(split_tag, tags[0]);
    expect_overlap(split_tag, tags[1]);
    query_all();

    // deletes down to one rule in table 1, which is merged into table 0
    remove(moving[1]);
    query(1);
    remove(moving[1], 1);
    remove(moving[0]);
    query(1, 2);
    remove(moving[2]);
    merge_tag = last_tag;
    query(1);
    tags[2] = last_tag;
    query(0);
    tags[3] = last_tag;
    wait_quiet();
    expect_status(merge_tag, STATUS_DELETED | FLAG_DISABLED);
    expect_state(tags[2], 0, 0, 0);
    expect_state(tags[3], 1, 1, 3);
    expect_overlap(merge_tag, tags[2]);
    query_all();

    // the merged table is swept again
    while (!model.swept[1] && cycle < scenario_start + 8000) @(negedge clk);
    query(1);
    tags[0] = last_tag;
    wait_quiet();
    expect_state(tags[0], 0, 1, 0);
    wait_cycles(60);
  endtask

  // Rules left in table 0 across a short reset, and tables never enabled
  // since power-up, must report a count of 0. The swept bits are followed
  // until the sweep has passed every table.
  task automatic run_occupancy_reset();
    logic [127:0] rules [3];
    set_watchdog(15000);
    lookup_stream = 1;
    pulse_reset(4);
    for (int i = 0; i < 3; i++)
      rules[i] = rule(ip(10, 14, i, 0), 16 + 4 * i, ip(20, 14, 0, 0), 16, 700 + i, 80, 6, 3'b000, 20 + i);
    query_all();
    for (int i = 0; i < 3; i++) insert(rules[i]);
    query(0);
    wait_quiet();
    expect_state(last_tag, 1, 1, 3);
    wait_cycles(20);

    pulse_reset(4);
    query_all();
    for (int t = 0; t < TABLES; t++) begin
      while (!model.swept[t] && cycle < scenario_start + 14000) @(negedge clk);
      query(t);
      if (t + 1 < TABLES) query(t + 1);
      wait_quiet();
    end
    query_all();
    wait_quiet();
    for (int t = 0; t < TABLES; t++)
      if (!model.swept[t]) fail($sformatf("table %0d was not seen swept after the reset", t));
    wait_cycles(60);
  endtask

  // Table t of the all-tables run opens with a source length of 28 - 4t
  // and takes rules of that length up to the one below the opening of
  // table t - 1. No earlier table is compatible with them, so each rule
  // goes to the table of its band.
  function automatic int band_low(input int table_index);
    return 28 - 4 * table_index;
  endfunction

  function automatic int band_high(input int table_index);
    return table_index == 0 ? 32 : 31 - 4 * table_index;
  endfunction

  // the general rule matches every key that the specific one matches
  function automatic bit covers(input logic [127:0] general, input logic [127:0] specific);
    if (general[23:18] > specific[23:18] || general[17:12] > specific[17:12]) return 0;
    if (((general[127:96] ^ specific[127:96]) & address_mask(general[23:18])) != 32'd0) return 0;
    if (((general[95:64] ^ specific[95:64]) & address_mask(general[17:12])) != 32'd0) return 0;
    return general[63:24] == specific[63:24];
  endfunction

  // Every table holds a full bucket and a rule at the complement address,
  // so both values of every bucket bit are stored in every table. The
  // rule in slot 0 of each full bucket outranks the rule that an earlier
  // table holds for the same key, so a table with a stale maximum priority
  // would be skipped. Destination lengths with bit 3 clear sit in slot 0
  // of table 4. Table 7's full bucket is 0x20, and it is thinned last to
  // one rule, which the merge scan must find there.
  task automatic run_all_tables();
    logic [7:0] pattern [TABLES] = '{8'h5A, 8'hA5, 8'h3C, 8'hC3, 8'h69, 8'h96, 8'h0F, 8'h20};
    int order [SLOTS] = '{2, 0, 3, 1};
    logic [127:0] opening [TABLES];
    logic [127:0] stack [TABLES][SLOTS];
    logic [127:0] early [TABLES];
    logic [127:0] joint [TABLES];
    directory_t mask [TABLES];
    logic [127:0] candidate;
    logic [31:0] keep;
    logic [7:0] bucket;
    bit covered;
    int s;
    int deadline;
    set_watchdog(17000);
    lookup_stream = 1;
    pulse_reset(8);

    // one opening split per table, each waiting for its sweep
    for (int t = 0; t < TABLES; t++) begin
      opening[t] = rule($urandom, band_low(t), $urandom, 0, 4000 + t, 4100 + t, t, 3'b000, 1 + t);
      mask[t] = mask_of(opening[t]);
      opening[t] = in_bucket(opening[t], mask[t], ~pattern[t]);
      insert(opening[t]);
    end

    // Full buckets, slot 0 first in priority. No slot may match every key
    // of a slot behind it, or that slot would never answer a lookup.
    for (int t = 0; t < TABLES; t++)
      for (s = 0; s < SLOTS; s++) begin
        for (int attempt = 0; attempt < 64; attempt++) begin
          candidate = s == 0 ? random_beat() : stack[t][0];
          keep = address_mask(band_low(t));
          candidate[127:96] = (candidate[127:96] & keep) | ($urandom & ~keep);
          candidate[95:64] = $urandom;
          candidate[23:18] = band_low(t) + (s + t) % (band_high(t) - band_low(t) + 1);
          candidate[17:12] = (5 * t + 11 * s + 3) % 33;
          candidate[11:9] = 3'b000;
          candidate[8:0] = s == 0 ? 110 + 20 * t : 20 * t + 60 - 10 * s;
          if (s == 0) candidate = in_bucket(candidate, mask[t], pattern[t]);
          covered = 0;
          for (int above = 0; above < s; above++)
            if (covers(stack[t][above], candidate)) covered = 1;
          if (!covered) break;
        end
        stack[t][s] = candidate;
      end

    // the earlier table's rule for each slot 0 rule's key, in a bucket of its own
    for (int t = 1; t < TABLES; t++) begin
      for (int attempt = 0; attempt < 64; attempt++) begin
        candidate = stack[t][0];
        keep = address_mask(stack[t][0][23:18]);
        candidate[127:96] = (candidate[127:96] & keep) | ($urandom & ~keep);
        candidate[23:18] = band_low(t - 1) + $urandom_range(0, band_high(t - 1) - band_low(t - 1));
        candidate[17:12] = $urandom_range(0, 32);
        candidate[8:0] = 100 + 20 * t;
        bucket = bucket_of(candidate[127:24], mask[t - 1]);
        if (bucket != pattern[t - 1] && bucket != 8'(~pattern[t - 1])) break;
      end
      early[t] = candidate;
      joint[t] = candidate;
      if (stack[t][0][17:12] > candidate[17:12]) joint[t][17:12] = stack[t][0][17:12];
    end

    for (int t = 0; t < TABLES; t++) begin
      foreach (order[i]) insert(stack[t][order[i]]);
      if (t > 0) begin
        insert(early[t]);
        focus.push_back(joint[t]);
        focus_table.push_back(-1);
      end
    end
    wait_quiet();

    // the model holds every rule where the run meant it to be
    for (int t = 0; t < TABLES; t++) begin
      if (model.slot_at(t, 8'(~pattern[t]), 0) !== opening[t])
        fail($sformatf("table %0d: opening rule not in slot 0 of bucket %h", t, ~pattern[t]));
      for (s = 0; s < SLOTS; s++)
        if (model.slot_at(t, pattern[t], s) !== stack[t][s])
          fail($sformatf("table %0d: bucket %h slot %0d does not hold the rule placed for it", t, pattern[t], s));
      if (t > 0 && holder(early[t]) != t - 1)
        fail($sformatf("the rule for key %0d is in table %0d, not %0d", t, holder(early[t]), t - 1));
    end

    // lookups alone, on every rule and every joint key
    refocus();
    for (int t = 1; t < TABLES; t++) begin
      focus.push_back(joint[t]);
      focus_table.push_back(-1);
    end
    wait_cycles(800);

    // table 7 down to its rule in bucket 0x20, then empty
    remove(opening[7]);
    for (s = SLOTS - 1; s > 0; s--) remove(stack[7][s], s % 2);

    // A scan that misses bucket 0x20 never ends, so the merge gets a
    // deadline well short of the report timeout.
    deadline = cycle + 1000;
    while ((config_beats.size() > 0 || reports.size() > 0) && cycle < deadline) @(negedge clk);
    if (config_beats.size() > 0 || reports.size() > 0) fail("the merge of table 7 did not find its rule in bucket 0x20");
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_KEPT);
    expect_scan(last_tag, int'(pattern[7]) + 1);
    wait_cycles(200);
    remove(stack[7][0]);
    wait_quiet();
    expect_status(last_tag, STATUS_DELETED | FLAG_DISABLED);
    wait_cycles(60);
  endtask

  // Tables 0 to 3 open with source lengths of 28, 24, 20 and 8, and table 2
  // with a destination length of 14, so that its hash takes destination bit
  // 18 and its rules set that bit. Slot 2 of two full buckets of table 3
  // holds rules of source length 10 and 14. Each probe key differs from its
  // slot 2 rule in source bit 18 alone, just past the first length and just
  // inside the second, so it must hit the first rule and miss the second.
  // Then the first bucket overflows, and the split moves its rules from
  // table 3 to table 4 past table 0, which must leave them alone.
  task automatic run_prefix_compare();
    int lengths [2] = '{10, 14};
    logic [7:0] buckets [2] = '{8'h3A, 8'hC5};
    logic [127:0] opening [4];
    logic [127:0] held [2][SLOTS - 1];
    logic [127:0] member;
    logic [127:0] probe [2];
    directory_t mask;
    logic [31:0] sources [2];
    logic [127:0] extra;
    set_watchdog(12000);
    lookup_stream = 1;
    pulse_reset(8);

    // opening splits
    opening[0] = rule($urandom, 28, $urandom, 0, 1300, 1301, 6, 3'b000, 10);
    opening[1] = rule($urandom, 24, $urandom, 0, 1300, 1301, 6, 3'b000, 11);
    opening[2] = rule($urandom, 20, $urandom | 32'h0004_0000, 14, 1300, 1301, 6, 3'b000, 12);
    opening[3] = rule($urandom, 8, $urandom, 0, 1300, 1301, 6, 3'b000, 13);
    foreach (opening[t]) begin
      insert(opening[t]);
      wait_quiet();
      expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);
    end

    // table 2 rules with destination bit 18 set and clear
    member = rule($urandom, 22, $urandom | 32'h0004_0000, 15, 1302, 1303, 17, 3'b000, 40);
    insert(member);
    member[82] = 1'b0;
    member[8:0] = 9'd41;
    insert(member);

    // table 3 buckets, slot 2 in priority
    mask = mask_of(opening[3]);
    for (int i = 0; i < 2; i++) begin
      sources[i] = $urandom;
      for (int s = 0; s < SLOTS - 1; s++) begin
        held[i][s] = rule(sources[i] ^ (32'h8000_0000 >> s), s == 2 ? lengths[i] : 12 + 2 * s, $urandom, 4 * i + s,
                          1400 + s, 1500 + i, 0, 3'b000, 200 - 40 * s);
        held[i][s] = in_bucket(held[i][s], mask, buckets[i]);
        insert(held[i][s], s % 2);
      end
      probe[i] = held[i][2];
      probe[i][114] = ~probe[i][114];
      probe[i][23:12] = {6'd32, 6'd32};
    end
    wait_quiet();
    for (int i = 0; i < 2; i++)
      for (int s = 0; s < SLOTS - 1; s++)
        if (model.slot_at(3, buckets[i], s) !== held[i][s])
          fail($sformatf("table 3: bucket %h slot %0d does not hold the rule placed for it", buckets[i], s));

    // lookups on the probes and on every rule
    refocus();
    for (int repeat_count = 0; repeat_count < 4; repeat_count++)
      foreach (probe[i]) begin
        focus.push_back(probe[i]);
        focus_table.push_back(-1);
      end
    wait_cycles(400);

    // split of the first bucket
    for (int s = SLOTS - 1; s <= SLOTS; s++) begin
      extra = rule(sources[0] ^ (32'h8000_0000 >> s), 16, $urandom, 8, 1400 + s, 1500, 0, 3'b000, 200 - 40 * s);
      insert(in_bucket(extra, mask, buckets[0]));
      wait_quiet();
    end
    expect_status(last_tag, STATUS_INSERTED | FLAG_SPLIT);
    for (int s = 0; s < SLOTS - 1; s++)
      if (holder(held[0][s]) != 4) fail($sformatf("rule %0d of bucket %h is in table %0d, not 4", s, buckets[0],
                                                  holder(held[0][s])));

    // Keys equal to the moved rules hash as the rules do in every table.
    refocus();
    for (int s = 0; s < SLOTS - 1; s++) begin
      extra = held[0][s];
      extra[23:12] = {6'd32, 6'd32};
      focus.push_back(extra);
      focus_table.push_back(-1);
    end
    wait_cycles(300);
  endtask

  task automatic run_scenario(input string name);
    scenario_start = cycle + 1;
    check_booking = 1;
    longest_low_run = 0;
    case (name)
      "workload": run_workload();
      "reset_mid": run_reset_mid();
      "reset_min_random": run_reset_min_random();
      "reset_window": run_reset_window();
      "booking_r1": run_booking();
      "overwrite_r2": run_overwrite();
      "version_r3": run_version();
      "merge_r4": run_merge();
      "backpressure_r7": run_backpressure();
      "malformed_r7": run_malformed();
      "split_choice": run_split_choice();
      "reports": run_reports();
      "prefix_lengths": run_prefix_lengths();
      "merge_scan": run_merge_scan();
      "version_wrap": run_version_wrap();
      "occupancy": run_occupancy();
      "occupancy_reset_e1": run_occupancy_reset();
      "all_tables": run_all_tables();
      "prefix_compare": run_prefix_compare();
      default: begin
        $display("BENCH FAIL unknown test %s", name);
        $finish;
      end
    endcase
    drain();
  endtask

  // +test takes one scenario or several separated by commas, each run from
  // its own reset in the order given
  initial begin
    string scenarios [$];
    int first;
    test_name = "workload";
    verbose = $test$plusargs("verbose");
    trace_results = $test$plusargs("trace_results");
    void'($value$plusargs("test=%s", test_name));
    $display("test %s", test_name);
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        scenarios.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    foreach (scenarios[i]) run_scenario(scenarios[i]);
    finish_run();
  end

endmodule
