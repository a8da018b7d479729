module pmd_charge_velocity (
  input  logic        clk,
  input  logic        rst,
  input  logic        hold_next,
  input  logic [15:0] charge,
  input  logic [47:0] velocity,
  output logic [15:0] charge_out,
  output logic [47:0] current
);

  logic hold;
  logic [15:0] charge_early;
  logic signed [31:0] product [3];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_component
    logic signed [31:0] rounded;
    logic overflow;

    always_ff @(posedge clk) begin
      if (!hold) begin
        product[k] <= $signed(charge) * $signed(velocity[16*k +: 16]);
      end
    end

    // to nearest with ties away from zero: add 2^14, less one below zero
    assign rounded = product[k] + 32'sd16383 + {31'd0, !product[k][31]};
    assign overflow = rounded[31] != rounded[30];

    always_ff @(posedge clk) begin
      if (!hold) begin
        current[16*k +: 16] <= overflow ? {rounded[31], {15{!rounded[31]}}} : rounded[30:15];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      charge_early <= charge;
      charge_out <= charge_early;
    end
  end

endmodule
