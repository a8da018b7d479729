module pmd_grid_sequencer (
  input  logic       clk,
  input  logic       rst,

  input  logic       init_start,
  output logic       init_done,
  input  logic       ghost_sum_start,
  output logic       ghost_sum_done,
  input  logic       readout_start,
  output logic       fill_done,

  output logic       sequencer_active,
  output logic       sequencer_read,
  output logic       sequencer_zero,
  output logic       sequencer_add,
  output logic       sequencer_copy,
  output logic [7:0] sequencer_address,
  output logic [1:0] sequencer_axis,
  output logic       previous_clear
);

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    SUM,
    FILL,
    DRAIN
  } state_t;

  localparam logic [1:0] AXIS_X = 2'd0;
  localparam logic [1:0] AXIS_Y = 2'd1;
  localparam logic [1:0] AXIS_Z = 2'd2;

  state_t     state;
  state_t     finished;
  logic [7:0] init_address;
  logic [1:0] axis;
  logic [2:0] u;
  logic [2:0] v;
  logic [1:0] phase;
  logic       drain_count;
  logic       node_valid;
  logic       previous_valid;
  logic [7:0] previous_target;
  logic [2:0] u_last;
  logic [2:0] v_last;
  logic       last_phase;
  logic       last_node;
  logic [7:0] ghost_address;
  logic [7:0] face_address;
  logic [7:0] source_address;
  logic [7:0] target_address;

  // node walk of one plane
  // On the x axis the sum also moves the ghost row y = 7 and the ghost
  // plane z = 3, and on the y axis the ghost plane z = 3, so corner
  // contributions reach their owner after the three axes.
  always_comb begin
    case (axis)
      AXIS_X: ghost_address = {v[1:0], u, 3'd7};
      AXIS_Y: ghost_address = {v[1:0], 3'd7, u};
      default: ghost_address = {2'd3, v, u};
    endcase
  end

  always_comb begin
    case (axis)
      AXIS_X: face_address = {v[1:0], u, 3'd0};
      AXIS_Y: face_address = {v[1:0], 3'd0, u};
      default: face_address = {2'd0, v, u};
    endcase
  end

  assign source_address = (state == SUM) ? ghost_address : face_address;
  assign target_address = (state == SUM) ? face_address : ghost_address;

  assign u_last = (state == SUM && axis == AXIS_X) ? 3'd7 : 3'd6;
  assign v_last = (axis == AXIS_Z) ? 3'd6 : ((state == SUM) ? 3'd3 : 3'd2);
  assign last_phase = (phase == 2'd3);
  assign last_node = (u == u_last) && (v == v_last);

  // pass state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      finished <= IDLE;
      init_address <= 8'd0;
      axis <= AXIS_X;
      u <= 3'd0;
      v <= 3'd0;
      phase <= 2'd0;
      drain_count <= 1'b0;
      node_valid <= 1'b1;
      previous_valid <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          init_address <= 8'd0;
          axis <= AXIS_X;
          u <= 3'd0;
          v <= 3'd0;
          phase <= 2'd0;
          drain_count <= 1'b0;
          node_valid <= 1'b1;
          previous_valid <= 1'b0;
          if (init_start) begin
            state <= INIT;
          end
          else if (ghost_sum_start) begin
            state <= SUM;
          end
          else if (readout_start) begin
            state <= FILL;
          end
        end

        INIT: begin
          init_address <= init_address + 8'd1;
          if (init_address == 8'd255) begin
            state <= DRAIN;
            finished <= INIT;
          end
        end

        // A node's target is written in the period after its source read, while the fields
        // of its ghost word cross to the partner, so each axis ends with a period that only
        // writes the last target.
        SUM, FILL: begin
          phase <= phase + 2'd1;
          if (last_phase) begin
            previous_valid <= node_valid;
            if (node_valid) begin
              if (u != u_last) begin
                u <= u + 3'd1;
              end
              else begin
                u <= 3'd0;
                v <= last_node ? 3'd0 : v + 3'd1;
              end
              if (last_node) begin
                node_valid <= 1'b0;
              end
            end
            else begin
              node_valid <= 1'b1;
              axis <= axis + 2'd1;
              if (axis == AXIS_Z) begin
                state <= DRAIN;
                finished <= state;
              end
            end
          end
        end

        default: begin
          drain_count <= 1'b1;
          if (drain_count) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (last_phase) begin
      previous_target <= target_address;
    end
  end

  // commands, one cycle behind the state
  always_ff @(posedge clk) begin
    if (rst) begin
      sequencer_active <= 1'b0;
      sequencer_read <= 1'b0;
      sequencer_zero <= 1'b0;
      sequencer_add <= 1'b0;
      sequencer_copy <= 1'b0;
      previous_clear <= 1'b0;
      init_done <= 1'b0;
      ghost_sum_done <= 1'b0;
      fill_done <= 1'b0;
    end
    else begin
      sequencer_active <= (state != IDLE);
      sequencer_read <= (state == SUM || state == FILL) && node_valid && phase == 2'd0;
      sequencer_zero <= (state == INIT) || (state == SUM && node_valid && phase == 2'd3);
      sequencer_add <= (state == SUM) && previous_valid && phase == 2'd1;
      sequencer_copy <= (state == FILL) && previous_valid && phase == 2'd1;
      previous_clear <= (state == INIT);
      init_done <= (state == DRAIN) && drain_count && finished == INIT;
      ghost_sum_done <= (state == DRAIN) && drain_count && finished == SUM;
      fill_done <= (state == DRAIN) && drain_count && finished == FILL;
    end
  end

  always_ff @(posedge clk) begin
    sequencer_axis <= axis;
    if (state == INIT) begin
      sequencer_address <= init_address;
    end
    else if (phase == 2'd1) begin
      sequencer_address <= previous_target;
    end
    else begin
      sequencer_address <= source_address;
    end
  end

endmodule
