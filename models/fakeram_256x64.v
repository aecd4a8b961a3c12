// Simulation model of the 256x64 single-port macro: a write replaces the whole word, and the
// read data is unknown after a cycle without chip enable. An unknown address or write enable
// under chip enable spoils the whole array.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [63:0] wd_in;
  input clk;
  input ce_in;

  reg [63:0] mem [0:255];

  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 64'bx;
    end else if (ce_in !== 1'b1 || ^addr_in === 1'bx || ^we_in === 1'bx) begin
      for (index = 0; index < 256; index = index + 1) begin
        mem[index] <= 64'bx;
      end
      rd_out <= 64'bx;
    end else begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
