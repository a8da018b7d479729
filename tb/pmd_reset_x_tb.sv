module pmd_reset_x_tb;

  localparam real CLK_PERIOD = 0.941;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RUN_CYCLES = 256;

  // ports of the top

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

  // ports of the tile alone

  logic tile_rst;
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
  logic [3:0] tile_scan_out;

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

  pmd_tile tile (
    .clk(clk),
    .rst(tile_rst),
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
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out)
  );

  // clocks, the apb clock at an unrelated phase
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2) pclk = !pclk;
  end

  // Control inputs are held idle and known. Data inputs stay unknown, since no control output may
  // depend on them while their valid or select is low.
  initial begin
    part_valid = 1'b0;
    part_data0 = 'x;
    part_data1 = 'x;
    part_keep = 'x;
    part_last = 1'bx;
    rd_ready = 1'b1;
    fb_in_valid = 1'b0;
    fb_in_data = 'x;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    scan_apb_in = 1'bx;
    rec_valid = 2'b00;
    rec_data0 = 'x;
    rec_data1 = 'x;
    deposit_end = 1'b0;
    flush_ready = 1'b1;
  end

  int errors = 0;
  int samples = 0;
  bit start_unknown;
  bit top_reset_acted = 1'b0;
  bit apb_reset_acted = 1'b0;
  bit in_core_reset = 1'b0;
  bit in_apb_reset = 1'b0;
  bit tile_reset_acted = 1'b0;

  task automatic expect_known(string name, logic [31:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (errors < 40)
        $display("%.3f ns: %s is %0h after reset", $realtime, name, value);
      errors++;
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      if (errors < 40)
        $display("%.3f ns: %s is %b inside its reset", $realtime, name, value);
      errors++;
    end
  endtask

  // core outputs at every core edge
  always @(negedge clk) begin
    if (top_reset_acted) begin
      expect_known("part_ready", part_ready);
      expect_known("rd_valid", rd_valid);
      expect_known("rd_last", rd_last);
      expect_known("fb_out_valid", fb_out_valid);
      for (int chain = 0; chain < 32; chain++)
        expect_known($sformatf("scan_out[%0d]", chain), scan_out[chain]);
    end
    if (in_core_reset) begin
      expect_low("part_ready", part_ready);
      expect_low("rd_valid", rd_valid);
    end
    if (tile_reset_acted) begin
      expect_known("tile rec_credit", rec_credit);
      expect_known("tile tile_idle", tile_idle);
      expect_known("tile stall", stall);
      expect_known("tile flush_valid", flush_valid);
    end
  end

  // apb outputs at every apb edge
  always @(negedge pclk) begin
    if (apb_reset_acted) begin
      expect_known("apb_pready", apb_pready);
      expect_known("apb_pslverr", apb_pslverr);
      expect_known("apb_prdata", apb_prdata);
      expect_known("scan_apb_out", scan_apb_out);
    end
    if (in_apb_reset)
      expect_low("apb_pready", apb_pready);
  end

  // Every flop starts unknown and both resets are held from the start for the minimum of 40 ns and
  // 16 core cycles. The plusargs shorten them to show what too short a reset leaves.
  real core_reset_ns;
  real apb_reset_ns;
  int tile_reset_cycles;

  initial begin
    if (!$value$plusargs("core_reset_ns=%f", core_reset_ns))
      core_reset_ns = 40.0 > 16 * CLK_PERIOD ? 40.0 : 16 * CLK_PERIOD;
    if (!$value$plusargs("apb_reset_ns=%f", apb_reset_ns))
      apb_reset_ns = 40.0 > 16 * CLK_PERIOD ? 40.0 : 16 * CLK_PERIOD;
    if (!$value$plusargs("tile_reset_cycles=%d", tile_reset_cycles))
      tile_reset_cycles = 16;
    $display("core reset %.3f ns, apb reset %.3f ns, tile reset %0d cycles", core_reset_ns, apb_reset_ns,
             tile_reset_cycles);

    rst_n = 1'b0;
    presetn = 1'b0;
    tile_rst = 1'b1;
    #0.1;
    start_unknown = $isunknown({rd_last, tile_idle, flush_valid});
    in_core_reset = 1'b1;
    in_apb_reset = 1'b1;
    fork
      begin
        #(core_reset_ns - 0.1);
        rst_n = 1'b1;
        in_core_reset = 1'b0;
        top_reset_acted = 1'b1;
      end
      begin
        #(apb_reset_ns - 0.1);
        presetn = 1'b1;
        in_apb_reset = 1'b0;
        apb_reset_acted = 1'b1;
      end
      begin
        repeat (tile_reset_cycles) @(posedge clk);
        #0.1;
        tile_rst = 1'b0;
        tile_reset_acted = 1'b1;
      end
    join

    repeat (RUN_CYCLES) @(posedge clk);
    repeat (2) @(posedge pclk);
    #1;
    // a run that starts known or samples nothing proves nothing
    if (!start_unknown) begin
      $error("registered outputs were known before any clock edge, so the start was not unknown");
      errors++;
    end
    $display("%0d output samples after reset, %0d unknown or wrong", samples, errors);
    if (errors == 0 && samples > 0) begin
      $display("RESET X PASS");
    end else begin
      $error("%0d unknown or wrong control outputs after reset", errors);
      $display("RESET X FAIL");
    end
    $finish;
  end

  initial begin
    #5us;
    $error("watchdog");
    $display("RESET X FAIL");
    $finish;
  end

endmodule
