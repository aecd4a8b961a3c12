// Shared sizes, encodings and rule functions of stevia-cls
package cls_pkg;

  // sizes
  localparam int SLOTS = 4;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int TABLES = 8;
  localparam int TABLE_BITS = 3;
  localparam int BUCKET_BITS = 8;
  localparam int LOC_BITS = TABLE_BITS + BUCKET_BITS + SLOT_BITS;
  localparam int HANDLE_BITS = 22;
  localparam int VERSION_BITS = HANDLE_BITS - LOC_BITS;
  localparam int RULE_BITS = 128;
  localparam int KEY_BITS = 104;
  localparam int TAG_BITS = 16;
  localparam int PRIO_BITS = 9;
  localparam int LEN_BITS = 6;
  localparam int MACRO_BITS = 64;
  localparam int MACROS = 2 * SLOTS;
  localparam int BUCKET_WIDTH = SLOTS * RULE_BITS;

  // request beat types
  localparam logic [7:0] BEAT_LOOKUP = 8'hA1;
  localparam logic [7:0] BEAT_HEADER = 8'hC2;
  localparam logic [7:0] BEAT_KEY = 8'hC5;

  // configuration opcodes
  localparam logic [3:0] OP_INSERT = 4'd1;
  localparam logic [3:0] OP_DELETE = 4'd2;
  localparam logic [3:0] OP_SYNC = 4'd3;

  // report status codes and flags
  localparam logic [3:0] STATUS_INSERTED = 4'd1;
  localparam logic [3:0] STATUS_DELETED = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd3;
  localparam logic [3:0] STATUS_NO_ROOM = 4'd4;
  localparam logic [3:0] STATUS_MALFORMED = 4'd5;
  localparam logic [3:0] STATUS_SYNC = 4'd6;
  localparam int FLAG_SPLIT = 4;
  localparam int FLAG_DISABLED = 5;
  localparam int FLAG_MERGE_FAILED = 6;

  // chain word kinds
  localparam logic [2:0] KIND_LOOKUP = 3'd0;
  localparam logic [2:0] KIND_INSERT = 3'd1;
  localparam logic [2:0] KIND_DELETE = 3'd2;
  localparam logic [2:0] KIND_MOVE = 3'd3;
  localparam logic [2:0] KIND_READ = 3'd4;
  localparam logic [2:0] KIND_DIRECTORY = 3'd5;
  localparam logic [2:0] KIND_CLEAR = 3'd6;
  localparam logic [2:0] KIND_REPORT = 3'd7;

  // slot fields
  localparam int SRC_ADDR_LSB = 96;
  localparam int DST_ADDR_LSB = 64;
  localparam int SRC_PORT_LSB = 48;
  localparam int DST_PORT_LSB = 32;
  localparam int PROTO_LSB = 24;
  localparam int SRC_LEN_LSB = 18;
  localparam int DST_LEN_LSB = 12;
  localparam int WILD_SRC_PORT = 11;
  localparam int WILD_DST_PORT = 10;
  localparam int WILD_PROTO = 9;
  localparam logic [LEN_BITS-1:0] EMPTY_LEN = 6'd63;
  localparam logic [RULE_BITS-1:0] EMPTY_SLOT = {104'd0, EMPTY_LEN, EMPTY_LEN, 12'd0};

  // table mask: source and destination lengths, exact flags for ports and protocol
  typedef struct packed {
    logic [LEN_BITS-1:0] src_len;
    logic [LEN_BITS-1:0] dst_len;
    logic exact_src_port;
    logic exact_dst_port;
    logic exact_proto;
  } mask_t;

  function automatic logic [31:0] prefix_mask(input logic [LEN_BITS-1:0] length);
    logic [31:0] result;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      result[31 - bit_index] = (bit_index < length);
    end
    return result;
  endfunction

  function automatic logic [KEY_BITS-1:0] masked_key(input logic [KEY_BITS-1:0] key, input mask_t mask);
    logic [KEY_BITS-1:0] result;
    result[103:72] = key[103:72] & prefix_mask(mask.src_len);
    result[71:40] = key[71:40] & prefix_mask(mask.dst_len);
    result[39:24] = key[39:24] & {16{mask.exact_src_port}};
    result[23:8] = key[23:8] & {16{mask.exact_dst_port}};
    result[7:0] = key[7:0] & {8{mask.exact_proto}};
    return result;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] bucket_hash(input logic [KEY_BITS-1:0] key);
    logic [BUCKET_BITS-1:0] result;
    logic [7:0] byte_value;
    result = '0;
    for (int byte_index = 0; byte_index < KEY_BITS / 8; byte_index++) begin
      byte_value = key[8*byte_index +: 8];
      result = result ^ ((byte_value << (byte_index % 8)) | (byte_value >> ((8 - byte_index % 8) % 8)));
    end
    return result;
  endfunction

  function automatic logic [BUCKET_BITS-1:0] rule_bucket(input logic [KEY_BITS-1:0] key, input mask_t mask);
    return bucket_hash(masked_key(key, mask));
  endfunction

  function automatic logic compatible(input logic [RULE_BITS-1:0] rule, input mask_t mask);
    logic result;
    result = (rule[SRC_LEN_LSB +: LEN_BITS] >= mask.src_len);
    result = result & (rule[DST_LEN_LSB +: LEN_BITS] >= mask.dst_len);
    result = result & !(mask.exact_src_port & rule[WILD_SRC_PORT]);
    result = result & !(mask.exact_dst_port & rule[WILD_DST_PORT]);
    result = result & !(mask.exact_proto & rule[WILD_PROTO]);
    return result;
  endfunction

  function automatic logic slot_empty(input logic [RULE_BITS-1:0] slot);
    return slot[SRC_LEN_LSB +: LEN_BITS] > 6'd32;
  endfunction

  function automatic logic rule_matches(input logic [RULE_BITS-1:0] slot, input logic [KEY_BITS-1:0] key);
    logic result;
    logic [31:0] src_difference;
    logic [31:0] dst_difference;
    src_difference = (slot[127:96] ^ key[103:72]) & prefix_mask(slot[SRC_LEN_LSB +: LEN_BITS]);
    dst_difference = (slot[95:64] ^ key[71:40]) & prefix_mask(slot[DST_LEN_LSB +: LEN_BITS]);
    result = !slot_empty(slot);
    result = result & (src_difference == 32'd0);
    result = result & (dst_difference == 32'd0);
    result = result & (slot[WILD_SRC_PORT] | (slot[63:48] == key[39:24]));
    result = result & (slot[WILD_DST_PORT] | (slot[47:32] == key[23:8]));
    result = result & (slot[WILD_PROTO] | (slot[31:24] == key[7:0]));
    return result;
  endfunction

endpackage
