// Chain tail, result formatting, output register and the return path to the engine
module cls_result_format
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,

  // partition 7
  input  logic         chain_valid,
  input  logic [2:0]   chain_kind,
  input  logic [127:0] chain_data,
  input  logic [15:0]  chain_tag,
  input  logic [8:0]   chain_version,
  input  logic         chain_hit,
  input  logic [8:0]   chain_prio,
  input  logic [12:0]  chain_loc,
  input  logic [2:0]   chain_table,

  // result port
  output logic         res_valid,
  output logic [47:0]  res_data,

  // returns to the engine
  output logic         return_valid,
  output logic [2:0]   return_kind,
  output logic         return_hit,
  output logic [12:0]  return_loc,
  output logic [2:0]   return_table,
  output logic [127:0] return_data
);

  logic         chain_result;
  logic         chain_read;
  logic         tail_result_valid;
  logic         tail_return_valid;
  logic [2:0]   tail_kind;
  logic [15:0]  tail_tag;
  logic [8:0]   tail_version;
  logic         tail_hit;
  logic [8:0]   tail_prio;
  logic [12:0]  tail_loc;
  logic [2:0]   tail_table;
  logic         tail_read;
  logic [127:0] tail_data;
  logic         tail_clock;
  logic         return_clock;
  logic         format_valid;
  logic [47:0]  format_data;
  logic         hold_valid;
  logic [47:0]  hold_data;

  assign chain_result = (chain_kind == KIND_LOOKUP) || (chain_kind == KIND_REPORT);
  assign chain_read = chain_valid && (chain_kind == KIND_READ);

  // tail register beside partition 7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail_result_valid <= 1'b0;
      tail_return_valid <= 1'b0;
    end else begin
      tail_result_valid <= chain_valid && chain_result;
      tail_return_valid <= chain_valid && !chain_result;
    end
  end

  always_ff @(posedge clk) begin
    tail_kind <= chain_kind;
    tail_tag <= chain_tag;
    tail_version <= chain_version;
    tail_hit <= chain_hit;
    tail_prio <= chain_prio;
    tail_loc <= chain_loc;
    tail_table <= chain_table;
    tail_read <= chain_read;
  end

  // Only read tokens bring data back, so the wide registers load behind clock gates.
  cls_clock_gate u_tail_gate (
    .clk       (clk),
    .enable    (chain_read),
    .scan_en   (scan_en),
    .gated_clk (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    tail_data <= chain_data;
  end

  // formatting
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      format_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      format_valid <= tail_result_valid;
      hold_valid <= format_valid;
    end
  end

  always_ff @(posedge clk) begin
    format_data <= {tail_tag, tail_hit, tail_prio, tail_version, tail_loc};
    hold_data <= format_data;
  end

  // output register
  always_ff @(posedge clk) begin
    res_valid <= rst_n && hold_valid;
    res_data <= hold_data;
  end

  // return register beside the engine
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= tail_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_kind <= tail_kind;
    return_hit <= tail_hit;
    return_loc <= tail_loc;
    return_table <= tail_table;
  end

  cls_clock_gate u_return_gate (
    .clk       (clk),
    .enable    (tail_return_valid && tail_read),
    .scan_en   (scan_en),
    .gated_clk (return_clock)
  );

  always_ff @(posedge return_clock) begin
    return_data <= tail_data;
  end

endmodule
