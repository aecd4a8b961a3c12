--- a/rtl/cls_update_engine.sv
+++ b/rtl/cls_update_engine.sv
@@ -66,6 +66,10 @@
     MERGE_NEXT
   } state_t;
 
+  // occupancy query (release 1.1): opcode and report status
+  localparam logic [3:0] OP_OCCUPANCY = 4'd4;
+  localparam logic [3:0] STATUS_OCCUPANCY = 4'd7;
+
   function automatic logic [2:0] lowest_index(input logic [7:0] bits);
     logic [2:0] result;
     result = 3'd0;
@@ -149,6 +153,8 @@
   logic [7:0]   occupancy_up;
   logic [7:0]   occupancy_down;
   logic [7:0]   occupancy_clear;
+  logic [2:0]   query_table;
+  logic [12:0]  query_word;
 
   // queue head
   assign head_tag = head_data[119:104];
@@ -162,6 +168,12 @@
   assign return_loc_table = return_loc[12:10];
   assign return_occupancy = occupancy[return_loc_table];
 
+  // occupancy query: enable, swept and rule count of the table in header rule
+  // bits 2:0. The counters have no reset, so a disabled table reports 0.
+  assign query_table = header_bits[2:0];
+  assign query_word = {table_valid[query_table], table_swept[query_table],
+                       table_valid[query_table] ? occupancy[query_table] : 11'd0};
+
   // directory lookups
   assign compatible_rule = (state == MERGE_SELECT) ? move_rule : rule;
   for (genvar index = 0; index < TABLES; index++) begin : g_compatible
@@ -304,6 +316,10 @@
             end else if (header_opcode == OP_SYNC) begin
               status_code <= STATUS_SYNC;
               state <= REPORT;
+            end else if (header_opcode == OP_OCCUPANCY) begin
+              status_code <= STATUS_OCCUPANCY;
+              result_loc <= query_word;
+              state <= REPORT;
             end else begin
               status_code <= STATUS_MALFORMED;
               state <= REPORT;
