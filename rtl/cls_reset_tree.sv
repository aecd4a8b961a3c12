// Reset register tree of the top
module cls_reset_tree (
  input  logic       clk,
  input  logic       rst_n,
  output logic       front_reset_n,
  output logic       back_reset_n,
  output logic [7:0] partition_reset_n
);

  logic pin_reset_n;
  logic west_reset_n;
  logic east_reset_n;

  // pin register
  always_ff @(posedge clk) begin
    pin_reset_n <= rst_n;
  end

  // one branch for the west half and the top region, one for the long arm
  always_ff @(posedge clk) begin
    west_reset_n <= pin_reset_n;
    east_reset_n <= pin_reset_n;
  end

  // leaves
  always_ff @(posedge clk) begin
    front_reset_n <= west_reset_n;
    partition_reset_n[4:0] <= {5{west_reset_n}};
    partition_reset_n[7:5] <= {3{east_reset_n}};
    back_reset_n <= east_reset_n;
  end

endmodule
