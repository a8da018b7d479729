module pmd_flush #(
  parameter int CORNERS = 2,
  parameter int STEPS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [1023:0]      shadow_word,
  input  logic [8*STEPS-1:0] shadow_cell,
  input  logic [7:0]         shadow_full,
  output logic [7:0]         drain,
  output logic               flush_valid,
  input  logic               flush_ready,
  output logic [7:0]         flush_node,
  output logic [127:0]       flush_data,
  output logic               flush_idle
);

  logic [2:0] pointer;
  logic [7:0] corner_cell [8];
  logic [7:0] beat_cell;
  logic [7:0] beat_node;
  logic [127:0] beat_data;
  logic second_valid;
  logic [7:0] second_node;
  logic [127:0] second_data;
  logic take_beat;
  logic pop;
  logic output_clk;
  logic second_clk;

  // next beat in corner order
  assign beat_data = shadow_word[128*pointer +: 128];
  for (genvar c = 0; c < 8; c++) begin : g_corner
    assign corner_cell[c] = shadow_cell[8*(c/CORNERS) +: 8];
  end

  assign beat_cell = corner_cell[pointer];
  assign beat_node = {beat_cell[7:6] + {1'b0, pointer[2]}, beat_cell[5:3] + {2'b00, pointer[1]}, beat_cell[2:0] + {2'b00, pointer[0]}};

  // a beat leaves the shadow only while the registered buffer has room, which keeps flush_ready out of the stall logic
  assign take_beat = shadow_full[pointer] && !second_valid;
  assign drain = take_beat ? (8'd1 << pointer) : 8'd0;
  assign pop = flush_valid && flush_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 3'd0;
      flush_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (take_beat) begin
        pointer <= pointer + 3'd1;
      end
      if (pop) begin
        flush_valid <= second_valid || take_beat;
        second_valid <= 1'b0;
      end else begin
        flush_valid <= flush_valid || take_beat;
        second_valid <= second_valid || (take_beat && flush_valid);
      end
    end
  end

  // two-beat output buffer
  // the gates open on the registered state alone, and flush_ready reaches only the data selects
  pmd_clock_gate u_output_gate (
    .clk(clk),
    .enable(take_beat || second_valid),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  pmd_clock_gate u_second_gate (
    .clk(clk),
    .enable(take_beat && flush_valid),
    .scan_en(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge output_clk) begin
    if (pop && second_valid) begin
      flush_node <= second_node;
      flush_data <= second_data;
    end else if (take_beat && (pop || !flush_valid)) begin
      flush_node <= beat_node;
      flush_data <= beat_data;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!pop) begin
      second_node <= beat_node;
      second_data <= beat_data;
    end
  end

  assign flush_idle = !flush_valid;

endmodule
