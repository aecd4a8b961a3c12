// Request input register, beat decode and schedule stage
module cls_request_front
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,

  input  logic         req_valid,
  input  logic         req_ready,
  input  logic [127:0] req_data,

  output logic         schedule_valid,
  output logic         schedule_lookup,
  output logic         schedule_header,
  output logic         schedule_key,
  output logic [119:0] schedule_data
);

  logic         input_valid;
  logic [127:0] input_data;
  logic         decode_valid;
  logic         decode_lookup;
  logic         decode_header;
  logic         decode_key;
  logic [119:0] decode_data;

  // input register
  // The valid bit samples rst_n itself, so no beat is taken in a cycle with rst_n low.
  always_ff @(posedge clk) begin
    input_valid <= req_valid & req_ready & rst_n;
    input_data <= req_data;
  end

  // decode
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_lookup <= (input_data[127:120] == BEAT_LOOKUP);
    decode_header <= (input_data[127:120] == BEAT_HEADER);
    decode_key <= (input_data[127:120] == BEAT_KEY);
    decode_data <= input_data[119:0];
  end

  // schedule
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_valid <= 1'b0;
    end else begin
      schedule_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    schedule_lookup <= decode_lookup;
    schedule_header <= decode_header;
    schedule_key <= decode_key;
    schedule_data <= decode_data;
  end

endmodule
