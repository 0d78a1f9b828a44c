// Configuration registers and record queue

module configuration (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_rst_n,
    input  wire         test_mode,

    input  wire         cfg_awvalid,
    output wire         cfg_awready,
    // The two low address bits, byte 3 and its strobe are never used.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  cfg_awaddr,
    input  wire         cfg_wvalid,
    output wire         cfg_wready,
    input  wire [31:0]  cfg_wdata,
    input  wire [3:0]   cfg_wstrb,
    output wire         cfg_bvalid,
    input  wire         cfg_bready,
    output wire [1:0]   cfg_bresp,
    input  wire         cfg_arvalid,
    output wire         cfg_arready,
    input  wire [11:0]  cfg_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         cfg_rvalid,
    input  wire         cfg_rready,
    output wire [31:0]  cfg_rdata,
    output wire [1:0]   cfg_rresp,
    output wire         cfg_irq,

    output wire         arm_req,
    output wire [23:0]  arm_row,
    input  wire         arm_ack,
    input  wire         row_armed,
    input  wire         record_req,
    input  wire [255:0] record_data,
    output wire         record_ack,
    input  wire         last_row_req,
    input  wire [23:0]  last_row_data,
    output wire         last_row_ack
);

    // Register word addresses
    localparam [9:0] ADDRESS_ID         = 10'h000;
    localparam [9:0] ADDRESS_CTRL       = 10'h001;
    localparam [9:0] ADDRESS_START_ROW  = 10'h002;
    localparam [9:0] ADDRESS_STATUS     = 10'h003;
    localparam [9:0] ADDRESS_LAST_ROW   = 10'h004;
    localparam [9:0] ADDRESS_RECORD_POP = 10'h010;
    localparam [31:0] ID_VALUE          = 32'h4653_4131;

    // Write channel
    reg         write_ready;
    reg         write_response;
    wire        write_fire;
    wire [9:0]  write_address;

    assign write_fire = write_ready & cfg_awvalid & cfg_wvalid;
    assign write_address = cfg_awaddr[11:2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= ~write_ready & ~write_response & cfg_awvalid & cfg_wvalid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_response <= 1'b0;
        end else if (write_fire) begin
            write_response <= 1'b1;
        end else if (cfg_bready) begin
            write_response <= 1'b0;
        end
    end

    assign cfg_awready = write_ready;
    assign cfg_wready = write_ready;
    assign cfg_bvalid = write_response;
    assign cfg_bresp = 2'b00;

    // Decode register writes
    wire write_ctrl;
    wire write_start_row;
    wire write_pop;

    assign write_ctrl = write_fire & (write_address == ADDRESS_CTRL);
    assign write_start_row = write_fire & (write_address == ADDRESS_START_ROW);
    assign write_pop = write_fire & (write_address == ADDRESS_RECORD_POP);

    // CTRL
    reg irq_enable;
    wire irq_enable_next;

    assign irq_enable_next = (write_ctrl & cfg_wstrb[0]) ? cfg_wdata[0] : irq_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 1'b0;
        end else begin
            irq_enable <= irq_enable_next;
        end
    end

    // START_ROW, one gated clock per byte
    wire [23:0] start_row;
    wire [2:0]  start_row_clock;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 3; byte_index = byte_index + 1) begin : g_start_row
            clock_gate u_gate (
                .clk       (clk),
                .enable    (write_start_row & cfg_wstrb[byte_index]),
                .test_mode (test_mode),
                .gclk      (start_row_clock[byte_index])
            );

            reg [7:0] value;

            always @(posedge start_row_clock[byte_index] or negedge rst_n) begin
                if (!rst_n) begin
                    value <= 8'd0;
                end else begin
                    value <= cfg_wdata[byte_index*8 +: 8];
                end
            end

            assign start_row[byte_index*8 +: 8] = value;
        end
    endgenerate

    // Link state, cleared by either domain's reset
    reg link_up;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_up <= 1'b0;
        end else begin
            link_up <= 1'b1;
        end
    end

    // Send the row arm request
    // A START_ROW write while a request is in flight sets arm_wanted again, so the
    // core always ends up with the last value written. A write while the link is
    // held in reset, which lasts two cycles past the end of a core reset, does not
    // arm the row.
    reg  arm_toggle;
    reg  arm_wanted;
    wire arm_in_flight;

    assign arm_in_flight = arm_toggle ^ arm_ack;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            arm_toggle <= 1'b0;
        end else if (link_up & arm_wanted & ~arm_in_flight) begin
            arm_toggle <= ~arm_toggle;
        end
    end

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            arm_wanted <= 1'b0;
        end else if (write_start_row) begin
            arm_wanted <= 1'b1;
        end else if (link_up & ~arm_in_flight) begin
            arm_wanted <= 1'b0;
        end
    end

    assign arm_req = arm_toggle;
    assign arm_row = start_row;

    // Take LAST_ROW from the core
    reg        last_row_toggle;
    reg        last_row_valid;
    reg [23:0] last_row;
    wire       last_row_load;
    wire       last_row_clock;

    assign last_row_load = link_up & (last_row_req ^ last_row_toggle);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            last_row_toggle <= 1'b0;
        end else if (last_row_load) begin
            last_row_toggle <= ~last_row_toggle;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_row_valid <= 1'b0;
        end else if (last_row_load) begin
            last_row_valid <= 1'b1;
        end
    end

    clock_gate u_last_row_gate (
        .clk       (clk),
        .enable    (last_row_load),
        .test_mode (test_mode),
        .gclk      (last_row_clock)
    );

    always @(posedge last_row_clock or negedge rst_n) begin
        if (!rst_n) begin
            last_row <= 24'd0;
        end else begin
            last_row <= last_row_data;
        end
    end

    assign last_row_ack = last_row_toggle;

    // Record queue pointers
    reg  [1:0] queue_head;
    reg  [1:0] queue_tail;
    reg  [2:0] queue_count;
    reg        record_toggle;
    wire       push_accept;
    wire       pop_accept;
    wire [2:0] queue_count_next;

    assign push_accept = link_up & (record_req ^ record_toggle) & ~queue_count[2];
    assign pop_accept = write_pop & (queue_count != 3'd0);

    assign queue_count_next = queue_count + {2'b00, push_accept} - {2'b00, pop_accept};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count_next;
            if (push_accept) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop_accept) begin
                queue_head <= queue_head + 2'd1;
            end
        end
    end

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            record_toggle <= 1'b0;
        end else if (push_accept) begin
            record_toggle <= ~record_toggle;
        end
    end

    assign record_ack = record_toggle;

    // Record store, one gated clock per entry
    wire [1023:0] store;
    wire [3:0]    store_clock;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_store
            reg [255:0] record;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (push_accept & (queue_tail == entry)),
                .test_mode (test_mode),
                .gclk      (store_clock[entry])
            );

            always @(posedge store_clock[entry] or negedge rst_n) begin
                if (!rst_n) begin
                    record <= 256'd0;
                end else begin
                    record <= record_data;
                end
            end

            assign store[entry*256 +: 256] = record;
        end
    endgenerate

    // Read channel state
    reg        read_ready;
    reg        read_response;
    reg [9:0]  read_address;
    reg [31:0] read_data;
    reg [31:0] read_value;
    wire       read_fire;
    wire       row_armed_status;

    // Select the oldest record word
    wire [255:0] oldest_record;
    wire [31:0]  record_word;

    assign oldest_record = store[queue_head*256 +: 256];
    assign record_word = (queue_count == 3'd0) ? 32'd0 : oldest_record[read_address[2:0]*32 +: 32];

    // Interrupt
    reg irq;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= irq_enable_next & (queue_count_next != 3'd0);
        end
    end

    assign cfg_irq = irq;

    // Read channel
    assign read_fire = read_ready & cfg_arvalid;
    assign row_armed_status = row_armed | arm_wanted | arm_in_flight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
        end else begin
            read_ready <= ~read_ready & ~read_response & cfg_arvalid;
        end
    end

    // Capture the address one cycle before the handshake
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 10'd0;
        end else if (~read_ready & ~read_response & cfg_arvalid) begin
            read_address <= cfg_araddr[11:2];
        end
    end

    always @(*) begin
        read_value = 32'd0;
        case (read_address)
            ADDRESS_ID: read_value = ID_VALUE;
            ADDRESS_CTRL: read_value = {31'd0, irq_enable};
            ADDRESS_START_ROW: read_value = {8'd0, start_row};
            ADDRESS_STATUS: read_value = {21'd0, queue_count, 7'd0, row_armed_status};
            ADDRESS_LAST_ROW: read_value = {last_row_valid, 7'd0, last_row};
            default: begin
                if (read_address[9:3] == 7'd1) begin
                    read_value = record_word;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 32'd0;
        end else if (read_fire) begin
            read_data <= read_value;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_response <= 1'b0;
        end else if (read_fire) begin
            read_response <= 1'b1;
        end else if (cfg_rready) begin
            read_response <= 1'b0;
        end
    end

    assign cfg_arready = read_ready;
    assign cfg_rvalid = read_response;
    assign cfg_rdata = read_data;
    assign cfg_rresp = 2'b00;

endmodule
