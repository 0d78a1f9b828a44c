// Clock gate

module clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_mode,
  output wire gclk
);

  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gclk)
  );

endmodule
