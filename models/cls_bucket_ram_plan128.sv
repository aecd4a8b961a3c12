// Bucket memory of the 256x128 plan, one 128-bit word a slot, for simulation only

// Only the plan comparison defines CLS_PLAN128. Any other build stops at the
// error directive below, so the model never reaches synthesis.
`ifdef CLS_PLAN128

module cls_bucket_ram
  import cls_pkg::*;
(
  input  logic                    clk,
  input  logic                    chip_enable,
  input  logic                    write_enable,
  input  logic [BUCKET_BITS-1:0]  address,
  input  logic [BUCKET_WIDTH-1:0] write_data,
  output logic [BUCKET_WIDTH-1:0] read_data
);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    plan_ram_256x128 u_memory (
      .rd_out(read_data[slot*RULE_BITS +: RULE_BITS]),
      .addr_in(address),
      .we_in(write_enable),
      .wd_in(write_data[slot*RULE_BITS +: RULE_BITS]),
      .clk(clk),
      .ce_in(chip_enable)
    );
  end

endmodule

// One slot's memory, with the read timing and unknowns of the 256x64 model
module plan_ram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      for (int index = 0; index < 256; index++) begin
        memory[index] <= 'x;
      end
      rd_out <= 'x;
    end else begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule

`else
`error "models/cls_bucket_ram_plan128.sv is a simulation model of the 256x128 plan and needs +define+CLS_PLAN128"
`endif
