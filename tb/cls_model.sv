// Reference model of the rule set, the update engine and the configuration decoder
package cls_model;

  localparam int TABLES = 8;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 4;
  localparam int VERSIONS = 512;

  localparam logic [7:0] TYPE_LOOKUP = 8'hA1;
  localparam logic [7:0] TYPE_HEADER = 8'hC2;
  localparam logic [7:0] TYPE_KEY = 8'hC5;

  localparam logic [3:0] OPCODE_INSERT = 4'd1;
  localparam logic [3:0] OPCODE_DELETE = 4'd2;
  localparam logic [3:0] OPCODE_SYNC = 4'd3;
  localparam logic [3:0] OPCODE_OCCUPANCY = 4'd4;

  localparam logic [7:0] STATUS_INSERTED = 8'd1;
  localparam logic [7:0] STATUS_DELETED = 8'd2;
  localparam logic [7:0] STATUS_NOT_FOUND = 8'd3;
  localparam logic [7:0] STATUS_NO_ROOM = 8'd4;
  localparam logic [7:0] STATUS_MALFORMED = 8'd5;
  localparam logic [7:0] STATUS_SYNC = 8'd6;
  localparam logic [7:0] STATUS_OCCUPANCY = 8'd7;
  localparam logic [7:0] FLAG_SPLIT = 8'h10;
  localparam logic [7:0] FLAG_DISABLED = 8'h20;
  localparam logic [7:0] FLAG_KEPT = 8'h40;

  localparam logic [127:0] EMPTY_SLOT = {104'd0, 6'd63, 6'd63, 12'd0};
  localparam logic [511:0] EMPTY_BUCKET = {SLOTS{EMPTY_SLOT}};

  typedef struct packed {
    logic enabled;
    logic [5:0] src_len;
    logic [5:0] dst_len;
    logic exact_src_port;
    logic exact_dst_port;
    logic exact_proto;
    logic [8:0] max_priority;
  } directory_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [7:0] status;
    logic [12:0] location;
    int version;
    int steps;
    int scan_reads;
  } report_t;

  typedef struct packed {
    logic hit;
    logic [8:0] priority_value;
    logic [12:0] location;
  } answer_t;

  typedef struct packed {
    int version;
    int index;
    logic [511:0] old_value;
  } bucket_change_t;

  typedef struct packed {
    int version;
    int table_index;
    directory_t old_value;
  } directory_change_t;

  // rule fields
  function automatic logic [5:0] src_len_of(input logic [127:0] rule);
    return rule[23:18];
  endfunction

  function automatic logic [5:0] dst_len_of(input logic [127:0] rule);
    return rule[17:12];
  endfunction

  function automatic logic [8:0] priority_of(input logic [127:0] rule);
    return rule[8:0];
  endfunction

  function automatic bit is_empty(input logic [127:0] slot);
    return slot[23:18] > 6'd32;
  endfunction

  function automatic logic [31:0] address_mask(input logic [5:0] length);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) result[31 - i] = (i < int'(length));
    return result;
  endfunction

  function automatic logic [127:0] make_rule(input logic [31:0] src, input logic [5:0] src_len,
                                             input logic [31:0] dst, input logic [5:0] dst_len,
                                             input logic [15:0] src_port, input logic [15:0] dst_port,
                                             input logic [7:0] proto, input logic [2:0] wildcards,
                                             input logic [8:0] priority_value);
    return {src, dst, src_port, dst_port, proto, src_len, dst_len, wildcards, priority_value};
  endfunction

  // mask and hash
  function automatic logic [103:0] masked_key(input logic [103:0] key, input directory_t mask);
    logic [103:0] result;
    result[103:72] = key[103:72] & address_mask(mask.src_len);
    result[71:40] = key[71:40] & address_mask(mask.dst_len);
    result[39:24] = mask.exact_src_port ? key[39:24] : 16'd0;
    result[23:8] = mask.exact_dst_port ? key[23:8] : 16'd0;
    result[7:0] = mask.exact_proto ? key[7:0] : 8'd0;
    return result;
  endfunction

  function automatic logic [7:0] hash(input logic [103:0] key);
    logic [7:0] result;
    logic [7:0] byte_value;
    logic [15:0] doubled;
    result = 8'd0;
    for (int i = 0; i < 13; i++) begin
      byte_value = key[8*i +: 8];
      doubled = {byte_value, byte_value} << (i % 8);
      result = result ^ doubled[15:8];
    end
    return result;
  endfunction

  function automatic logic [7:0] bucket_of(input logic [103:0] key, input directory_t mask);
    return hash(masked_key(key, mask));
  endfunction

  function automatic bit compatible(input logic [127:0] rule, input directory_t mask);
    if (rule[23:18] < mask.src_len) return 0;
    if (rule[17:12] < mask.dst_len) return 0;
    if (mask.exact_src_port && rule[11]) return 0;
    if (mask.exact_dst_port && rule[10]) return 0;
    if (mask.exact_proto && rule[9]) return 0;
    return 1;
  endfunction

  function automatic bit rule_matches(input logic [127:0] slot, input logic [103:0] key);
    if (is_empty(slot)) return 0;
    if (((slot[127:96] ^ key[103:72]) & address_mask(slot[23:18])) != 32'd0) return 0;
    if (((slot[95:64] ^ key[71:40]) & address_mask(slot[17:12])) != 32'd0) return 0;
    if (!slot[11] && slot[63:48] != key[39:24]) return 0;
    if (!slot[10] && slot[47:32] != key[23:8]) return 0;
    if (!slot[9] && slot[31:24] != key[7:0]) return 0;
    return 1;
  endfunction

  function automatic logic [12:0] location(input int table_index, input int bucket, input int slot);
    return {table_index[2:0], bucket[7:0], slot[1:0]};
  endfunction

  class cls_reference;

    directory_t directory [TABLES];
    bit swept [TABLES];
    logic [511:0] buckets [TABLES * BUCKETS];
    int version;

    bucket_change_t bucket_log [$];
    directory_change_t directory_log [$];

    bit header_pending;
    logic [127:0] pending_header;

    function new();
      reset();
    endfunction

    // Reset clears the directory and the version. Bucket contents are left
    // alone, because a table is only read after the sweep that enables it.
    function void reset();
      for (int t = 0; t < TABLES; t++) directory[t] = '0;
      for (int t = 0; t < TABLES; t++) swept[t] = 0;
      for (int i = 0; i < TABLES * BUCKETS; i++) buckets[i] = EMPTY_BUCKET;
      version = 0;
      bucket_log.delete();
      directory_log.delete();
      header_pending = 0;
      pending_header = '0;
    endfunction

    function logic [8:0] wrapped_version();
      return version[8:0];
    endfunction

    // state changes, logged so that older versions can be rebuilt
    function void step();
      version++;
      while (bucket_log.size() > 0 && bucket_log[0].version < version - VERSIONS) void'(bucket_log.pop_front());
      while (directory_log.size() > 0 && directory_log[0].version < version - VERSIONS) void'(directory_log.pop_front());
    endfunction

    function void write_bucket(input int table_index, input int bucket, input logic [511:0] value);
      bucket_change_t change;
      int index;
      index = table_index * BUCKETS + bucket;
      if (buckets[index] === value) return;
      change.version = version;
      change.index = index;
      change.old_value = buckets[index];
      bucket_log.push_back(change);
      buckets[index] = value;
    endfunction

    function void write_directory(input int table_index, input directory_t value);
      directory_change_t change;
      change.version = version;
      change.table_index = table_index;
      change.old_value = directory[table_index];
      directory_log.push_back(change);
      directory[table_index] = value;
    endfunction

    function logic [127:0] slot_at(input int table_index, input int bucket, input int slot);
      return buckets[table_index * BUCKETS + bucket][128*slot +: 128];
    endfunction

    function int occupancy(input int table_index);
      int count;
      count = 0;
      for (int b = 0; b < BUCKETS; b++)
        for (int s = 0; s < SLOTS; s++)
          if (!is_empty(slot_at(table_index, b, s))) count++;
      return count;
    endfunction

    // the table that the background sweep clears next, or -1
    function int sweep_target();
      for (int t = 0; t < TABLES; t++)
        if (!directory[t].enabled && !swept[t]) return t;
      return -1;
    endfunction

    function int lowest_disabled();
      for (int t = 0; t < TABLES; t++)
        if (!directory[t].enabled) return t;
      return -1;
    endfunction

    function int enabled_tables();
      int count;
      count = 0;
      for (int t = 0; t < TABLES; t++)
        if (directory[t].enabled) count++;
      return count;
    endfunction

    function logic [7:0] rule_bucket(input logic [127:0] rule, input int table_index);
      return bucket_of(rule[127:24], directory[table_index]);
    endfunction

    // sorted placement, equal priorities keep insertion order
    function logic [511:0] placed(input logic [511:0] value, input logic [127:0] rule, output int slot);
      logic [511:0] result;
      int position;
      position = SLOTS;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (is_empty(value[128*s +: 128]) || priority_of(value[128*s +: 128]) < priority_of(rule)) position = s;
      result = value;
      for (int s = SLOTS - 1; s > position; s--) result[128*s +: 128] = value[128*(s-1) +: 128];
      result[128*position +: 128] = rule;
      slot = position;
      return result;
    endfunction

    function logic [511:0] removed(input logic [511:0] value, input int slot);
      logic [511:0] result;
      result = value;
      for (int s = slot; s < SLOTS - 1; s++) result[128*s +: 128] = value[128*(s+1) +: 128];
      result[128*(SLOTS-1) +: 128] = EMPTY_SLOT;
      return result;
    endfunction

    function bit last_slot_empty(input int table_index, input int bucket);
      return is_empty(slot_at(table_index, bucket, SLOTS - 1));
    endfunction

    function int find_slot(input int table_index, input int bucket, input logic [127:0] rule);
      for (int s = 0; s < SLOTS; s++)
        if (slot_at(table_index, bucket, s) === rule) return s;
      return -1;
    endfunction

    // one insert token
    function bit insert_token(input logic [127:0] rule, output logic [12:0] where);
      int b;
      int s;
      directory_t entry;
      step();
      where = '0;
      for (int t = 0; t < TABLES; t++) begin
        if (directory[t].enabled && compatible(rule, directory[t])) begin
          b = rule_bucket(rule, t);
          if (last_slot_empty(t, b)) begin
            write_bucket(t, b, placed(buckets[t * BUCKETS + b], rule, s));
            if (directory[t].max_priority < priority_of(rule)) begin
              entry = directory[t];
              entry.max_priority = priority_of(rule);
              write_directory(t, entry);
            end
            where = location(t, b, s);
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // one move token: out of one table, sorted into another
    function void move_token(input logic [127:0] rule, input int from_table, input int to_table);
      int from_bucket;
      int to_bucket;
      int s;
      int unused_slot;
      directory_t entry;
      step();
      from_bucket = rule_bucket(rule, from_table);
      to_bucket = rule_bucket(rule, to_table);
      s = find_slot(from_table, from_bucket, rule);
      if (s >= 0) write_bucket(from_table, from_bucket, removed(buckets[from_table * BUCKETS + from_bucket], s));
      write_bucket(to_table, to_bucket, placed(buckets[to_table * BUCKETS + to_bucket], rule, unused_slot));
      if (directory[to_table].max_priority < priority_of(rule)) begin
        entry = directory[to_table];
        entry.max_priority = priority_of(rule);
        write_directory(to_table, entry);
      end
    endfunction

    // An enabled table starts empty, since the split waits for its sweep.
    // A disabled one is swept again.
    function void directory_token(input int table_index, input directory_t value);
      step();
      if (value.enabled && !directory[table_index].enabled)
        for (int b = 0; b < BUCKETS; b++) write_bucket(table_index, b, EMPTY_BUCKET);
      write_directory(table_index, value);
      swept[table_index] = value.enabled;
    endfunction

    // enable, swept and rule count of one table
    function logic [12:0] table_state(input int table_index);
      logic [10:0] count;
      count = directory[table_index].enabled ? 11'(occupancy(table_index)) : 11'd0;
      return {directory[table_index].enabled, swept[table_index], count};
    endfunction

    function report_t insert(input logic [15:0] tag, input logic [127:0] rule);
      report_t report;
      logic [12:0] where;
      logic [127:0] set [$];
      int target;
      int source;
      int source_bucket;
      int target_bucket;
      directory_t mask;
      report = '0;
      report.tag = tag;
      if (insert_token(rule, where)) begin
        report.status = STATUS_INSERTED;
        report.location = where;
        return report;
      end

      // split
      target = lowest_disabled();
      if (target < 0) begin
        report.status = STATUS_NO_ROOM;
        return report;
      end
      source = -1;
      for (int t = 0; t < TABLES && source < 0; t++)
        if (directory[t].enabled && compatible(rule, directory[t])) source = t;
      set.push_back(rule);
      if (source >= 0) begin
        source_bucket = rule_bucket(rule, source);
        for (int s = 0; s < SLOTS; s++) set.push_back(slot_at(source, source_bucket, s));
      end
      mask = '0;
      mask.enabled = 1;
      mask.src_len = 6'd63;
      mask.dst_len = 6'd63;
      mask.exact_src_port = 1;
      mask.exact_dst_port = 1;
      mask.exact_proto = 1;
      foreach (set[i]) begin
        if (src_len_of(set[i]) < mask.src_len) mask.src_len = src_len_of(set[i]);
        if (dst_len_of(set[i]) < mask.dst_len) mask.dst_len = dst_len_of(set[i]);
        if (set[i][11]) mask.exact_src_port = 0;
        if (set[i][10]) mask.exact_dst_port = 0;
        if (set[i][9]) mask.exact_proto = 0;
        if (priority_of(set[i]) > mask.max_priority) mask.max_priority = priority_of(set[i]);
      end
      directory_token(target, mask);

      // The target was swept empty and at most three rules moved in before
      // this one, so its last slot is free and no rule stays behind.
      for (int i = 1; i < set.size(); i++) begin
        target_bucket = rule_bucket(set[i], target);
        assert (last_slot_empty(target, target_bucket))
          else $error("split of %h: source rule %0d finds target table %0d bucket %0d full", tag, i, target,
                      target_bucket);
        if (last_slot_empty(target, target_bucket)) move_token(set[i], source, target);
      end
      report.status = insert_token(rule, where) ? STATUS_INSERTED : STATUS_NO_ROOM;
      report.status |= FLAG_SPLIT;
      report.location = where;
      return report;
    endfunction

    function report_t delete_rule(input logic [15:0] tag, input logic [127:0] rule);
      report_t report;
      int found_table;
      int b;
      int s;
      int count;
      logic [127:0] last_rule;
      bit moved;
      directory_t entry;
      report = '0;
      report.tag = tag;
      step();
      found_table = -1;
      for (int t = 0; t < TABLES && found_table < 0; t++) begin
        if (directory[t].enabled && compatible(rule, directory[t])) begin
          b = rule_bucket(rule, t);
          s = find_slot(t, b, rule);
          if (s >= 0) found_table = t;
        end
      end
      if (found_table < 0) begin
        report.status = STATUS_NOT_FOUND;
        return report;
      end
      write_bucket(found_table, b, removed(buckets[found_table * BUCKETS + b], s));
      report.status = STATUS_DELETED;
      report.location = location(found_table, b, s);

      count = occupancy(found_table);
      entry = directory[found_table];
      entry.enabled = 0;
      if (count == 0) begin
        directory_token(found_table, entry);
        report.status |= FLAG_DISABLED;
      end else if (count == 1) begin
        last_rule = '0;
        for (int bucket = 0; bucket < BUCKETS; bucket++)
          if (!is_empty(slot_at(found_table, bucket, 0))) begin
            last_rule = slot_at(found_table, bucket, 0);
            report.scan_reads = bucket + 1;
          end
        moved = 0;
        for (int t = 0; t < TABLES && !moved; t++) begin
          if (t != found_table && directory[t].enabled && compatible(last_rule, directory[t])) begin
            if (last_slot_empty(t, rule_bucket(last_rule, t))) begin
              move_token(last_rule, found_table, t);
              directory_token(found_table, entry);
              moved = 1;
            end
          end
        end
        report.status |= moved ? FLAG_DISABLED : FLAG_KEPT;
      end
      return report;
    endfunction

    function report_t execute(input logic [3:0] opcode, input logic [15:0] tag, input logic [127:0] rule);
      report_t report;
      bit lengths_bad;
      int start_version;
      start_version = version;
      lengths_bad = (src_len_of(rule) > 6'd32) || (dst_len_of(rule) > 6'd32);
      report = '0;
      report.tag = tag;
      if (opcode == OPCODE_OCCUPANCY) begin
        report.status = STATUS_OCCUPANCY;
        report.location = table_state(rule[2:0]);
      end else if (opcode == OPCODE_INSERT && !lengths_bad) report = insert(tag, rule);
      else if (opcode == OPCODE_DELETE && !lengths_bad) report = delete_rule(tag, rule);
      else if (opcode == OPCODE_SYNC) report.status = STATUS_SYNC;
      else report.status = STATUS_MALFORMED;
      report.version = version;
      report.steps = version - start_version;
      return report;
    endfunction

    function report_t malformed(input logic [15:0] tag);
      report_t report;
      report = '0;
      report.tag = tag;
      report.status = STATUS_MALFORMED;
      report.version = version;
      return report;
    endfunction

    // Takes one configuration beat (any type but lookup) and returns 1 when
    // it completes a packet or a malformed item, whose report is then given.
    function bit take_beat(input logic [127:0] beat, output report_t report);
      logic [127:0] header;
      report = '0;
      case (beat[127:120])
        TYPE_HEADER: begin
          header = pending_header;
          pending_header = beat;
          if (header_pending) begin
            report = malformed(header[115:100]);
            return 1;
          end
          header_pending = 1;
          return 0;
        end
        TYPE_KEY: begin
          if (!header_pending) begin
            report = malformed(beat[119:104]);
            return 1;
          end
          header_pending = 0;
          if (beat[119:104] != pending_header[115:100]) begin
            report = malformed(pending_header[115:100]);
            return 1;
          end
          report = execute(pending_header[119:116], pending_header[115:100], {beat[103:0], pending_header[99:76]});
          return 1;
        end
        default: begin
          report = malformed(beat[119:104]);
          return 1;
        end
      endcase
    endfunction

    // The rule set at an older version is rebuilt from the change logs.
    function answer_t lookup(input logic [103:0] key, input int at_version);
      answer_t answer;
      directory_t entries [TABLES];
      logic [511:0] value;
      logic [127:0] slot;
      int b;
      int index;
      answer = '0;
      for (int t = 0; t < TABLES; t++) entries[t] = directory[t];
      for (int i = directory_log.size() - 1; i >= 0 && directory_log[i].version > at_version; i--)
        entries[directory_log[i].table_index] = directory_log[i].old_value;
      for (int t = 0; t < TABLES; t++) begin
        if (entries[t].enabled) begin
          b = bucket_of(key, entries[t]);
          index = t * BUCKETS + b;
          value = buckets[index];
          for (int i = bucket_log.size() - 1; i >= 0 && bucket_log[i].version > at_version; i--)
            if (bucket_log[i].index == index) value = bucket_log[i].old_value;
          for (int s = 0; s < SLOTS; s++) begin
            slot = value[128*s +: 128];
            if (rule_matches(slot, key) && (!answer.hit || priority_of(slot) > answer.priority_value)) begin
              answer.hit = 1;
              answer.priority_value = priority_of(slot);
              answer.location = location(t, b, s);
            end
          end
        end
      end
      return answer;
    endfunction

  endclass

endpackage
