--- a/rtl/pmd_top.sv
+++ b/rtl/pmd_top.sv
@@ -218,7 +218,9 @@
   );
 
   // tiles, each owning the brick of its number
-  pmd_tile u_tile0 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile0 (
     .clk(clk),
     .rst(tile_reset[0]),
     .rec_valid(rec_valid[0]),
@@ -237,7 +239,9 @@
     .scan_out(scan_out[3:0])
   );
 
-  pmd_tile u_tile1 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile1 (
     .clk(clk),
     .rst(tile_reset[1]),
     .rec_valid(rec_valid[1]),
@@ -256,7 +260,9 @@
     .scan_out(scan_out[7:4])
   );
 
-  pmd_tile u_tile2 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile2 (
     .clk(clk),
     .rst(tile_reset[2]),
     .rec_valid(rec_valid[2]),
@@ -275,7 +281,9 @@
     .scan_out(scan_out[11:8])
   );
 
-  pmd_tile u_tile3 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile3 (
     .clk(clk),
     .rst(tile_reset[3]),
     .rec_valid(rec_valid[3]),
@@ -294,7 +302,9 @@
     .scan_out(scan_out[15:12])
   );
 
-  pmd_tile u_tile4 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile4 (
     .clk(clk),
     .rst(tile_reset[4]),
     .rec_valid(rec_valid[4]),
@@ -313,7 +323,9 @@
     .scan_out(scan_out[19:16])
   );
 
-  pmd_tile u_tile5 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile5 (
     .clk(clk),
     .rst(tile_reset[5]),
     .rec_valid(rec_valid[5]),
@@ -332,7 +344,9 @@
     .scan_out(scan_out[23:20])
   );
 
-  pmd_tile u_tile6 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile6 (
     .clk(clk),
     .rst(tile_reset[6]),
     .rec_valid(rec_valid[6]),
@@ -351,7 +365,9 @@
     .scan_out(scan_out[27:24])
   );
 
-  pmd_tile u_tile7 (
+  pmd_tile #(
+    .DEPOSIT_LANES(DEPOSIT_LANES)
+  ) u_tile7 (
     .clk(clk),
     .rst(tile_reset[7]),
     .rec_valid(rec_valid[7]),
