module pmd_top #(
  parameter int DEPOSIT_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         part_valid,
  output logic         part_ready,
  input  logic [111:0] part_data0,
  input  logic [111:0] part_data1,
  input  logic [1:0]   part_keep,
  input  logic         part_last,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [127:0] rd_data,
  output logic         rd_last,
  input  logic         fb_in_valid,
  input  logic [255:0] fb_in_data,
  output logic         fb_out_valid,
  output logic [255:0] fb_out_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_apb_in,
  output logic         scan_apb_out
);

  logic [7:0]        tile_reset;
  logic [7:0]        merge_reset;
  logic              link_open;
  logic              count_clear;
  logic              records_sent;
  logic [31:0]       dropped_count;
  logic [31:0]       stall_count;
  logic [7:0][1:0]   rec_valid;
  logic [7:0][101:0] rec_data0;
  logic [7:0][101:0] rec_data1;
  logic [7:0]        rec_credit;
  logic [7:0]        deposit_end;
  logic [7:0]        tile_idle;
  logic [7:0]        tile_stall;
  logic [7:0]        flush_valid;
  logic [7:0]        flush_ready;
  logic [7:0][7:0]   flush_node;
  logic [7:0][127:0] flush_data;
  logic [7:0]        merge_idle;
  logic              init_start;
  logic              init_done;
  logic              ghost_sum_start;
  logic              ghost_sum_done;
  logic              readout_start;
  logic              readout_done;
  logic [4:0]        readout_shift;
  logic              command_request;
  logic [1:0]        command_code;
  logic [4:0]        command_shift;
  logic              command_acknowledge;
  logic              deposit_pass;
  logic              unused_scan_apb_in;

  // reset distribution
  // Every tile and unit has a reset synchronizer of its own, placed near its loads and cleared
  // directly by the reset port. A copy behind a shared synchronizer would be set by that
  // synchronizer's edge, which a copy that starts released in simulation never sees.
  for (genvar t = 0; t < 8; t++) begin : g_tile_reset
    logic released;
    pmd_sync u_reset_sync (
      .clk(clk),
      .clear_n(rst_n),
      .d(1'b1),
      .q(released)
    );
    assign tile_reset[t] = !released;
  end

  for (genvar b = 0; b < 8; b++) begin : g_merge_reset
    logic released;
    pmd_sync u_reset_sync (
      .clk(clk),
      .clear_n(rst_n),
      .d(1'b1),
      .q(released)
    );
    assign merge_reset[b] = !released;
  end

  logic feeder_reset;
  logic pass_reset;
  logic sequencer_reset;
  logic readout_reset;
  logic apb_reset;
  logic feeder_released;
  logic pass_released;
  logic sequencer_released;
  logic readout_released;
  logic apb_released;

  pmd_sync u_feeder_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(feeder_released)
  );

  pmd_sync u_pass_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(pass_released)
  );

  pmd_sync u_sequencer_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(sequencer_released)
  );

  pmd_sync u_readout_reset_sync (
    .clk(clk),
    .clear_n(rst_n),
    .d(1'b1),
    .q(readout_released)
  );

  pmd_sync u_apb_reset_sync (
    .clk(pclk),
    .clear_n(presetn),
    .d(1'b1),
    .q(apb_released)
  );

  assign feeder_reset = !feeder_released;
  assign pass_reset = !pass_released;
  assign sequencer_reset = !sequencer_released;
  assign readout_reset = !readout_released;
  assign apb_reset = !apb_released;

  // apb
  pmd_apb_regs #(
    .DEPOSIT_LANES(DEPOSIT_LANES)
  ) u_apb_regs (
    .pclk(pclk),
    .preset(apb_reset),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .rst_n(rst_n),
    .command_request(command_request),
    .command_code(command_code),
    .command_shift(command_shift),
    .command_acknowledge(command_acknowledge),
    .deposit_pass(deposit_pass),
    .dropped_count(dropped_count),
    .stall_count(stall_count)
  );

  // passes
  pmd_pass_control u_pass_control (
    .clk(clk),
    .rst(pass_reset),
    .presetn(presetn),
    .command_request(command_request),
    .command_code(command_code),
    .command_shift(command_shift),
    .command_acknowledge(command_acknowledge),
    .deposit_pass(deposit_pass),
    .link_open(link_open),
    .count_clear(count_clear),
    .records_sent(records_sent),
    .tile_idle(tile_idle),
    .tile_stall(tile_stall),
    .merge_idle(merge_idle),
    .init_start(init_start),
    .init_done(init_done),
    .ghost_sum_start(ghost_sum_start),
    .ghost_sum_done(ghost_sum_done),
    .readout_start(readout_start),
    .readout_done(readout_done),
    .readout_shift(readout_shift),
    .stall_count(stall_count)
  );

  // particle link
  pmd_feeder u_feeder (
    .clk(clk),
    .rst(feeder_reset),
    .scan_en(scan_en),
    .part_valid(part_valid),
    .part_ready(part_ready),
    .part_data0(part_data0),
    .part_data1(part_data1),
    .part_keep(part_keep),
    .part_last(part_last),
    .link_open(link_open),
    .count_clear(count_clear),
    .records_sent(records_sent),
    .dropped_count(dropped_count),
    .rec_valid(rec_valid),
    .rec_data0(rec_data0),
    .rec_data1(rec_data1),
    .rec_credit(rec_credit),
    .deposit_end(deposit_end)
  );

  // tiles, each owning the brick of its number
  pmd_tile u_tile0 (
    .clk(clk),
    .rst(tile_reset[0]),
    .rec_valid(rec_valid[0]),
    .rec_data0(rec_data0[0]),
    .rec_data1(rec_data1[0]),
    .rec_credit(rec_credit[0]),
    .deposit_end(deposit_end[0]),
    .tile_idle(tile_idle[0]),
    .stall(tile_stall[0]),
    .flush_valid(flush_valid[0]),
    .flush_ready(flush_ready[0]),
    .flush_node(flush_node[0]),
    .flush_data(flush_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  pmd_tile u_tile1 (
    .clk(clk),
    .rst(tile_reset[1]),
    .rec_valid(rec_valid[1]),
    .rec_data0(rec_data0[1]),
    .rec_data1(rec_data1[1]),
    .rec_credit(rec_credit[1]),
    .deposit_end(deposit_end[1]),
    .tile_idle(tile_idle[1]),
    .stall(tile_stall[1]),
    .flush_valid(flush_valid[1]),
    .flush_ready(flush_ready[1]),
    .flush_node(flush_node[1]),
    .flush_data(flush_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  pmd_tile u_tile2 (
    .clk(clk),
    .rst(tile_reset[2]),
    .rec_valid(rec_valid[2]),
    .rec_data0(rec_data0[2]),
    .rec_data1(rec_data1[2]),
    .rec_credit(rec_credit[2]),
    .deposit_end(deposit_end[2]),
    .tile_idle(tile_idle[2]),
    .stall(tile_stall[2]),
    .flush_valid(flush_valid[2]),
    .flush_ready(flush_ready[2]),
    .flush_node(flush_node[2]),
    .flush_data(flush_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  pmd_tile u_tile3 (
    .clk(clk),
    .rst(tile_reset[3]),
    .rec_valid(rec_valid[3]),
    .rec_data0(rec_data0[3]),
    .rec_data1(rec_data1[3]),
    .rec_credit(rec_credit[3]),
    .deposit_end(deposit_end[3]),
    .tile_idle(tile_idle[3]),
    .stall(tile_stall[3]),
    .flush_valid(flush_valid[3]),
    .flush_ready(flush_ready[3]),
    .flush_node(flush_node[3]),
    .flush_data(flush_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  pmd_tile u_tile4 (
    .clk(clk),
    .rst(tile_reset[4]),
    .rec_valid(rec_valid[4]),
    .rec_data0(rec_data0[4]),
    .rec_data1(rec_data1[4]),
    .rec_credit(rec_credit[4]),
    .deposit_end(deposit_end[4]),
    .tile_idle(tile_idle[4]),
    .stall(tile_stall[4]),
    .flush_valid(flush_valid[4]),
    .flush_ready(flush_ready[4]),
    .flush_node(flush_node[4]),
    .flush_data(flush_data[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16])
  );

  pmd_tile u_tile5 (
    .clk(clk),
    .rst(tile_reset[5]),
    .rec_valid(rec_valid[5]),
    .rec_data0(rec_data0[5]),
    .rec_data1(rec_data1[5]),
    .rec_credit(rec_credit[5]),
    .deposit_end(deposit_end[5]),
    .tile_idle(tile_idle[5]),
    .stall(tile_stall[5]),
    .flush_valid(flush_valid[5]),
    .flush_ready(flush_ready[5]),
    .flush_node(flush_node[5]),
    .flush_data(flush_data[5]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(scan_out[23:20])
  );

  pmd_tile u_tile6 (
    .clk(clk),
    .rst(tile_reset[6]),
    .rec_valid(rec_valid[6]),
    .rec_data0(rec_data0[6]),
    .rec_data1(rec_data1[6]),
    .rec_credit(rec_credit[6]),
    .deposit_end(deposit_end[6]),
    .tile_idle(tile_idle[6]),
    .stall(tile_stall[6]),
    .flush_valid(flush_valid[6]),
    .flush_ready(flush_ready[6]),
    .flush_node(flush_node[6]),
    .flush_data(flush_data[6]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:24]),
    .scan_out(scan_out[27:24])
  );

  pmd_tile u_tile7 (
    .clk(clk),
    .rst(tile_reset[7]),
    .rec_valid(rec_valid[7]),
    .rec_data0(rec_data0[7]),
    .rec_data1(rec_data1[7]),
    .rec_credit(rec_credit[7]),
    .deposit_end(deposit_end[7]),
    .tile_idle(tile_idle[7]),
    .stall(tile_stall[7]),
    .flush_valid(flush_valid[7]),
    .flush_ready(flush_ready[7]),
    .flush_node(flush_node[7]),
    .flush_data(flush_data[7]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:28]),
    .scan_out(scan_out[31:28])
  );

  // field bus
  pmd_field_bus u_field_bus (
    .clk(clk),
    .scan_en(scan_en),
    .in_valid(fb_in_valid),
    .in_data(fb_in_data),
    .out_valid(fb_out_valid),
    .out_data(fb_out_data)
  );

  // the apb chain is stitched in layout
  assign unused_scan_apb_in = scan_apb_in;
  assign scan_apb_out = 1'b0;

  // brick and previous bank ports
  logic [7:0] brick_enable;
  logic [7:0] brick_write;
  logic [7:0][7:0] brick_address;
  logic [7:0][127:0] brick_write_data;
  logic [7:0][127:0] brick_read_data;
  logic [7:0] previous_enable;
  logic [7:0] previous_write;
  logic [7:0][7:0] previous_address;
  logic [7:0][31:0] previous_write_data;
  logic [7:0][31:0] previous_read_data;
  logic [7:0][31:0] ghost_field;

  // grid sequencer commands
  logic sequencer_active;
  logic sequencer_read;
  logic sequencer_zero;
  logic sequencer_add;
  logic sequencer_copy;
  logic [7:0] sequencer_address;
  logic [1:0] sequencer_axis;
  logic previous_clear;
  logic fill_done;

  // readout bank requests
  logic readout_active;
  logic [7:0] readout_read;
  logic [7:0] readout_zero;
  logic [7:0][7:0] readout_address;
  logic [7:0][3:0] gather_select;
  logic [255:0] gather_west;
  logic [255:0] gather_east;

  pmd_grid_sequencer u_grid_sequencer (
    .clk               (clk),
    .rst               (sequencer_reset),
    .init_start        (init_start),
    .init_done         (init_done),
    .ghost_sum_start   (ghost_sum_start),
    .ghost_sum_done    (ghost_sum_done),
    .readout_start     (readout_start),
    .fill_done         (fill_done),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .previous_clear    (previous_clear)
  );

  pmd_readout u_readout (
    .clk                 (clk),
    .rst                 (readout_reset),
    .scan_en             (scan_en),
    .readout_start       (readout_start),
    .readout_shift       (readout_shift),
    .readout_done        (readout_done),
    .fill_done           (fill_done),
    .readout_active      (readout_active),
    .readout_read        (readout_read),
    .readout_zero        (readout_zero),
    .readout_address     (readout_address),
    .gather_select       (gather_select),
    .gather_west         (gather_west),
    .gather_east         (gather_east),
    .previous_clear      (previous_clear),
    .clear_address       (sequencer_address),
    .previous_enable     (previous_enable),
    .previous_write      (previous_write),
    .previous_address    (previous_address),
    .previous_write_data (previous_write_data),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_data             (rd_data),
    .rd_last             (rd_last)
  );

  // read data gather, one beside each half of the bank band
  pmd_read_gather u_gather_west (
    .clk                (clk),
    .slot_select        ({gather_select[5], gather_select[4], gather_select[1], gather_select[0]}),
    .brick_read_data    ({brick_read_data[5], brick_read_data[4], brick_read_data[1], brick_read_data[0]}),
    .previous_read_data ({previous_read_data[5], previous_read_data[4], previous_read_data[1], previous_read_data[0]}),
    .gathered           (gather_west)
  );

  pmd_read_gather u_gather_east (
    .clk                (clk),
    .slot_select        ({gather_select[7], gather_select[6], gather_select[3], gather_select[2]}),
    .brick_read_data    ({brick_read_data[7], brick_read_data[6], brick_read_data[3], brick_read_data[2]}),
    .previous_read_data ({previous_read_data[7], previous_read_data[6], previous_read_data[3], previous_read_data[2]}),
    .gathered           (gather_east)
  );

  pmd_merge u_merge0 (
    .clk               (clk),
    .rst               (merge_reset[0]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[0]),
    .flush_ready       (flush_ready[0]),
    .flush_node        (flush_node[0]),
    .flush_data        (flush_data[0]),
    .merge_idle        (merge_idle[0]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[0]),
    .partner_x_field   (ghost_field[1]),
    .partner_y_field   (ghost_field[2]),
    .partner_z_field   (ghost_field[4]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[0]),
    .readout_zero      (readout_zero[0]),
    .readout_address   (readout_address[0]),
    .bank_enable       (brick_enable[0]),
    .bank_write        (brick_write[0]),
    .bank_address      (brick_address[0]),
    .bank_write_data   (brick_write_data[0]),
    .bank_read_data    (brick_read_data[0])
  );

  pmd_merge u_merge1 (
    .clk               (clk),
    .rst               (merge_reset[1]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[1]),
    .flush_ready       (flush_ready[1]),
    .flush_node        (flush_node[1]),
    .flush_data        (flush_data[1]),
    .merge_idle        (merge_idle[1]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[1]),
    .partner_x_field   (ghost_field[0]),
    .partner_y_field   (ghost_field[3]),
    .partner_z_field   (ghost_field[5]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[1]),
    .readout_zero      (readout_zero[1]),
    .readout_address   (readout_address[1]),
    .bank_enable       (brick_enable[1]),
    .bank_write        (brick_write[1]),
    .bank_address      (brick_address[1]),
    .bank_write_data   (brick_write_data[1]),
    .bank_read_data    (brick_read_data[1])
  );

  pmd_merge u_merge2 (
    .clk               (clk),
    .rst               (merge_reset[2]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[2]),
    .flush_ready       (flush_ready[2]),
    .flush_node        (flush_node[2]),
    .flush_data        (flush_data[2]),
    .merge_idle        (merge_idle[2]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[2]),
    .partner_x_field   (ghost_field[3]),
    .partner_y_field   (ghost_field[0]),
    .partner_z_field   (ghost_field[6]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[2]),
    .readout_zero      (readout_zero[2]),
    .readout_address   (readout_address[2]),
    .bank_enable       (brick_enable[2]),
    .bank_write        (brick_write[2]),
    .bank_address      (brick_address[2]),
    .bank_write_data   (brick_write_data[2]),
    .bank_read_data    (brick_read_data[2])
  );

  pmd_merge u_merge3 (
    .clk               (clk),
    .rst               (merge_reset[3]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[3]),
    .flush_ready       (flush_ready[3]),
    .flush_node        (flush_node[3]),
    .flush_data        (flush_data[3]),
    .merge_idle        (merge_idle[3]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[3]),
    .partner_x_field   (ghost_field[2]),
    .partner_y_field   (ghost_field[1]),
    .partner_z_field   (ghost_field[7]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[3]),
    .readout_zero      (readout_zero[3]),
    .readout_address   (readout_address[3]),
    .bank_enable       (brick_enable[3]),
    .bank_write        (brick_write[3]),
    .bank_address      (brick_address[3]),
    .bank_write_data   (brick_write_data[3]),
    .bank_read_data    (brick_read_data[3])
  );

  pmd_merge u_merge4 (
    .clk               (clk),
    .rst               (merge_reset[4]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[4]),
    .flush_ready       (flush_ready[4]),
    .flush_node        (flush_node[4]),
    .flush_data        (flush_data[4]),
    .merge_idle        (merge_idle[4]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[4]),
    .partner_x_field   (ghost_field[5]),
    .partner_y_field   (ghost_field[6]),
    .partner_z_field   (ghost_field[0]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[4]),
    .readout_zero      (readout_zero[4]),
    .readout_address   (readout_address[4]),
    .bank_enable       (brick_enable[4]),
    .bank_write        (brick_write[4]),
    .bank_address      (brick_address[4]),
    .bank_write_data   (brick_write_data[4]),
    .bank_read_data    (brick_read_data[4])
  );

  pmd_merge u_merge5 (
    .clk               (clk),
    .rst               (merge_reset[5]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[5]),
    .flush_ready       (flush_ready[5]),
    .flush_node        (flush_node[5]),
    .flush_data        (flush_data[5]),
    .merge_idle        (merge_idle[5]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[5]),
    .partner_x_field   (ghost_field[4]),
    .partner_y_field   (ghost_field[7]),
    .partner_z_field   (ghost_field[1]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[5]),
    .readout_zero      (readout_zero[5]),
    .readout_address   (readout_address[5]),
    .bank_enable       (brick_enable[5]),
    .bank_write        (brick_write[5]),
    .bank_address      (brick_address[5]),
    .bank_write_data   (brick_write_data[5]),
    .bank_read_data    (brick_read_data[5])
  );

  pmd_merge u_merge6 (
    .clk               (clk),
    .rst               (merge_reset[6]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[6]),
    .flush_ready       (flush_ready[6]),
    .flush_node        (flush_node[6]),
    .flush_data        (flush_data[6]),
    .merge_idle        (merge_idle[6]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[6]),
    .partner_x_field   (ghost_field[7]),
    .partner_y_field   (ghost_field[4]),
    .partner_z_field   (ghost_field[2]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[6]),
    .readout_zero      (readout_zero[6]),
    .readout_address   (readout_address[6]),
    .bank_enable       (brick_enable[6]),
    .bank_write        (brick_write[6]),
    .bank_address      (brick_address[6]),
    .bank_write_data   (brick_write_data[6]),
    .bank_read_data    (brick_read_data[6])
  );

  pmd_merge u_merge7 (
    .clk               (clk),
    .rst               (merge_reset[7]),
    .scan_en           (scan_en),
    .flush_valid       (flush_valid[7]),
    .flush_ready       (flush_ready[7]),
    .flush_node        (flush_node[7]),
    .flush_data        (flush_data[7]),
    .merge_idle        (merge_idle[7]),
    .sequencer_active  (sequencer_active),
    .sequencer_read    (sequencer_read),
    .sequencer_zero    (sequencer_zero),
    .sequencer_add     (sequencer_add),
    .sequencer_copy    (sequencer_copy),
    .sequencer_address (sequencer_address),
    .sequencer_axis    (sequencer_axis),
    .ghost_field       (ghost_field[7]),
    .partner_x_field   (ghost_field[6]),
    .partner_y_field   (ghost_field[5]),
    .partner_z_field   (ghost_field[3]),
    .readout_active    (readout_active),
    .readout_read      (readout_read[7]),
    .readout_zero      (readout_zero[7]),
    .readout_address   (readout_address[7]),
    .bank_enable       (brick_enable[7]),
    .bank_write        (brick_write[7]),
    .bank_address      (brick_address[7]),
    .bank_write_data   (brick_write_data[7]),
    .bank_read_data    (brick_read_data[7])
  );

  pmd_sram_brick u_brick0 (.clk(clk), .enable(brick_enable[0]), .write(brick_write[0]), .address(brick_address[0]), .write_data(brick_write_data[0]), .read_data(brick_read_data[0]));
  pmd_sram_brick u_brick1 (.clk(clk), .enable(brick_enable[1]), .write(brick_write[1]), .address(brick_address[1]), .write_data(brick_write_data[1]), .read_data(brick_read_data[1]));
  pmd_sram_brick u_brick2 (.clk(clk), .enable(brick_enable[2]), .write(brick_write[2]), .address(brick_address[2]), .write_data(brick_write_data[2]), .read_data(brick_read_data[2]));
  pmd_sram_brick u_brick3 (.clk(clk), .enable(brick_enable[3]), .write(brick_write[3]), .address(brick_address[3]), .write_data(brick_write_data[3]), .read_data(brick_read_data[3]));
  pmd_sram_brick u_brick4 (.clk(clk), .enable(brick_enable[4]), .write(brick_write[4]), .address(brick_address[4]), .write_data(brick_write_data[4]), .read_data(brick_read_data[4]));
  pmd_sram_brick u_brick5 (.clk(clk), .enable(brick_enable[5]), .write(brick_write[5]), .address(brick_address[5]), .write_data(brick_write_data[5]), .read_data(brick_read_data[5]));
  pmd_sram_brick u_brick6 (.clk(clk), .enable(brick_enable[6]), .write(brick_write[6]), .address(brick_address[6]), .write_data(brick_write_data[6]), .read_data(brick_read_data[6]));
  pmd_sram_brick u_brick7 (.clk(clk), .enable(brick_enable[7]), .write(brick_write[7]), .address(brick_address[7]), .write_data(brick_write_data[7]), .read_data(brick_read_data[7]));

  pmd_sram_prev u_prev0 (.clk(clk), .enable(previous_enable[0]), .write(previous_write[0]), .address(previous_address[0]), .write_data(previous_write_data[0]), .read_data(previous_read_data[0]));
  pmd_sram_prev u_prev1 (.clk(clk), .enable(previous_enable[1]), .write(previous_write[1]), .address(previous_address[1]), .write_data(previous_write_data[1]), .read_data(previous_read_data[1]));
  pmd_sram_prev u_prev2 (.clk(clk), .enable(previous_enable[2]), .write(previous_write[2]), .address(previous_address[2]), .write_data(previous_write_data[2]), .read_data(previous_read_data[2]));
  pmd_sram_prev u_prev3 (.clk(clk), .enable(previous_enable[3]), .write(previous_write[3]), .address(previous_address[3]), .write_data(previous_write_data[3]), .read_data(previous_read_data[3]));
  pmd_sram_prev u_prev4 (.clk(clk), .enable(previous_enable[4]), .write(previous_write[4]), .address(previous_address[4]), .write_data(previous_write_data[4]), .read_data(previous_read_data[4]));
  pmd_sram_prev u_prev5 (.clk(clk), .enable(previous_enable[5]), .write(previous_write[5]), .address(previous_address[5]), .write_data(previous_write_data[5]), .read_data(previous_read_data[5]));
  pmd_sram_prev u_prev6 (.clk(clk), .enable(previous_enable[6]), .write(previous_write[6]), .address(previous_address[6]), .write_data(previous_write_data[6]), .read_data(previous_read_data[6]));
  pmd_sram_prev u_prev7 (.clk(clk), .enable(previous_enable[7]), .write(previous_write[7]), .address(previous_address[7]), .write_data(previous_write_data[7]), .read_data(previous_read_data[7]));

endmodule
