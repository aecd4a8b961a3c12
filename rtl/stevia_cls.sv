// stevia-cls top: request front end, configuration queue, update engine, launch, result formatting
// and the chain of eight partitions
//
// A lookup beat passes the input, decode and schedule stages and the launch register, walks the
// eight partitions in 40 cycles and leaves through the tail, two formatting stages and the output
// register, 48 cycles after its transfer. Configuration beats wait in the queue for the update
// engine, which sends its tokens down the same chain in launch slots that it books ahead, and
// takes their results back from the tail.
module stevia_cls
  import cls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,

  output logic         res_valid,
  output logic [47:0]  res_data,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset
  logic       front_reset_n;
  logic       back_reset_n;
  logic [7:0] partition_reset_n;

  // front end and queue
  logic         schedule_valid;
  logic         schedule_lookup;
  logic         schedule_header;
  logic         schedule_key;
  logic [119:0] schedule_data;
  logic         queue_write;
  logic         queue_pop;
  logic         queue_valid;
  logic         head_header;
  logic         head_key;
  logic [119:0] head_data;
  logic [3:0]   queue_count;

  // engine tokens
  logic         request_valid;
  logic [2:0]   request_kind;
  logic [127:0] request_data;
  logic [15:0]  request_tag;
  logic [7:0]   request_status;
  logic [12:0]  request_loc;
  logic [2:0]   request_table;
  logic [7:0]   request_bucket;
  logic [1:0]   request_slot;
  logic [2:0]   request_dest;
  logic         request_grant;

  // returns
  logic         return_valid;
  logic [2:0]   return_kind;
  logic         return_hit;
  logic [12:0]  return_loc;
  logic [2:0]   return_table;
  logic [127:0] return_data;

  // partition chain, 0 from the launch register and 8 from partition 7
  logic         chain_valid   [9];
  logic [2:0]   chain_kind    [9];
  logic [127:0] chain_data    [9];
  logic [15:0]  chain_tag     [9];
  logic [8:0]   chain_version [9];
  logic         chain_hit     [9];
  logic [8:0]   chain_prio    [9];
  logic [12:0]  chain_loc     [9];
  logic [2:0]   chain_table   [9];
  logic [7:0]   chain_bucket  [9];
  logic [1:0]   chain_slot    [9];
  logic [2:0]   chain_dest    [9];
  logic [3:0]   partition_scan_out [8];

  cls_reset_tree u_reset_tree (
    .clk               (clk),
    .rst_n             (rst_n),
    .front_reset_n     (front_reset_n),
    .back_reset_n      (back_reset_n),
    .partition_reset_n (partition_reset_n)
  );

  // request front end
  cls_request_front u_request_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (front_reset_n),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data),
    .schedule_valid  (schedule_valid),
    .schedule_lookup (schedule_lookup),
    .schedule_header (schedule_header),
    .schedule_key    (schedule_key),
    .schedule_data   (schedule_data)
  );

  // Every beat that is not a lookup goes to the queue and leaves its launch slot empty.
  assign queue_write = schedule_valid && !schedule_lookup;

  cls_config_queue u_config_queue (
    .clk          (clk),
    .reset_n      (front_reset_n),
    .scan_en      (scan_en),
    .write_valid  (queue_write),
    .write_header (schedule_header),
    .write_key    (schedule_key),
    .write_data   (schedule_data),
    .read_pop     (queue_pop),
    .head_valid   (queue_valid),
    .head_header  (head_header),
    .head_key     (head_key),
    .head_data    (head_data),
    .count        (queue_count)
  );

  cls_update_engine u_update_engine (
    .clk            (clk),
    .reset_n        (front_reset_n),
    .scan_en        (scan_en),
    .queue_valid    (queue_valid),
    .head_header    (head_header),
    .head_key       (head_key),
    .head_data      (head_data),
    .queue_pop      (queue_pop),
    .request_valid  (request_valid),
    .request_kind   (request_kind),
    .request_data   (request_data),
    .request_tag    (request_tag),
    .request_status (request_status),
    .request_loc    (request_loc),
    .request_table  (request_table),
    .request_bucket (request_bucket),
    .request_slot   (request_slot),
    .request_dest   (request_dest),
    .request_grant  (request_grant),
    .return_valid   (return_valid),
    .return_kind    (return_kind),
    .return_hit     (return_hit),
    .return_loc     (return_loc),
    .return_table   (return_table),
    .return_data    (return_data)
  );

  cls_slot_launch u_slot_launch (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset_n         (front_reset_n),
    .scan_en         (scan_en),
    .req_ready       (req_ready),
    .schedule_valid  (schedule_valid),
    .schedule_lookup (schedule_lookup),
    .schedule_data   (schedule_data),
    .queue_count     (queue_count),
    .request_valid   (request_valid),
    .request_kind    (request_kind),
    .request_data    (request_data),
    .request_tag     (request_tag),
    .request_status  (request_status),
    .request_loc     (request_loc),
    .request_table   (request_table),
    .request_bucket  (request_bucket),
    .request_slot    (request_slot),
    .request_dest    (request_dest),
    .request_grant   (request_grant),
    .launch_valid    (chain_valid[0]),
    .launch_kind     (chain_kind[0]),
    .launch_data     (chain_data[0]),
    .launch_tag      (chain_tag[0]),
    .launch_version  (chain_version[0]),
    .launch_hit      (chain_hit[0]),
    .launch_prio     (chain_prio[0]),
    .launch_loc      (chain_loc[0]),
    .launch_table    (chain_table[0]),
    .launch_bucket   (chain_bucket[0]),
    .launch_slot     (chain_slot[0]),
    .launch_dest     (chain_dest[0])
  );

  // partitions, table k in partition k
  // Each partition strings its four scan chains into top-level chain k.
  cls_partition u_partition_0 (
    .clk        (clk),
    .rst_n      (partition_reset_n[0]),
    .table_id   (3'd0),
    .up_valid   (chain_valid[0]),
    .up_kind    (chain_kind[0]),
    .up_data    (chain_data[0]),
    .up_tag     (chain_tag[0]),
    .up_version (chain_version[0]),
    .up_hit     (chain_hit[0]),
    .up_prio    (chain_prio[0]),
    .up_loc     (chain_loc[0]),
    .up_table   (chain_table[0]),
    .up_bucket  (chain_bucket[0]),
    .up_slot    (chain_slot[0]),
    .up_dest    (chain_dest[0]),
    .dn_valid   (chain_valid[1]),
    .dn_kind    (chain_kind[1]),
    .dn_data    (chain_data[1]),
    .dn_tag     (chain_tag[1]),
    .dn_version (chain_version[1]),
    .dn_hit     (chain_hit[1]),
    .dn_prio    (chain_prio[1]),
    .dn_loc     (chain_loc[1]),
    .dn_table   (chain_table[1]),
    .dn_bucket  (chain_bucket[1]),
    .dn_slot    (chain_slot[1]),
    .dn_dest    (chain_dest[1]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[0][2:0], scan_in[0]}),
    .scan_out   (partition_scan_out[0])
  );

  cls_partition u_partition_1 (
    .clk        (clk),
    .rst_n      (partition_reset_n[1]),
    .table_id   (3'd1),
    .up_valid   (chain_valid[1]),
    .up_kind    (chain_kind[1]),
    .up_data    (chain_data[1]),
    .up_tag     (chain_tag[1]),
    .up_version (chain_version[1]),
    .up_hit     (chain_hit[1]),
    .up_prio    (chain_prio[1]),
    .up_loc     (chain_loc[1]),
    .up_table   (chain_table[1]),
    .up_bucket  (chain_bucket[1]),
    .up_slot    (chain_slot[1]),
    .up_dest    (chain_dest[1]),
    .dn_valid   (chain_valid[2]),
    .dn_kind    (chain_kind[2]),
    .dn_data    (chain_data[2]),
    .dn_tag     (chain_tag[2]),
    .dn_version (chain_version[2]),
    .dn_hit     (chain_hit[2]),
    .dn_prio    (chain_prio[2]),
    .dn_loc     (chain_loc[2]),
    .dn_table   (chain_table[2]),
    .dn_bucket  (chain_bucket[2]),
    .dn_slot    (chain_slot[2]),
    .dn_dest    (chain_dest[2]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[1][2:0], scan_in[1]}),
    .scan_out   (partition_scan_out[1])
  );

  cls_partition u_partition_2 (
    .clk        (clk),
    .rst_n      (partition_reset_n[2]),
    .table_id   (3'd2),
    .up_valid   (chain_valid[2]),
    .up_kind    (chain_kind[2]),
    .up_data    (chain_data[2]),
    .up_tag     (chain_tag[2]),
    .up_version (chain_version[2]),
    .up_hit     (chain_hit[2]),
    .up_prio    (chain_prio[2]),
    .up_loc     (chain_loc[2]),
    .up_table   (chain_table[2]),
    .up_bucket  (chain_bucket[2]),
    .up_slot    (chain_slot[2]),
    .up_dest    (chain_dest[2]),
    .dn_valid   (chain_valid[3]),
    .dn_kind    (chain_kind[3]),
    .dn_data    (chain_data[3]),
    .dn_tag     (chain_tag[3]),
    .dn_version (chain_version[3]),
    .dn_hit     (chain_hit[3]),
    .dn_prio    (chain_prio[3]),
    .dn_loc     (chain_loc[3]),
    .dn_table   (chain_table[3]),
    .dn_bucket  (chain_bucket[3]),
    .dn_slot    (chain_slot[3]),
    .dn_dest    (chain_dest[3]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[2][2:0], scan_in[2]}),
    .scan_out   (partition_scan_out[2])
  );

  cls_partition u_partition_3 (
    .clk        (clk),
    .rst_n      (partition_reset_n[3]),
    .table_id   (3'd3),
    .up_valid   (chain_valid[3]),
    .up_kind    (chain_kind[3]),
    .up_data    (chain_data[3]),
    .up_tag     (chain_tag[3]),
    .up_version (chain_version[3]),
    .up_hit     (chain_hit[3]),
    .up_prio    (chain_prio[3]),
    .up_loc     (chain_loc[3]),
    .up_table   (chain_table[3]),
    .up_bucket  (chain_bucket[3]),
    .up_slot    (chain_slot[3]),
    .up_dest    (chain_dest[3]),
    .dn_valid   (chain_valid[4]),
    .dn_kind    (chain_kind[4]),
    .dn_data    (chain_data[4]),
    .dn_tag     (chain_tag[4]),
    .dn_version (chain_version[4]),
    .dn_hit     (chain_hit[4]),
    .dn_prio    (chain_prio[4]),
    .dn_loc     (chain_loc[4]),
    .dn_table   (chain_table[4]),
    .dn_bucket  (chain_bucket[4]),
    .dn_slot    (chain_slot[4]),
    .dn_dest    (chain_dest[4]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[3][2:0], scan_in[3]}),
    .scan_out   (partition_scan_out[3])
  );

  cls_partition u_partition_4 (
    .clk        (clk),
    .rst_n      (partition_reset_n[4]),
    .table_id   (3'd4),
    .up_valid   (chain_valid[4]),
    .up_kind    (chain_kind[4]),
    .up_data    (chain_data[4]),
    .up_tag     (chain_tag[4]),
    .up_version (chain_version[4]),
    .up_hit     (chain_hit[4]),
    .up_prio    (chain_prio[4]),
    .up_loc     (chain_loc[4]),
    .up_table   (chain_table[4]),
    .up_bucket  (chain_bucket[4]),
    .up_slot    (chain_slot[4]),
    .up_dest    (chain_dest[4]),
    .dn_valid   (chain_valid[5]),
    .dn_kind    (chain_kind[5]),
    .dn_data    (chain_data[5]),
    .dn_tag     (chain_tag[5]),
    .dn_version (chain_version[5]),
    .dn_hit     (chain_hit[5]),
    .dn_prio    (chain_prio[5]),
    .dn_loc     (chain_loc[5]),
    .dn_table   (chain_table[5]),
    .dn_bucket  (chain_bucket[5]),
    .dn_slot    (chain_slot[5]),
    .dn_dest    (chain_dest[5]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[4][2:0], scan_in[4]}),
    .scan_out   (partition_scan_out[4])
  );

  cls_partition u_partition_5 (
    .clk        (clk),
    .rst_n      (partition_reset_n[5]),
    .table_id   (3'd5),
    .up_valid   (chain_valid[5]),
    .up_kind    (chain_kind[5]),
    .up_data    (chain_data[5]),
    .up_tag     (chain_tag[5]),
    .up_version (chain_version[5]),
    .up_hit     (chain_hit[5]),
    .up_prio    (chain_prio[5]),
    .up_loc     (chain_loc[5]),
    .up_table   (chain_table[5]),
    .up_bucket  (chain_bucket[5]),
    .up_slot    (chain_slot[5]),
    .up_dest    (chain_dest[5]),
    .dn_valid   (chain_valid[6]),
    .dn_kind    (chain_kind[6]),
    .dn_data    (chain_data[6]),
    .dn_tag     (chain_tag[6]),
    .dn_version (chain_version[6]),
    .dn_hit     (chain_hit[6]),
    .dn_prio    (chain_prio[6]),
    .dn_loc     (chain_loc[6]),
    .dn_table   (chain_table[6]),
    .dn_bucket  (chain_bucket[6]),
    .dn_slot    (chain_slot[6]),
    .dn_dest    (chain_dest[6]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[5][2:0], scan_in[5]}),
    .scan_out   (partition_scan_out[5])
  );

  cls_partition u_partition_6 (
    .clk        (clk),
    .rst_n      (partition_reset_n[6]),
    .table_id   (3'd6),
    .up_valid   (chain_valid[6]),
    .up_kind    (chain_kind[6]),
    .up_data    (chain_data[6]),
    .up_tag     (chain_tag[6]),
    .up_version (chain_version[6]),
    .up_hit     (chain_hit[6]),
    .up_prio    (chain_prio[6]),
    .up_loc     (chain_loc[6]),
    .up_table   (chain_table[6]),
    .up_bucket  (chain_bucket[6]),
    .up_slot    (chain_slot[6]),
    .up_dest    (chain_dest[6]),
    .dn_valid   (chain_valid[7]),
    .dn_kind    (chain_kind[7]),
    .dn_data    (chain_data[7]),
    .dn_tag     (chain_tag[7]),
    .dn_version (chain_version[7]),
    .dn_hit     (chain_hit[7]),
    .dn_prio    (chain_prio[7]),
    .dn_loc     (chain_loc[7]),
    .dn_table   (chain_table[7]),
    .dn_bucket  (chain_bucket[7]),
    .dn_slot    (chain_slot[7]),
    .dn_dest    (chain_dest[7]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[6][2:0], scan_in[6]}),
    .scan_out   (partition_scan_out[6])
  );

  cls_partition u_partition_7 (
    .clk        (clk),
    .rst_n      (partition_reset_n[7]),
    .table_id   (3'd7),
    .up_valid   (chain_valid[7]),
    .up_kind    (chain_kind[7]),
    .up_data    (chain_data[7]),
    .up_tag     (chain_tag[7]),
    .up_version (chain_version[7]),
    .up_hit     (chain_hit[7]),
    .up_prio    (chain_prio[7]),
    .up_loc     (chain_loc[7]),
    .up_table   (chain_table[7]),
    .up_bucket  (chain_bucket[7]),
    .up_slot    (chain_slot[7]),
    .up_dest    (chain_dest[7]),
    .dn_valid   (chain_valid[8]),
    .dn_kind    (chain_kind[8]),
    .dn_data    (chain_data[8]),
    .dn_tag     (chain_tag[8]),
    .dn_version (chain_version[8]),
    .dn_hit     (chain_hit[8]),
    .dn_prio    (chain_prio[8]),
    .dn_loc     (chain_loc[8]),
    .dn_table   (chain_table[8]),
    .dn_bucket  (chain_bucket[8]),
    .dn_slot    (chain_slot[8]),
    .dn_dest    (chain_dest[8]),
    .scan_en    (scan_en),
    .scan_in    ({partition_scan_out[7][2:0], scan_in[7]}),
    .scan_out   (partition_scan_out[7])
  );

  for (genvar index = 0; index < TABLES; index++) begin : g_scan_out
    assign scan_out[index] = partition_scan_out[index][3];
  end

  // chain tail and results
  cls_result_format u_result_format (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_n       (back_reset_n),
    .scan_en       (scan_en),
    .chain_valid   (chain_valid[8]),
    .chain_kind    (chain_kind[8]),
    .chain_data    (chain_data[8]),
    .chain_tag     (chain_tag[8]),
    .chain_version (chain_version[8]),
    .chain_hit     (chain_hit[8]),
    .chain_prio    (chain_prio[8]),
    .chain_loc     (chain_loc[8]),
    .chain_table   (chain_table[8]),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .return_valid  (return_valid),
    .return_kind   (return_kind),
    .return_hit    (return_hit),
    .return_loc    (return_loc),
    .return_table  (return_table),
    .return_data   (return_data)
  );

endmodule
