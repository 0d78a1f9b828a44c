// Two-port 512x32 SRAM wrapper

module sram_2p_512x32 (
    input  wire        clk,
    input  wire        wr_enable,
    input  wire [8:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_enable,
    input  wire [8:0]  rd_addr,
    output wire [31:0] rd_data
);

    // Write on port A, read on port B, leave port A's output open
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (wr_enable),
        .A_WEN       (wr_enable),
        .A_REN       (1'b0),
        .A_ADDR      (wr_addr),
        .A_DIN       (wr_data),
        .A_DLY       (1'b1),
        /* verilator lint_off PINCONNECTEMPTY */
        .A_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (rd_enable),
        .B_WEN       (1'b0),
        .B_REN       (rd_enable),
        .B_ADDR      (rd_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (rd_data),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
