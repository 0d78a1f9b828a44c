// Synchronizer model with random resolution, testbench only
`timescale 1ps/1ps

module sync_bit #(
  parameter [0:0] RESET_VALUE = 1'b0
) (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  parameter WINDOW = 400;

  reg stage1;
  reg stage2;
  reg sample;
  time changed;
  integer seed;

  initial begin
    changed = 0;
    seed = $random;
  end

  always @(d)
    changed = $time;

  // A change inside the window resolves to either value
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      sample = d;
      if (($time - changed) < WINDOW && ($random(seed) & 1))
        sample = stage1;
      stage1 <= sample;
      stage2 <= stage1;
    end
  end

  assign q = stage2;

endmodule
