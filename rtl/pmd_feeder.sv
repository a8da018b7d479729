module pmd_feeder (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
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
    logic [1:0]   drop;
    logic         last;
  } pair_t;

  pair_t           incoming;
  pair_t [1:0]     entry;
  pair_t           head;
  logic [1:0]      entry_full;
  logic            write_pointer;
  logic            read_pointer;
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
  logic [101:0]    issue_record0;
  logic [101:0]    issue_record1;
  logic [7:0]      issue_load;
  logic [7:0]      issue_both;
  logic [7:0]      issue_first;
  logic [1:0]      drops;
  logic [3:0][7:0] dropped_byte;
  logic [3:0]      dropped_carry;
  logic            dropped_full;
  logic            end_pending;
  logic            end_issue;
  logic            end_pulse;
  logic [13:0]     unused_reserved;
  logic            issue_clk;
  logic [7:0]      link_clk;

  assign unused_reserved = {part_data1[111:105], part_data0[111:105]};

  // the reset copy is set as soon as the reset port is asserted, which closes the link at once
  assign part_ready = ready && !rst;
  assign push = part_valid && part_ready;

  // ghost planes and targets on the way in
  assign ghost[0] = part_data0[5:3] == 3'd7 || part_data0[8:6] == 3'd7 || part_data0[10:9] == 2'd3;
  assign ghost[1] = part_data1[5:3] == 3'd7 || part_data1[8:6] == 3'd7 || part_data1[10:9] == 2'd3;

  always_comb begin
    incoming.record0 = part_data0[104:3];
    incoming.record1 = part_data1[104:3];
    for (int t = 0; t < 8; t++) begin
      incoming.target0[t] = part_keep[0] && !ghost[0] && part_data0[2:0] == 3'(t);
      incoming.target1[t] = part_keep[1] && !ghost[1] && part_data1[2:0] == 3'(t);
    end
    incoming.drop = part_keep & ghost;
    incoming.last = part_last;
  end

  // two-pair queue
  // a free entry loads from the port in every cycle, so no data enable waits for part_valid, and
  // pop moves only the read pointer
  assign entry_full[0] = count[1] || (count[0] && !read_pointer);
  assign entry_full[1] = count[1] || (count[0] && read_pointer);
  assign head = entry[read_pointer];

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (!entry_full[e]) begin
        entry[e] <= incoming;
      end
    end
  end

  assign count_after_pop = count - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      closed <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_after_pop + {1'b0, push};
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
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

  // issue stage, with the per-tile selects decoded from the head
  // the records are read only after a pop, which needs a pair in the queue
  pmd_clock_gate u_issue_gate (
    .clk(clk),
    .enable(count != 2'd0),
    .scan_en(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_record0 <= head.record0;
    issue_record1 <= head.record1;
  end

  always_ff @(posedge clk) begin
    issue_first <= head.target0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_load <= 8'd0;
      issue_both <= 8'd0;
    end else begin
      issue_load <= pop ? head.target0 | head.target1 : 8'd0;
      issue_both <= pop ? head.target0 & head.target1 : 8'd0;
    end
  end

  // tile links, with a single record always in slot 0
  // every select and enable comes from its own flop of the issue stage, so only the wire to the
  // tile and a two-way select lie before these registers
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= '0;
    end else begin
      for (int t = 0; t < 8; t++) begin
        rec_valid[t] <= {issue_both[t], issue_load[t]};
      end
    end
  end

  for (genvar t = 0; t < 8; t++) begin : g_link
    pmd_clock_gate u_link_gate (
      .clk(clk),
      .enable(issue_load[t]),
      .scan_en(scan_en),
      .gated_clk(link_clk[t])
    );

    always_ff @(posedge link_clk[t]) begin
      rec_data0[t] <= issue_first[t] ? issue_record0 : issue_record1;
      rec_data1[t] <= issue_record1;
    end
  end

  // ghost-plane drops, saturating
  // the count is kept in four bytes, each carrying into the next a cycle later, to keep the
  // ripple short. It settles four cycles after the last drop, long before the apb side copies
  // it after the pass, and the copy is taken from a register of its own
  always_ff @(posedge clk) begin
    if (rst) begin
      drops <= 2'd0;
    end else begin
      drops <= pop ? 2'(head.drop[0]) + 2'(head.drop[1]) : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (count_clear) begin
      dropped_byte <= '0;
      dropped_carry <= '0;
      dropped_full <= 1'b0;
    end else begin
      {dropped_carry[0], dropped_byte[0]} <= {1'b0, dropped_byte[0]} + {7'd0, drops};
      for (int k = 1; k < 4; k++) begin
        {dropped_carry[k], dropped_byte[k]} <= {1'b0, dropped_byte[k]} + {8'd0, dropped_carry[k-1]};
      end
      if (dropped_carry[3]) begin
        dropped_full <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    dropped_count <= dropped_full ? 32'hffff_ffff : dropped_byte;
  end

  // end of pass, one cycle after the last records
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      end_issue <= 1'b0;
      end_pulse <= 1'b0;
      records_sent <= 1'b0;
    end else begin
      end_pending <= pop && head.last;
      end_issue <= end_pending;
      end_pulse <= end_issue;
      if (!link_open) begin
        records_sent <= 1'b0;
      end else if (end_pulse) begin
        records_sent <= 1'b1;
      end
    end
  end

  assign deposit_end = {8{end_pulse}};

endmodule
