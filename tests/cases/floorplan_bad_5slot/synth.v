// synthesized netlist of the bad five-slot partition above, all in SLVT
module cls_partition (scan_in, scan_out);
  input [3:0] scan_in;
  output [3:0] scan_out;
  SDFHx1_ASAP7_75t_SL p1_word_reg_0_0 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_0_1 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_1_0 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_1_1 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_2_0 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_2_1 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_3_0 (
    .SI(scan_in[0])
  );
  SDFHx1_ASAP7_75t_SL p1_word_reg_3_1 (
    .SI(scan_in[0])
  );
  OR3x2_ASAP7_75t_SL macro_enable_gate (
    .A(scan_in[2])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_0  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_1  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_2  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_3  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_4  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_5  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_6  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_7  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_8  (
    .clk(scan_in[1])
  );
  fakeram_256x64 \u_bucket_ram.u_macro_9  (
    .clk(scan_in[1])
  );
endmodule
