// Bound into the top testbench for the power windows and the gate duty count, outside sign-off. It
// prints the clock period that the run was given, the times of the quiet window, between the first
// core reset release and the first APB access, and of the workload's throughput window of 2,048
// cycles, which the power configurations give as numbers.
module pmd_power_window (
  input  logic   clk,
  input  logic   rst_n,
  input  logic   apb_psel,
  input  longint cycle,
  input  longint first_record_cycle,
  input  bit     measure
);

  bit released;
  bit quiet_done;
  bit window_open;
  bit window_done;
  longint release_cycle;
  realtime previous_rise;

  always @(posedge clk) begin
    if (rst_n && !released) begin
      released = 1'b1;
      release_cycle = cycle;
    end

    // two cycles after the release, so that no reset edge falls in the window
    if (released && !quiet_done && cycle == release_cycle + 2) begin
      $display("FIGURE clock_period_ns %0.4f", $realtime - previous_rise);
      $display("FIGURE quiet_from_ns %0.3f", $realtime);
    end
    if (released && !quiet_done && cycle > release_cycle + 2 && apb_psel) begin
      quiet_done = 1'b1;
      $display("FIGURE quiet_to_ns %0.3f", $realtime);
    end

    if (measure && first_record_cycle >= 0 && !window_open && cycle == first_record_cycle + 64) begin
      window_open = 1'b1;
      $display("FIGURE deposit_from_ns %0.3f", $realtime);
    end
    if (window_open && !window_done && cycle == first_record_cycle + 64 + 2048) begin
      window_done = 1'b1;
      $display("FIGURE deposit_to_ns %0.3f", $realtime);
    end

    previous_rise = $realtime;
  end

endmodule

bind pmd_tb pmd_power_window u_power_window (
  .clk(clk),
  .rst_n(rst_n),
  .apb_psel(apb_psel),
  .cycle(cycle),
  .first_record_cycle(first_record_cycle),
  .measure(measure)
);
