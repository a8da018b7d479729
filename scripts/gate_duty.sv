// Bound into every clock gate for a run of the top testbench. It counts the cycles in which each
// gate is enabled, over the whole run and over the workload's throughput window.
module pmd_gate_duty (
  input logic clk,
  input logic enable
);

  longint whole_cycles;
  longint whole_enabled;
  longint window_cycles;
  longint window_enabled;
  bit in_window;

  always @(posedge clk) begin
    in_window = pmd_tb.u_power_window.window_open && !pmd_tb.u_power_window.window_done;
    whole_cycles++;
    if (enable)
      whole_enabled++;
    if (in_window) begin
      window_cycles++;
      if (enable)
        window_enabled++;
    end
  end

  final
    $display("GATE %m %0d %0d %0d %0d", whole_enabled, whole_cycles, window_enabled, window_cycles);

endmodule

bind pmd_clock_gate pmd_gate_duty u_duty (
  .clk(clk),
  .enable(enable)
);
