// Netlist of a bucket memory on the withdrawn 256x128 macro, which the
// release check must refuse.
module cls_bucket_ram_old (clk, chip_enable, write_enable, address, write_data, read_data);
  input clk;
  input chip_enable;
  input write_enable;
  input [7:0] address;
  input [127:0] write_data;
  output [127:0] read_data;

  fakeram_256x128 u_macro_0 (
    .clk(clk),
    .ce_in(chip_enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );
endmodule
