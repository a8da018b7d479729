--- a/tb/pmd_tb.sv
+++ b/tb/pmd_tb.sv
@@ -109,6 +109,7 @@
   int gap_percent;
   int field_bus_percent;
   logic [3:0] lanes;
+  string cases_path;
 
   // case memories
 
@@ -273,6 +274,14 @@
   logic [127:0] held_data;
   logic held_last;
 
+  // residual words taken, and those with a node
+  int residual_checked;
+  int node_checked;
+
+  // cycles of low rd_ready ahead of each residual word
+  int residual_hold;
+  int hold_left;
+
   always @(posedge clk) begin
     logic [127:0] expected;
     bit closing;
@@ -287,8 +296,15 @@
                        word_place(readout_index), expected, rd_data));
       if (rd_last !== (readout_index == READOUT_WORDS - 1))
         fail($sformatf("rd_last %b at readout word %0d", rd_last, readout_index));
+      if (readout_index >= GRID_WORDS) begin
+        residual_checked++;
+        if (expected[106:99] != 8'h0)
+          node_checked++;
+      end
       readout_index++;
       closing = readout_index == READOUT_WORDS;
+      if (residual_hold > 0 && readout_index >= GRID_WORDS && !closing)
+        hold_left = residual_hold;
     end
     held_valid = rst_n && rd_valid && !rd_ready;
     held_data = rd_data;
@@ -299,6 +315,10 @@
       readout_close_cycle = cycle;
     end
     rd_ready = $urandom_range(99) < ready_percent;
+    if (hold_left > 0) begin
+      rd_ready = 1'b0;
+      hold_left--;
+    end
   end
 
   // apb domain
@@ -531,9 +551,9 @@
       readout_memory[index] = '0;
     for (int index = 0; index < 32; index++)
       info_memory[index] = '0;
-    $readmemh({"tests/cases/", name, "_info.hex"}, info_memory);
-    $readmemh({"tests/cases/", name, "_pairs.hex"}, pair_memory);
-    $readmemh({"tests/cases/", name, "_readout.hex"}, readout_memory);
+    $readmemh({cases_path, "/", name, "_info.hex"}, info_memory);
+    $readmemh({cases_path, "/", name, "_pairs.hex"}, pair_memory);
+    $readmemh({cases_path, "/", name, "_readout.hex"}, readout_memory);
     if (info_memory[INFO_PAIRS] == 0)
       fail($sformatf("case %s did not load", name));
   endtask
@@ -1143,6 +1163,46 @@
     run_case("small");
   endtask
 
+  // Node of the largest residual: its places, then two readouts in a row, then a readout after an
+  // init that follows a core reset in mid-readout. rd_ready is held low before every residual word
+  // of the first case.
+  task automatic test_residual_node();
+    int next;
+    int stop;
+    power_up_reset();
+    init_pass();
+    gap_percent = 20;
+    ready_percent = 70;
+    residual_hold = 40;
+    run_case("node_places");
+    residual_hold = 0;
+
+    // two readouts in a row
+    init_pass();
+    ready_percent = 50;
+    run_case("node_twice");
+
+    // the reset comes after every brick's largest residual of the cut readout has been formed
+    init_pass();
+    load_case("node_reset");
+    ready_percent = 80;
+    deposit_pass(0, next, 0);
+    apb_write(REG_CONFIG, {27'h0, info_memory[INFO_SHIFT][4:0]}, 1'b0);
+    readout_base = 0;
+    start_command(CMD_READOUT);
+    stop = $urandom_range(1000, 400);
+    while (readout_open && readout_index < stop)
+      wait_cycles(1);
+    if (readout_index < stop)
+      fail($sformatf("readout to be cut ended after %0d words", readout_index));
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
+    wait_idle(2000);
+    init_pass();
+    deposit_pass(next, next, 1);
+    readout_pass(1, info_memory[INFO_SHIFT + 1][4:0]);
+    $display("case node_reset: readout cut after %0d words", stop);
+  endtask
+
   // watchdog
 
   function automatic real clk_period_given();
@@ -1202,6 +1262,10 @@
     field_pointer = 0;
     field_filled = 0;
     held_valid = 1'b0;
+    residual_checked = 0;
+    node_checked = 0;
+    residual_hold = 0;
+    hold_left = 0;
     apb_reset_edges = 0;
     apb_release_edges = 1000;
     apb_edge_cycle = 0;
@@ -1229,6 +1293,8 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
+    if (!$value$plusargs("cases=%s", cases_path))
+      fail("no case folder given (+cases=PATH)");
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 0.941;
     reset_min_ns = 16.0 * clk_period > 40.0 ? 16.0 * clk_period : 40.0;
@@ -1269,11 +1335,13 @@
       "reset_sweep": test_reset_sweep();
       "reset_random": test_reset_random();
       "pass_time": test_pass_time();
+      "residual_node": test_residual_node();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
     wait_cycles(50);
     $display("%0d core cycles, %0.0f ns", cycle, $realtime);
+    $display("residual words checked: %0d, with a node: %0d", residual_checked, node_checked);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
