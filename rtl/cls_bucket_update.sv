// New contents of a bucket after a rule token. A removal takes the first slot equal to the
// rule and moves the slots behind it up by one, so the last slot becomes empty. A placement
// needs an empty last slot, puts the rule before the first slot that is empty or holds a
// lower priority, and moves the slots behind it down by one. Removal wins if both are asked.
module cls_bucket_update
  import cls_pkg::*;
(
  input  logic [BUCKET_WIDTH-1:0] bucket,
  input  logic [RULE_BITS-1:0]    rule,
  input  logic                    place,
  input  logic                    remove,
  input  logic [SLOTS-1:0]        equal,
  input  logic [SLOTS-1:0]        empty,
  input  logic [SLOTS-1:0]        lower,
  output logic [BUCKET_WIDTH-1:0] new_bucket,
  output logic                    placed,
  output logic                    found,
  output logic [SLOT_BITS-1:0]    slot
);

  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] behind;
  logic [SLOTS-1:0] first;
  logic [BUCKET_WIDTH-1:0] shifted_up;
  logic [BUCKET_WIDTH-1:0] shifted_down;

  // position of the change
  assign target = remove ? equal : (empty | lower);

  always_comb begin
    behind = target;
    for (int s = 1; s < SLOTS; s++) begin
      behind[s] = behind[s] | behind[s-1];
    end
  end

  assign first = behind & ~{behind[SLOTS-2:0], 1'b0};

  always_comb begin
    slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (first[s]) begin
        slot = s[SLOT_BITS-1:0];
      end
    end
  end

  assign found = remove & behind[SLOTS-1];
  assign placed = place & ~remove & empty[SLOTS-1];

  // slots behind the change
  assign shifted_up = {EMPTY_SLOT, bucket[BUCKET_WIDTH-1:RULE_BITS]};
  assign shifted_down = {bucket[BUCKET_WIDTH-RULE_BITS-1:0], rule};

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!behind[s]) begin
        new_bucket[s*RULE_BITS +: RULE_BITS] = bucket[s*RULE_BITS +: RULE_BITS];
      end else if (remove) begin
        new_bucket[s*RULE_BITS +: RULE_BITS] = shifted_up[s*RULE_BITS +: RULE_BITS];
      end else if (first[s]) begin
        new_bucket[s*RULE_BITS +: RULE_BITS] = rule;
      end else begin
        new_bucket[s*RULE_BITS +: RULE_BITS] = shifted_down[s*RULE_BITS +: RULE_BITS];
      end
    end
  end

endmodule
