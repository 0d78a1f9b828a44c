// Ingest port

module ingest (
  input  wire        clk_in,
  input  wire        rst_in_n,
  input  wire        in_tvalid,
  output wire        in_tready,
  input  wire [63:0] in_tdata,
  input  wire [15:0] in_tuser,
  input  wire        in_tlast,
  input  wire        clk_core,
  input  wire        rst_core_n,
  output wire        word_valid,
  input  wire        word_ready,
  output wire [63:0] word_data,
  output wire [15:0] word_user,
  output wire        word_last,
  output wire        in_reset
);

  wire [80:0] head;

  // Cross to the core clock
  afifo #(
    .WIDTH     (81),
    .ADDR_BITS (4)
  ) u_fifo (
    .wr_clk        (clk_in),
    .wr_rst_n      (rst_in_n),
    .wr_valid      (in_tvalid),
    .wr_ready      (in_tready),
    .wr_data       ({in_tlast, in_tuser, in_tdata}),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_blocked    (),
    .wr_peer_reset (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk        (clk_core),
    .rd_rst_n      (rst_core_n),
    .rd_valid      (word_valid),
    .rd_ready      (word_ready),
    .rd_data       (head),
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_blocked    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_peer_reset (in_reset)
  );

  assign word_data = head[63:0];
  assign word_user = head[79:64];
  assign word_last = head[80];

endmodule
