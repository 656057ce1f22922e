diff -ruN a/rtl/book/book.sv b/rtl/book/book.sv
--- a/rtl/book/book.sv
+++ b/rtl/book/book.sv
@@ -33,8 +33,10 @@
 
   logic test_enable;
 
+  logic       west_reset_early;
   logic       west_reset;
   logic [3:0] column_reset;
+  logic       east_reset_early;
   logic       east_reset;
   logic       ring_reset;
   logic [7:0] partition_core_reset;
@@ -124,8 +126,10 @@
     .ring_clk             (ring_clk),
     .core_rst_n           (core_rst_n),
     .ring_rst_n           (ring_rst_n),
+    .west_reset_early     (west_reset_early),
     .west_reset           (west_reset),
     .column_reset         (column_reset),
+    .east_reset_early     (east_reset_early),
     .east_reset           (east_reset),
     .ring_reset           (ring_reset),
     .partition_core_reset (partition_core_reset),
@@ -138,6 +142,7 @@
   ) u_tick_ingress (
     .core_clk         (core_clk),
     .core_reset       (west_reset),
+    .port_reset       (west_reset_early),
     .tick_valid       (tick_valid),
     .tick_price       (tick_data[23:0]),
     .tick_sequence    (tick_data[24 +: SEQUENCE_BITS]),
@@ -178,6 +183,26 @@
     .return_data     (return_data)
   );
 
+  // record writes sampled on ring_in, for the quote router
+  // each frame goes to the copy that the toggle is about to select, so a
+  // copy holds still for two ring cycles while the core takes it
+  logic             record_write_seen;
+  logic             record_write_toggle;
+  logic [1:0][13:0] record_write_frames;
+
+  assign record_write_seen = ring_in_valid && !ring_in_data[26] && ring_in_data[25:16] == 10'h000
+                             && ring_in_data[30:27] != 4'd0 && ring_in_data[30:27] <= 4'd8;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_reset) begin
+      record_write_toggle <= 1'b0;
+      record_write_frames <= '0;
+    end else if (record_write_seen) begin
+      record_write_toggle <= !record_write_toggle;
+      record_write_frames[!record_write_toggle] <= {1'b1, 3'(ring_in_data[30:27] - 4'd1), ring_in_data[9:0]};
+    end
+  end
+
   ring_core_port #(
     .STAGE_WORDS (1)
   ) u_ring_core_port (
@@ -188,6 +213,7 @@
     .request_address (request_address),
     .request_data    (request_data),
     .request_stage   (request_stage),
+    .request_load    (1'b0),
     .op_valid        (op_valid),
     .op_read         (op_read),
     .op_address      (op_address),
@@ -279,11 +305,14 @@
   quote_router u_quote_router (
     .core_clk              (core_clk),
     .core_reset            (west_reset),
+    .port_reset            (west_reset_early),
     .test_enable           (test_enable),
     .quote_valid           (quote_valid),
     .quote_data            (quote_data),
     .quote_ready           (quote_ready),
     .credit_returned       (credit_spine0),
+    .write_toggle          (record_write_toggle),
+    .write_frames          (record_write_frames),
     .partition_quote_valid (partition_quote_valid),
     .partition_quote_data  (partition_quote_data)
   );
@@ -370,6 +399,7 @@
   ) u_result_register (
     .core_clk         (core_clk),
     .core_reset       (east_reset),
+    .port_reset       (east_reset_early),
     .test_enable      (test_enable),
     .sequence_push    (sequence_spine_valid[3]),
     .sequence_number  (sequence_spine[3]),
diff -ruN a/rtl/book/quote_router.sv b/rtl/book/quote_router.sv
--- a/rtl/book/quote_router.sv
+++ b/rtl/book/quote_router.sv
@@ -1,6 +1,7 @@
 module quote_router (
   input  logic        core_clk,
   input  logic        core_reset,
+  input  logic        port_reset,
   input  logic        test_enable,
   input  logic        quote_valid,
   // the reserved bits 50:48 are dropped
@@ -9,6 +10,8 @@
   // verilator lint_on UNUSEDSIGNAL
   output logic        quote_ready,
   input  logic [7:0]  credit_returned,
+  input  logic        write_toggle,
+  input  logic [1:0][13:0] write_frames,
   output logic [7:0]  partition_quote_valid,
   output logic [57:0] partition_quote_data
 );
@@ -25,13 +28,20 @@
   logic        held_clock;
   logic        bus_clock;
 
+  logic        write_toggle_sync;
+  logic        write_toggle_seen;
+  logic        write_fence;
+  logic [12:0] write_record;
+  logic        drop;
+
   assign accept = quote_valid && quote_ready;
-  assign forward = full && credit[expiry] != 3'd0;
+  assign drop = full && write_fence && write_record == {expiry, held_quote[57:48]};
+  assign forward = full && !drop && credit[expiry] != 3'd0;
 
   always_comb begin
     if (accept) begin
       full_next = 1'b1;
-    end else if (forward) begin
+    end else if (forward || drop) begin
       full_next = 1'b0;
     end else begin
       full_next = full;
@@ -45,7 +55,33 @@
       quote_ready <= 1'b0;
     end else begin
       full <= full_next;
-      quote_ready <= !full_next;
+      quote_ready <= !full_next && !port_reset;
+    end
+  end
+
+  // record writes sampled on ring_in
+  // a quote still held here when a RECORD_WRITE frame for its record is
+  // sampled was transferred before the frame, so it is dropped. quotes
+  // forwarded before the drop reach the partition's buffer before its core
+  // can perform the write, which then removes them from the buffer
+  sync_2ff u_write_sync (
+    .clk      (core_clk),
+    .async_in (write_toggle),
+    .sync_out (write_toggle_sync)
+  );
+
+  always_ff @(posedge core_clk) begin
+    write_toggle_seen <= write_toggle_sync;
+    if (write_toggle_sync != write_toggle_seen) begin
+      write_record <= write_frames[write_toggle_sync][12:0];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      write_fence <= 1'b0;
+    end else begin
+      write_fence <= write_toggle_sync != write_toggle_seen && write_frames[write_toggle_sync][13];
     end
   end
 
diff -ruN a/rtl/book/reset_control.sv b/rtl/book/reset_control.sv
--- a/rtl/book/reset_control.sv
+++ b/rtl/book/reset_control.sv
@@ -3,8 +3,10 @@
   input  logic       ring_clk,
   input  logic       core_rst_n,
   input  logic       ring_rst_n,
+  output logic       west_reset_early,
   output logic       west_reset,
   output logic [3:0] column_reset,
+  output logic       east_reset_early,
   output logic       east_reset,
   output logic       ring_reset,
   output logic [7:0] partition_core_reset,
@@ -14,9 +16,7 @@
   logic       core_rst_sync_n;
   logic       ring_rst_sync_n;
   logic       core_reset_spine;
-  logic       west_reset_early;
   logic [3:0] column_reset_early;
-  logic       east_reset_early;
   logic       ring_reset_local;
 
   // core domain
diff -ruN a/rtl/book/result_register.sv b/rtl/book/result_register.sv
--- a/rtl/book/result_register.sv
+++ b/rtl/book/result_register.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic                     core_clk,
   input  logic                     core_reset,
+  input  logic                     port_reset,
   input  logic                     test_enable,
   input  logic                     sequence_push,
   input  logic [SEQUENCE_BITS-1:0] sequence_number,
@@ -66,6 +67,9 @@
         result_valid <= !sell_beat;
         sell_beat <= 1'b1;
       end
+      if (port_reset) begin
+        result_valid <= 1'b0;
+      end
     end
   end
 
diff -ruN a/rtl/book/tick_ingress.sv b/rtl/book/tick_ingress.sv
--- a/rtl/book/tick_ingress.sv
+++ b/rtl/book/tick_ingress.sv
@@ -3,6 +3,7 @@
 ) (
   input  logic                     core_clk,
   input  logic                     core_reset,
+  input  logic                     port_reset,
   input  logic                     tick_valid,
   input  logic [23:0]              tick_price,
   input  logic [SEQUENCE_BITS-1:0] tick_sequence,
@@ -134,7 +135,7 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (core_reset) begin
+    if (core_reset || port_reset) begin
       tick_ready <= 1'b0;
     end else begin
       tick_ready <= configured && sweep_ready_all && !in_flight[2] && block_count == 3'd0 && !transfer;
diff -ruN a/rtl/common/ring_core_port.sv b/rtl/common/ring_core_port.sv
--- a/rtl/common/ring_core_port.sv
+++ b/rtl/common/ring_core_port.sv
@@ -8,6 +8,7 @@
   input  logic [9:0]                request_address,
   input  logic [15:0]               request_data,
   input  logic [STAGE_WORDS*16-1:0] request_stage,
+  input  logic                      request_load,
   output logic                      op_valid,
   output logic                      op_read,
   output logic [9:0]                op_address,
@@ -56,12 +57,14 @@
   // handshake
   // a request that falls while the operation runs was dropped by a ring
   // reset. acknowledge then stays high until the operation is done, which
-  // keeps the node busy until the core is free again
+  // keeps the node busy until the core is free again. a core reset keeps a
+  // raised acknowledge until the node's request falls, because the node may
+  // be loading the returned data
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       armed <= 1'b0;
       busy <= 1'b0;
-      acknowledge <= 1'b0;
+      acknowledge <= acknowledge && request_sync;
     end else if (!armed) begin
       acknowledge <= request_sync;
       armed <= !request_sync;
@@ -79,14 +82,19 @@
     end
   end
 
-  // returned data, held while acknowledge is high
+  // returned data
+  // it changes only while acknowledge is low, so it is stable whenever the
+  // node can see acknowledge high. a request that was pending at a core
+  // reset is acknowledged without being performed, and a read returns 0
   always_ff @(posedge core_clk) begin
-    if (core_reset) begin
-      return_load <= 1'b0;
-      return_data <= '0;
-    end else if (busy && op_done) begin
-      return_load <= op_return_load;
-      return_data <= op_return_data;
+    if (!core_reset && !acknowledge) begin
+      if (!armed && request_sync) begin
+        return_load <= request_load;
+        return_data <= '0;
+      end else if (busy && op_done) begin
+        return_load <= op_return_load;
+        return_data <= op_return_data;
+      end
     end
   end
 
diff -ruN a/rtl/expiry/expiry.sv b/rtl/expiry/expiry.sv
--- a/rtl/expiry/expiry.sv
+++ b/rtl/expiry/expiry.sv
@@ -86,6 +86,7 @@
   logic         acknowledge;
   logic         return_load;
   logic [127:0] return_data;
+  logic         request_load;
 
   ring_node #(
     .STAGE_WORDS (8),
@@ -117,6 +118,9 @@
   logic         op_return_load;
   logic [127:0] op_return_data;
 
+  // a RECORD_READ loads the staging, also as 0 when a core reset discards it
+  assign request_load = !request_read && request_address == 10'h001 && request_data[9:8] < 2'(LANES);
+
   ring_core_port #(
     .STAGE_WORDS (8)
   ) u_ring_core_port (
@@ -127,6 +131,7 @@
     .request_address (request_address),
     .request_data    (request_data),
     .request_stage   (request_stage),
+    .request_load    (request_load),
     .op_valid        (op_valid),
     .op_read         (op_read),
     .op_address      (op_address),
