module pmd_tile_queue #(
  parameter int STEPS = 4,
  parameter int STEP_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [1:0]           rec_valid,
  input  logic [101:0]         rec_data0,
  input  logic [101:0]         rec_data1,
  output logic                 rec_credit,
  input  logic                 deposit_end,
  input  logic                 hold_next,
  output logic                 issue_valid,
  output logic [STEP_BITS-1:0] issue_step,
  output logic                 issue_restart,
  output logic                 issue_end,
  output logic [7:0]           issue_prev_cell,
  output logic [93:0]          issue_fields,
  output logic                 queue_idle
);

  logic [101:0] entry [8];
  logic [2:0] write_pointer;
  logic [2:0] second_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [1:0] write_count;
  logic hold;
  logic [STEP_BITS-1:0] step;
  logic end_pending;
  logic flushing;
  logic last_valid;
  logic [7:0] last_cell;
  logic [7:0] head_cell;
  logic [101:0] head;
  logic particle_valid;
  logic token_valid;
  logic last_step;
  logic advance;
  logic pop;
  logic queue_empty;

  // two writes a cycle, slot 0 first
  assign write_count = {1'b0, rec_valid[0]} + {1'b0, rec_valid[1]};
  assign second_pointer = write_pointer + {2'b00, rec_valid[0]};

  // only the two entries at the write pointer can load, so only those two are clocked
  // rec_valid stays in the data select, which keeps the port out of the gate enables
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic entry_clk;

    pmd_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write_pointer == 3'(e) || write_pointer + 3'd1 == 3'(e)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rec_valid[1] && second_pointer == 3'(e)) begin
        entry[e] <= rec_data1;
      end else if (rec_valid[0] && write_pointer == 3'(e)) begin
        entry[e] <= rec_data0;
      end
    end
  end

  // the head entry is read in place for every step of its particle
  assign head = entry[read_pointer];
  assign head_cell = head[7:0];

  assign queue_empty = (count == 4'd0);
  assign particle_valid = !queue_empty && !flushing;
  assign last_step = (step == STEP_BITS'(STEPS - 1));
  assign advance = token_valid && !hold;
  assign pop = particle_valid && !hold && last_step;

  assign token_valid = particle_valid || flushing;
  assign queue_idle = queue_empty && !end_pending && !flushing && !issue_valid;

  // issue register, so that the read of the head is off the multiplier paths
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (!hold) begin
      issue_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      issue_step <= step;
      issue_end <= flushing;
      issue_restart <= flushing || !last_valid || (head_cell != last_cell);
      issue_prev_cell <= last_cell;
      issue_fields <= head[101:8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      hold <= 1'b0;
      step <= '0;
      rec_credit <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write_count};
      count <= count + {2'b00, write_count} - {3'b000, pop};
      hold <= hold_next;
      rec_credit <= pop;
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (advance) begin
        step <= last_step ? '0 : step + 1'b1;
      end
    end
  end

  // end of pass flush
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      flushing <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (deposit_end) begin
        end_pending <= 1'b1;
      end else if (end_pending && queue_empty && !flushing) begin
        end_pending <= 1'b0;
      end
      if (end_pending && queue_empty && !flushing && last_valid) begin
        flushing <= 1'b1;
      end else if (flushing && advance && last_step) begin
        flushing <= 1'b0;
      end
      if (pop) begin
        last_valid <= 1'b1;
      end else if (flushing && advance && last_step) begin
        last_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      last_cell <= head_cell;
    end
  end

  // the feeder spends a credit for every record, so the queue never overflows
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ({1'b0, count} + {3'b000, write_count} <= 5'd8);
    end
  end

endmodule
