module pmd_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  (* async_reg *) logic first;
  (* async_reg *) logic second;

  // data synchronizers tie clear_n high, so only the reset synchronizers keep the clear
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
