--- a/rtl/acc_rmw.sv
+++ b/rtl/acc_rmw.sv
@@ -1,4 +1,4 @@
-// Row read, add with forwarding and row write of the lane sums.
+// Row read, saturating add with forwarding and row write of the lane sums.
 module acc_rmw
   import sfp_pkg::*;
 (
@@ -15,8 +15,10 @@
   input  logic                   drain_load,       // drain row arrives, load it as the sum
   input  logic                   zero_write,       // clear and drain write-back
   input  logic [5:0]             zero_row,
+  input  logic                   drain_done,       // last row written back to zero
 
   output logic [255:0]           row_sum,
+  output logic                   tile_overflow,    // an add of this tile clamped
 
   output logic                   mem_re,
   output logic [5:0]             mem_raddr,
@@ -30,7 +32,8 @@
   // sum two cycles after. The sum register holds the row the next token may
   // miss, and the written register the row whose write meets the next read
   // on the same edge, where the memory data is undefined. Both selects are
-  // decided at issue, so the loop holds only a select and the adder.
+  // decided at issue, so the loop holds only a select, the adder and the
+  // clamp.
 
   logic         add_valid;
   logic [5:0]   add_row;
@@ -90,6 +93,8 @@
 
   // ADD
   logic [LANE_COLS-1:0][31:0] base;
+  logic [LANE_COLS-1:0][31:0] total;
+  logic [LANE_COLS-1:0]       overflow;
   logic [LANE_COLS-1:0][31:0] sum_next;
 
   always_comb begin
@@ -101,7 +106,32 @@
       end else begin
         base[column] = mem_rdata[32*column +: 32];
       end
-      sum_next[column] = base[column] + addend[column];
+      total[column] = base[column] + addend[column];
+    end
+  end
+
+  // CLAMP
+  // Overflow is taken from the sign bits, so the adder stays 32 bits wide and
+  // the clamp is one select after it. The limit follows the addend's sign,
+  // which equals the base's on overflow and comes straight from a register.
+  for (genvar column = 0; column < LANE_COLS; column++) begin : gen_clamp
+    logic sign;
+
+    assign sign = addend[column][31];
+    assign overflow[column] = (base[column][31] == sign) & (total[column][31] != sign);
+    assign sum_next[column] = overflow[column] ? {sign, {31{~sign}}} : total[column];
+  end
+
+  // OVERFLOW FLAG
+  // The flag is on the free-running clock, because it clears on the drain's
+  // done, when no token is in flight and every add-side gate is closed.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tile_overflow <= 1'b0;
+    end else if (add_valid & (|overflow)) begin
+      tile_overflow <= 1'b1;
+    end else if (drain_done) begin
+      tile_overflow <= 1'b0;
     end
   end
 
--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -13,10 +13,12 @@
   output logic [5:0]   zero_row,
   input  logic [255:0] read_data,
   input  logic [255:0] row_sum,        // row loaded one cycle after it arrives
+  input  logic         overflow,       // the tile's flag
 
   output logic         drn_valid,
   input  logic         drn_ready,
   output logic [63:0]  drn_data,
+  output logic         drn_spare,
   output logic         done
 );
 
@@ -101,4 +103,14 @@
     drn_data <= beat_data;
   end
 
+  // The spare bit is loaded with every beat and not taken from the flag, so
+  // a last beat still waiting on drn_ready keeps its flag after done.
+  always_ff @(posedge beat_clk) begin
+    if (rst) begin
+      drn_spare <= 1'b0;
+    end else begin
+      drn_spare <= overflow;
+    end
+  end
+
 endmodule
--- a/rtl/sfp_lane.sv
+++ b/rtl/sfp_lane.sv
@@ -29,7 +29,6 @@
   // SCAN
   // The chains are stitched at insertion, so the ports are tied off here.
   assign scan_out = '0;
-  assign drn_spare = 1'b0;
 
   // TOKEN INPUT
   logic        acc_valid;
@@ -164,6 +163,7 @@
   logic [5:0]   drain_write_row;
   logic [255:0] row_sum;
   logic [255:0] mem_rdata;
+  logic         tile_overflow;
 
   lane_clear u_lane_clear (
     .clk   (clk),
@@ -185,9 +185,11 @@
     .zero_row   (drain_write_row),
     .read_data  (mem_rdata),
     .row_sum    (row_sum),
+    .overflow   (tile_overflow),
     .drn_valid  (drn_valid),
     .drn_ready  (drn_ready),
     .drn_data   (drn_data),
+    .drn_spare  (drn_spare),
     .done       (drain_done)
   );
 
@@ -210,7 +212,9 @@
     .drain_load      (drain_load),
     .zero_write      (clear_write | drain_write),
     .zero_row        (clear_write ? clear_row : drain_write_row),
+    .drain_done      (drain_done),
     .row_sum         (row_sum),
+    .tile_overflow   (tile_overflow),
     .mem_re          (mem_re),
     .mem_raddr       (mem_raddr),
     .mem_rdata       (mem_rdata),
