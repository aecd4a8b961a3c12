// One table of the classifier chain, with its own directory entry and bucket memory. P1
// registers the word, P2 hashes the masked key and drives the macros, P3 registers the bucket
// beside the macros, P4 compares the four slots, and P5 merges the first match into the best.
// A rule token forms its new bucket in P4 and writes it in its own P5 cycle, when the three
// launch slots behind it are empty.
module cls_partition
  import cls_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [TABLE_BITS-1:0]   table_id,

  input  logic                    up_valid,
  input  logic [2:0]              up_kind,
  input  logic [RULE_BITS-1:0]    up_data,
  input  logic [TAG_BITS-1:0]     up_tag,
  input  logic [VERSION_BITS-1:0] up_version,
  input  logic                    up_hit,
  input  logic [PRIO_BITS-1:0]    up_prio,
  input  logic [LOC_BITS-1:0]     up_loc,
  input  logic [TABLE_BITS-1:0]   up_table,
  input  logic [BUCKET_BITS-1:0]  up_bucket,
  input  logic [SLOT_BITS-1:0]    up_slot,
  input  logic [TABLE_BITS-1:0]   up_dest,

  output logic                    dn_valid,
  output logic [2:0]              dn_kind,
  output logic [RULE_BITS-1:0]    dn_data,
  output logic [TAG_BITS-1:0]     dn_tag,
  output logic [VERSION_BITS-1:0] dn_version,
  output logic                    dn_hit,
  output logic [PRIO_BITS-1:0]    dn_prio,
  output logic [LOC_BITS-1:0]     dn_loc,
  output logic [TABLE_BITS-1:0]   dn_table,
  output logic [BUCKET_BITS-1:0]  dn_bucket,
  output logic [SLOT_BITS-1:0]    dn_slot,
  output logic [TABLE_BITS-1:0]   dn_dest,

  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  typedef struct packed {
    logic [2:0]              kind;
    logic [RULE_BITS-1:0]    data;
    logic [TAG_BITS-1:0]     tag;
    logic [VERSION_BITS-1:0] version;
    logic                    hit;
    logic [PRIO_BITS-1:0]    prio;
    logic [LOC_BITS-1:0]     loc;
    logic [TABLE_BITS-1:0]   table_number;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [SLOT_BITS-1:0]    slot;
    logic [TABLE_BITS-1:0]   dest;
  } word_t;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  // reset
  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  // stage registers
  logic p1_valid;
  logic p2_valid;
  logic p3_valid;
  logic p4_valid;
  logic p2_read;
  logic p3_read;
  logic p2_place;
  logic p3_place;
  logic p2_remove;
  logic p3_remove;
  logic p4_write;
  word_t p1_word;
  word_t p2_word;
  word_t p3_word;
  word_t p4_word;
  word_t dn_word;
  logic [BUCKET_BITS-1:0] p2_address;
  logic [BUCKET_BITS-1:0] p3_address;
  logic [BUCKET_BITS-1:0] p4_address;
  logic [BUCKET_WIDTH-1:0] read_data;
  logic [BUCKET_WIDTH-1:0] write_data;
  logic [SLOTS-1:0] p4_match;
  logic [SLOTS-1:0][PRIO_BITS-1:0] p4_slot_prio;

  // directory entry
  logic directory_valid;
  mask_t directory_mask;
  logic [31:0] source_prefix;
  logic [31:0] destination_prefix;
  logic [PRIO_BITS-1:0] maximum_priority;

  // clock gates
  logic p1_clock;
  logic p2_clock;
  logic p3_clock;
  logic p4_clock;
  logic p5_clock;
  logic read_clock;
  logic write_clock;
  logic write_attempt;

  assign write_attempt = p3_place | p3_remove;

  cls_clock_gate u_gate_p1 (
    .clk(clk),
    .enable(up_valid),
    .scan_en(scan_en),
    .gated_clk(p1_clock)
  );

  cls_clock_gate u_gate_p2 (
    .clk(clk),
    .enable(p1_valid),
    .scan_en(scan_en),
    .gated_clk(p2_clock)
  );

  cls_clock_gate u_gate_p3 (
    .clk(clk),
    .enable(p2_valid),
    .scan_en(scan_en),
    .gated_clk(p3_clock)
  );

  cls_clock_gate u_gate_p4 (
    .clk(clk),
    .enable(p3_valid),
    .scan_en(scan_en),
    .gated_clk(p4_clock)
  );

  cls_clock_gate u_gate_p5 (
    .clk(clk),
    .enable(p4_valid),
    .scan_en(scan_en),
    .gated_clk(p5_clock)
  );

  cls_clock_gate u_gate_read (
    .clk(clk),
    .enable(p2_read),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  cls_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_attempt),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  // P1 input register
  word_t up_word;

  assign up_word.kind = up_kind;
  assign up_word.data = up_data;
  assign up_word.tag = up_tag;
  assign up_word.version = up_version;
  assign up_word.hit = up_hit;
  assign up_word.prio = up_prio;
  assign up_word.loc = up_loc;
  assign up_word.table_number = up_table;
  assign up_word.bucket = up_bucket;
  assign up_word.slot = up_slot;
  assign up_word.dest = up_dest;

  always_ff @(posedge p1_clock) begin
    p1_word <= up_word;
  end

  // P2 decode
  logic is_lookup;
  logic is_insert;
  logic is_delete;
  logic is_move;
  logic is_read;
  logic is_directory;
  logic is_clear;
  logic own_table;
  logic own_dest;
  logic skip;
  logic fits;
  logic search;
  logic lookup_read;
  logic read_token;
  logic clear_token;
  logic directory_token;
  logic place;
  logic remove;
  logic read;

  assign is_lookup = p1_valid & (p1_word.kind == KIND_LOOKUP);
  assign is_insert = p1_valid & (p1_word.kind == KIND_INSERT);
  assign is_delete = p1_valid & (p1_word.kind == KIND_DELETE);
  assign is_move = p1_valid & (p1_word.kind == KIND_MOVE);
  assign is_read = p1_valid & (p1_word.kind == KIND_READ);
  assign is_directory = p1_valid & (p1_word.kind == KIND_DIRECTORY);
  assign is_clear = p1_valid & (p1_word.kind == KIND_CLEAR);
  assign own_table = (p1_word.table_number == table_id);
  assign own_dest = (p1_word.dest == table_id);

  assign skip = p1_word.hit & (p1_word.prio >= maximum_priority);
  assign fits = compatible(p1_word.data, directory_mask);
  assign search = directory_valid & fits & ~p1_word.hit;

  assign lookup_read = is_lookup & directory_valid & ~skip;
  assign read_token = is_read & own_table;
  assign clear_token = is_clear & own_table;
  assign directory_token = is_directory & own_table;
  assign place = (is_insert & search) | (is_move & own_dest & directory_valid);
  assign remove = (is_delete & search) | (is_move & own_table & directory_valid);
  assign read = lookup_read | read_token | place | remove;

  // P2 bucket address and macro pins
  logic [KEY_BITS-1:0] key_mask;
  logic [BUCKET_BITS-1:0] hash_bucket;
  logic [BUCKET_BITS-1:0] word_address;
  logic macro_enable;
  logic macro_write;
  logic [BUCKET_BITS-1:0] macro_address;
  logic [BUCKET_WIDTH-1:0] macro_write_data;
  logic [BUCKET_WIDTH-1:0] macro_read_data;

  assign key_mask[103:72] = source_prefix;
  assign key_mask[71:40] = destination_prefix;
  assign key_mask[39:24] = {16{directory_mask.exact_src_port}};
  assign key_mask[23:8] = {16{directory_mask.exact_dst_port}};
  assign key_mask[7:0] = {8{directory_mask.exact_proto}};
  assign hash_bucket = bucket_hash(p1_word.data[RULE_BITS-1 -: KEY_BITS] & key_mask);
  assign word_address = (read_token | clear_token) ? p1_word.bucket : hash_bucket;

  // The write of a rule token owns the macros, since the three slots behind the token are empty.
  assign macro_enable = read | clear_token | p4_write;
  assign macro_write = clear_token | p4_write;
  assign macro_address = p4_write ? p4_address : word_address;
  assign macro_write_data = p4_write ? write_data : {SLOTS{EMPTY_SLOT}};

  cls_bucket_ram u_bucket_ram (
    .clk(clk),
    .chip_enable(macro_enable),
    .write_enable(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(macro_read_data)
  );

  // P2 directory update
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      directory_valid <= 1'b0;
    end else if (directory_token) begin
      directory_valid <= p1_word.data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (directory_token) begin
      directory_mask.src_len <= p1_word.data[6:1];
      directory_mask.dst_len <= p1_word.data[12:7];
      directory_mask.exact_proto <= p1_word.data[13];
      directory_mask.exact_dst_port <= p1_word.data[14];
      directory_mask.exact_src_port <= p1_word.data[15];
    end
  end

  // The prefixes are kept decoded, which takes the decode off the path to the macros.
  always_ff @(posedge clk) begin
    if (directory_token) begin
      source_prefix <= prefix_mask(p1_word.data[6:1]);
      destination_prefix <= prefix_mask(p1_word.data[12:7]);
    end
  end

  // P2 register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p1_valid <= 1'b0;
      p2_valid <= 1'b0;
      p2_read <= 1'b0;
      p2_place <= 1'b0;
      p2_remove <= 1'b0;
    end else begin
      p1_valid <= up_valid;
      p2_valid <= p1_valid;
      p2_read <= read;
      p2_place <= place;
      p2_remove <= remove;
    end
  end

  always_ff @(posedge p2_clock) begin
    p2_word <= p1_word;
    p2_address <= word_address;
  end

  // P3 read register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p3_valid <= 1'b0;
      p3_read <= 1'b0;
      p3_place <= 1'b0;
      p3_remove <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
      p3_read <= p2_read;
      p3_place <= p2_place;
      p3_remove <= p2_remove;
    end
  end

  always_ff @(posedge read_clock) begin
    read_data <= macro_read_data;
  end

  always_ff @(posedge p3_clock) begin
    p3_word <= p2_word;
    p3_address <= p2_address;
  end

  // P4 slot compare
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] slot_equal;
  logic [SLOTS-1:0] slot_empty_flag;
  logic [SLOTS-1:0] slot_lower;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    cls_slot_compare u_slot_compare (
      .slot(read_data[s*RULE_BITS +: RULE_BITS]),
      .rule(p3_word.data),
      .match(slot_match[s]),
      .equal(slot_equal[s]),
      .empty(slot_empty_flag[s]),
      .lower(slot_lower[s])
    );
  end

  // P4 bucket update
  logic [BUCKET_WIDTH-1:0] new_bucket;
  logic placed;
  logic found;
  logic [SLOT_BITS-1:0] update_slot;

  cls_bucket_update u_bucket_update (
    .bucket(read_data),
    .rule(p3_word.data),
    .place(p3_place),
    .remove(p3_remove),
    .equal(slot_equal),
    .empty(slot_empty_flag),
    .lower(slot_lower),
    .new_bucket(new_bucket),
    .placed(placed),
    .found(found),
    .slot(update_slot)
  );

  // P4 token result
  logic read_done;
  logic lookup_done;
  logic moved_out;
  logic token_hit;
  logic [SLOT_BITS-1:0] token_slot;
  logic [RULE_BITS-1:0] read_slot;
  word_t token_word;

  assign read_done = p3_read & (p3_word.kind == KIND_READ);
  assign lookup_done = p3_read & (p3_word.kind == KIND_LOOKUP);
  assign moved_out = found & (p3_word.kind == KIND_MOVE);
  assign token_hit = read_done | placed | (found & ~moved_out);
  assign token_slot = read_done ? p3_word.slot : update_slot;
  assign read_slot = read_data[p3_word.slot*RULE_BITS +: RULE_BITS];

  always_comb begin
    token_word = p3_word;
    if (read_done) begin
      token_word.data = read_slot;
    end
    if (token_hit) begin
      token_word.hit = 1'b1;
      token_word.loc = {table_id, p3_address, token_slot};
    end
  end

  // P4 register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      p4_valid <= 1'b0;
      p4_write <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
      p4_write <= placed | found;
    end
  end

  always_ff @(posedge p4_clock) begin
    p4_word <= token_word;
    p4_address <= p3_address;
    p4_match <= slot_match & {SLOTS{lookup_done}};
    for (int s = 0; s < SLOTS; s++) begin
      p4_slot_prio[s] <= read_data[s*RULE_BITS +: PRIO_BITS];
    end
  end

  always_ff @(posedge write_clock) begin
    write_data <= new_bucket;
  end

  // The raise lands before any lookup behind the token reaches its skip compare.
  always_ff @(posedge clk) begin
    if (directory_token) begin
      maximum_priority <= p1_word.data[24:16];
    end else if (placed & (p3_word.data[PRIO_BITS-1:0] > maximum_priority)) begin
      maximum_priority <= p3_word.data[PRIO_BITS-1:0];
    end
  end

  // P5 first match and merge
  logic first_found;
  logic [SLOT_BITS-1:0] first_slot;
  logic [PRIO_BITS-1:0] first_prio;
  logic better;
  word_t merged_word;

  always_comb begin
    first_found = 1'b0;
    first_slot = '0;
    first_prio = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (p4_match[s]) begin
        first_found = 1'b1;
        first_slot = s[SLOT_BITS-1:0];
        first_prio = p4_slot_prio[s];
      end
    end
  end

  assign better = first_found & (~p4_word.hit | (first_prio > p4_word.prio));

  always_comb begin
    merged_word = p4_word;
    if (better) begin
      merged_word.hit = 1'b1;
      merged_word.prio = first_prio;
      merged_word.loc = {table_id, p4_address, first_slot};
    end
  end

  // P5 output register
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= p4_valid;
    end
  end

  always_ff @(posedge p5_clock) begin
    dn_word <= merged_word;
  end

  assign dn_kind = dn_word.kind;
  assign dn_data = dn_word.data;
  assign dn_tag = dn_word.tag;
  assign dn_version = dn_word.version;
  assign dn_hit = dn_word.hit;
  assign dn_prio = dn_word.prio;
  assign dn_loc = dn_word.loc;
  assign dn_table = dn_word.table_number;
  assign dn_bucket = dn_word.bucket;
  assign dn_slot = dn_word.slot;
  assign dn_dest = dn_word.dest;

endmodule
