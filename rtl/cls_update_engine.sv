// Update engine and master table directory
//
// The engine takes configuration beats from the queue one at a time, pairs each header with
// its key and executes one packet at a time as a series of tokens, waiting for the returns of
// insert, delete and read tokens where the next step depends on them. It keeps the directory
// (valid bit, mask, occupancy and sweep state of every table) in step with the partition copies,
// and clears disabled tables with clear tokens while no packet runs.
module cls_update_engine
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // queue head
  input  logic         queue_valid,
  input  logic         head_header,
  input  logic         head_key,
  input  logic [119:0] head_data,
  output logic         queue_pop,

  // token request
  output logic         request_valid,
  output logic [2:0]   request_kind,
  output logic [127:0] request_data,
  output logic [15:0]  request_tag,
  output logic [7:0]   request_status,
  output logic [12:0]  request_loc,
  output logic [2:0]   request_table,
  output logic [7:0]   request_bucket,
  output logic [1:0]   request_slot,
  output logic [2:0]   request_dest,
  input  logic         request_grant,

  // chain returns
  input  logic         return_valid,
  input  logic [2:0]   return_kind,
  input  logic         return_hit,
  input  logic [12:0]  return_loc,
  input  logic [2:0]   return_table,
  input  logic [127:0] return_data
);

  typedef enum logic [4:0] {
    IDLE,
    REPORT,
    INSERT_ISSUE,
    INSERT_WAIT,
    SPLIT_START,
    SPLIT_SWEEP,
    SPLIT_HASH,
    SPLIT_READ,
    SPLIT_COLLECT,
    SPLIT_DIRECTORY,
    SOURCE_READ,
    SOURCE_WAIT,
    DEST_HASH,
    DEST_READ,
    DEST_WAIT,
    MOVE_ISSUE,
    DELETE_ISSUE,
    DELETE_WAIT,
    DISABLE_TABLE,
    SCAN,
    MERGE_SELECT,
    MERGE_NEXT
  } state_t;

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    logic [2:0] result;
    result = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (bits[index]) begin
        result = 3'(index);
      end
    end
    return result;
  endfunction

  state_t state;

  // pending header
  logic        header_pending;
  logic [15:0] header_tag;
  logic [3:0]  header_opcode;
  logic [23:0] header_bits;

  // packet
  logic [15:0]  packet_tag;
  logic         rule_clock;
  logic [127:0] rule;
  logic [3:0]   status_code;
  logic         flag_split;
  logic         flag_disabled;
  logic         flag_merge_failed;
  logic [12:0]  result_loc;
  logic         merging;

  // split and merge
  logic [2:0]   source_table;
  logic         has_source;
  logic [2:0]   dest_table;
  logic [7:0]   source_bucket;
  logic [7:0]   dest_bucket;
  logic [1:0]   slot_index;
  logic [1:0]   moved;
  logic [2:0]   reads_returned;
  logic [5:0]   set_src_len;
  logic [5:0]   set_dst_len;
  logic [2:0]   set_wild;
  logic [8:0]   set_priority;
  logic [7:0]   candidates;
  logic [7:0]   scan_bucket;
  logic         move_clock;
  logic [127:0] move_rule;

  // directory
  logic [7:0]   table_valid;
  logic [7:0]   table_swept;
  mask_t        table_mask [8];
  logic [10:0]  occupancy [8];

  // background sweep
  logic [2:0]   sweep_table;
  logic [7:0]   sweep_bucket;

  logic [15:0]  head_tag;
  logic         header_matches;
  logic         lengths_legal;
  logic         return_read;
  logic         return_empty;
  logic [2:0]   return_loc_table;
  logic [10:0]  return_occupancy;
  logic [127:0] compatible_rule;
  logic [7:0]   table_compatible;
  logic [2:0]   lowest_disabled;
  logic [7:0]   unswept;
  logic [2:0]   sweep_next_table;
  logic [7:0]   sweep_next_bucket;
  logic         sweep_request;
  logic         sweep_grant;
  logic [103:0] hash_key;
  mask_t        hash_mask;
  logic         hash_move_rule;
  logic [7:0]   hash_bucket;
  mask_t        set_mask;
  logic [24:0]  directory_word;
  logic [2:0]   next_candidate;
  logic [7:0]   occupancy_up;
  logic [7:0]   occupancy_down;
  logic [7:0]   occupancy_clear;

  // queue head
  assign head_tag = head_data[119:104];
  assign header_matches = header_pending && (head_tag == header_tag);
  assign lengths_legal = (header_bits[SRC_LEN_LSB +: LEN_BITS] <= 6'd32) && (header_bits[DST_LEN_LSB +: LEN_BITS] <= 6'd32);
  assign queue_pop = (state == IDLE) && queue_valid;

  // returns
  assign return_read = return_valid && (return_kind == KIND_READ);
  assign return_empty = slot_empty(return_data);
  assign return_loc_table = return_loc[12:10];
  assign return_occupancy = occupancy[return_loc_table];

  // directory lookups
  assign compatible_rule = (state == MERGE_SELECT) ? move_rule : rule;
  for (genvar index = 0; index < TABLES; index++) begin : g_compatible
    assign table_compatible[index] = table_valid[index] && compatible(compatible_rule, table_mask[index]);
  end
  assign lowest_disabled = lowest_index(~table_valid);
  assign next_candidate = lowest_index(candidates);

  // bucket hash, for the split source or for a move destination
  // The mask and the choice of rule are registered in the cycle before each hash state, which
  // keeps the directory read off the path through the hash.
  always_ff @(posedge clk) begin
    if (state == SPLIT_SWEEP) begin
      hash_mask <= table_mask[source_table];
    end else if (state == MERGE_NEXT) begin
      hash_mask <= table_mask[next_candidate];
    end else begin
      hash_mask <= table_mask[dest_table];
    end
    hash_move_rule <= (state != SPLIT_SWEEP);
  end

  assign hash_key = hash_move_rule ? move_rule[127:24] : rule[127:24];
  assign hash_bucket = rule_bucket(hash_key, hash_mask);

  // split target entry
  assign set_mask = '{src_len: set_src_len, dst_len: set_dst_len, exact_src_port: !set_wild[2], exact_dst_port: !set_wild[1], exact_proto: !set_wild[0]};
  assign directory_word = {set_priority, ~set_wild, set_dst_len, set_src_len, 1'b1};

  // background sweep
  assign unswept = ~table_valid & ~table_swept;
  assign sweep_next_table = lowest_index(unswept);
  assign sweep_next_bucket = (sweep_next_table == sweep_table) ? sweep_bucket : 8'd0;
  assign sweep_request = ((state == IDLE) && !queue_valid && (unswept != 8'd0)) || ((state == SPLIT_SWEEP) && !table_swept[dest_table]);
  assign sweep_grant = sweep_request && request_grant;

  // token request
  always_comb begin
    request_valid = 1'b0;
    request_kind = KIND_REPORT;
    request_data = rule;
    request_tag = packet_tag;
    request_status = {4'd0, status_code};
    request_status[FLAG_SPLIT] = flag_split;
    request_status[FLAG_DISABLED] = flag_disabled;
    request_status[FLAG_MERGE_FAILED] = flag_merge_failed;
    request_loc = result_loc;
    request_table = source_table;
    request_bucket = source_bucket;
    request_slot = slot_index;
    request_dest = dest_table;
    case (state)
      REPORT: begin
        request_valid = 1'b1;
      end
      INSERT_ISSUE: begin
        request_valid = 1'b1;
        request_kind = KIND_INSERT;
      end
      DELETE_ISSUE: begin
        request_valid = 1'b1;
        request_kind = KIND_DELETE;
      end
      SPLIT_READ: begin
        request_valid = 1'b1;
        request_kind = KIND_READ;
      end
      SPLIT_DIRECTORY: begin
        request_valid = 1'b1;
        request_kind = KIND_DIRECTORY;
        request_data = {103'd0, directory_word};
        request_table = dest_table;
      end
      SOURCE_READ: begin
        request_valid = 1'b1;
        request_kind = KIND_READ;
        request_slot = slot_index - moved;
      end
      DEST_READ: begin
        request_valid = 1'b1;
        request_kind = KIND_READ;
        request_table = dest_table;
        request_bucket = dest_bucket;
        request_slot = 2'd3;
      end
      MOVE_ISSUE: begin
        request_valid = 1'b1;
        request_kind = KIND_MOVE;
        request_data = move_rule;
      end
      DISABLE_TABLE: begin
        request_valid = 1'b1;
        request_kind = KIND_DIRECTORY;
        request_data = 128'd0;
      end
      SCAN: begin
        request_valid = 1'b1;
        request_kind = KIND_READ;
        request_bucket = scan_bucket;
        request_slot = 2'd0;
      end
      default: begin
      end
    endcase
    if (sweep_request) begin
      request_valid = 1'b1;
      request_kind = KIND_CLEAR;
      request_table = sweep_next_table;
      request_bucket = sweep_next_bucket;
    end
  end

  // packet state machine
  // Data registers are assigned in the case below and only the control state is reset,
  // by the last statement of the block.
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        flag_split <= 1'b0;
        flag_disabled <= 1'b0;
        flag_merge_failed <= 1'b0;
        result_loc <= 13'd0;
        if (queue_valid) begin
          packet_tag <= (header_pending && (head_header || head_key)) ? header_tag : head_tag;
          if (head_header) begin
            header_pending <= 1'b1;
            header_opcode <= head_data[119:116];
            header_tag <= head_data[115:100];
            header_bits <= head_data[99:76];
            if (header_pending) begin
              status_code <= STATUS_MALFORMED;
              state <= REPORT;
            end
          end else if (head_key && header_matches) begin
            header_pending <= 1'b0;
            if ((header_opcode == OP_INSERT) && lengths_legal) begin
              state <= INSERT_ISSUE;
            end else if ((header_opcode == OP_DELETE) && lengths_legal) begin
              state <= DELETE_ISSUE;
            end else if (header_opcode == OP_SYNC) begin
              status_code <= STATUS_SYNC;
              state <= REPORT;
            end else begin
              status_code <= STATUS_MALFORMED;
              state <= REPORT;
            end
          end else begin
            if (head_key) begin
              header_pending <= 1'b0;
            end
            status_code <= STATUS_MALFORMED;
            state <= REPORT;
          end
        end
      end

      REPORT: begin
        if (request_grant) begin
          state <= IDLE;
        end
      end

      // insert
      INSERT_ISSUE: begin
        if (request_grant) begin
          state <= INSERT_WAIT;
        end
      end

      INSERT_WAIT: begin
        if (return_valid && (return_kind == KIND_INSERT)) begin
          if (return_hit) begin
            result_loc <= return_loc;
            status_code <= STATUS_INSERTED;
            state <= REPORT;
          end else if (flag_split) begin
            status_code <= STATUS_NO_ROOM;
            state <= REPORT;
          end else begin
            state <= SPLIT_START;
          end
        end
      end

      // split
      SPLIT_START: begin
        merging <= 1'b0;
        dest_table <= lowest_disabled;
        source_table <= lowest_index(table_compatible);
        has_source <= (table_compatible != 8'd0);
        set_src_len <= rule[SRC_LEN_LSB +: LEN_BITS];
        set_dst_len <= rule[DST_LEN_LSB +: LEN_BITS];
        set_wild <= rule[WILD_SRC_PORT:WILD_PROTO];
        set_priority <= rule[PRIO_BITS-1:0];
        if (table_valid == 8'hff) begin
          status_code <= STATUS_NO_ROOM;
          state <= REPORT;
        end else begin
          state <= SPLIT_SWEEP;
        end
      end

      SPLIT_SWEEP: begin
        if (table_swept[dest_table]) begin
          state <= has_source ? SPLIT_HASH : SPLIT_DIRECTORY;
        end
      end

      SPLIT_HASH: begin
        source_bucket <= hash_bucket;
        slot_index <= 2'd0;
        reads_returned <= 3'd0;
        state <= SPLIT_READ;
      end

      SPLIT_READ: begin
        if (request_grant) begin
          slot_index <= slot_index + 2'd1;
          if (slot_index == 2'd3) begin
            state <= SPLIT_COLLECT;
          end
        end
      end

      SPLIT_COLLECT: begin
        if (reads_returned == 3'd4) begin
          state <= SPLIT_DIRECTORY;
        end
      end

      SPLIT_DIRECTORY: begin
        if (request_grant) begin
          table_valid[dest_table] <= 1'b1;
          table_mask[dest_table] <= set_mask;
          flag_split <= 1'b1;
          slot_index <= 2'd0;
          moved <= 2'd0;
          state <= has_source ? SOURCE_READ : INSERT_ISSUE;
        end
      end

      // moves, for a split or a merge
      SOURCE_READ: begin
        if (request_grant) begin
          state <= SOURCE_WAIT;
        end
      end

      SOURCE_WAIT: begin
        if (return_read && (return_table == source_table)) begin
          state <= DEST_HASH;
        end
      end

      DEST_HASH: begin
        dest_bucket <= hash_bucket;
        state <= DEST_READ;
      end

      DEST_READ: begin
        if (request_grant) begin
          state <= DEST_WAIT;
        end
      end

      DEST_WAIT: begin
        if (return_read && (return_table == dest_table)) begin
          if (return_empty) begin
            state <= MOVE_ISSUE;
          end else if (merging) begin
            state <= MERGE_NEXT;
          end else begin
            slot_index <= slot_index + 2'd1;
            state <= (slot_index == 2'd3) ? INSERT_ISSUE : SOURCE_READ;
          end
        end
      end

      MOVE_ISSUE: begin
        if (request_grant) begin
          if (merging) begin
            state <= DISABLE_TABLE;
          end else begin
            moved <= moved + 2'd1;
            slot_index <= slot_index + 2'd1;
            state <= (slot_index == 2'd3) ? INSERT_ISSUE : SOURCE_READ;
          end
        end
      end

      // delete
      DELETE_ISSUE: begin
        if (request_grant) begin
          state <= DELETE_WAIT;
        end
      end

      DELETE_WAIT: begin
        if (return_valid && (return_kind == KIND_DELETE)) begin
          merging <= 1'b1;
          source_table <= return_loc_table;
          scan_bucket <= 8'd0;
          if (!return_hit) begin
            status_code <= STATUS_NOT_FOUND;
            state <= REPORT;
          end else begin
            result_loc <= return_loc;
            status_code <= STATUS_DELETED;
            if (return_occupancy == 11'd1) begin
              state <= DISABLE_TABLE;
            end else if (return_occupancy == 11'd2) begin
              state <= SCAN;
            end else begin
              state <= REPORT;
            end
          end
        end
      end

      DISABLE_TABLE: begin
        if (request_grant) begin
          table_valid[source_table] <= 1'b0;
          table_swept[source_table] <= 1'b0;
          flag_disabled <= 1'b1;
          state <= REPORT;
        end
      end

      // merge
      // The scan books a read of slot 0 at every slot it may take and keeps the first
      // occupied one that returns. Reads still in flight behind it return to other states,
      // which match on another table and ignore them.
      SCAN: begin
        if (request_grant) begin
          scan_bucket <= scan_bucket + 8'd1;
        end
        if (return_read && (return_table == source_table) && !return_empty) begin
          state <= MERGE_SELECT;
        end
      end

      MERGE_SELECT: begin
        candidates <= table_compatible & ~(8'd1 << source_table);
        state <= MERGE_NEXT;
      end

      MERGE_NEXT: begin
        if (candidates == 8'd0) begin
          flag_merge_failed <= 1'b1;
          state <= REPORT;
        end else begin
          dest_table <= next_candidate;
          candidates <= candidates & ~(8'd1 << next_candidate);
          state <= DEST_HASH;
        end
      end
      default: begin
        state <= IDLE;
      end
    endcase

    // source rules for the split's target mask
    if (((state == SPLIT_READ) || (state == SPLIT_COLLECT)) && return_read && (return_table == source_table)) begin
      reads_returned <= reads_returned + 3'd1;
      if (!return_empty) begin
        if (return_data[SRC_LEN_LSB +: LEN_BITS] < set_src_len) begin
          set_src_len <= return_data[SRC_LEN_LSB +: LEN_BITS];
        end
        if (return_data[DST_LEN_LSB +: LEN_BITS] < set_dst_len) begin
          set_dst_len <= return_data[DST_LEN_LSB +: LEN_BITS];
        end
        set_wild <= set_wild | return_data[WILD_SRC_PORT:WILD_PROTO];
        if (return_data[PRIO_BITS-1:0] > set_priority) begin
          set_priority <= return_data[PRIO_BITS-1:0];
        end
      end
    end

    // sweep progress
    if (sweep_grant) begin
      sweep_table <= sweep_next_table;
      if (sweep_next_bucket == 8'd255) begin
        table_swept[sweep_next_table] <= 1'b1;
        sweep_bucket <= 8'd0;
      end else begin
        sweep_bucket <= sweep_next_bucket + 8'd1;
      end
    end

    if (!reset_n) begin
      state <= IDLE;
      header_pending <= 1'b0;
      table_valid <= 8'd0;
      table_swept <= 8'd0;
      sweep_table <= 3'd0;
      sweep_bucket <= 8'd0;
    end
  end

  // occupancy
  // Count changes are registered and applied one cycle late, to keep the adders off the
  // return and grant paths. No count is read within a cycle of its change.
  for (genvar index = 0; index < TABLES; index++) begin : g_occupancy
    always_ff @(posedge clk) begin
      occupancy_clear[index] <= (state == SPLIT_DIRECTORY) && request_grant && (dest_table == index);
      occupancy_up[index] <= ((state == INSERT_WAIT) && return_valid && (return_kind == KIND_INSERT) && return_hit && (return_loc_table == index))
                             || ((state == MOVE_ISSUE) && request_grant && (dest_table == index));
      occupancy_down[index] <= ((state == DELETE_WAIT) && return_valid && (return_kind == KIND_DELETE) && return_hit && (return_loc_table == index))
                               || ((state == MOVE_ISSUE) && request_grant && (source_table == index));
    end

    always_ff @(posedge clk) begin
      if (occupancy_clear[index]) begin
        occupancy[index] <= 11'd0;
      end else if (occupancy_up[index]) begin
        occupancy[index] <= occupancy[index] + 11'd1;
      end else if (occupancy_down[index]) begin
        occupancy[index] <= occupancy[index] - 11'd1;
      end
    end
  end

  // packet rule and move rule
  cls_clock_gate u_rule_gate (
    .clk       (clk),
    .enable    (queue_pop && head_key),
    .scan_en   (scan_en),
    .gated_clk (rule_clock)
  );

  always_ff @(posedge rule_clock) begin
    rule <= {head_data[KEY_BITS-1:0], header_bits};
  end

  cls_clock_gate u_move_gate (
    .clk       (clk),
    .enable    (((state == SOURCE_WAIT) || (state == SCAN)) && return_read && (return_table == source_table)),
    .scan_en   (scan_en),
    .gated_clk (move_clock)
  );

  always_ff @(posedge move_clock) begin
    move_rule <= return_data;
  end

endmodule
