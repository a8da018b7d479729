module pmd_deposit_lane #(
  parameter int STEPS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  hold_next,
  input  logic [STEPS-1:0]      take_next,
  input  logic [STEPS-1:0]      restart_next,
  input  logic [15:0]           weight,
  input  logic [15:0]           operand,
  output logic [32*STEPS-1:0]   shadow
);

  logic hold;
  logic [STEPS-1:0] take;
  logic [STEPS-1:0] restart;
  logic signed [32:0] product_wide;
  logic [31:0] product;
  logic [31:0] window [STEPS];
  logic [31:0] copy [STEPS];

  // each lane registers its own copy of the selects, which keeps their fan-out to one lane
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      take <= '0;
      restart <= '0;
    end else begin
      hold <= hold_next;
      take <= take_next;
      restart <= restart_next;
    end
  end

  // multiply
  assign product_wide = $signed({1'b0, weight}) * $signed(operand);

  always_ff @(posedge clk) begin
    if (!hold) begin
      product <= product_wide[31:0];
    end
  end

  // accumulate, and move to the shadow on a window change
  // a group's window is clocked only when its step is taken or restarted, its copy only on a restart
  for (genvar j = 0; j < STEPS; j++) begin : g_group
    logic window_clk;
    logic copy_clk;

    pmd_clock_gate u_window_gate (
      .clk(clk),
      .enable(take[j] || restart[j]),
      .scan_en(scan_en),
      .gated_clk(window_clk)
    );

    pmd_clock_gate u_copy_gate (
      .clk(clk),
      .enable(restart[j]),
      .scan_en(scan_en),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge window_clk) begin
      window[j] <= (restart[j] ? 32'd0 : window[j]) + (take[j] ? product : 32'd0);
    end

    always_ff @(posedge copy_clk) begin
      copy[j] <= window[j];
    end

    assign shadow[32*j +: 32] = copy[j];
  end

endmodule
