// Configuration beat queue, twelve entries
module cls_config_queue (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_header,
  input  logic         write_key,
  input  logic [119:0] write_data,

  input  logic         read_pop,
  output logic         head_valid,
  output logic         head_header,
  output logic         head_key,
  output logic [119:0] head_data,
  output logic [3:0]   count
);

  localparam int DEPTH = 12;
  localparam int ENTRY_BITS = 122;

  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [DEPTH-1:0]      entry_clock;
  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [ENTRY_BITS-1:0] head_entry;

  // entries
  // Each entry loads only when written, so it sits behind its own clock gate.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    cls_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_pointer == 4'(index))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock[index])
    );

    logic [ENTRY_BITS-1:0] stored;

    always_ff @(posedge entry_clock[index]) begin
      stored <= {write_header, write_key, write_data};
    end

    assign entry[index] = stored;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      count <= 4'd0;
    end else begin
      if (write_valid) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (read_pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      count <= count + {3'd0, write_valid} - {3'd0, read_pop};
    end
  end

  // head
  always_comb begin
    head_entry = '0;
    for (int index = 0; index < DEPTH; index++) begin
      if (read_pointer == 4'(index)) begin
        head_entry = entry[index];
      end
    end
  end

  assign head_valid = (count != 4'd0);
  assign head_header = head_entry[121];
  assign head_key = head_entry[120];
  assign head_data = head_entry[119:0];

endmodule
