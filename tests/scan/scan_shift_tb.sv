// Scan shift of every chain of a netlist, partition or top
`timescale 1ns/1ps

module scan_shift_tb;
  `include "chains.svh"

  localparam real PERIOD = 10.0;
  localparam int WALK = 32;
  localparam int STREAM = 256;
  localparam int SHOWN = 5;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic req_valid;
  logic [127:0] req_data;
  wire req_ready;
  wire res_valid;
  wire [47:0] res_data;

  stevia_cls dut (.*);

  task automatic drive_functional();
    req_valid = $urandom;
    req_data = {$urandom, $urandom, $urandom, $urandom};
  endtask
`else
  logic [2:0] table_id;
  logic up_valid, up_hit, up_flag;
  logic [2:0] up_kind, up_table, up_dest;
  logic [127:0] up_data;
  logic [15:0] up_tag;
  logic [cls_pkg::VERSION_BITS-1:0] up_version;
  logic [8:0] up_prio;
  logic [cls_pkg::LOC_BITS-1:0] up_loc;
  logic [7:0] up_bucket;
  logic [cls_pkg::SLOT_BITS-1:0] up_slot;
  wire dn_valid, dn_hit, dn_flag;
  wire [2:0] dn_kind, dn_table, dn_dest;
  wire [127:0] dn_data;
  wire [15:0] dn_tag;
  wire [cls_pkg::VERSION_BITS-1:0] dn_version;
  wire [8:0] dn_prio;
  wire [cls_pkg::LOC_BITS-1:0] dn_loc;
  wire [7:0] dn_bucket;
  wire [cls_pkg::SLOT_BITS-1:0] dn_slot;

  cls_partition dut (.*);

  task automatic drive_functional();
    table_id = $urandom;
    {up_valid, up_hit, up_flag, up_kind, up_table, up_dest} = $urandom;
    up_data = {$urandom, $urandom, $urandom, $urandom};
    {up_tag, up_version, up_prio} = $urandom;
    {up_loc, up_bucket, up_slot} = $urandom;
  endtask
`endif

  // Bit t of a chain's stream: a walking one, a walking zero, then random bits.
  logic stream [CHAINS][STREAM];
  logic seen [CHAINS][$];
  int longest;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  function automatic logic expected(int chain, int cycle, int delay);
    if (cycle < delay || cycle - delay >= STREAM) return 1'bx;
    return stream[chain][cycle - delay] ^ CHAIN_INVERTS[chain];
  endfunction

  // The delay and polarity with which the output carries the stream, delay -1 when none fits.
  function automatic int found_delay(int chain, output bit inverted);
    for (int delay = 1; delay + STREAM <= seen[chain].size(); delay++) begin
      bit fits = 1;
      bit inverted_fits = 1;
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        logic value = seen[chain][delay + bit_index];
        if (value !== stream[chain][bit_index]) fits = 0;
        if (value !== ~stream[chain][bit_index]) inverted_fits = 0;
      end
      inverted = inverted_fits;
      if (fits || inverted_fits) return delay;
    end
    return -1;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? "inverted" : "not inverted";
  endfunction

  initial begin
    automatic int failed = 0;
    scan_en = 1'b1;
    rst_n = 1'b1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      for (int bit_index = 0; bit_index < STREAM; bit_index++) begin
        if (bit_index < WALK) stream[chain][bit_index] = bit_index == chain;
        else if (bit_index < 2 * WALK) stream[chain][bit_index] = bit_index != WALK + chain;
        else stream[chain][bit_index] = $urandom_range(1);
      end
    end

    // Sample scan_out before each rising edge, then offer the next bit.
    for (int cycle = 0; cycle < longest + 2 * STREAM; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = cycle < STREAM ? stream[chain][cycle] : $urandom_range(1);
      end
      rst_n = $urandom;
      drive_functional();
      #(PERIOD);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CHAIN_LENGTH[chain] + STREAM; cycle++) begin
        automatic logic want = expected(chain, cycle, CHAIN_LENGTH[chain]);
        if (seen[chain][cycle] !== want) begin
          if (wrong < SHOWN)
            $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                     seen[chain][cycle], want);
          wrong++;
        end
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %0d passed: %0d bits back %s after %0d cycles", chain, STREAM,
                 polarity(CHAIN_INVERTS[chain]), CHAIN_LENGTH[chain]);
      end else begin
        bit inverted;
        automatic int delay = found_delay(chain, inverted);
        failed++;
        if (delay < 0)
          $display("scan_shift: chain %0d FAILED: %0d of %0d bits wrong, and the stream never comes back",
                   chain, wrong, STREAM);
        else
          $display("scan_shift: chain %0d FAILED: %0d of %0d bits wrong, the stream returns after %0d cycles %s, expected after %0d %s",
                   chain, wrong, STREAM, delay, polarity(inverted), CHAIN_LENGTH[chain], polarity(CHAIN_INVERTS[chain]));
      end
    end

    if (failed) $error("scan_shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan_shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
