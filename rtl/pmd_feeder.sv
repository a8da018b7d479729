module pmd_feeder (
  input  logic              clk,
  input  logic              rst,
  input  logic              released,
  input  logic              part_valid,
  output logic              part_ready,
  input  logic [111:0]      part_data0,
  input  logic [111:0]      part_data1,
  input  logic [1:0]        part_keep,
  input  logic              part_last,
  input  logic              link_open,
  input  logic              count_clear,
  output logic              records_sent,
  output logic [31:0]       dropped_count,
  output logic [7:0][1:0]   rec_valid,
  output logic [7:0][101:0] rec_data0,
  output logic [7:0][101:0] rec_data1,
  input  logic [7:0]        rec_credit,
  output logic [7:0]        deposit_end
);

  typedef struct packed {
    logic [101:0] record0;
    logic [101:0] record1;
    logic [7:0]   target0;
    logic [7:0]   target1;
    logic [7:0]   load;
    logic [7:0]   first;
    logic [1:0]   drop;
    logic         last;
  } pair_t;

  pair_t           incoming;
  pair_t           head;
  pair_t           behind;
  logic            ready;
  logic [1:0]      count;
  logic [1:0]      count_after_pop;
  logic            closed;
  logic            push;
  logic            pop;
  logic [1:0]      ghost;
  logic [7:0]      enough;
  logic [7:0][3:0] credit;
  logic [7:0]      credit_returned;
  logic [1:0]      drops;
  logic [16:0]     dropped_low_sum;
  logic [15:0]     dropped_low;
  logic [15:0]     dropped_high;
  logic            dropped_carry;
  logic            dropped_full;
  logic            end_pending;
  logic            end_pulse;
  logic [13:0]     unused_reserved;

  assign unused_reserved = {part_data1[111:105], part_data0[111:105]};

  // the link closes as soon as the reset port is asserted, ahead of the reset distribution
  assign part_ready = ready && released;
  assign push = part_valid && part_ready;

  // steering decode on the way in
  assign ghost[0] = part_data0[5:3] == 3'd7 || part_data0[8:6] == 3'd7 || part_data0[10:9] == 2'd3;
  assign ghost[1] = part_data1[5:3] == 3'd7 || part_data1[8:6] == 3'd7 || part_data1[10:9] == 2'd3;

  always_comb begin
    incoming.record0 = part_data0[104:3];
    incoming.record1 = part_data1[104:3];
    for (int t = 0; t < 8; t++) begin
      incoming.target0[t] = part_keep[0] && !ghost[0] && part_data0[2:0] == 3'(t);
      incoming.target1[t] = part_keep[1] && !ghost[1] && part_data1[2:0] == 3'(t);
    end
    incoming.load = incoming.target0 | incoming.target1;
    incoming.first = incoming.target0;
    incoming.drop = part_keep & ghost;
    incoming.last = part_last;
  end

  // two-pair queue with the head in a fixed register
  // entries are loaded from the port whenever they are free, so no data enable waits for part_valid
  always_ff @(posedge clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        head <= behind;
      end
    end else if (count == 2'd0 || pop) begin
      head <= incoming;
    end
    if (count == 2'd1 && !pop) begin
      behind <= incoming;
    end
  end

  assign count_after_pop = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      closed <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_after_pop + {1'b0, push};
      if (!link_open) begin
        closed <= 1'b0;
      end else if (push && part_last) begin
        closed <= 1'b1;
      end
      if (push) begin
        ready <= link_open && !closed && !part_last && count_after_pop == 2'd0;
      end else begin
        ready <= link_open && !closed && count_after_pop != 2'd2;
      end
    end
  end

  // a pair leaves only when every tile that it feeds has the credits for it
  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (head.target0[t] && head.target1[t]) begin
        enough[t] = |credit[t][3:1];
      end else if (head.target0[t] || head.target1[t]) begin
        enough[t] = |credit[t];
      end else begin
        enough[t] = 1'b1;
      end
    end
  end

  assign pop = count != 2'd0 && &enough;

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_returned <= 8'd0;
      for (int t = 0; t < 8; t++) begin
        credit[t] <= 4'd8;
      end
    end else begin
      credit_returned <= rec_credit;
      for (int t = 0; t < 8; t++) begin
        credit[t] <= credit[t] - (pop ? 4'(head.target0[t]) + 4'(head.target1[t]) : 4'd0) + 4'(credit_returned[t]);
      end
    end
  end

  // tile links, with a single record always in slot 0
  // data follows the head whether or not it leaves, and rec_valid says when it counts; the data
  // takes load and first, copies of the targets, so that its 204 flops a tile stay off the credit path
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        rec_valid[t] <= pop ? {head.target0[t] && head.target1[t], head.target0[t] || head.target1[t]} : 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      if (count != 2'd0 && head.load[t]) begin
        rec_data0[t] <= head.first[t] ? head.record0 : head.record1;
        rec_data1[t] <= head.record1;
      end
    end
  end

  // ghost-plane drops, saturating
  // the count runs a cycle behind the pops and carries into its upper half a cycle later,
  // which settles long before the apb side reads it after the pass
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= 2'd0;
    end else begin
      drops <= pop ? 2'(head.drop[0]) + 2'(head.drop[1]) : 2'd0;
    end
  end

  assign dropped_low_sum = {1'b0, dropped_low} + {15'd0, drops};

  always_ff @(posedge clk) begin
    if (count_clear) begin
      dropped_low <= 16'd0;
      dropped_high <= 16'd0;
      dropped_carry <= 1'b0;
      dropped_full <= 1'b0;
    end else begin
      dropped_low <= dropped_low_sum[15:0];
      dropped_carry <= dropped_low_sum[16];
      dropped_high <= dropped_high + 16'(dropped_carry);
      if (&dropped_high && (dropped_carry || dropped_low_sum[16])) begin
        dropped_full <= 1'b1;
      end
    end
  end

  assign dropped_count = dropped_full ? 32'hffff_ffff : {dropped_high, dropped_low};

  // end of pass, one cycle after the last records
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      end_pulse <= 1'b0;
      records_sent <= 1'b0;
    end else begin
      end_pending <= pop && head.last;
      end_pulse <= end_pending;
      if (!link_open) begin
        records_sent <= 1'b0;
      end else if (end_pending) begin
        records_sent <= 1'b1;
      end
    end
  end

  assign deposit_end = {8{end_pulse}};

endmodule
