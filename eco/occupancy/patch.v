// Occupancy query as a patch on release 1.0's top netlist
//
// Release 1.0 takes an opcode 4 packet as malformed: status 5, location 0
// and the next state REPORT. Release 1.1 differs only there, in status bit 1
// (7 for 5) and in the location, so these are the only next states the patch
// computes. Every input is a net of the released netlist: the rule clock
// gate's enable (IDLE, queue valid, head beat a key), the queue head's
// header flag and tag, registers of the update engine, and the released
// next state of the patched registers.
module occupancy_patch (
  input  logic        key_pop,
  input  logic        head_header,
  input  logic [15:0] head_tag,
  input  logic        header_pending,
  input  logic [15:0] header_tag,
  input  logic [3:0]  header_opcode,
  input  logic [2:0]  header_bits,
  input  logic [7:0]  table_valid,
  input  logic [7:0]  table_swept,
  input  logic [87:0] occupancy,
  input  logic [12:0] released_loc_next,
  input  logic        released_status1_next,
  output logic [12:0] loc_next,
  output logic        status1_next
);

  logic        query;
  logic        enabled;
  logic [10:0] count;

  assign query = key_pop && !head_header && header_pending && (head_tag == header_tag) && (header_opcode == 4'd4);
  assign enabled = table_valid[header_bits];
  assign count = occupancy[11 * header_bits +: 11];

  assign loc_next = query ? {enabled, table_swept[header_bits], enabled ? count : 11'd0} : released_loc_next;
  assign status1_next = query || released_status1_next;

endmodule
