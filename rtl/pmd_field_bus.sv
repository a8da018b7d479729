module pmd_field_bus (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [255:0] out_data
);

  logic         west_valid;
  logic [127:0] west_north;
  logic [127:0] west_south;
  logic [127:0] east_north;
  logic [127:0] east_south;
  logic         east_north_clk;
  logic         east_south_clk;

  // The west stage takes every cycle, because a gate enabled straight from fb_in_valid would
  // leave the port's 424 ps budget less than a cycle at a gate clocked ahead of the flops.
  // The east stage is gated by the registered valid, one gate per row, placed with its flops.
  pmd_clock_gate u_east_north_gate (
    .clk(clk),
    .enable(west_valid),
    .scan_en(scan_en),
    .gated_clk(east_north_clk)
  );

  pmd_clock_gate u_east_south_gate (
    .clk(clk),
    .enable(west_valid),
    .scan_en(scan_en),
    .gated_clk(east_south_clk)
  );

  // valid has no reset, so the latency holds through a core reset
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    out_valid <= west_valid;
  end

  // west stage
  always_ff @(posedge clk) begin
    west_north <= in_data[127:0];
    west_south <= in_data[255:128];
  end

  // east stage
  always_ff @(posedge east_north_clk) begin
    east_north <= west_north;
  end

  always_ff @(posedge east_south_clk) begin
    east_south <= west_south;
  end

  assign out_data = {east_south, east_north};

endmodule
