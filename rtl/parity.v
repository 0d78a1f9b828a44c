// Parity read-modify-write pipeline of one plane

module parity (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        par_valid,
    input  wire        par_init,
    input  wire [8:0]  par_addr,
    input  wire [63:0] par_data,

    input  wire        prd_valid,
    input  wire [8:0]  prd_addr,
    output reg  [63:0] prd_data,

    output wire        busy
);

    // Read port B for a fill word or the parity drain
    wire       fill_read = par_valid & ~par_init;
    wire       rd_enable = fill_read | prd_valid;
    wire [8:0] rd_addr   = prd_valid ? prd_addr : par_addr;

    reg        write_valid;
    reg [8:0]  write_addr;
    reg [63:0] write_data;

    wire [31:0] dout_low;
    wire [31:0] dout_high;

    sram_2p_512x32 u_low (
        .clk       (clk),
        .wr_enable (write_valid),
        .wr_addr   (write_addr),
        .wr_data   (write_data[31:0]),
        .rd_enable (rd_enable),
        .rd_addr   (rd_addr),
        .rd_data   (dout_low)
    );

    sram_2p_512x32 u_high (
        .clk       (clk),
        .wr_enable (write_valid),
        .wr_addr   (write_addr),
        .wr_data   (write_data[63:32]),
        .rd_enable (rd_enable),
        .rd_addr   (rd_addr),
        .rd_data   (dout_high)
    );

    // P1 delay the word while the macro reads
    reg        read_valid;
    reg        macro_valid;
    reg        macro_init;
    reg [8:0]  macro_addr;
    reg [63:0] macro_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid  <= 1'b0;
            macro_valid <= 1'b0;
            macro_init  <= 1'b0;
            macro_addr  <= 9'd0;
            macro_word  <= 64'd0;
        end else begin
            read_valid  <= rd_enable;
            macro_valid <= par_valid;
            if (par_valid) begin
                macro_init <= par_init;
                macro_addr <= par_addr;
                macro_word <= par_data;
            end
        end
    end

    // P2 capture the macro output and delay the word again
    reg        merge_valid;
    reg        merge_init;
    reg [8:0]  merge_addr;
    reg [63:0] merge_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prd_data <= 64'd0;
        end else if (read_valid) begin
            prd_data <= {dout_high, dout_low};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_init  <= 1'b0;
            merge_addr  <= 9'd0;
            merge_word  <= 64'd0;
        end else begin
            merge_valid <= macro_valid;
            if (macro_valid) begin
                merge_init <= macro_init;
                merge_addr <= macro_addr;
                merge_word <= macro_word;
            end
        end
    end

    // P3 fold the word into the old parity, or take it alone on a first page
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_addr  <= 9'd0;
            write_data  <= 64'd0;
        end else begin
            write_valid <= merge_valid;
            if (merge_valid) begin
                write_addr <= merge_addr;
                write_data <= merge_init ? merge_word : (merge_word ^ prd_data);
            end
        end
    end

    // Report any word between P0 and the port A write
    assign busy = par_valid | macro_valid | merge_valid | write_valid;

endmodule
