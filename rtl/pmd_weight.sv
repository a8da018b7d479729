module pmd_weight #(
  parameter int CORNERS = 2,
  parameter int STEP_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold_next,
  input  logic [STEP_BITS-1:0]  step,
  input  logic [29:0]           offset,
  output logic [16*CORNERS-1:0] weight
);

  localparam int PAIRS = (CORNERS > 1) ? CORNERS / 2 : 1;

  logic hold;
  logic [10:0] near [3];
  logic [10:0] far [3];
  logic [20:0] plane [PAIRS];
  logic [10:0] line [CORNERS];

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // axis factors in units of 1/1024
  for (genvar a = 0; a < 3; a++) begin : g_axis
    assign far[a] = {1'b0, offset[10*a +: 10]};
    assign near[a] = 11'd1024 - far[a];
  end

  // y and z factors of each corner pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    localparam int LEAD = (CORNERS > 1) ? 2 * p : 0;
    logic [1:0] pair_code;
    logic [10:0] factor_y;
    logic [10:0] factor_z;

    assign pair_code = 2'((int'(step) * CORNERS + LEAD) / 2);
    assign factor_y = pair_code[0] ? far[1] : near[1];
    assign factor_z = pair_code[1] ? far[2] : near[2];

    always_ff @(posedge clk) begin
      if (!hold) begin
        plane[p] <= factor_y * factor_z;
      end
    end
  end

  // x factor and the rounded corner weight
  for (genvar s = 0; s < CORNERS; s++) begin : g_corner
    localparam int PAIR = (CORNERS > 1) ? s / 2 : 0;
    logic high_x;
    logic [31:0] scaled;

    assign high_x = ((int'(step) * CORNERS + s) % 2) == 1;

    always_ff @(posedge clk) begin
      if (!hold) begin
        line[s] <= high_x ? far[0] : near[0];
      end
    end

    // the product is at most 2^30, so one rounding to 15 fraction bits gives 0 to 32768
    assign scaled = plane[PAIR] * line[s] + 32'd16384;

    always_ff @(posedge clk) begin
      if (!hold) begin
        weight[16*s +: 16] <= scaled[30:15];
      end
    end
  end

endmodule
