// One slot against a lookup key or a rule token
module cls_slot_compare
  import cls_pkg::*;
(
  input  logic [RULE_BITS-1:0] slot,
  input  logic [RULE_BITS-1:0] rule,
  output logic                 match,
  output logic                 equal,
  output logic                 empty,
  output logic                 lower
);

  assign match = rule_matches(slot, rule[RULE_BITS-1 -: KEY_BITS]);
  assign equal = (slot == rule);
  assign empty = slot_empty(slot);
  assign lower = (slot[PRIO_BITS-1:0] < rule[PRIO_BITS-1:0]);

endmodule
