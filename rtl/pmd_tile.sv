module pmd_tile #(
  parameter int DEPOSIT_LANES = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   rec_valid,
  input  logic [101:0] rec_data0,
  input  logic [101:0] rec_data1,
  output logic         rec_credit,
  input  logic         deposit_end,
  output logic         tile_idle,
  output logic         stall,
  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [7:0]   flush_node,
  output logic [127:0] flush_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int CORNERS = DEPOSIT_LANES / 4;
  localparam int STEPS = 32 / DEPOSIT_LANES;
  localparam int STEP_BITS = (STEPS > 1) ? $clog2(STEPS) : 1;

  logic hold_next;
  logic issue_valid;
  logic [STEP_BITS-1:0] issue_step;
  logic issue_restart;
  logic issue_end;
  logic [7:0] issue_prev_cell;
  logic [93:0] issue_fields;
  logic [16*CORNERS-1:0] weight;
  logic [15:0] charge;
  logic [47:0] current;
  logic [1023:0] shadow_word;
  logic [8*STEPS-1:0] shadow_cell;
  logic [7:0] shadow_full;
  logic [7:0] drain;
  logic queue_idle;
  logic window_idle;
  logic flush_idle;

  pmd_tile_queue #(
    .STEPS(STEPS),
    .STEP_BITS(STEP_BITS)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data0(rec_data0),
    .rec_data1(rec_data1),
    .rec_credit(rec_credit),
    .deposit_end(deposit_end),
    .hold_next(hold_next),
    .issue_valid(issue_valid),
    .issue_step(issue_step),
    .issue_restart(issue_restart),
    .issue_end(issue_end),
    .issue_prev_cell(issue_prev_cell),
    .issue_fields(issue_fields),
    .queue_idle(queue_idle)
  );

  // record above the cell index: offsets in 29:0, q in 45:30, velocities in 93:46
  pmd_weight #(
    .CORNERS(CORNERS),
    .STEP_BITS(STEP_BITS)
  ) u_weight (
    .clk(clk),
    .rst(rst),
    .hold_next(hold_next),
    .step(issue_step),
    .offset(issue_fields[29:0]),
    .weight(weight)
  );

  pmd_charge_velocity u_charge_velocity (
    .clk(clk),
    .rst(rst),
    .hold_next(hold_next),
    .charge(issue_fields[45:30]),
    .velocity(issue_fields[93:46]),
    .charge_out(charge),
    .current(current)
  );

  pmd_window #(
    .DEPOSIT_LANES(DEPOSIT_LANES),
    .CORNERS(CORNERS),
    .STEPS(STEPS),
    .STEP_BITS(STEP_BITS)
  ) u_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue_valid(issue_valid),
    .issue_step(issue_step),
    .issue_restart(issue_restart),
    .issue_end(issue_end),
    .issue_prev_cell(issue_prev_cell),
    .weight(weight),
    .charge(charge),
    .current(current),
    .drain(drain),
    .hold_next(hold_next),
    .stall(stall),
    .shadow_word(shadow_word),
    .shadow_cell(shadow_cell),
    .shadow_full(shadow_full),
    .window_idle(window_idle)
  );

  pmd_flush #(
    .CORNERS(CORNERS),
    .STEPS(STEPS)
  ) u_flush (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .shadow_word(shadow_word),
    .shadow_cell(shadow_cell),
    .shadow_full(shadow_full),
    .drain(drain),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_node(flush_node),
    .flush_data(flush_data),
    .flush_idle(flush_idle)
  );

  assign tile_idle = queue_idle && window_idle && flush_idle;

  // chains are stitched in layout
  assign scan_out = 4'b0000;

endmodule
