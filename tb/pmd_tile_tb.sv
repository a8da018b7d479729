`timescale 1ns/1ps

module pmd_tile_tb;

  localparam int MAX_ENTRIES = 512;
  localparam int MAX_BEATS = 1024;
  localparam int CREDITS = 8;
  localparam int RESET_CYCLES = 16;
  localparam real DRIVE = 0.1;

  // ports

  logic clk;
  logic rst;
  logic [1:0] rec_valid;
  logic [101:0] rec_data0;
  logic [101:0] rec_data1;
  logic rec_credit;
  logic deposit_end;
  logic tile_idle;
  logic stall;
  logic flush_valid;
  logic flush_ready;
  logic [7:0] flush_node;
  logic [127:0] flush_data;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  pmd_tile dut (
    .clk(clk),
    .rst(rst),
    .rec_valid(rec_valid),
    .rec_data0(rec_data0),
    .rec_data1(rec_data1),
    .rec_credit(rec_credit),
    .deposit_end(deposit_end),
    .tile_idle(tile_idle),
    .stall(stall),
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_node(flush_node),
    .flush_data(flush_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings

  string test_name;
  int seed;
  real clk_period;
  int errors;
  int ready_percent;
  int gap_percent;
  int pair_percent;
  bit merge_rhythm;
  bit no_stall;

  // case memories

  logic [103:0] entry_memory [0:MAX_ENTRIES-1];
  logic [135:0] beat_memory [0:MAX_BEATS-1];
  logic [31:0] info_memory [0:7];
  int entry_count;
  int beat_count;

  // state shared between the sender and the monitors

  longint cycle;
  int credits;
  int records_sent;
  int credits_returned;
  int beat_index;
  int beats_closed;
  int pass_runs;
  bit pass_has_cell;
  logic [7:0] pass_cell;
  bit end_open;
  int stall_cycles;
  bit ready_taken;
  int reset_edges;

  int error_kinds [string];

  function automatic void fail(string message);
    string kind;
    kind = "";
    // the kind ends at a colon, so that data in a message does not make a new kind
    for (int index = 0; index < message.len() && message[index] != ":" && kind.len() < 64; index++)
      if (message[index] < "0" || message[index] > "9")
        kind = {kind, string'(message[index])};
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  // clock

  initial begin
    real high;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    high = $floor(clk_period * 500.0) / 1000.0;
    #(0.213);
    forever begin
      cycle++;
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  // port monitor

  logic [1:0] valid_before;
  bit end_before;
  bit held_valid;
  logic [7:0] held_node;
  logic [127:0] held_data;

  always @(posedge clk) begin
    if (rst) begin
      reset_edges++;
      // the synchronous reset acts at its first edge
      if (reset_edges > 1 && (flush_valid !== 1'b0 || rec_credit !== 1'b0 || stall !== 1'b0 || tile_idle !== 1'b1))
        fail($sformatf("in reset: flush_valid %b, rec_credit %b, stall %b, tile_idle %b",
                       flush_valid, rec_credit, stall, tile_idle));
      held_valid = 1'b0;
    end else begin
      reset_edges = 0;

      // tile_idle is registered and falls in the cycle after a record or deposit_end arrives
      if ((valid_before != 2'b00 || end_before) && tile_idle)
        fail($sformatf("tile_idle high in the cycle after %s arrived",
                       end_before ? "deposit_end" : "a record"));

      // an idle tile has flushed every cell of its ended passes and returned every credit
      if (tile_idle) begin
        if (flush_valid)
          fail("tile_idle high with a flush beat waiting");
        if (end_open)
          fail($sformatf("tile_idle high with %0d records and no deposit_end behind them", records_sent));
        if (beat_index != beats_closed)
          fail($sformatf("tile_idle high after %0d of %0d beats", beat_index, beats_closed));
        if (credits_returned != records_sent)
          fail($sformatf("tile_idle high with %0d of %0d credits returned", credits_returned, records_sent));
      end

      // credits
      if (rec_credit) begin
        credits_returned++;
        credits++;
        if (credits_returned > records_sent)
          fail($sformatf("credit %0d returned for %0d records", credits_returned, records_sent));
      end

      // flush link: a held beat stays, a taken beat is the model's next one
      if (held_valid && (!flush_valid || flush_node !== held_node || flush_data !== held_data))
        fail("flush beat changed or withdrawn before it was taken");
      if (flush_valid && flush_ready) begin
        if (beat_index >= beat_count) begin
          fail($sformatf("flush beat %0d beyond the %0d of the case: node %h", beat_index, beat_count, flush_node));
        end else if ({flush_node, flush_data} !== beat_memory[beat_index]) begin
          fail($sformatf("flush beat %0d: expected node %h data %h, got node %h data %h", beat_index,
                         beat_memory[beat_index][135:128], beat_memory[beat_index][127:0], flush_node, flush_data));
        end
        beat_index++;
      end
      held_valid = flush_valid && !flush_ready;
      held_node = flush_node;
      held_data = flush_data;

      if (stall) begin
        stall_cycles++;
        if (no_stall)
          fail("stall at four records a cell with the merge's rhythm");
      end

      // what the tile takes at this edge counts from the next edge on
      if (rec_valid[0])
        count_record(rec_data0);
      if (rec_valid[1])
        count_record(rec_data1);
      if (deposit_end)
        close_pass();
    end
    valid_before = rst ? 2'b00 : rec_valid;
    end_before = !rst && deposit_end;
    ready_taken = flush_valid && flush_ready;

    // the merge takes a beat at most every second cycle
    #(DRIVE);
    if (merge_rhythm)
      flush_ready = !ready_taken;
    else
      flush_ready = $urandom_range(99) < ready_percent;
  end

  // sender

  function automatic logic [101:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic drive_idle();
    rec_valid = 2'b00;
    rec_data0 = noise();
    rec_data1 = noise();
    deposit_end = 1'b0;
  endtask

  // A pass gives eight beats for each run of records in one cell.
  function automatic void count_record(input logic [101:0] record);
    if (!pass_has_cell || record[7:0] != pass_cell)
      pass_runs++;
    pass_has_cell = 1'b1;
    pass_cell = record[7:0];
    records_sent++;
    end_open = 1'b1;
  endfunction

  function automatic void close_pass();
    beats_closed += 8 * pass_runs;
    pass_runs = 0;
    pass_has_cell = 1'b0;
    end_open = 1'b0;
  endfunction

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(tile_idle && !end_before && valid_before == 2'b00) && waited < limit);
    #(DRIVE);
    if (!tile_idle)
      fail($sformatf("tile not idle %0d cycles after deposit_end", limit));
  endtask

  // Sends entries from first to last, one or two a cycle within the credits, each pass closed by
  // deposit_end one to four cycles after its last record. Stops early when rst rises.
  task automatic send_entries(input int first, input int last);
    int index;
    int gap;
    index = first;
    while (index < last && !rst) begin
      @(posedge clk);
      #(DRIVE);
      drive_idle();
      if (entry_memory[index][103]) begin
        deposit_end = 1'b1;
        index++;
      end else if (credits > 0 && $urandom_range(99) >= gap_percent) begin
        if (credits > 1 && index + 1 < last && !entry_memory[index][102] && !entry_memory[index + 1][103]
            && $urandom_range(99) < pair_percent) begin
          rec_valid = 2'b11;
          rec_data0 = entry_memory[index][101:0];
          rec_data1 = entry_memory[index + 1][101:0];
          credits -= 2;
          index += 2;
        end else begin
          // a single record goes in slot 0, or now and then alone in slot 1
          if ($urandom_range(3) == 0) begin
            rec_valid = 2'b10;
            rec_data1 = entry_memory[index][101:0];
          end else begin
            rec_valid = 2'b01;
            rec_data0 = entry_memory[index][101:0];
          end
          credits--;
          index++;
        end
        if (entry_memory[index - 1][102]) begin
          gap = $urandom_range(3);
          repeat (gap + 1) begin
            @(posedge clk);
            #(DRIVE);
            drive_idle();
          end
          deposit_end = 1'b1;
        end
      end
      // the top starts no pass before every tile is idle
      if (deposit_end) begin
        @(posedge clk);
        #(DRIVE);
        drive_idle();
        wait_idle(400);
      end
    end
    if (!rst) begin
      @(posedge clk);
      #(DRIVE);
      drive_idle();
    end
  endtask

  task automatic load_case(input string name);
    for (int index = 0; index < MAX_ENTRIES; index++)
      entry_memory[index] = '0;
    for (int index = 0; index < MAX_BEATS; index++)
      beat_memory[index] = '0;
    for (int index = 0; index < 8; index++)
      info_memory[index] = '0;
    $readmemh({"tests/cases/tile_", name, "_info.hex"}, info_memory);
    $readmemh({"tests/cases/tile_", name, "_records.hex"}, entry_memory);
    $readmemh({"tests/cases/tile_", name, "_beats.hex"}, beat_memory);
    entry_count = info_memory[0];
    beat_count = info_memory[1];
    if (entry_count == 0 || beat_count == 0)
      fail($sformatf("tile case %s did not load", name));
  endtask

  task automatic restart_case();
    credits = CREDITS;
    records_sent = 0;
    credits_returned = 0;
    beat_index = 0;
    beats_closed = 0;
    pass_runs = 0;
    pass_has_cell = 1'b0;
    end_open = 1'b0;
  endtask

  task automatic reset_tile(input int length);
    @(posedge clk);
    #(DRIVE);
    drive_idle();
    rst = 1'b1;
    repeat (length) @(posedge clk);
    #(DRIVE);
    rst = 1'b0;
    restart_case();
  endtask

  task automatic run_case();
    longint start;
    start = cycle;
    send_entries(0, entry_count);
    wait_idle(400);
    if (beat_index != beat_count)
      fail($sformatf("%0d of %0d flush beats after the case", beat_index, beat_count));
    $display("case: %0d records, %0d beats in %0d cycles, %0d stall cycles", records_sent, beat_index,
             cycle - start, stall_cycles);
  endtask

  // tests

  task automatic test_stream();
    load_case("stream");
    gap_percent = 25;
    pair_percent = 50;
    ready_percent = 60;
    run_case();

    // again with the link and the flush output at full rate
    reset_tile(RESET_CYCLES);
    gap_percent = 0;
    pair_percent = 100;
    ready_percent = 100;
    run_case();
  endtask

  task automatic test_steady();
    longint first_cycle;
    int taken;
    load_case("steady");
    gap_percent = 0;
    pair_percent = 100;
    merge_rhythm = 1'b1;
    no_stall = 1'b1;
    first_cycle = cycle;
    run_case();

    // one particle every four cycles, with a pipeline of a few tens of cycles in front
    taken = int'(cycle - first_cycle);
    if (taken > 4 * records_sent + 60)
      fail($sformatf("%0d records took %0d cycles, expected at most %0d", records_sent, taken,
                     4 * records_sent + 60));
    $display("steady: %0d records in %0d cycles", records_sent, taken);
  endtask

  // A reset of the minimum length in mid-pass, then the whole case from the start.
  task automatic test_reset();
    int stop;
    load_case("stream");
    gap_percent = 20;
    pair_percent = 50;
    ready_percent = 70;
    for (int round = 0; round < 3; round++) begin
      stop = $urandom_range(entry_count - 1, 5);
      send_entries(0, stop);
      repeat ($urandom_range(6)) @(posedge clk);
      reset_tile(RESET_CYCLES);
    end
    run_case();
  endtask

  // watchdog

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    #(20000.0 * (period > 0.941 ? period : 0.941));
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // main

  initial begin
    errors = 0;
    cycle = 0;
    stall_cycles = 0;
    reset_edges = 0;
    valid_before = 2'b00;
    end_before = 1'b0;
    held_valid = 1'b0;
    ready_taken = 1'b0;
    merge_rhythm = 1'b0;
    no_stall = 1'b0;
    ready_percent = 100;
    gap_percent = 0;
    pair_percent = 50;
    flush_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    rst = 1'b1;
    rec_valid = 2'b00;
    rec_data0 = '0;
    rec_data1 = '0;
    deposit_end = 1'b0;
    restart_case();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("tile test %s, seed %0d", test_name, seed);

    repeat (RESET_CYCLES) @(posedge clk);
    #(DRIVE);
    rst = 1'b0;

    case (test_name)
      "stream": test_stream();
      "steady": test_steady();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge clk);
    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      foreach (error_kinds[kind])
        $display("errors of kind '%s': %0d", kind, error_kinds[kind]);
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
