--- a/rtl/pmd_lanes_pkg.sv
+++ b/rtl/pmd_lanes_pkg.sv
@@ -0,0 +1,13 @@
+// Deposit lanes of every tile and of the top that holds them (Orizaba-PMD specification, Lane
+// count): 8, or the value of PMD_DEPOSIT_LANES where the build defines it (4 or 8). The tile and the
+// top both take their lane count from here, so the two cannot differ, and the top's instances of the
+// tile carry no parameter.
+package pmd_lanes_pkg;
+
+`ifdef PMD_DEPOSIT_LANES
+  localparam int DEPOSIT_LANES = `PMD_DEPOSIT_LANES;
+`else
+  localparam int DEPOSIT_LANES = 8;
+`endif
+
+endpackage
--- a/rtl/pmd_tile.sv
+++ b/rtl/pmd_tile.sv
@@ -1,6 +1,4 @@
-module pmd_tile #(
-  parameter int DEPOSIT_LANES = 8
-) (
+module pmd_tile (
   input  logic         clk,
   input  logic         rst,
   input  logic [1:0]   rec_valid,
@@ -19,6 +17,7 @@
   output logic [3:0]   scan_out
 );
 
+  localparam int DEPOSIT_LANES = pmd_lanes_pkg::DEPOSIT_LANES;
   localparam int CORNERS = DEPOSIT_LANES / 4;
   localparam int STEPS = 32 / DEPOSIT_LANES;
   localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;
--- a/rtl/pmd_top.sv
+++ b/rtl/pmd_top.sv
@@ -1,6 +1,4 @@
-module pmd_top #(
-  parameter int DEPOSIT_LANES = 8
-) (
+module pmd_top (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         pclk,
@@ -34,6 +32,9 @@
   output logic         scan_apb_out
 );
 
+  // the tiles' lane count, which the registers report
+  localparam int DEPOSIT_LANES = pmd_lanes_pkg::DEPOSIT_LANES;
+
   logic [7:0]        tile_reset;
   logic [7:0]        merge_reset;
   logic              link_open;
