// Bucket memory of one table, two 256x64 macros per slot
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

  // slot 0
  fakeram_256x64 u_macro_0 (
    .rd_out(read_data[63:0]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[63:0]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram_256x64 u_macro_1 (
    .rd_out(read_data[127:64]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[127:64]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // slot 1
  fakeram_256x64 u_macro_2 (
    .rd_out(read_data[191:128]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[191:128]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram_256x64 u_macro_3 (
    .rd_out(read_data[255:192]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[255:192]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // slot 2
  fakeram_256x64 u_macro_4 (
    .rd_out(read_data[319:256]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[319:256]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram_256x64 u_macro_5 (
    .rd_out(read_data[383:320]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[383:320]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // slot 3
  fakeram_256x64 u_macro_6 (
    .rd_out(read_data[447:384]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[447:384]),
    .clk(clk),
    .ce_in(chip_enable)
  );

  fakeram_256x64 u_macro_7 (
    .rd_out(read_data[511:448]),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data[511:448]),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
