diff --git a/rtl/book/book.sv b/rtl/book/book.sv
index 26256ef..bc62577 100644
--- a/rtl/book/book.sv
+++ b/rtl/book/book.sv
@@ -141,6 +141,7 @@ module book (
     .tick_valid       (tick_valid),
     .tick_price       (tick_data[23:0]),
     .tick_sequence    (tick_data[24 +: SEQUENCE_BITS]),
+    .tick_indicative  (tick_data[56]),
     .tick_ready       (tick_ready),
     .spot             (spot),
     .configured       (configured),
diff --git a/rtl/book/tick_ingress.sv b/rtl/book/tick_ingress.sv
index 027ad1f..d0dafea 100644
--- a/rtl/book/tick_ingress.sv
+++ b/rtl/book/tick_ingress.sv
@@ -6,6 +6,7 @@ module tick_ingress #(
   input  logic                     tick_valid,
   input  logic [23:0]              tick_price,
   input  logic [SEQUENCE_BITS-1:0] tick_sequence,
+  input  logic                     tick_indicative,
   output logic                     tick_ready,
   input  logic [23:0]              spot,
   input  logic                     configured,
@@ -23,6 +24,7 @@ module tick_ingress #(
   localparam logic signed [24:0] MOVE_LIMIT = 25'sd32767;
 
   logic               transfer;
+  logic               accepted;
   logic               move_valid;
   logic [2:0]         block_count;
   logic [2:0]         in_flight;
@@ -34,6 +36,12 @@ module tick_ingress #(
 
   assign transfer = tick_valid && tick_ready;
 
+  // an indicative tick is transferred like any other and then dropped. it
+  // restarts the spacing, but starts no sweep and never counts in flight.
+  // the tick register still takes its price and sequence, which nothing
+  // reads before the next ordinary transfer overwrites them
+  assign accepted = transfer && !tick_indicative;
+
   // tick register
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
@@ -41,7 +49,7 @@ module tick_ingress #(
       price <= 24'd0;
       sequence_number <= '0;
     end else begin
-      sequence_valid <= transfer;
+      sequence_valid <= accepted;
       if (transfer) begin
         price <= tick_price;
         sequence_number <= tick_sequence;
@@ -118,9 +126,9 @@ module tick_ingress #(
   always_ff @(posedge core_clk) begin
     if (core_reset) begin
       in_flight <= 3'd0;
-    end else if (transfer && !result_delivered) begin
+    end else if (accepted && !result_delivered) begin
       in_flight <= in_flight + 3'd1;
-    end else if (!transfer && result_delivered) begin
+    end else if (!accepted && result_delivered) begin
       in_flight <= in_flight - 3'd1;
     end
   end
