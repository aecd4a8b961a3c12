// Four-state check of the top's outputs after a minimum reset
`timescale 1ns/1ps

module xcheck_tb;
  import cls_pkg::*;

  localparam real PERIOD = 0.943;
  localparam int BEFORE_RESET = 6;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 2500;
  localparam int SHOWN = 10;

  logic clk;
  logic rst_n;
  logic req_valid;
  logic [127:0] req_data;
  logic scan_en;
  logic [7:0] scan_in;
  wire req_ready;
  wire res_valid;
  wire [47:0] res_data;
  wire [7:0] scan_out;

  stevia_cls dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  // Cycle n runs from rising edge n to edge n + 1, and the bench acts at its falling edge.
  int cycle = -1;
  always @(posedge clk) cycle++;

  // beats
  logic [127:0] beats [$];
  logic [103:0] rule_key;
  logic [23:0] rule_low;
  int lookups_sent;
  int hit_lookups_sent;

  function automatic logic [127:0] lookup_beat(logic [15:0] tag, logic [103:0] key);
    return {BEAT_LOOKUP, tag, key};
  endfunction

  function automatic logic [127:0] header_beat(logic [3:0] opcode, logic [15:0] tag, logic [23:0] low);
    return {BEAT_HEADER, opcode, tag, low, 76'd0};
  endfunction

  function automatic logic [127:0] key_beat(logic [15:0] tag, logic [103:0] key);
    return {BEAT_KEY, tag, key};
  endfunction

  function automatic logic [103:0] random_key();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // results
  int results;
  int hits;
  int reports;
  int sync_reports;
  int insert_reports;
  int insert_report_cycle = -1;

  // unknowns from cycle R on
  int reset_cycle;
  int checked;
  int unknowns;
  bit scan_out_free = $test$plusargs("scan_out_free");

  task automatic unknown(string name, string value);
    unknowns++;
    if (unknowns <= SHOWN) $display("xcheck: cycle %0d: %s is %s", cycle, name, value);
  endtask

  always @(negedge clk) begin
    if (cycle >= reset_cycle && reset_cycle >= 0) begin
      checked++;
      if ($isunknown(req_ready)) unknown("req_ready", $sformatf("%b", req_ready));
      if ($isunknown(res_valid)) unknown("res_valid", $sformatf("%b", res_valid));
      else if (res_valid && $isunknown(res_data)) unknown("res_data", $sformatf("%b", res_data));
      if (!scan_out_free && $isunknown(scan_out)) unknown("scan_out", $sformatf("%b", scan_out));
    end
    if (res_valid === 1'b1 && !$isunknown(res_data)) begin
      results++;
      if (res_data[31]) hits++;
      if (!res_data[31] && res_data[30]) begin
        reports++;
        if (res_data[25:22] == STATUS_SYNC) sync_reports++;
        if (res_data[25:22] == STATUS_INSERTED) begin
          insert_reports++;
          insert_report_cycle = cycle;
        end
      end
    end
  end

  initial begin
    automatic bit skip_reset = $test$plusargs("skip_reset");
    reset_cycle = -1;
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'bx;
    req_valid = 1'bx;
    req_data = 'x;
    rule_key = random_key();
    rule_low = {6'd32, 6'd32, 3'b000, 9'd5};

    // unknown inputs, then exactly the minimum reset
    repeat (BEFORE_RESET) @(negedge clk);
    reset_cycle = cycle + 1;
    rst_n = skip_reset ? 1'b1 : 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    req_valid = 1'b0;
    if (skip_reset) $display("xcheck: reset skipped");
    else $display("xcheck: rst_n low at edges %0d to %0d", reset_cycle, reset_cycle + RESET_CYCLES - 1);

    // a sync and an insert among lookups, then lookups of the inserted rule
    for (int index = 0; index < 40; index++) beats.push_back(lookup_beat(16'h1000 + index, random_key()));
    beats.push_back(header_beat(OP_SYNC, 16'h0001, '0));
    beats.push_back(key_beat(16'h0001, random_key()));
    for (int index = 0; index < 20; index++) beats.push_back(lookup_beat(16'h2000 + index, random_key()));
    beats.push_back(header_beat(OP_INSERT, 16'h0002, rule_low));
    for (int index = 0; index < 20; index++) beats.push_back(lookup_beat(16'h3000 + index, rule_key));
    beats.push_back(key_beat(16'h0002, rule_key));
    for (int index = 0; index < 200; index++) beats.push_back(lookup_beat(16'h4000 + index, random_key()));

    while (cycle < reset_cycle + RUN_CYCLES) begin
      if (beats.size() == 0 && insert_report_cycle >= 0 && hit_lookups_sent < 20)
        beats.push_back(lookup_beat(16'h5000 + hit_lookups_sent++, rule_key));
      req_valid = beats.size() > 0 && $urandom_range(3) != 0;
      req_data = req_valid ? beats[0] : 'x;
      if (req_valid && req_ready === 1'b1 && rst_n === 1'b1) begin
        if (beats[0][127:120] == BEAT_LOOKUP) lookups_sent++;
        void'(beats.pop_front());
      end
      @(negedge clk);
    end

    $display("xcheck: %0d cycles checked from cycle %0d, %0d lookups sent, %0d results (%0d hits), %0d reports, insert reported in cycle %0d",
             checked, reset_cycle, lookups_sent, results, hits, reports, insert_report_cycle);
    if (unknowns) $error("xcheck: %0d unknown values on the outputs", unknowns);
    else if (sync_reports != 1 || insert_reports != 1 || hits < 20)
      $error("xcheck: the run missed its reports or hits (sync %0d, insert %0d, hits %0d)", sync_reports,
             insert_reports, hits);
    else $display("xcheck: no unknown output in %0d cycles", checked);
    $finish;
  end

endmodule
