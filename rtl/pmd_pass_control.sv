module pmd_pass_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        presetn,
  input  logic        command_request,
  input  logic [1:0]  command_code,
  input  logic [4:0]  command_shift,
  output logic        command_acknowledge,
  output logic        deposit_pass,
  output logic        link_open,
  output logic        count_clear,
  input  logic        records_sent,
  input  logic [7:0]  tile_idle,
  input  logic [7:0]  tile_stall,
  input  logic [7:0]  merge_idle,
  output logic        init_start,
  input  logic        init_done,
  output logic        ghost_sum_start,
  input  logic        ghost_sum_done,
  output logic        readout_start,
  input  logic        readout_done,
  output logic [4:0]  readout_shift,
  output logic [31:0] stall_count
);

  localparam logic [1:0] COMMAND_INIT = 2'd1;
  localparam logic [1:0] COMMAND_DEPOSIT = 2'd2;
  localparam logic [1:0] COMMAND_READOUT = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    DEPOSIT,
    DRAIN,
    GHOST_SUM,
    READOUT
  } pass_t;

  pass_t       state;
  logic        request;
  logic        apb_reset_cleared;
  logic        apb_reset_released;
  logic        request_seen_low;
  logic        accept;
  logic [7:0]  tile_idle_seen;
  logic [7:0]  tile_stall_seen;
  logic [7:0]  merge_idle_seen;
  logic        all_idle;
  logic        any_stall;
  logic [3:0]  settle;
  logic [16:0] stall_low_sum;
  logic [15:0] stall_low;
  logic [15:0] stall_high;
  logic        stall_carry;
  logic        stall_full;

  // crossings from the apb side
  pmd_sync u_request_sync (
    .clk(clk),
    .clear_n(1'b1),
    .d(command_request),
    .q(request)
  );

  // the apb reset comes through a reset synchronizer and one more register
  pmd_sync u_apb_reset_sync (
    .clk(clk),
    .clear_n(presetn),
    .d(1'b1),
    .q(apb_reset_cleared)
  );

  always_ff @(posedge clk) begin
    apb_reset_released <= apb_reset_cleared;
  end

  // a request left high from before a reset of either side must not start a pass,
  // so the core waits to see it low first
  always_ff @(posedge clk) begin
    if (rst || !apb_reset_released) begin
      request_seen_low <= 1'b0;
    end else if (!request) begin
      request_seen_low <= 1'b1;
    end
  end

  assign accept = state == IDLE && request && request_seen_low && !command_acknowledge && apb_reset_released;

  // the apb side holds command and shift while the request is high, and the pass state holds the command
  always_ff @(posedge clk) begin
    if (accept) begin
      readout_shift <= command_shift;
    end
  end

  // acknowledge stays high until the pass has ended and the request has fallen
  // deposit_pass tells the apb side which counts to take when the acknowledge falls, also after an apb reset
  always_ff @(posedge clk) begin
    if (rst) begin
      command_acknowledge <= 1'b0;
      deposit_pass <= 1'b0;
    end else if (accept) begin
      command_acknowledge <= 1'b1;
      deposit_pass <= command_code == COMMAND_DEPOSIT;
    end else if (state == IDLE && !request) begin
      command_acknowledge <= 1'b0;
    end
  end

  // tile and merge status, registered near the pass control
  always_ff @(posedge clk) begin
    tile_idle_seen <= tile_idle;
    tile_stall_seen <= tile_stall;
    merge_idle_seen <= merge_idle;
    all_idle <= records_sent && &tile_idle_seen && &merge_idle_seen;
    any_stall <= |tile_stall_seen;
  end

  // passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      link_open <= 1'b0;
      count_clear <= 1'b0;
      init_start <= 1'b0;
      ghost_sum_start <= 1'b0;
      readout_start <= 1'b0;
      settle <= 4'd0;
    end else begin
      count_clear <= 1'b0;
      init_start <= 1'b0;
      ghost_sum_start <= 1'b0;
      readout_start <= 1'b0;
      case (state)
        IDLE: begin
          if (accept) begin
            case (command_code)
              COMMAND_INIT: begin
                state <= INIT;
                init_start <= 1'b1;
              end
              COMMAND_DEPOSIT: begin
                state <= DEPOSIT;
                link_open <= 1'b1;
                count_clear <= 1'b1;
              end
              COMMAND_READOUT: begin
                state <= READOUT;
                readout_start <= 1'b1;
              end
              default: begin
                state <= IDLE;
              end
            endcase
          end
        end
        INIT: begin
          if (init_done) begin
            state <= IDLE;
          end
        end
        DEPOSIT: begin
          settle <= 4'd0;
          if (records_sent) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          // the idles arrive through registers in the tiles, the merges and here, so the pass
          // waits for sixteen idle cycles in a row before it trusts them
          if (!all_idle) begin
            settle <= 4'd0;
          end else if (settle == 4'd15) begin
            state <= GHOST_SUM;
            ghost_sum_start <= 1'b1;
          end else begin
            settle <= settle + 4'd1;
          end
        end
        GHOST_SUM: begin
          if (ghost_sum_done) begin
            state <= IDLE;
            link_open <= 1'b0;
          end
        end
        default: begin
          if (readout_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // stall cycles of a deposit pass, cleared at its start and held after it for the apb side
  // the upper half takes the carry a cycle late, as the drop count does
  assign stall_low_sum = {1'b0, stall_low} + {16'd0, link_open && any_stall};

  always_ff @(posedge clk) begin
    if (count_clear) begin
      stall_low <= 16'd0;
      stall_high <= 16'd0;
      stall_carry <= 1'b0;
      stall_full <= 1'b0;
    end else begin
      stall_low <= stall_low_sum[15:0];
      stall_carry <= stall_low_sum[16];
      stall_high <= stall_high + 16'(stall_carry);
      if (&stall_high && (stall_carry || stall_low_sum[16])) begin
        stall_full <= 1'b1;
      end
    end
  end

  assign stall_count = stall_full ? 32'hffff_ffff : {stall_high, stall_low};

endmodule
