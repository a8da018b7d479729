--- a/tb/pmd_tb.sv
+++ b/tb/pmd_tb.sv
@@ -1,6 +1,9 @@
 `timescale 1ns/1ps
 
-module pmd_tb;
+// BUILT_LANES is the dut's lane count, which a wrapper that builds the dut at another count sets too
+module pmd_tb #(
+  parameter int BUILT_LANES = 8
+);
 
   localparam int READOUT_WORDS = 1184;
   localparam int GRID_WORDS = 1176;
@@ -29,6 +32,8 @@
 
   localparam real PCLK_PERIOD = 10.0;
   localparam int SWEEP_STEPS = 128;
+  localparam int RATE_FIRST_RECORD = 41;
+  localparam int RATE_CYCLES = 1000;
 
   // ports
 
@@ -140,6 +145,12 @@
   longint first_record_cycle;
   int window_records;
 
+  // rate window of lane_rate
+  bit rate_measure;
+  int records_taken;
+  longint rate_start_cycle;
+  int rate_records;
+
   // failure report
 
   int error_kinds [string];
@@ -517,6 +528,13 @@
         if (measure && first_record_cycle >= 0 && cycle >= first_record_cycle + 64
             && cycle < first_record_cycle + 64 + 2048)
           window_records += int'(part_keep[0]) + int'(part_keep[1]);
+        if (rate_measure) begin
+          if (rate_start_cycle >= 0 && cycle <= rate_start_cycle + RATE_CYCLES)
+            rate_records += int'(part_keep[0]) + int'(part_keep[1]);
+          records_taken += int'(part_keep[0]) + int'(part_keep[1]);
+          if (rate_start_cycle < 0 && records_taken >= RATE_FIRST_RECORD)
+            rate_start_cycle = cycle;
+        end
         closing = part_last;
         index++;
         sent++;
@@ -1203,6 +1221,79 @@
     $display("case node_reset: readout cut after %0d words", stop);
   endtask
 
+  function automatic logic [111:0] particle_record(input int brick, input logic [7:0] cell_index);
+    logic [111:0] record;
+    record = '0;
+    record[2:0] = 3'(brick);
+    record[10:3] = cell_index;
+    record[20:11] = 10'($urandom);
+    record[30:21] = 10'($urandom);
+    record[40:31] = 10'($urandom);
+    record[56:41] = 16'($urandom);
+    record[72:57] = 16'($urandom);
+    record[88:73] = 16'($urandom);
+    record[104:89] = 16'($urandom);
+    return record;
+  endfunction
+
+  // All records go to one brick, so that brick's tile alone sets the rate at which the link
+  // takes pairs. Eight particles a cell keep the merge at most half busy at either lane count.
+  task automatic test_lane_rate();
+    logic [7:0] cell_index;
+    int brick;
+    int cells;
+    int pairs;
+    int sent;
+    int expected;
+    power_up_reset();
+    init_pass();
+
+    // 60 owned cells in cell order, four pairs each
+    brick = $urandom_range(7);
+    cells = 0;
+    pairs = 0;
+    for (int index = 0; index < 256 && cells < 60; index++) begin
+      cell_index = 8'(index);
+      if (cell_index[2:0] == 3'd7 || cell_index[5:3] == 3'd7 || cell_index[7:6] == 2'd3)
+        continue;
+      repeat (4) begin
+        pair_memory[pairs] = {2'b00, 2'b11, particle_record(brick, cell_index),
+                              particle_record(brick, cell_index)};
+        pairs++;
+      end
+      cells++;
+    end
+    pair_memory[pairs - 1][226] = 1'b1;
+
+    // offered in every cycle
+    gap_percent = 0;
+    records_taken = 0;
+    rate_start_cycle = -1;
+    rate_records = 0;
+    rate_measure = 1'b1;
+    start_command(CMD_DEPOSIT);
+    send_pairs(0, pairs, sent);
+    rate_measure = 1'b0;
+    if (sent != pairs)
+      fail($sformatf("deposit pass sent %0d of %0d pairs", sent, pairs));
+    wait_idle(20000);
+    expect_register(REG_DROPPED, 32'h0, "DROPPED after owned cells only");
+    read_lanes();
+
+    // records are taken in whole pairs, so the window may hold one pair (two records) more or less
+    expected = RATE_CYCLES * BUILT_LANES / 32;
+    $display("lane_rate: brick %0d, %0d records in %0d cycles from record %0d, expected %0d +- 2, LANES %0d",
+             brick, rate_records, RATE_CYCLES, RATE_FIRST_RECORD, expected, lanes);
+    if (rate_start_cycle < 0 || deposit_close_cycle < rate_start_cycle + RATE_CYCLES)
+      fail($sformatf("the pass ended before the rate window closed (record %0d at cycle %0d, last at %0d)",
+                     RATE_FIRST_RECORD, rate_start_cycle, deposit_close_cycle));
+    else if (rate_records < expected - 2 || rate_records > expected + 2)
+      fail($sformatf("%0d records taken in %0d cycles at %0d lanes, expected %0d +- 2", rate_records,
+                     RATE_CYCLES, BUILT_LANES, expected));
+    if (lanes != BUILT_LANES)
+      fail($sformatf("LANES reads %0d, expected %0d", lanes, BUILT_LANES));
+  endtask
+
   // watchdog
 
   function automatic real clk_period_given();
@@ -1221,6 +1312,7 @@
     case (name)
       "reset_sweep": limit_ns = 1200000.0;
       "core_reset", "reset_random", "brick_sorted": limit_ns = 60000.0;
+      "lane_rate": limit_ns = 15000.0;
       default: limit_ns = 40000.0;
     endcase
     limit_ns = limit_ns * (clk_period_given() / 0.941);
@@ -1259,6 +1351,10 @@
     measure = 1'b0;
     first_record_cycle = -1;
     window_records = 0;
+    rate_measure = 1'b0;
+    records_taken = 0;
+    rate_start_cycle = -1;
+    rate_records = 0;
     field_pointer = 0;
     field_filled = 0;
     held_valid = 1'b0;
@@ -1336,6 +1432,7 @@
       "reset_random": test_reset_random();
       "pass_time": test_pass_time();
       "residual_node": test_residual_node();
+      "lane_rate": test_lane_rate();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/pmd_tb_lanes4.sv
+++ b/tb/pmd_tb_lanes4.sv
@@ -0,0 +1,11 @@
+`timescale 1ns/1ps
+
+// The bench with the top built at four lanes: the build defines PMD_DEPOSIT_LANES as 4 for every
+// source, and the bench is told the count it should measure and read.
+module pmd_tb_lanes4;
+
+  pmd_tb #(
+    .BUILT_LANES(4)
+  ) bench ();
+
+endmodule
