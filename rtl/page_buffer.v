// Plane-page buffers

module page_buffer (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         pb_wr_valid,
    input  wire         pb_wr_slot,
    input  wire         pb_wr_plane,
    input  wire [8:0]   pb_wr_addr,
    input  wire [63:0]  pb_wr_data,

    input  wire [1:0]   pb_rd_valid,
    input  wire [1:0]   pb_rd_plane,
    input  wire [17:0]  pb_rd_addr,
    output wire [127:0] pb_rd_data
);

    // Decode write requests per slot
    wire write_slot0 = pb_wr_valid & ~pb_wr_slot;
    wire write_slot1 = pb_wr_valid & pb_wr_slot;

    wire write_slot0_plane0 = write_slot0 & ~pb_wr_plane;
    wire write_slot0_plane1 = write_slot0 & pb_wr_plane;
    wire write_slot1_plane0 = write_slot1 & ~pb_wr_plane;
    wire write_slot1_plane1 = write_slot1 & pb_wr_plane;

    // Decode read requests per macro
    wire read_slot0_plane0 = pb_rd_valid[0] & ~pb_rd_plane[0];
    wire read_slot0_plane1 = pb_rd_valid[0] & pb_rd_plane[0];
    wire read_slot1_plane0 = pb_rd_valid[1] & ~pb_rd_plane[1];
    wire read_slot1_plane1 = pb_rd_valid[1] & pb_rd_plane[1];

    // Select the fill address while the slot is written
    wire [8:0] addr_slot0 = write_slot0 ? pb_wr_addr : pb_rd_addr[8:0];
    wire [8:0] addr_slot1 = write_slot1 ? pb_wr_addr : pb_rd_addr[17:9];

    wire [63:0] dout_slot0_plane0;
    wire [63:0] dout_slot0_plane1;
    wire [63:0] dout_slot1_plane0;
    wire [63:0] dout_slot1_plane1;

    sram_1p_512x64 u_slot0_plane0 (
        .clk    (clk),
        .enable (write_slot0_plane0 | read_slot0_plane0),
        .write  (write_slot0_plane0),
        .addr   (addr_slot0),
        .wdata  (pb_wr_data),
        .rdata  (dout_slot0_plane0)
    );

    sram_1p_512x64 u_slot0_plane1 (
        .clk    (clk),
        .enable (write_slot0_plane1 | read_slot0_plane1),
        .write  (write_slot0_plane1),
        .addr   (addr_slot0),
        .wdata  (pb_wr_data),
        .rdata  (dout_slot0_plane1)
    );

    sram_1p_512x64 u_slot1_plane0 (
        .clk    (clk),
        .enable (write_slot1_plane0 | read_slot1_plane0),
        .write  (write_slot1_plane0),
        .addr   (addr_slot1),
        .wdata  (pb_wr_data),
        .rdata  (dout_slot1_plane0)
    );

    sram_1p_512x64 u_slot1_plane1 (
        .clk    (clk),
        .enable (write_slot1_plane1 | read_slot1_plane1),
        .write  (write_slot1_plane1),
        .addr   (addr_slot1),
        .wdata  (pb_wr_data),
        .rdata  (dout_slot1_plane1)
    );

    // Track reads in flight through the macros
    reg read_done_slot0_plane0;
    reg read_done_slot0_plane1;
    reg read_done_slot1_plane0;
    reg read_done_slot1_plane1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_done_slot0_plane0 <= 1'b0;
            read_done_slot0_plane1 <= 1'b0;
            read_done_slot1_plane0 <= 1'b0;
            read_done_slot1_plane1 <= 1'b0;
        end else begin
            read_done_slot0_plane0 <= read_slot0_plane0;
            read_done_slot0_plane1 <= read_slot0_plane1;
            read_done_slot1_plane0 <= read_slot1_plane0;
            read_done_slot1_plane1 <= read_slot1_plane1;
        end
    end

    // Capture read data at each macro's pins
    // One register per macro, because the two planes of a slot sit on opposite core edges
    // and the macro output leaves no time for a mux or a long route before the register.
    reg [63:0] read_data_slot0_plane0;
    reg [63:0] read_data_slot0_plane1;
    reg [63:0] read_data_slot1_plane0;
    reg [63:0] read_data_slot1_plane1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_slot0_plane0 <= 64'd0;
        end else if (read_done_slot0_plane0) begin
            read_data_slot0_plane0 <= dout_slot0_plane0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_slot0_plane1 <= 64'd0;
        end else if (read_done_slot0_plane1) begin
            read_data_slot0_plane1 <= dout_slot0_plane1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_slot1_plane0 <= 64'd0;
        end else if (read_done_slot1_plane0) begin
            read_data_slot1_plane0 <= dout_slot1_plane0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_slot1_plane1 <= 64'd0;
        end else if (read_done_slot1_plane1) begin
            read_data_slot1_plane1 <= dout_slot1_plane1;
        end
    end

    // Remember which plane each slot read last
    reg [1:0] read_data_plane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data_plane <= 2'b00;
        end else begin
            if (read_done_slot0_plane0 | read_done_slot0_plane1) begin
                read_data_plane[0] <= read_done_slot0_plane1;
            end
            if (read_done_slot1_plane0 | read_done_slot1_plane1) begin
                read_data_plane[1] <= read_done_slot1_plane1;
            end
        end
    end

    // Select the plane read per slot
    assign pb_rd_data[63:0]   = read_data_plane[0] ? read_data_slot0_plane1 : read_data_slot0_plane0;
    assign pb_rd_data[127:64] = read_data_plane[1] ? read_data_slot1_plane1 : read_data_slot1_plane0;

endmodule
