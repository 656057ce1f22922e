--- a/rtl/book/book.sv
+++ b/rtl/book/book.sv
@@ -79,6 +79,7 @@
   logic         configured;
   logic [383:0] interp_vector;
   logic [7:0]   interp_load;
+  logic [7:0]   halt;
 
   logic         sweep_ready_all;
   logic         sweep_start;
@@ -217,7 +218,8 @@
     .spot           (spot),
     .configured     (configured),
     .node_vector    (interp_vector),
-    .node_load      (interp_load)
+    .node_load      (interp_load),
+    .halt           (halt)
   );
 
   // sweep bus spine
@@ -328,6 +330,7 @@
     .column_reset (column_reset),
     .east_reset   (east_reset),
     .test_enable  (test_enable),
+    .halt         (halt),
     .best_valid   (best_valid),
     .best_buy     (best_buy),
     .best_sell    (best_sell),
--- a/rtl/book/merge_chain.sv
+++ b/rtl/book/merge_chain.sv
@@ -7,6 +7,7 @@
   input  logic [3:0]                      column_reset,
   input  logic                            east_reset,
   input  logic                            test_enable,
+  input  logic [7:0]                      halt,
   input  logic [7:0]                      best_valid,
   input  logic [7:0][4*PARTITION_BITS-1:0] best_buy,
   input  logic [7:0][4*PARTITION_BITS-1:0] best_sell,
@@ -52,6 +53,9 @@
   logic [7:0][4*PARTITION_BITS-1:0] held_buy;
   logic [7:0][4*PARTITION_BITS-1:0] held_sell;
 
+  // a halted expiry's list is taken as usual and held as a list with no candidates
+  localparam logic [4*PARTITION_BITS-1:0] EMPTY_LIST = {4{{(PARTITION_BITS - 17){1'b0}}, 17'h10000}};
+
   for (genvar e = 0; e < 8; e++) begin : g_partition
     for (genvar k = 0; k < 4; k++) begin : g_entry
       assign series_buy[e][k*ENTRY_BITS +: ENTRY_BITS] = {3'(e), held_buy[e][k*PARTITION_BITS +: PARTITION_BITS]};
@@ -101,6 +105,9 @@
       if (column_reset[e / 2]) begin
         held_buy[e] <= '0;
         held_sell[e] <= '0;
+      end else if (halt[e]) begin
+        held_buy[e] <= EMPTY_LIST;
+        held_sell[e] <= EMPTY_LIST;
       end else begin
         held_buy[e] <= best_buy[e];
         held_sell[e] <= best_sell[e];
--- a/rtl/book/surface_interp.sv
+++ b/rtl/book/surface_interp.sv
@@ -15,13 +15,15 @@
   output logic [23:0]        spot,
   output logic               configured,
   output logic [383:0]       node_vector,
-  output logic [7:0]         node_load
+  output logic [7:0]         node_load,
+  output logic [7:0]         halt
 );
 
   localparam logic [9:0] SPOT_ADDRESS = 10'h080;
   localparam logic [9:0] SPOT_HIGH_ADDRESS = 10'h081;
   localparam logic [9:0] SPACING_ADDRESS = 10'h082;
   localparam logic [9:0] CONFIG_ADDRESS = 10'h083;
+  localparam logic [9:0] HALT_ADDRESS = 10'h084;
 
   logic [3:0]  spacing;
 
@@ -95,6 +97,8 @@
       op_return_data = {12'd0, spacing};
     end else if (op_address == CONFIG_ADDRESS) begin
       op_return_data = {15'd0, configured};
+    end else if (op_address == HALT_ADDRESS) begin
+      op_return_data = {8'd0, halt};
     end
   end
 
@@ -117,6 +121,15 @@
     end
   end
 
+  // halt mask, one bit per expiry
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      halt <= 8'd0;
+    end else if (write && op_address == HALT_ADDRESS) begin
+      halt <= op_data[7:0];
+    end
+  end
+
   // surface, one clock gate per node
   for (genvar n = 0; n < 128; n++) begin : g_surface
     logic        node_clock;
