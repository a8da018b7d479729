module pmd_readout (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             readout_start,
  input  logic [4:0]       readout_shift,
  output logic             readout_done,
  input  logic             fill_done,

  output logic             readout_active,
  output logic [7:0]       readout_read,
  output logic [7:0]       readout_zero,
  output logic [7:0][7:0]  readout_address,
  output logic [7:0][3:0]  gather_select,
  input  logic [255:0]     gather_west,
  input  logic [255:0]     gather_east,

  input  logic             previous_clear,
  input  logic [7:0]       clear_address,
  output logic [7:0]       previous_enable,
  output logic [7:0]       previous_write,
  output logic [7:0][7:0]  previous_address,
  output logic [7:0][31:0] previous_write_data,

  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [127:0]     rd_data,
  output logic             rd_last
);

  typedef enum logic [1:0] {
    IDLE,
    FILL,
    STREAM,
    RESIDUAL
  } state_t;

  // The queue, the skid entry and the output register hold the six words in flight, one more
  // than the loop needs, because a sent word leaves the reserved count a cycle late.
  localparam int FIFO_DEPTH = 4;
  localparam logic [2:0] WORD_LIMIT = 3'd6;

  state_t state;

  // bank windows
  // Every bank runs an 8-step window per owned node, bank b lagging bank 0
  // by b steps, so one bank reads its own word in each step and the words
  // leave in node-major, brick-minor order. Steps of a window:
  //   0  read (x, y, z+1)      Jz neighbour
  //   1  read (x, y+1, z)      Jy neighbour
  //   2  read (x+1, y, z)      Jx neighbour, the x ghost at x = 6
  //   3  read (x, y, z)        own word, and rho_prev from the previous bank
  //   4  clear (x, y, z)
  //   5  clear (7, y, z)       at x = 6, after its read in step 2
  //   6  clear (x, 7, z)       at y = 6, after its read in step 1
  //   7  clear (x, y, 3)       at z = 2, after its read in step 0
  // A word is cleared in its own window, after every read of it as a
  // neighbour, because those reads fall in earlier windows. The 18 ghost
  // words that no residual reads are cleared in step 6 of windows with z = 0
  // and y < 3: (x, 7, 3) at y = 0, (7, x, 3) at y = 1 and (7, 7, x) at y = 2
  // with x < 4. Window (6, 6, 2) uses all eight steps.
  logic [7:0]      stage_active;
  logic [7:0][2:0] stage_phase;
  logic [7:0][2:0] stage_x;
  logic [7:0][2:0] stage_y;
  logic [7:0][1:0] stage_z;
  logic [2:0]      step_low;
  logic            advance;
  logic            windows_busy;
  logic [7:0]      own_read;
  logic            own_issue;
  logic [2:0]      reserved;
  logic [7:0]      own_address;

  // advance is a register because it enables every bank request and the
  // window state, so it is formed from next-cycle values
  logic [7:0]      stage_active_next;
  logic [2:0]      reserved_next;
  logic            grid_sent;
  logic            stream_next;

  assign windows_busy = |stage_active;
  assign stream_next = (state == STREAM) || (state == FILL && fill_done);
  assign reserved_next = reserved + 3'(own_issue) - 3'(grid_sent);

  always_comb begin
    stage_active_next = stage_active;
    if (fill_done && state == FILL) begin
      stage_active_next = 8'd1;
    end
    else if (advance) begin
      stage_active_next = {stage_active[6:0], stage_active[0]};
      if (stage_phase[0] == 3'd7 && stage_x[0] == 3'd6 && stage_y[0] == 3'd6 && stage_z[0] == 2'd2) begin
        stage_active_next[0] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
    end
    else begin
      advance <= stream_next && (|stage_active_next) && (reserved_next < WORD_LIMIT);
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      own_read[b] = advance && stage_active[b] && stage_phase[b] == 3'd3;
    end
  end

  assign own_issue = |own_read;

  always_comb begin
    own_address = 8'd0;
    for (int b = 0; b < 8; b++) begin
      if (stage_phase[b] == 3'd3 && stage_active[b]) begin
        own_address = {stage_z[b], stage_y[b], stage_x[b]};
      end
    end
  end

  // lead window and the lagging copies
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_active <= 8'd0;
      step_low <= 3'd0;
    end
    else begin
      stage_active <= stage_active_next;
      if (fill_done && state == FILL) begin
        step_low <= 3'd0;
      end
      else if (advance) begin
        step_low <= step_low + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_done && state == FILL) begin
      stage_phase[0] <= 3'd0;
      stage_x[0] <= 3'd0;
      stage_y[0] <= 3'd0;
      stage_z[0] <= 2'd0;
    end
    else if (advance) begin
      stage_phase[7:1] <= stage_phase[6:0];
      stage_x[7:1] <= stage_x[6:0];
      stage_y[7:1] <= stage_y[6:0];
      stage_z[7:1] <= stage_z[6:0];
      stage_phase[0] <= stage_phase[0] + 3'd1;
      if (stage_phase[0] == 3'd7) begin
        stage_x[0] <= (stage_x[0] == 3'd6) ? 3'd0 : stage_x[0] + 3'd1;
        if (stage_x[0] == 3'd6) begin
          stage_y[0] <= (stage_y[0] == 3'd6) ? 3'd0 : stage_y[0] + 3'd1;
          if (stage_y[0] == 3'd6) begin
            stage_z[0] <= stage_z[0] + 2'd1;
          end
        end
      end
    end
  end

  // brick bank requests
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] x;
      logic [2:0] y;
      logic [1:0] z;
      logic       zero;
      x = stage_x[b];
      y = stage_y[b];
      z = stage_z[b];
      case (stage_phase[b])
        3'd0: begin
          zero = 1'b0;
          readout_address[b] = {z + 2'd1, y, x};
        end
        3'd1: begin
          zero = 1'b0;
          readout_address[b] = {z, y + 3'd1, x};
        end
        3'd2: begin
          zero = 1'b0;
          readout_address[b] = {z, y, x + 3'd1};
        end
        3'd3: begin
          zero = 1'b0;
          readout_address[b] = {z, y, x};
        end
        3'd4: begin
          zero = 1'b1;
          readout_address[b] = {z, y, x};
        end
        3'd5: begin
          zero = (x == 3'd6);
          readout_address[b] = {z, y, 3'd7};
        end
        3'd6: begin
          if (y == 3'd6) begin
            zero = 1'b1;
            readout_address[b] = {z, 3'd7, x};
          end
          else if (y == 3'd0) begin
            zero = (z == 2'd0);
            readout_address[b] = {2'd3, 3'd7, x};
          end
          else if (y == 3'd1) begin
            zero = (z == 2'd0);
            readout_address[b] = {2'd3, x, 3'd7};
          end
          else begin
            zero = (z == 2'd0) && (y == 3'd2) && (x < 3'd4);
            readout_address[b] = {x[1:0], 3'd7, 3'd7};
          end
        end
        default: begin
          zero = (z == 2'd2);
          readout_address[b] = {2'd3, y, x};
        end
      endcase
      readout_read[b] = advance && stage_active[b] && stage_phase[b] < 3'd4;
      readout_zero[b] = advance && stage_active[b] && zero;
    end
  end

  // read data gather
  // The banks' read data is combined by one pmd_read_gather beside each half of
  // the band and arrives here a cycle after the read. Each gather word holds the
  // own word, the Jz, Jy and Jx slices and rho_prev, with only the bank in the
  // matching phase contributing, so the two halves are ORed.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      gather_select[b][3] <= own_read[b];
      gather_select[b][2] <= advance && stage_active[b] && stage_phase[b] == 3'd2;
      gather_select[b][1] <= advance && stage_active[b] && stage_phase[b] == 3'd1;
      gather_select[b][0] <= advance && stage_active[b] && stage_phase[b] == 3'd0;
    end
  end

  logic [255:0] gathered;
  logic [127:0] gathered_word;

  assign gathered = gather_west | gather_east;
  assign gathered_word = gathered[255:128];

  // neighbour capture
  // Data read in a step is taken two cycles later, so each delay line moves
  // once a step and the neighbours of a bank meet its own word in stage 0.
  logic            read_taken;
  logic            own_read_taken;
  logic            step_taken;
  logic            own_taken;
  logic [7:0]      taken_address;
  logic [2:0]      taken_brick;
  logic [7:0]      held_address;
  logic [2:0]      held_brick;
  logic [2:0][31:0] jz_line;
  logic [1:0][31:0] jy_line;
  logic [31:0]     jx_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
      own_read_taken <= 1'b0;
      step_taken <= 1'b0;
      own_taken <= 1'b0;
    end
    else begin
      read_taken <= advance;
      own_read_taken <= own_issue;
      step_taken <= read_taken;
      own_taken <= own_read_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      taken_address <= own_address;
      taken_brick <= step_low - 3'd3;
    end
    held_address <= taken_address;
    held_brick <= taken_brick;
  end

  always_ff @(posedge clk) begin
    if (step_taken) begin
      jz_line[0] <= gathered[127:96];
      jz_line[1] <= jz_line[0];
      jz_line[2] <= jz_line[1];
      jy_line[0] <= gathered[95:64];
      jy_line[1] <= jy_line[0];
      jx_held <= gathered[63:32];
    end
  end

  // stage 0
  logic         s0_valid;
  logic [127:0] s0_word;
  logic [31:0]  s0_previous;
  logic [31:0]  s0_jx_next;
  logic [31:0]  s0_jy_next;
  logic [31:0]  s0_jz_next;
  logic [2:0]   s0_brick;
  logic [7:0]   s0_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end
    else begin
      s0_valid <= own_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (own_taken) begin
      s0_word <= gathered_word;
      s0_previous <= gathered[31:0];
      s0_jx_next <= jx_held;
      s0_jy_next <= jy_line[1];
      s0_jz_next <= jz_line[2];
      s0_brick <= held_brick;
      s0_address <= held_address;
    end
  end

  // previous-charge banks
  // The copy of rho is written three cycles after its read, from stage 0. The
  // bank is next read eight steps later, so the write never meets a read.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic copy;
      copy = s0_valid && s0_brick == 3'(b);
      previous_enable[b] = previous_clear || own_read[b] || copy;
      previous_write[b] = previous_clear || copy;
      if (previous_clear) begin
        previous_address[b] = clear_address;
      end
      else if (copy) begin
        previous_address[b] = s0_address;
      end
      else begin
        previous_address[b] = {stage_z[b], stage_y[b], stage_x[b]};
      end
      previous_write_data[b] = previous_clear ? 32'd0 : s0_word[31:0];
    end
  end

  // residual pipeline
  logic               b_valid;
  logic signed [32:0] b_charge;
  logic signed [32:0] b_jx;
  logic signed [32:0] b_jy;
  logic signed [32:0] b_jz;
  logic [2:0]         b_brick;
  logic               c_valid;
  logic signed [32:0] c_charge;
  logic signed [34:0] c_divergence;
  logic [2:0]         c_brick;
  logic               d_valid;
  logic signed [32:0] d_charge;
  logic signed [34:0] d_shifted;
  logic [2:0]         d_brick;
  logic               e_valid;
  logic signed [35:0] e_wide;
  logic [2:0]         e_brick;
  logic               f_valid;
  logic signed [31:0] f_residual;
  logic [2:0]         f_brick;
  logic               g_valid;
  logic [31:0]        g_magnitude;
  logic [2:0]         g_brick;
  logic               h_valid;
  logic               h_carry;
  logic               h_negative;
  logic [2:0]         h_brick;
  logic [32:0]        low_sum;
  logic               pipe_busy;
  logic [7:0][31:0]   sum_low;
  logic [7:0][31:0]   sum_high;
  logic [7:0][31:0]   brick_max;
  logic               sums_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
      h_valid <= 1'b0;
    end
    else begin
      b_valid <= s0_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      e_valid <= d_valid;
      f_valid <= e_valid;
      g_valid <= f_valid;
      h_valid <= f_valid;
    end
  end

  assign pipe_busy = b_valid || c_valid || d_valid || e_valid || f_valid || g_valid || h_valid;

  // differences
  always_ff @(posedge clk) begin
    b_charge <= 33'(signed'(s0_word[31:0])) - 33'(signed'(s0_previous));
    b_jx <= 33'(signed'(s0_jx_next)) - 33'(signed'(s0_word[63:32]));
    b_jy <= 33'(signed'(s0_jy_next)) - 33'(signed'(s0_word[95:64]));
    b_jz <= 33'(signed'(s0_jz_next)) - 33'(signed'(s0_word[127:96]));
    b_brick <= s0_brick;
  end

  // divergence
  always_ff @(posedge clk) begin
    c_charge <= b_charge;
    c_divergence <= 35'(b_jx) + 35'(b_jy) + 35'(b_jz);
    c_brick <= b_brick;
  end

  // shift
  always_ff @(posedge clk) begin
    d_charge <= c_charge;
    d_shifted <= c_divergence >>> readout_shift;
    d_brick <= c_brick;
  end

  // residual, wide
  always_ff @(posedge clk) begin
    e_wide <= 36'(d_charge) + 36'(d_shifted);
    e_brick <= d_brick;
  end

  // saturation
  always_ff @(posedge clk) begin
    if (e_wide > 36'sd2147483647) begin
      f_residual <= 32'sh7fffffff;
    end
    else if (e_wide < -36'sd2147483648) begin
      f_residual <= 32'sh80000000;
    end
    else begin
      f_residual <= e_wide[31:0];
    end
    f_brick <= e_brick;
  end

  // per-brick sum and maximum
  // The 64-bit sum is added in two halves a cycle apart, with the low half's carry registered.
  // The high half takes each carry and sign on its own, so residuals of one brick may follow
  // each other in any spacing.
  assign low_sum = {1'b0, sum_low[f_brick]} + {1'b0, f_residual};

  always_ff @(posedge clk) begin
    g_magnitude <= f_residual[31] ? 32'd0 - f_residual : f_residual;
    g_brick <= f_brick;
    h_carry <= low_sum[32];
    h_negative <= f_residual[31];
    h_brick <= f_brick;
  end

  assign sums_clear = fill_done && state == FILL;

  // each brick's sums and maximum are clocked only when they change
  for (genvar b = 0; b < 8; b++) begin : g_brick_sum
    logic low_clk;
    logic high_clk;
    logic max_clk;

    pmd_clock_gate u_low_gate (
      .clk(clk),
      .enable(sums_clear || (f_valid && f_brick == 3'(b))),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    pmd_clock_gate u_high_gate (
      .clk(clk),
      .enable(sums_clear || (h_valid && h_brick == 3'(b))),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    pmd_clock_gate u_max_gate (
      .clk(clk),
      .enable(sums_clear || (g_valid && g_brick == 3'(b) && g_magnitude > brick_max[b])),
      .scan_en(scan_en),
      .gated_clk(max_clk)
    );

    always_ff @(posedge low_clk) begin
      sum_low[b] <= sums_clear ? 32'd0 : low_sum[31:0];
    end

    always_ff @(posedge high_clk) begin
      sum_high[b] <= sums_clear ? 32'd0 : sum_high[b] + {32{h_negative}} + 32'(h_carry);
    end

    always_ff @(posedge max_clk) begin
      brick_max[b] <= sums_clear ? 32'd0 : g_magnitude;
    end
  end

  // word queue
  logic [FIFO_DEPTH-1:0][127:0] queue_word;
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic         queue_pop;
  logic [3:0]   residual_index;
  logic         residual_load;
  logic         output_valid;
  logic         output_grid;
  logic         output_load;
  logic         skid_valid;
  logic         skid_grid;
  logic         skid_last;
  logic [127:0] skid_word;
  logic         next_valid;
  logic         next_last;
  logic [127:0] next_word;
  logic         word_sent;

  // The stage behind the port takes a word whenever its skid entry is empty, so rd_ready reaches
  // only the output register, the skid flag and two flags of sent words.
  assign queue_pop = !skid_valid && queue_count != 3'd0;
  assign residual_load = !skid_valid && queue_count == 3'd0 && state == RESIDUAL && !residual_index[3];
  assign next_valid = queue_pop || residual_load;
  assign next_last = residual_load && residual_index == 4'd7;
  assign next_word = queue_pop ? queue_word[queue_read] : {29'd0, residual_index[2:0], brick_max[residual_index[2:0]], sum_high[residual_index[2:0]], sum_low[residual_index[2:0]]};

  // the queue takes the own word beside stage 0, a cycle ahead of it, which
  // keeps the reserved loop at six words
  for (genvar k = 0; k < FIFO_DEPTH; k++) begin : g_queue_word
    logic word_clk;

    pmd_clock_gate u_word_gate (
      .clk(clk),
      .enable(own_taken && queue_write == 2'(k)),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      queue_word[k] <= gathered_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
      reserved <= 3'd0;
    end
    else begin
      if (own_taken) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(own_taken) - 3'(queue_pop);
      reserved <= reserved_next;
    end
  end

  // skid entry, loaded whenever it is empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_word <= next_word;
      skid_last <= next_last;
      skid_grid <= queue_pop;
    end
  end

  // readout link
  assign output_load = !output_valid || rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
      grid_sent <= 1'b0;
      word_sent <= 1'b0;
    end
    else begin
      if (output_load) begin
        output_valid <= skid_valid || next_valid;
      end
      if (skid_valid) begin
        skid_valid <= !output_load;
      end
      else begin
        skid_valid <= next_valid && !output_load;
      end
      grid_sent <= output_valid && rd_ready && output_grid;
      word_sent <= output_valid && rd_ready && rd_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_last <= 1'b0;
    end
    else if (output_load) begin
      rd_last <= skid_valid ? skid_last : next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rd_data <= skid_valid ? skid_word : next_word;
      output_grid <= skid_valid ? skid_grid : queue_pop;
    end
  end

  // the reset copy is set as soon as the reset port is asserted, which closes the link at once
  assign rd_valid = output_valid && !rst;

  // pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      residual_index <= 4'd0;
      readout_done <= 1'b0;
    end
    else begin
      readout_done <= 1'b0;
      case (state)
        IDLE: begin
          residual_index <= 4'd0;
          if (readout_start) begin
            state <= FILL;
          end
        end

        FILL: begin
          if (fill_done) begin
            state <= STREAM;
          end
        end

        STREAM: begin
          if (!windows_busy && !read_taken && !step_taken && !own_taken && !s0_valid && !pipe_busy && queue_count == 3'd0) begin
            state <= RESIDUAL;
          end
        end

        default: begin
          if (residual_load) begin
            residual_index <= residual_index + 4'd1;
          end
          if (word_sent) begin
            state <= IDLE;
            readout_done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign readout_active = (state == STREAM);

  // the word queue never overflows while the reserved count is kept
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(own_taken && !queue_pop && queue_count == 3'(FIFO_DEPTH)));
      assert (!(previous_clear && (own_issue || s0_valid)));
      assert (!(s0_valid && own_read[s0_brick]));
    end
  end

endmodule
