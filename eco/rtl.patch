--- a/rtl/pmd_readout.sv
+++ b/rtl/pmd_readout.sv
@@ -353,6 +353,12 @@
 
   // residual pipeline
   logic               b_valid;
+  logic [7:0]         b_node;
+  logic [7:0]         c_node;
+  logic [7:0]         d_node;
+  logic [7:0]         e_node;
+  logic [7:0]         f_node;
+  logic [7:0]         g_node;
   logic signed [32:0] b_charge;
   logic signed [32:0] b_jx;
   logic signed [32:0] b_jy;
@@ -384,6 +390,7 @@
   logic [7:0][31:0]   sum_low;
   logic [7:0][31:0]   sum_high;
   logic [7:0][31:0]   brick_max;
+  logic [7:0][7:0]    brick_node;
   logic               sums_clear;
 
   always_ff @(posedge clk) begin
@@ -409,6 +416,16 @@
 
   assign pipe_busy = b_valid || c_valid || d_valid || e_valid || f_valid || g_valid || h_valid;
 
+  // node of each residual, {z, y, x} as the owned node's address
+  always_ff @(posedge clk) begin
+    b_node <= s0_address;
+    c_node <= b_node;
+    d_node <= c_node;
+    e_node <= d_node;
+    f_node <= e_node;
+    g_node <= f_node;
+  end
+
   // differences
   always_ff @(posedge clk) begin
     b_charge <= 33'(signed'(s0_word[31:0])) - 33'(signed'(s0_previous));
@@ -505,6 +522,7 @@
 
     always_ff @(posedge max_clk) begin
       brick_max[b] <= sums_clear ? 32'd0 : g_magnitude;
+      brick_node[b] <= sums_clear ? 8'd0 : g_node;
     end
   end
 
@@ -534,7 +552,7 @@
   assign residual_load = !skid_valid && queue_count == 3'd0 && state == RESIDUAL && !residual_index[3];
   assign next_valid = queue_pop || residual_load;
   assign next_last = residual_load && residual_index == 4'd7;
-  assign next_word = queue_pop ? queue_word[queue_read] : {29'd0, residual_index[2:0], brick_max[residual_index[2:0]], sum_high[residual_index[2:0]], sum_low[residual_index[2:0]]};
+  assign next_word = queue_pop ? queue_word[queue_read] : {21'd0, brick_node[residual_index[2:0]], residual_index[2:0], brick_max[residual_index[2:0]], sum_high[residual_index[2:0]], sum_low[residual_index[2:0]]};
 
   // the queue takes the own word beside stage 0, a cycle ahead of it, which
   // keeps the reserved loop at six words
