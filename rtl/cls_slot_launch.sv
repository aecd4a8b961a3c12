// Slot booking, token register, launch register and version
//
// The engine asks for a launch slot with a complete token, and a grant books the slot six
// cycles ahead, so req_ready can drop one cycle before the beat that would have used it.
// Writing tokens also book the three empty slots behind them, and the rate limiter books
// nothing for four cycles per slot of cost after a token's last slot. The launch register
// takes the token when its slot comes up, or else the lookup in the schedule stage.
module cls_slot_launch
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         scan_en,

  // request port
  output logic         req_ready,

  // schedule stage and queue fill
  input  logic         schedule_valid,
  input  logic         schedule_lookup,
  input  logic [119:0] schedule_data,
  input  logic [3:0]   queue_count,

  // token request from the engine
  input  logic         request_valid,
  input  logic [2:0]   request_kind,
  input  logic [127:0] request_data,
  input  logic [15:0]  request_tag,
  input  logic [7:0]   request_status,
  input  logic [12:0]  request_loc,
  input  logic [2:0]   request_table,
  input  logic [7:0]   request_bucket,
  input  logic [1:0]   request_slot,
  input  logic [2:0]   request_dest,
  output logic         request_grant,

  // launch register, to partition 0
  output logic         launch_valid,
  output logic [2:0]   launch_kind,
  output logic [127:0] launch_data,
  output logic [15:0]  launch_tag,
  output logic [8:0]   launch_version,
  output logic         launch_hit,
  output logic [8:0]   launch_prio,
  output logic [12:0]  launch_loc,
  output logic [2:0]   launch_table,
  output logic [7:0]   launch_bucket,
  output logic [1:0]   launch_slot,
  output logic [2:0]   launch_dest
);

  // A queue with more free entries than this can take every beat still on its way: the beats
  // in the input, decode and schedule stages and the one transferred while req_ready falls.
  localparam int QUEUE_DEPTH = 12;
  localparam int BEATS_IN_FLIGHT = 4;
  localparam logic [3:0] QUEUE_LIMIT = 4'(QUEUE_DEPTH - BEATS_IN_FLIGHT);

  logic         request_writes;
  logic [4:0]   cooldown;
  logic [1:0]   empty_slots;
  logic         slot_booked;
  logic         ready_enable;
  logic [4:0]   launch_due;
  logic         token_clock;
  logic [2:0]   token_kind;
  logic [127:0] token_data;
  logic [15:0]  token_tag;
  logic [7:0]   token_status;
  logic [12:0]  token_loc;
  logic [2:0]   token_table;
  logic [7:0]   token_bucket;
  logic [1:0]   token_slot;
  logic [2:0]   token_dest;
  logic         token_versioned;
  logic         token_report;
  logic [8:0]   version;

  assign request_writes = (request_kind == KIND_INSERT) || (request_kind == KIND_DELETE) || (request_kind == KIND_MOVE);
  assign request_grant = request_valid && (cooldown == 5'd0);

  // rate limit and booking
  // The cooldown leaves reset at 4, so the first slot booked is that of a beat transferred
  // in cycle H + 8.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cooldown <= 5'd4;
      empty_slots <= 2'd0;
      slot_booked <= 1'b0;
      launch_due <= 5'd0;
      ready_enable <= 1'b0;
    end else begin
      if (request_grant) begin
        cooldown <= request_writes ? 5'd19 : 5'd4;
      end else if (cooldown != 5'd0) begin
        cooldown <= cooldown - 5'd1;
      end
      if (request_grant && request_writes) begin
        empty_slots <= 2'd3;
      end else if (empty_slots != 2'd0) begin
        empty_slots <= empty_slots - 2'd1;
      end
      slot_booked <= request_grant || (empty_slots != 2'd0);
      launch_due <= {launch_due[3:0], request_grant};
      ready_enable <= 1'b1;
    end
  end

  // request ready
  always_ff @(posedge clk) begin
    req_ready <= rst_n && ready_enable && !slot_booked && (queue_count < QUEUE_LIMIT);
  end

  // token register
  cls_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (request_grant),
    .scan_en   (scan_en),
    .gated_clk (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_kind <= request_kind;
    token_data <= request_data;
    token_tag <= request_tag;
    token_status <= request_status;
    token_loc <= request_loc;
    token_table <= request_table;
    token_bucket <= request_bucket;
    token_slot <= request_slot;
    token_dest <= request_dest;
  end

  assign token_versioned = (token_kind == KIND_INSERT) || (token_kind == KIND_DELETE) || (token_kind == KIND_MOVE) || (token_kind == KIND_DIRECTORY);
  assign token_report = (token_kind == KIND_REPORT);

  // launch register and version
  assign launch_hit = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      launch_valid <= 1'b0;
      version <= 9'd0;
    end else begin
      launch_valid <= launch_due[4] || (schedule_valid && schedule_lookup);
      if (launch_due[4] && token_versioned) begin
        version <= version + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    launch_version <= version;
    launch_table <= token_table;
    launch_bucket <= token_bucket;
    launch_slot <= token_slot;
    launch_dest <= token_dest;
    if (launch_due[4]) begin
      launch_kind <= token_kind;
      launch_data <= token_data;
      launch_tag <= token_tag;
      launch_prio <= token_report ? {1'b1, token_status} : 9'd0;
      launch_loc <= token_loc;
    end else begin
      launch_kind <= KIND_LOOKUP;
      launch_data <= {schedule_data[103:0], 24'd0};
      launch_tag <= schedule_data[119:104];
      launch_prio <= 9'd0;
      launch_loc <= 13'd0;
    end
  end

endmodule
