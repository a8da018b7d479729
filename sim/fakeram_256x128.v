// Overwriting model of the brick bank macro. The read port is undefined
// after a write or an idle cycle, so a read that is used late shows as x.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  output reg [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;

  reg [127:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    rd_out <= {128{1'bx}};
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      mem[addr_in] <= wd_in;
    end
    else if (ce_in !== 1'b0) begin
      // unknown enable, write or address: every word becomes unknown
      for (i = 0; i < 256; i = i + 1) begin
        mem[i] <= {128{1'bx}};
      end
    end
  end
endmodule
