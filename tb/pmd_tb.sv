`timescale 1ns/1ps

module pmd_tb;

  localparam int READOUT_WORDS = 1184;
  localparam int GRID_WORDS = 1176;
  localparam int MAX_PAIRS = 4096;
  localparam int MAX_READOUTS = 4;
  localparam int INFO_PAIRS = 0;
  localparam int INFO_PASSES = 1;
  localparam int INFO_SHIFT = 4;
  localparam int INFO_DROPPED = 8;
  localparam int INFO_SEQUENCE = 16;

  localparam logic [11:0] REG_CMD = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_CONFIG = 12'h008;
  localparam logic [11:0] REG_DROPPED = 12'h00C;
  localparam logic [11:0] REG_STALLS = 12'h010;
  localparam logic [11:0] REG_LANES = 12'h014;

  localparam logic [1:0] CMD_INIT = 2'd1;
  localparam logic [1:0] CMD_DEPOSIT = 2'd2;
  localparam logic [1:0] CMD_READOUT = 2'd3;

  // Every process samples at a clock edge and drives, or changes state that another process
  // samples, DRIVE later, so that no check depends on the order of processes within an edge.
  localparam real DRIVE = 0.1;

  localparam real PCLK_PERIOD = 10.0;
  localparam int SWEEP_STEPS = 128;

  // ports

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic part_valid;
  logic part_ready;
  logic [111:0] part_data0;
  logic [111:0] part_data1;
  logic [1:0] part_keep;
  logic part_last;
  logic rd_valid;
  logic rd_ready;
  logic [127:0] rd_data;
  logic rd_last;
  logic fb_in_valid;
  logic [255:0] fb_in_data;
  logic fb_out_valid;
  logic [255:0] fb_out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic scan_apb_in;
  logic scan_apb_out;

  pmd_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data0(part_data0),
    .part_data1(part_data1),
    .part_keep(part_keep),
    .part_last(part_last),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .fb_in_valid(fb_in_valid),
    .fb_in_data(fb_in_data),
    .fb_out_valid(fb_out_valid),
    .fb_out_data(fb_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_apb_in(scan_apb_in),
    .scan_apb_out(scan_apb_out)
  );

  // run settings

  string test_name;
  int seed;
  real clk_period;
  real reset_min_ns;
  int errors;
  int ready_percent;
  int gap_percent;
  int field_bus_percent;
  logic [3:0] lanes;

  // case memories

  logic [227:0] pair_memory [0:MAX_PAIRS-1];
  logic [127:0] readout_memory [0:MAX_READOUTS*READOUT_WORDS-1];
  logic [31:0] info_memory [0:31];

  // link state shared with the monitors

  bit checks_on;
  bit deposit_open;
  bit readout_open;
  int readout_base;
  int readout_index;
  longint cycle;
  longint deposit_close_cycle;
  longint readout_close_cycle;
  int core_reset_cycles;
  int ready_rises;
  bit ready_before;
  real ready_rise_time;
  real core_release_time;
  real clk_rise_time;
  real pclk_rise_time;

  // throughput window
  bit measure;
  longint first_record_cycle;
  int window_records;

  // failure report

  int error_kinds [string];

  // Messages that differ only in numbers count as one kind, and three of each kind are printed.
  function automatic void fail(string message);
    string kind;
    kind = "";
    for (int index = 0; index < message.len() && kind.len() < 64; index++)
      if (message[index] < "0" || message[index] > "9")
        kind = {kind, string'(message[index])};
    errors++;
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;
    if (error_kinds[kind] <= 3)
      $display("ERROR %0.3f ns (%s): %s", $realtime, test_name, message);
  endfunction

  function automatic void error_summary();
    foreach (error_kinds[kind])
      $display("errors of kind '%s': %0d", kind, error_kinds[kind]);
  endfunction

  function automatic string word_place(int index);
    int node;
    if (index >= GRID_WORDS)
      return $sformatf("residual word of brick %0d", index - GRID_WORDS);
    node = index / 8;
    return $sformatf("node (%0d,%0d,%0d) of brick %0d", node % 7, (node / 7) % 7, node / 49, index % 8);
  endfunction

  // clocks

  initial begin
    real high;
    real low;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    high = $floor(clk_period * 500.0) / 1000.0;
    low = clk_period - high;
    #(0.213);
    forever begin
      cycle++;
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(low);
    end
  end

  initial begin
    real phase;
    pclk = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    // the phase against clk moves with the seed, and 10 / 0.941 keeps edges drifting
    phase = 1.0 + real'((seed * 7919) % 8000) / 1000.0 + 0.0031415;
    #(phase);
    forever begin
      pclk_rise_time = $realtime;
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  // core domain monitors

  always @(posedge clk) begin
    if (!rst_n)
      core_reset_cycles++;
    else
      core_reset_cycles = 0;
    if (rst_n && part_ready && !ready_before) begin
      ready_rises++;
      ready_rise_time = $realtime;
    end
    ready_before = rst_n && part_ready;
    if (checks_on) begin
      // 16 core cycles clear the reset distribution, so outputs are judged from then on
      if (core_reset_cycles >= 16) begin
        if (part_ready)
          fail("part_ready high while the core is in reset");
        if (rd_valid)
          fail("rd_valid high while the core is in reset");
      end
      if (rst_n && part_ready && !deposit_open)
        fail($sformatf("part_ready high outside a deposit pass, %0d cycles after the last pair was taken",
                       cycle - deposit_close_cycle));
      if (rst_n && rd_valid && !readout_open)
        fail($sformatf("rd_valid high outside a readout pass, %0d cycles after the last word (rd_last %b, %h)",
                       cycle - readout_close_cycle, rd_last, rd_data));
    end
  end

  // field bus

  logic field_valid_history [0:3];
  logic [255:0] field_data_history [0:3];
  int field_pointer;
  int field_filled;

  always @(posedge clk) begin
    int sent;
    // a word taken at one edge is seen at the output two edges later
    sent = (field_pointer + 2) % 4;
    if (field_filled >= 2) begin
      if (fb_out_valid !== field_valid_history[sent])
        fail($sformatf("fb_out_valid %b, expected %b from two cycles before", fb_out_valid,
                       field_valid_history[sent]));
      else if (fb_out_valid && fb_out_data !== field_data_history[sent])
        fail($sformatf("fb_out_data %h, expected %h", fb_out_data, field_data_history[sent]));
    end
    field_valid_history[field_pointer] = fb_in_valid;
    field_data_history[field_pointer] = fb_in_data;
    field_pointer = (field_pointer + 1) % 4;
    if (field_filled < 3)
      field_filled++;
    #(DRIVE);
    fb_in_valid = $urandom_range(99) < field_bus_percent;
    for (int part = 0; part < 8; part++)
      fb_in_data[part*32 +: 32] = $urandom;
  end

  // readout sink

  bit held_valid;
  logic [127:0] held_data;
  logic held_last;

  always @(posedge clk) begin
    logic [127:0] expected;
    bit closing;
    closing = 1'b0;
    if (checks_on && rst_n && held_valid)
      if (!rd_valid || rd_data !== held_data || rd_last !== held_last)
        fail("readout word changed or withdrawn before it was taken");
    if (rst_n && readout_open && rd_valid && rd_ready) begin
      expected = readout_memory[readout_base + readout_index];
      if (rd_data !== expected)
        fail($sformatf("readout word %0d, %s: expected %h, got %h", readout_index,
                       word_place(readout_index), expected, rd_data));
      if (rd_last !== (readout_index == READOUT_WORDS - 1))
        fail($sformatf("rd_last %b at readout word %0d", rd_last, readout_index));
      readout_index++;
      closing = readout_index == READOUT_WORDS;
    end
    held_valid = rst_n && rd_valid && !rd_ready;
    held_data = rd_data;
    held_last = rd_last;
    #(DRIVE);
    if (closing) begin
      readout_open = 1'b0;
      readout_close_cycle = cycle;
    end
    rd_ready = $urandom_range(99) < ready_percent;
  end

  // apb domain

  int apb_reset_edges;
  int apb_release_edges;
  real apb_edge_time;
  longint apb_edge_cycle;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      if (apb_release_edges < 1000)
        apb_release_edges++;
    end
    if (checks_on) begin
      if (!presetn && apb_reset_edges >= 4 && apb_pready)
        fail("apb_pready high while the APB logic is in reset");
      if (presetn && apb_release_edges <= 2 && apb_pready)
        fail($sformatf("apb_pready high at pclk edge %0d after presetn rose", apb_release_edges));
    end
  end

  task automatic apb_align();
    @(posedge pclk);
    #(DRIVE);
  endtask

  // Starts with the setup phase at the current time, which must lie between pclk edges.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    if (!presetn)
      aborted = 1'b1;
    #(DRIVE);
    apb_penable = 1'b1;
    waited = 0;
    while (!aborted) begin
      @(posedge pclk);
      apb_edge_time = $realtime;
      apb_edge_cycle = cycle;
      if (!presetn) begin
        aborted = 1'b1;
      end else if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end else if (++waited > 64) begin
        fail($sformatf("APB transfer at %h never completed", address));
        aborted = 1'b1;
      end
    end
    #(DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_align();
    apb_access(1'b1, address, data, unused, error, aborted);
    if (aborted)
      fail($sformatf("APB write to %h aborted", address));
    else if (error != expect_error)
      fail($sformatf("APB write of %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    bit aborted;
    apb_align();
    apb_access(1'b0, address, 32'h0, data, error, aborted);
    if (aborted)
      fail($sformatf("APB read of %h aborted", address));
    else if (error != expect_error)
      fail($sformatf("APB read of %h: pslverr %b, expected %b", address, error, expect_error));
    else if (error && data != 0)
      fail($sformatf("APB read of %h with an error returned %h", address, data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [31:0] mask;
    // only the defined fields of STATUS, CONFIG and LANES are compared
    case (address)
      REG_STATUS: mask = 32'hF;
      REG_CONFIG: mask = 32'h1F;
      REG_LANES: mask = 32'hF;
      default: mask = 32'hFFFF_FFFF;
    endcase
    apb_read(address, data, 1'b0);
    if ((data & mask) !== expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  // Writes CMD and reads STATUS in the next transfer, which must show BUSY.
  task automatic start_command(input logic [1:0] code);
    logic [31:0] status;
    bit error;
    bit aborted;
    if (code == CMD_DEPOSIT)
      deposit_open = 1'b1;
    if (code == CMD_READOUT) begin
      readout_index = 0;
      readout_open = 1'b1;
    end
    apb_align();
    apb_access(1'b1, REG_CMD, {30'h0, code}, status, error, aborted);
    if (aborted || error)
      fail($sformatf("command %0d refused (pslverr %b, aborted %b)", code, error, aborted));
    apb_access(1'b0, REG_STATUS, 32'h0, status, error, aborted);
    if (aborted || error)
      fail("STATUS read after a command failed");
    else if (!status[0] || status[3:2] != code)
      fail($sformatf("STATUS after command %0d reads %h, expected BUSY and LAST_CMD %0d", code, status, code));
  endtask

  task automatic wait_idle(input int limit_ns);
    logic [31:0] status;
    real start;
    start = $realtime;
    forever begin
      apb_read(REG_STATUS, status, 1'b0);
      if (!status[0] && !status[1])
        break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS still %h after %0d ns", status, limit_ns));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // particle link

  task automatic drive_pair(input int index);
    logic [227:0] pair;
    pair = pair_memory[index];
    part_valid = 1'b1;
    part_data0 = pair[111:0];
    part_data1 = pair[223:112];
    part_keep = pair[225:224];
    part_last = pair[226];
  endtask

  task automatic drive_noise();
    part_valid = 1'b0;
    part_data0 = {$urandom, $urandom, $urandom, $urandom};
    part_data1 = {$urandom, $urandom, $urandom, $urandom};
    part_keep = 2'($urandom);
    part_last = 1'($urandom);
  endtask

  // Sends count pairs from first on and stops early on a core reset.
  task automatic send_pairs(input int first, input int count, output int sent);
    int index;
    bit offered;
    bit closing;
    index = first;
    sent = 0;
    closing = 1'b0;
    if (count == 0)
      return;
    @(posedge clk);
    #(DRIVE);
    offered = $urandom_range(99) >= gap_percent;
    if (offered)
      drive_pair(index);
    else
      drive_noise();
    forever begin
      @(posedge clk);
      if (!rst_n)
        break;
      if (offered && part_ready) begin
        if (part_keep != 0 && first_record_cycle < 0)
          first_record_cycle = cycle;
        if (measure && first_record_cycle >= 0 && cycle >= first_record_cycle + 64
            && cycle < first_record_cycle + 64 + 2048)
          window_records += int'(part_keep[0]) + int'(part_keep[1]);
        closing = part_last;
        index++;
        sent++;
        offered = 1'b0;
      end
      #(DRIVE);
      if (closing) begin
        deposit_open = 1'b0;
        deposit_close_cycle = cycle;
        closing = 1'b0;
      end
      if (sent == count)
        break;
      if (!offered) begin
        offered = $urandom_range(99) >= gap_percent;
        if (offered)
          drive_pair(index);
        else
          drive_noise();
      end
    end
    #(DRIVE);
    drive_noise();
  endtask

  // cases

  task automatic load_case(input string name);
    for (int index = 0; index < MAX_PAIRS; index++)
      pair_memory[index] = '0;
    for (int index = 0; index < MAX_READOUTS * READOUT_WORDS; index++)
      readout_memory[index] = '0;
    for (int index = 0; index < 32; index++)
      info_memory[index] = '0;
    $readmemh({"tests/cases/", name, "_info.hex"}, info_memory);
    $readmemh({"tests/cases/", name, "_pairs.hex"}, pair_memory);
    $readmemh({"tests/cases/", name, "_readout.hex"}, readout_memory);
    if (info_memory[INFO_PAIRS] == 0)
      fail($sformatf("case %s did not load", name));
  endtask

  // An init pass leaves every bank zero, so the next readout has only brick numbers.
  task automatic expect_zero_readout(input int slot);
    for (int index = 0; index < READOUT_WORDS; index++)
      readout_memory[slot * READOUT_WORDS + index] =
          index < GRID_WORDS ? 128'h0 : {29'h0, 3'(index - GRID_WORDS), 96'h0};
  endtask

  task automatic deposit_pass(input int first, output int next, input int pass);
    longint start_cycle;
    int sent;
    int count;
    logic [227:0] pair;
    count = 0;
    do begin
      pair = pair_memory[first + count];
      count++;
    end while (!pair[226] && first + count < MAX_PAIRS);
    start_command(CMD_DEPOSIT);
    start_cycle = cycle;
    send_pairs(first, count, sent);
    $display("deposit pass %0d: %0d pairs taken in %0d cycles", pass, sent, cycle - start_cycle);
    if (sent != count)
      fail($sformatf("deposit pass sent %0d of %0d pairs", sent, count));
    wait_idle(40000);
    expect_register(REG_DROPPED, info_memory[INFO_DROPPED + pass], "DROPPED");
    next = first + count;
  endtask

  task automatic wait_readout(input int limit_cycles);
    int waited;
    waited = 0;
    while (readout_open && waited < limit_cycles) begin
      @(posedge clk);
      waited++;
    end
    #(DRIVE);
    if (readout_open) begin
      fail($sformatf("readout stopped after %0d of %0d words", readout_index, READOUT_WORDS));
      readout_open = 1'b0;
    end
  endtask

  task automatic readout_pass(input int slot, input logic [4:0] shift);
    apb_write(REG_CONFIG, {27'h0, shift}, 1'b0);
    readout_base = slot * READOUT_WORDS;
    start_command(CMD_READOUT);
    wait_readout(20000);
    wait_idle(4000);
  endtask

  task automatic run_case(input string name);
    int pair_index;
    int pass;
    int slot;
    logic [31:0] step;
    load_case(name);
    pair_index = 0;
    pass = 0;
    slot = 0;
    for (int index = INFO_SEQUENCE; index < 32; index++) begin
      step = info_memory[index];
      if (step == 0)
        break;
      if (step == CMD_DEPOSIT) begin
        deposit_pass(pair_index, pair_index, pass);
        pass++;
      end else if (step == CMD_READOUT) begin
        readout_pass(slot, info_memory[INFO_SHIFT + slot][4:0]);
        slot++;
      end
    end
    $display("case %s: %0d deposit passes, %0d readouts", name, pass, slot);
  endtask

  task automatic init_pass();
    start_command(CMD_INIT);
    wait_idle(4000);
  endtask

  // resets

  function automatic bit near_edge(input real last_rise, input real period);
    return $realtime - last_rise < 0.002 || last_rise + period - $realtime < 0.002;
  endfunction

  // A reset port that changes in the same time step as a rising clock edge races the flops in
  // simulation, so the change is moved 50 ps later. This only lengthens a reset.
  task automatic step_off_edges();
    while (near_edge(clk_rise_time, clk_period) || near_edge(pclk_rise_time, PCLK_PERIOD))
      #(0.05);
  endtask

  // Both resets are asserted from time 0, ahead of the first clock edge.
  task automatic power_up_reset();
    #(30.0);
    checks_on = 1'b1;
    #(reset_min_ns - 30.0);
    step_off_edges();
    rst_n = 1'b1;
    #(3.3);
    step_off_edges();
    presetn = 1'b1;
    wait_cycles(8);
  endtask

  task automatic pulse_resets(input bit core, input bit apb, input real length);
    step_off_edges();
    if (core) begin
      rst_n = 1'b0;
      deposit_open = 1'b0;
      readout_open = 1'b0;
    end
    if (apb)
      presetn = 1'b0;
    #(length);
    step_off_edges();
    if (core) begin
      rst_n = 1'b1;
      core_release_time = $realtime;
    end
    if (apb)
      presetn = 1'b1;
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    apb_read(REG_LANES, data, 1'b0);
    lanes = data[3:0];
    if (data[3:0] != 4 && data[3:0] != 8)
      fail($sformatf("LANES reads %h, expected 4 or 8", data));
  endtask

  // tests

  task automatic test_workload();
    int next;
    power_up_reset();
    init_pass();
    read_lanes();
    $display("FIGURE deposit_lanes %0d", lanes);
    load_case("workload");
    gap_percent = 0;
    ready_percent = 100;
    measure = 1'b1;
    deposit_pass(0, next, 0);
    measure = 1'b0;
    expect_register(REG_STALLS, 32'h0, "STALLS after the workload");
    readout_pass(0, info_memory[INFO_SHIFT][4:0]);
    if (window_records == 0)
      fail("no records in the throughput window");
    $display("workload: %0d records in 2048 cycles from cycle %0d of the pass", window_records, 64);
    $display("FIGURE particles_per_kcycle %0.1f", real'(window_records) * 1000.0 / 2048.0);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    int sent;
    power_up_reset();
    read_lanes();

    // error responses
    apb_read(12'h018, data, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_read(12'h7F0, data, 1'b1);
    apb_read(12'h005, data, 1'b1);
    apb_read(12'h00A, data, 1'b1);
    apb_write(12'h002, 32'h2, 1'b1);
    apb_write(12'h009, 32'h3, 1'b1);
    apb_write(REG_STATUS, 32'hF, 1'b1);
    apb_write(REG_DROPPED, 32'h5, 1'b1);
    apb_write(REG_STALLS, 32'h5, 1'b1);
    apb_write(REG_LANES, 32'h3, 1'b1);
    apb_write(REG_CMD, 32'h0, 1'b1);
    apb_write(REG_CMD, 32'h4, 1'b1);
    expect_register(REG_LANES, {28'h0, lanes}, "LANES after a write");
    expect_register(REG_DROPPED, 32'h0, "DROPPED after reset");
    expect_register(REG_STALLS, 32'h0, "STALLS after reset");
    expect_register(REG_CMD, 32'h0, "CMD");
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
    wait_cycles(40);

    // configuration
    apb_write(REG_CONFIG, 32'h15, 1'b0);
    expect_register(REG_CONFIG, 32'h15, "CONFIG");
    apb_write(REG_CONFIG, 32'h1F, 1'b0);
    expect_register(REG_CONFIG, 32'h1F, "CONFIG");

    // init, then a deposit with start commands refused while it runs
    init_pass();
    load_case("small");
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    start_command(CMD_DEPOSIT);
    apb_write(REG_CMD, CMD_READOUT, 1'b1);
    apb_write(REG_CMD, CMD_DEPOSIT, 1'b1);
    apb_write(REG_CMD, CMD_INIT, 1'b1);
    apb_write(REG_CONFIG, 32'h7, 1'b1);
    expect_register(REG_CONFIG, 32'h3, "CONFIG after a refused write");
    gap_percent = 30;
    send_pairs(0, info_memory[INFO_PAIRS], sent);
    wait_idle(20000);
    expect_register(REG_DROPPED, info_memory[INFO_DROPPED], "DROPPED");
    expect_register(REG_STATUS, {28'h0, CMD_DEPOSIT, 2'b00}, "STATUS after the deposit");
    wait_cycles(100);

    // readout under back-pressure with a refused start
    ready_percent = 30;
    readout_base = 0;
    start_command(CMD_READOUT);
    wait_cycles(200);
    apb_write(REG_CMD, CMD_DEPOSIT, 1'b1);
    apb_write(REG_CONFIG, 32'h1, 1'b1);
    wait_readout(20000);
    wait_idle(4000);
    expect_register(REG_STATUS, {28'h0, CMD_READOUT, 2'b00}, "STATUS after the readout");
    wait_cycles(100);

    // init clears both banks, so the residual no longer sees the old charge
    init_pass();
    expect_zero_readout(1);
    ready_percent = 70;
    readout_pass(1, 5'h3);
    expect_register(REG_DROPPED, info_memory[INFO_DROPPED], "DROPPED after other passes");
  endtask

  // Offers a pair through the end of a core reset; the link must stay closed.
  task automatic hold_pair_through_release(input int cycles);
    drive_pair(0);
    part_last = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      if (rst_n && part_ready)
        fail("part_ready high after a core reset without a deposit command");
    end
    #(DRIVE);
    drive_noise();
  endtask

  function automatic int first_ghost_pair();
    for (int index = 0; index < info_memory[INFO_PAIRS]; index++)
      for (int slot = 0; slot < 2; slot++)
        if (pair_memory[index][224 + slot] && (pair_memory[index][112*slot + 3 +: 3] == 3'd7
            || pair_memory[index][112*slot + 6 +: 3] == 3'd7 || pair_memory[index][112*slot + 9 +: 2] == 2'd3))
          return index;
    return 0;
  endfunction

  task automatic test_core_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] stalls;
    int sent;
    int stop;
    power_up_reset();
    init_pass();
    load_case("small");
    field_bus_percent = 80;
    gap_percent = 20;
    ready_percent = 80;

    // a whole deposit sets the counts that the cut one below must leave alone
    deposit_pass(0, stop, 0);
    apb_read(REG_STALLS, stalls, 1'b0);
    $display("STALLS %0d after the first deposit", stalls);

    // minimum reset in mid-deposit, after a dropped record, with a pair offered through the release
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    start_command(CMD_DEPOSIT);
    stop = $urandom_range(60, 15);
    if (stop < first_ghost_pair() + 8)
      stop = first_ghost_pair() + 8;
    send_pairs(0, stop, sent);
    drive_pair(stop);
    fork
      pulse_resets(1'b1, 1'b0, reset_min_ns);
      hold_pair_through_release(int'(reset_min_ns / clk_period) + 200);
    join
    expect_register(REG_CONFIG, 32'h3, "CONFIG after a core reset");
    wait_idle(2000);
    expect_register(REG_DROPPED, info_memory[INFO_DROPPED], "DROPPED after a deposit cut by a core reset");
    expect_register(REG_STALLS, stalls, "STALLS after a deposit cut by a core reset");

    // long reset in mid-readout, with start commands refused while it lasts
    init_pass();
    run_case("small");
    deposit_pass(0, stop, 0);
    readout_base = 0;
    ready_percent = 60;
    start_command(CMD_READOUT);
    wait_cycles($urandom_range(900, 100));
    fork
      pulse_resets(1'b1, 1'b0, 400.0);
      begin
        #(60.0);
        apb_read(REG_STATUS, status, 1'b0);
        if (status[1:0] != 2'b10)
          fail($sformatf("STATUS in a core reset reads %h, expected CORE_RESET without BUSY", status));
        apb_write(REG_CMD, CMD_DEPOSIT, 1'b1);
        apb_write(REG_CMD, CMD_INIT, 1'b1);
        apb_write(REG_CONFIG, 32'h3, 1'b0);
      end
    join
    hold_pair_through_release(300);
    wait_idle(2000);
    expect_register(REG_STATUS, {28'h0, CMD_READOUT, 2'b00}, "STATUS after a core reset");

    // minimum reset in the command handshake
    for (int step = 0; step < 6; step++) begin
      deposit_open = 1'b1;
      apb_align();
      fork
        begin
          bit error;
          bit aborted;
          apb_access(1'b1, REG_CMD, CMD_DEPOSIT, data, error, aborted);
        end
        begin
          #(real'($urandom_range(40000)) / 1000.0);
          pulse_resets(1'b1, 1'b0, reset_min_ns);
        end
      join
      hold_pair_through_release(200);
      wait_idle(2000);
    end

    // a deposit cut in the middle of one cell, then a pass that starts in that cell
    init_pass();
    load_case("one_cell");
    start_command(CMD_DEPOSIT);
    send_pairs(0, info_memory[INFO_PAIRS] / 2, sent);
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    wait_idle(2000);
    init_pass();
    run_case("one_cell");

    // the block works after all of it
    init_pass();
    ready_percent = 50;
    run_case("small");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    int sent;
    int count;
    power_up_reset();
    read_lanes();
    init_pass();
    load_case("small");
    count = info_memory[INFO_PAIRS];
    field_bus_percent = 50;
    gap_percent = 40;
    ready_percent = 70;

    // reset in mid-deposit with an access held through it, then an access at the first edge
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    start_command(CMD_DEPOSIT);
    fork
      send_pairs(0, count - 1, sent);
      begin
        wait_cycles($urandom_range(60, 5));
        apb_align();
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_paddr = REG_STATUS;
        #(0.5);
        step_off_edges();
        presetn = 1'b0;
        @(posedge pclk);
        #(DRIVE);
        apb_penable = 1'b1;
        #(reset_min_ns - PCLK_PERIOD + 1.7);
        step_off_edges();
        presetn = 1'b1;
        apb_penable = 1'b0;
        apb_access(1'b0, REG_LANES, 32'h0, data, error, aborted);
        if (aborted || error || data[3:0] != lanes)
          fail($sformatf("first access after an APB reset: LANES %h, pslverr %b", data, error));
        apb_access(1'b0, REG_STATUS, 32'h0, status, error, aborted);
        if (!status[0])
          fail($sformatf("STATUS reads %h after an APB reset in a deposit pass, expected BUSY", status));
      end
    join
    expect_register(REG_CONFIG, 32'h0, "CONFIG after an APB reset");
    apb_write(REG_CONFIG, 32'h3, 1'b1);
    send_pairs(count - 1, 1, sent);
    wait_idle(20000);
    expect_register(REG_DROPPED, info_memory[INFO_DROPPED], "DROPPED of a pass that outlived an APB reset");

    // reset in mid-readout after the shift was copied
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    readout_base = 0;
    start_command(CMD_READOUT);
    wait_cycles($urandom_range(800, 50));
    apb_align();
    #(1.9);
    pulse_resets(1'b0, 1'b1, reset_min_ns);
    apb_access(1'b0, REG_STATUS, 32'h0, status, error, aborted);
    if (aborted || error || !status[0])
      fail($sformatf("first access after an APB reset in a readout: STATUS %h, pslverr %b", status, error));
    expect_register(REG_CONFIG, 32'h0, "CONFIG after an APB reset");
    wait_readout(20000);
    wait_idle(4000);

    // the next step starts from the readout that survived the reset
    load_case("small");
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    init_pass();
    run_case("small");
  endtask

  // One command transfer per step, with the reset starting one core cycle later each step.
  task automatic sweep(input bit core, input bit apb);
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit aborted;
    real offset;
    real write_time;
    real reset_time;
    int rises;
    int sent;
    int started;
    int refused;
    int cut;
    int cancelled;
    started = 0;
    refused = 0;
    cut = 0;
    cancelled = 0;
    for (int step = 0; step < SWEEP_STEPS; step++) begin
      offset = step * clk_period + 0.29;
      ready_rises = 0;
      deposit_open = 1'b1;
      apb_align();
      write_time = -1.0;
      fork
        begin
          apb_access(1'b1, REG_CMD, CMD_DEPOSIT, data, error, aborted);
          if (!aborted)
            write_time = apb_edge_time;
        end
        begin
          #(offset);
          reset_time = $realtime;
          pulse_resets(core, apb, reset_min_ns);
        end
      join
      wait_cycles(300);
      rises = ready_rises;
      if (rises != 0)
        started++;
      else if (aborted)
        cut++;
      else if (error)
        refused++;
      else
        cancelled++;
      if (core) begin
        if (rises != 0 && ready_rise_time > core_release_time)
          fail($sformatf("sweep step %0d: a pass started after the core reset", step));
        wait_idle(2000);
        apb_read(REG_STATUS, status, 1'b0);
        if (!apb && status[3:2] != ((write_time >= 0 && !error) ? CMD_DEPOSIT : CMD_INIT))
          fail($sformatf("sweep step %0d: LAST_CMD %0d after a core reset", step, status[3:2]));
      end else begin
        if (aborted && rises != 0)
          fail($sformatf("sweep step %0d: an aborted CMD write started a pass", step));
        if (write_time >= 0 && reset_time - write_time > 2.0 * PCLK_PERIOD + 1.0 && rises != 1)
          fail($sformatf("sweep step %0d: CMD written %0.2f ns before the APB reset started %0d passes",
                         step, reset_time - write_time, rises));
        if (rises > 1)
          fail($sformatf("sweep step %0d: one command started %0d passes", step, rises));
        apb_read(REG_STATUS, status, 1'b0);
        if (status[0] != (rises == 1))
          fail($sformatf("sweep step %0d: BUSY %b with %0d passes started", step, status[0], rises));
        if (rises == 1) begin
          load_empty_last_pair();
          send_pairs(0, 1, sent);
          wait_idle(2000);
          wait_cycles(100);
          if (ready_rises != 1)
            fail($sformatf("sweep step %0d: the link opened again", step));
        end
      end
      deposit_open = 1'b0;
      start_command(CMD_INIT);
      wait_idle(4000);
    end
    $display("sweep of %0s reset: %0d steps, %0d passes started, %0d commands cancelled, %0d refused, %0d writes cut",
             core && apb ? "both" : core ? "core" : "APB", SWEEP_STEPS, started, cancelled, refused, cut);
  endtask

  task automatic load_empty_last_pair();
    pair_memory[0] = {1'b1, 2'b00, 112'h0, 112'h0};
  endtask

  task automatic test_reset_sweep();
    power_up_reset();
    init_pass();
    field_bus_percent = 60;
    sweep(1'b1, 1'b0);
    sweep(1'b0, 1'b1);
    sweep(1'b1, 1'b1);
    load_case("small");
    init_pass();
    run_case("small");
  endtask

  task automatic test_reset_random();
    int sent;
    int stop;
    // from the random start state, both resets held from time 0 for their minimum length and
    // released in either order
    fork
      begin
        #(reset_min_ns + real'($urandom_range(3000)) / 1000.0);
        step_off_edges();
        rst_n = 1'b1;
      end
      begin
        #(reset_min_ns + real'($urandom_range(3000)) / 1000.0);
        step_off_edges();
        presetn = 1'b1;
      end
      begin
        #(20.0);
        checks_on = 1'b1;
      end
    join
    wait_cycles(8);
    field_bus_percent = 70;
    gap_percent = 25;
    ready_percent = 60;
    init_pass();
    run_case("small");

    // core reset alone at its minimum length in mid-deposit
    start_command(CMD_DEPOSIT);
    stop = $urandom_range(80, 5);
    send_pairs(0, stop, sent);
    pulse_resets(1'b1, 1'b0, reset_min_ns);
    wait_idle(2000);
    init_pass();

    // APB reset alone at its minimum length in mid-readout
    deposit_pass(0, stop, 0);
    apb_write(REG_CONFIG, 32'h3, 1'b0);
    readout_base = 0;
    start_command(CMD_READOUT);
    wait_cycles($urandom_range(1000, 20));
    pulse_resets(1'b0, 1'b1, reset_min_ns);
    wait_readout(20000);
    wait_idle(4000);

    // both together in mid-deposit
    start_command(CMD_DEPOSIT);
    send_pairs(0, $urandom_range(80, 5), sent);
    pulse_resets(1'b1, 1'b1, reset_min_ns);
    wait_idle(2000);
    init_pass();
    run_case("small");
  endtask

  // An empty deposit pass does the same work every time: the wait for 16 idle cycles and the
  // ghost sum of 448 cycles. Its length from the last pair to BUSY clear may vary only by the
  // acknowledge's crossing and the STATUS polling, which together stay within five pclk periods.
  task automatic test_pass_time();
    longint length;
    longint shortest;
    longint longest;
    int sent;
    int spread;
    power_up_reset();
    init_pass();
    gap_percent = 0;
    shortest = 0;
    longest = 0;
    for (int pass = 0; pass < 5; pass++) begin
      load_empty_last_pair();
      start_command(CMD_DEPOSIT);
      send_pairs(0, 1, sent);
      wait_idle(4000);
      length = apb_edge_cycle - deposit_close_cycle;
      $display("empty deposit pass %0d: %0d cycles from the last pair to BUSY clear", pass, length);
      if (pass == 0 || length < shortest)
        shortest = length;
      if (pass == 0 || length > longest)
        longest = length;
      wait_cycles($urandom_range(40));
    end
    spread = int'($ceil(5.0 * PCLK_PERIOD / clk_period));
    if (longest - shortest > spread)
      fail($sformatf("empty deposit passes took %0d to %0d cycles, more than %0d apart", shortest, longest,
                     spread));

    // the block works after them
    init_pass();
    run_case("small");
  endtask

  // watchdog

  function automatic real clk_period_given();
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    return period > 0.941 ? period : 0.941;
  endfunction

  initial begin
    real limit_ns;
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    // about three times each run's own length at 0.941 ns
    case (name)
      "reset_sweep": limit_ns = 1200000.0;
      "core_reset", "reset_random", "brick_sorted": limit_ns = 60000.0;
      default: limit_ns = 40000.0;
    endcase
    limit_ns = limit_ns * (clk_period_given() / 0.941);
    #(limit_ns);
    fail($sformatf("watchdog expired at %0.0f ns", limit_ns));
    error_summary();
    $display("BENCH FAIL");
    $finish;
  end

  // main

  initial begin
    // Both resets fall 1 ps after time 0, ahead of the first clock edge, so that flops with an
    // asynchronous clear see an edge whatever value the ports start with.
    rst_n = 1'b1;
    presetn = 1'b1;
    #(0.001);
    rst_n = 1'b0;
    presetn = 1'b0;
    errors = 0;
    checks_on = 1'b0;
    deposit_open = 1'b0;
    readout_open = 1'b0;
    readout_base = 0;
    readout_index = 0;
    cycle = 0;
    deposit_close_cycle = 0;
    readout_close_cycle = 0;
    core_reset_cycles = 0;
    ready_rises = 0;
    ready_before = 1'b0;
    core_release_time = 0.0;
    clk_rise_time = -100.0;
    pclk_rise_time = -100.0;
    measure = 1'b0;
    first_record_cycle = -1;
    window_records = 0;
    field_pointer = 0;
    field_filled = 0;
    held_valid = 1'b0;
    apb_reset_edges = 0;
    apb_release_edges = 1000;
    apb_edge_cycle = 0;
    ready_percent = 100;
    gap_percent = 0;
    field_bus_percent = 50;
    rd_ready = 1'b0;
    fb_in_valid = 1'b0;
    fb_in_data = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    scan_apb_in = 1'b0;
    part_valid = 1'b0;
    part_data0 = '0;
    part_data1 = '0;
    part_keep = '0;
    part_last = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.941;
    reset_min_ns = 16.0 * clk_period > 40.0 ? 16.0 * clk_period : 40.0;
    $display("test %s, seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period, PCLK_PERIOD);

    case (test_name)
      "workload": test_workload();
      "directed": begin
        power_up_reset();
        init_pass();
        gap_percent = 20;
        ready_percent = 60;
        run_case("directed");
      end
      "brick_sorted": begin
        power_up_reset();
        init_pass();
        ready_percent = 85;
        run_case("brick_sorted");
      end
      "passes": begin
        power_up_reset();
        init_pass();
        gap_percent = 30;
        ready_percent = 40;
        run_case("passes");
      end
      "two_steps": begin
        power_up_reset();
        init_pass();
        gap_percent = 10;
        ready_percent = 75;
        run_case("two_steps");
      end
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "reset_random": test_reset_random();
      "pass_time": test_pass_time();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(50);
    $display("%0d core cycles, %0.0f ns", cycle, $realtime);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      error_summary();
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
