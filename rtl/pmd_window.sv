module pmd_window #(
  parameter int DEPOSIT_LANES = 8,
  parameter int CORNERS = 2,
  parameter int STEPS = 4,
  parameter int STEP_BITS = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  issue_valid,
  input  logic [STEP_BITS-1:0]  issue_step,
  input  logic                  issue_restart,
  input  logic                  issue_end,
  input  logic [7:0]            issue_prev_cell,
  input  logic [16*CORNERS-1:0] weight,
  input  logic [15:0]           charge,
  input  logic [47:0]           current,
  input  logic [7:0]            drain,
  output logic                  hold_next,
  output logic                  stall,
  output logic [1023:0]         shadow_word,
  output logic [8*STEPS-1:0]    shadow_cell,
  output logic [7:0]            shadow_full,
  output logic                  window_idle
);

  logic hold;
  logic [3:1] token_valid;
  logic [STEP_BITS-1:0] token_step [1:3];
  logic [3:1] token_restart;
  logic [3:1] token_end;
  logic [7:0] token_prev_cell [1:3];
  logic next_valid;
  logic [STEP_BITS-1:0] next_step;
  logic next_restart;
  logic next_end;
  logic stall_next;
  logic [STEPS-1:0] take_next;
  logic [STEPS-1:0] restart_next;
  logic [STEPS-1:0] take;
  logic [STEPS-1:0] restart;
  logic [STEPS-1:0] window_valid;
  logic [STEPS-1:0] group_busy;
  logic [7:0] full_next;

  // token pipeline: issue, weight product, weight, lane product
  always_ff @(posedge clk) begin
    if (rst) begin
      token_valid <= '0;
    end else if (!hold) begin
      token_valid <= {token_valid[2:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      token_step[1] <= issue_step;
      token_step[2] <= token_step[1];
      token_step[3] <= token_step[2];
      token_restart <= {token_restart[2:1], issue_restart};
      token_end <= {token_end[2:1], issue_end};
      token_prev_cell[1] <= issue_prev_cell;
      token_prev_cell[2] <= token_prev_cell[1];
      token_prev_cell[3] <= token_prev_cell[2];
    end
  end

  // token at the lane product in the next cycle
  assign next_valid = hold ? token_valid[3] : token_valid[2];
  assign next_step = hold ? token_step[3] : token_step[2];
  assign next_restart = hold ? token_restart[3] : token_restart[2];
  assign next_end = hold ? token_end[3] : token_end[2];

  // shadow slots in the next cycle
  for (genvar c = 0; c < 8; c++) begin : g_full
    assign full_next[c] = (shadow_full[c] && !drain[c]) || (restart[c / CORNERS] && window_valid[c / CORNERS]);
  end

  // a window change waits while any corner of its group still holds the previous cell
  for (genvar j = 0; j < STEPS; j++) begin : g_select
    assign group_busy[j] = (next_step == STEP_BITS'(j)) && (|full_next[j*CORNERS +: CORNERS]);
    assign take_next[j] = next_valid && !stall_next && !next_end && (next_step == STEP_BITS'(j));
    assign restart_next[j] = next_valid && !stall_next && next_restart && (next_step == STEP_BITS'(j));
  end

  assign stall_next = next_valid && next_restart && (|group_busy);
  assign hold_next = stall_next;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
      take <= '0;
      restart <= '0;
    end else begin
      hold <= stall_next;
      take <= take_next;
      restart <= restart_next;
    end
  end

  // end tokens carry no product, so they do not count as a stall
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      shadow_full <= '0;
      window_valid <= '0;
    end else begin
      stall <= stall_next && !next_end;
      shadow_full <= full_next;
      for (int j = 0; j < STEPS; j++) begin
        if (restart[j]) begin
          window_valid[j] <= take[j];
        end
      end
    end
  end

  for (genvar j = 0; j < STEPS; j++) begin : g_cell
    always_ff @(posedge clk) begin
      if (restart[j]) begin
        shadow_cell[8*j +: 8] <= token_prev_cell[3];
      end
    end
  end

  assign window_idle = !(|token_valid) && !(|window_valid) && !(|shadow_full);

  // lanes: quantity is the lane number modulo 4, corner slot the lane number over 4
  for (genvar l = 0; l < DEPOSIT_LANES; l++) begin : g_lane
    localparam int QUANTITY = l % 4;
    localparam int SLOT = l / 4;
    logic [15:0] operand;
    logic [32*STEPS-1:0] lane_shadow;

    if (QUANTITY == 0) begin : g_charge
      assign operand = charge;
    end else begin : g_current
      assign operand = current[16*(QUANTITY-1) +: 16];
    end

    pmd_deposit_lane #(
      .STEPS(STEPS)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .hold_next(stall_next),
      .take_next(take_next),
      .restart_next(restart_next),
      .weight(weight[16*SLOT +: 16]),
      .operand(operand),
      .shadow(lane_shadow)
    );

    for (genvar j = 0; j < STEPS; j++) begin : g_group
      assign shadow_word[128*(j*CORNERS+SLOT) + 32*QUANTITY +: 32] = lane_shadow[32*j +: 32];
    end
  end

endmodule
