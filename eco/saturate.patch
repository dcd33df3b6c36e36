--- a/rtl/acc_rmw.sv
+++ b/rtl/acc_rmw.sv
@@ -1,4 +1,4 @@
-// Row read, add with forwarding and row write of the lane sums.
+// Row read, saturating add with forwarding and row write of the lane sums.
 module acc_rmw
   import sfp_pkg::*;
 (
@@ -17,6 +17,7 @@
   input  logic [5:0]             zero_row,
 
   output logic [255:0]           row_sum,
+  output logic                   sum_overflow,     // sticky until reset
 
   output logic                   mem_re,
   output logic [5:0]             mem_raddr,
@@ -30,7 +31,8 @@
   // sum two cycles after. The sum register holds the row the next token may
   // miss, and the written register the row whose write meets the next read
   // on the same edge, where the memory data is undefined. Both selects are
-  // decided at issue, so the loop holds only a select and the adder.
+  // decided at issue, so the loop holds only a select, the adder and the
+  // clamp.
 
   logic         add_valid;
   logic [5:0]   add_row;
@@ -88,8 +90,13 @@
     add_row <= issue_row;
   end
 
-  // ADD
+  // ADD AND CLAMP
+  // Overflow is found from the sign bits, so the adder stays 32 bits wide and
+  // the clamp is one select after it. The limit follows the addend's sign,
+  // which equals the base's on overflow and comes straight from a register.
   logic [LANE_COLS-1:0][31:0] base;
+  logic [LANE_COLS-1:0][31:0] total;
+  logic [LANE_COLS-1:0]       overflow;
   logic [LANE_COLS-1:0][31:0] sum_next;
 
   always_comb begin
@@ -101,7 +108,22 @@
       end else begin
         base[column] = mem_rdata[32*column +: 32];
       end
-      sum_next[column] = base[column] + addend[column];
+      total[column] = base[column] + addend[column];
+      overflow[column] = (base[column][31] == addend[column][31]) & (total[column][31] != addend[column][31]);
+      if (overflow[column]) begin
+        sum_next[column] = {addend[column][31], {31{~addend[column][31]}}};
+      end else begin
+        sum_next[column] = total[column];
+      end
+    end
+  end
+
+  // OVERFLOW FLAG
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sum_overflow <= 1'b0;
+    end else if (add_valid & (|overflow)) begin
+      sum_overflow <= 1'b1;
     end
   end
 
--- a/rtl/sfp_lane.sv
+++ b/rtl/sfp_lane.sv
@@ -29,7 +29,6 @@
   // SCAN
   // The chains are stitched at insertion, so the ports are tied off here.
   assign scan_out = '0;
-  assign drn_spare = 1'b0;
 
   // TOKEN INPUT
   logic        acc_valid;
@@ -211,6 +210,7 @@
     .zero_write      (clear_write | drain_write),
     .zero_row        (clear_write ? clear_row : drain_write_row),
     .row_sum         (row_sum),
+    .sum_overflow    (drn_spare),
     .mem_re          (mem_re),
     .mem_raddr       (mem_raddr),
     .mem_rdata       (mem_rdata),
