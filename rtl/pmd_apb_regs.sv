module pmd_apb_regs #(
  parameter int DEPOSIT_LANES = 8
) (
  input  logic        pclk,
  input  logic        preset,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        rst_n,
  output logic        command_request,
  output logic [1:0]  command_code,
  output logic [4:0]  command_shift,
  input  logic        command_acknowledge,
  input  logic        deposit_pass,
  input  logic [31:0] dropped_count,
  input  logic [31:0] stall_count
);

  localparam logic [9:0] ADDR_CMD = 10'd0;
  localparam logic [9:0] ADDR_STATUS = 10'd1;
  localparam logic [9:0] ADDR_CONFIG = 10'd2;
  localparam logic [9:0] ADDR_DROPPED = 10'd3;
  localparam logic [9:0] ADDR_STALLS = 10'd4;
  localparam logic [9:0] ADDR_LANES = 10'd5;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RUNNING
  } handshake_t;

  handshake_t  state;
  logic [31:0] dropped;
  logic [31:0] stalls;
  logic        core_reset_cleared;
  logic        core_reset_released;
  logic        core_reset;
  logic        acknowledge;
  logic        acknowledge_before;
  logic        pass_end;
  logic        busy;
  logic        access;
  logic [9:0]  word;
  logic        word_aligned;
  logic        write_error;
  logic        read_error;
  logic        error;
  logic        write_ok;
  logic [31:0] read_value;
  logic [26:0] unused_write_data;

  // crossings from the core
  // the core reset comes through a reset synchronizer, and one more register keeps its
  // asynchronous assertion away from the handshake
  pmd_sync u_core_reset_sync (
    .clk(pclk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(core_reset_cleared)
  );

  always_ff @(posedge pclk) begin
    core_reset_released <= core_reset_cleared;
  end

  pmd_sync u_acknowledge_sync (
    .clk(pclk),
    .clear_n(1'b1),
    .d(command_acknowledge),
    .q(acknowledge)
  );

  assign core_reset = !core_reset_released;

  // a pass accepted before an apb reset keeps busy set through the acknowledge
  assign busy = (state != IDLE || acknowledge) && !core_reset;

  assign unused_write_data = pwdata[31:5];

  // decode
  // preset is set as soon as the reset port is asserted, so the port stops taking transfers at once
  assign access = psel && penable && !preset;
  assign word = paddr[11:2];
  assign word_aligned = paddr[1:0] == 2'b00;

  always_comb begin
    case (word)
      ADDR_CMD: write_error = pwdata[1:0] == 2'd0 || busy || core_reset;
      ADDR_CONFIG: write_error = busy;
      default: write_error = 1'b1;
    endcase
  end

  assign read_error = word > ADDR_LANES;
  assign error = !word_aligned || (pwrite ? write_error : read_error);
  assign write_ok = access && pwrite && !error;

  always_comb begin
    case (word)
      ADDR_STATUS: read_value = {28'd0, command_code, core_reset, busy};
      ADDR_CONFIG: read_value = {27'd0, command_shift};
      ADDR_DROPPED: read_value = dropped;
      ADDR_STALLS: read_value = stalls;
      ADDR_LANES: read_value = {28'd0, 4'(DEPOSIT_LANES)};
      default: read_value = 32'd0;
    endcase
  end

  assign prdata = access && !pwrite && !error ? read_value : 32'd0;
  assign pready = !preset;
  assign pslverr = access && error;

  // command handshake
  always_ff @(posedge pclk) begin
    if (preset) begin
      state <= IDLE;
      command_request <= 1'b0;
      command_code <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (write_ok && word == ADDR_CMD) begin
            state <= REQUEST;
            command_request <= 1'b1;
            command_code <= pwdata[1:0];
          end
        end
        REQUEST: begin
          if (core_reset) begin
            state <= IDLE;
            command_request <= 1'b0;
          end else if (acknowledge) begin
            state <= RUNNING;
            command_request <= 1'b0;
          end
        end
        default: begin
          if (core_reset || !acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // configuration
  always_ff @(posedge pclk) begin
    if (preset) begin
      command_shift <= 5'd0;
    end else if (write_ok && word == ADDR_CONFIG) begin
      command_shift <= pwdata[4:0];
    end
  end

  // counts of a deposit pass
  // the core holds both counts and deposit_pass from the end of a pass until it accepts the next one,
  // and a core reset shows here before the acknowledge that it clears
  always_ff @(posedge pclk) begin
    if (preset) begin
      acknowledge_before <= 1'b0;
    end else begin
      acknowledge_before <= acknowledge;
    end
  end

  assign pass_end = acknowledge_before && !acknowledge && !core_reset;

  always_ff @(posedge pclk) begin
    if (preset) begin
      dropped <= 32'd0;
      stalls <= 32'd0;
    end else if (pass_end && deposit_pass) begin
      dropped <= dropped_count;
      stalls <= stall_count;
    end
  end

endmodule
