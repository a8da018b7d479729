module pmd_merge (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         flush_valid,
  output logic         flush_ready,
  input  logic [7:0]   flush_node,
  input  logic [127:0] flush_data,
  output logic         merge_idle,

  input  logic         sequencer_active,
  input  logic         sequencer_read,
  input  logic         sequencer_zero,
  input  logic         sequencer_add,
  input  logic         sequencer_copy,
  input  logic [7:0]   sequencer_address,
  input  logic [1:0]   sequencer_axis,
  output logic [31:0]  ghost_field,
  input  logic [31:0]  partner_x_field,
  input  logic [31:0]  partner_y_field,
  input  logic [31:0]  partner_z_field,

  input  logic         readout_active,
  input  logic         readout_read,
  input  logic         readout_zero,
  input  logic [7:0]   readout_address,

  output logic         bank_enable,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [127:0] bank_write_data,
  input  logic [127:0] bank_read_data
);

  logic         deposit_mode;
  logic         take_beat;
  logic         take_add;
  logic         take_copy;
  logic         write_pending;
  logic [3:0]   write_sum;
  logic [3:0]   write_copy;
  logic [7:0]   write_address;
  logic [127:0] addend;
  logic [31:0]  partner_field;
  logic         source_capture;
  logic [3:0]   field_load;
  logic [95:0]  ghost_rest;
  logic [127:0] sum;
  logic         ghost_clk;

  // requests that end in a write next cycle
  assign deposit_mode = !sequencer_active && !readout_active;
  assign flush_ready = deposit_mode && !write_pending && !rst;
  assign take_beat = flush_valid && flush_ready;
  assign take_add = sequencer_active && !readout_active && !write_pending && sequencer_add;
  assign take_copy = sequencer_active && !readout_active && !write_pending && sequencer_copy;
  assign merge_idle = !write_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_sum <= '0;
      write_copy <= '0;
    end
    else begin
      write_pending <= take_beat || take_add || take_copy;
      write_sum <= {4{take_beat || take_add}};
      write_copy <= {4{take_copy}};
    end
  end

  // ghost word to the partners, a field a cycle
  // The word read at the source is held here and leaves as four 32-bit fields, rho first,
  // so that only 32 wires run to each partner merge.
  always_ff @(posedge clk) begin
    if (rst) begin
      source_capture <= 1'b0;
      field_load <= '0;
    end
    else begin
      source_capture <= sequencer_active && !readout_active && sequencer_read;
      field_load <= {field_load[2:0], source_capture};
    end
  end

  // the fields are read only in the four cycles after a capture, so the shift stops in between
  pmd_clock_gate u_ghost_gate (
    .clk(clk),
    .enable(source_capture || (|field_load)),
    .scan_en(scan_en),
    .gated_clk(ghost_clk)
  );

  always_ff @(posedge ghost_clk) begin
    if (source_capture) begin
      ghost_field <= bank_read_data[31:0];
      ghost_rest <= bank_read_data[127:32];
    end
    else begin
      ghost_field <= ghost_rest[31:0];
      ghost_rest <= {32'd0, ghost_rest[95:32]};
    end
  end

  // partner fields into the addend, then the write address
  always_comb begin
    case (sequencer_axis)
      2'd0: partner_field = partner_x_field;
      2'd1: partner_field = partner_y_field;
      default: partner_field = partner_z_field;
    endcase
  end

  // The addend follows the flush data in every cycle outside the ghost passes, so the beat
  // handshake reaches no enable of the 136 flops here. A beat is taken only when no write is
  // pending, and the write that follows uses the value loaded with the take.
  for (genvar lane = 0; lane < 4; lane++) begin : g_addend
    always_ff @(posedge clk) begin
      if (field_load[lane]) begin
        addend[32*lane +: 32] <= partner_field;
      end
      else if (!sequencer_active) begin
        addend[32*lane +: 32] <= flush_data[32*lane +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_pending) begin
      write_address <= sequencer_active ? sequencer_address : flush_node;
    end
  end

  // bank port
  always_comb begin
    if (write_pending) begin
      bank_enable = 1'b1;
      bank_write = 1'b1;
      bank_address = write_address;
    end
    else if (readout_active) begin
      bank_enable = readout_read || readout_zero;
      bank_write = readout_zero;
      bank_address = readout_address;
    end
    else if (sequencer_active) begin
      bank_enable = sequencer_read || sequencer_zero || sequencer_add;
      bank_write = sequencer_zero;
      bank_address = sequencer_address;
    end
    else begin
      bank_enable = take_beat;
      bank_write = 1'b0;
      bank_address = flush_node;
    end
  end

  // Read data arrives late in the write cycle, so only the adds and the final select lie
  // between the bank's read and write data. Each add is a parallel prefix (Kogge-Stone) form,
  // written out because synthesis otherwise builds a ripple chain that just misses.
  function automatic logic [31:0] prefix_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] carry_generate;
    logic [31:0] carry_propagate;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 32; span = span * 2) begin
      for (int bit_index = 31; bit_index >= span; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
      end
    end
    return propagate_bits ^ {carry_generate[30:0], 1'b0};
  endfunction

  // the write data select has a flop per lane, so that it is ready long before the sums
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign sum[32*lane +: 32] = prefix_add(bank_read_data[32*lane +: 32], addend[32*lane +: 32]);
    assign bank_write_data[32*lane +: 32] = write_sum[lane] ? sum[32*lane +: 32] : (addend[32*lane +: 32] & {32{write_copy[lane]}});
  end

  // the passes leave the cycle after an add or copy free
  always_ff @(posedge clk) begin
    if (!rst && write_pending) begin
      assert (!(readout_active && (readout_read || readout_zero)));
      assert (!(sequencer_active && (sequencer_read || sequencer_zero || sequencer_add || sequencer_copy)));
    end
  end

  // the last field of a ghost word lands with the add or copy that writes it
  always_ff @(posedge clk) begin
    if (!rst && (take_add || take_copy)) begin
      assert (field_load[3]);
    end
  end

endmodule
