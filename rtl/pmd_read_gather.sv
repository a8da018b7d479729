module pmd_read_gather (
  input  logic              clk,
  input  logic [3:0][3:0]   slot_select,
  input  logic [3:0][127:0] brick_read_data,
  input  logic [3:0][31:0]  previous_read_data,
  output logic [255:0]      gathered
);

  // slot_select[b] is one-hot per bank: 3 own word, 2 Jx, 1 Jy, 0 Jz neighbour
  logic [127:0] own_word;
  logic [31:0]  jz_slice;
  logic [31:0]  jy_slice;
  logic [31:0]  jx_slice;
  logic [31:0]  previous;

  always_comb begin
    own_word = '0;
    jz_slice = '0;
    jy_slice = '0;
    jx_slice = '0;
    previous = '0;
    for (int b = 0; b < 4; b++) begin
      own_word = own_word | ({128{slot_select[b][3]}} & brick_read_data[b]);
      previous = previous | ({32{slot_select[b][3]}} & previous_read_data[b]);
      jx_slice = jx_slice | ({32{slot_select[b][2]}} & brick_read_data[b][63:32]);
      jy_slice = jy_slice | ({32{slot_select[b][1]}} & brick_read_data[b][95:64]);
      jz_slice = jz_slice | ({32{slot_select[b][0]}} & brick_read_data[b][127:96]);
    end
  end

  always_ff @(posedge clk) begin
    gathered <= {own_word, jz_slice, jy_slice, jx_slice, previous};
  end

endmodule
