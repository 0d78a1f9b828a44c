// Configuration to core link proof

module link_proof #(
    parameter CHECK_ARM = 1,
    parameter CHECK_RECORD = 1,
    parameter CHECK_LAST_ROW = 1,
    parameter CHECK_START_ROW = 1
) (
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,

    input  wire        cfg_awvalid,
    input  wire [11:0] cfg_awaddr,
    input  wire        cfg_wvalid,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    input  wire        cfg_bready,
    input  wire        cfg_arvalid,
    input  wire [11:0] cfg_araddr,
    input  wire        cfg_rready,

    input  wire [7:0]  seq_rb,
    input  wire        seq_cmd_ready,
    input  wire        seq_sts_valid,
    input  wire [2:0]  seq_sts_die,
    input  wire        seq_sts_fail
);

    // Steps from a send to its take, and from an OKAY START_ROW write to its arm
    // A step is half a clk_core period, so each limit is two clk_cfg cycles.
    localparam TAKE_LIMIT = 8;
    localparam ROW_LIMIT = 8;

    // Global clock and clock phases
    // One step is half a clk_core period. clk_core rises at phases 1 and 3 and
    // clk_cfg at phase 1 only, so their rising edges are aligned. A flop takes
    // the value that its D input had in the step before its edge.
    (* gclk *) reg global_clock;

    reg [1:0] phase = 2'd0;

    always @(posedge global_clock) begin
        phase <= phase + 2'd1;
    end

    wire clk_core = phase[0];
    wire clk_cfg = (phase == 2'd1) | (phase == 2'd2);
    wire core_edge = phase[0];
    wire cfg_edge = (phase == 2'd1);

    // Power-up with both resets low for four clk_cfg cycles
    reg [4:0] power_up = 5'd0;
    wire      started = (power_up == 5'd16);

    always @(posedge global_clock) begin
        if (!started) begin
            power_up <= power_up + 5'd1;
        end
    end

    // Block under test
    wire        cfg_awready;
    wire        cfg_wready;
    wire        cfg_bvalid;
    wire [1:0]  cfg_bresp;
    wire        cfg_arready;
    wire        cfg_rvalid;
    wire [31:0] cfg_rdata;
    wire [1:0]  cfg_rresp;
    wire        cfg_irq;
    wire        seq_cmd_valid;
    wire [2:0]  seq_cmd_die;
    wire [23:0] seq_cmd_row;
    wire        seq_sts_ready;

    fsa u_fsa (
        .clk_core      (clk_core),
        .clk_cfg       (clk_cfg),
        .clk_in        (1'b0),
        .clk_nand      (1'b0),
        .rst_core_n    (rst_core_n),
        .rst_cfg_n     (rst_cfg_n),
        .rst_in_n      (1'b1),
        .rst_nand_n    (1'b1),
        .in_tvalid     (1'b0),
        .in_tready     (),
        .in_tdata      (64'd0),
        .in_tuser      (16'd0),
        .in_tlast      (1'b0),
        .ch0_valid     (),
        .ch0_ready     (1'b0),
        .ch0_data      (),
        .ch0_last      (),
        .ch0_abort     (),
        .ch1_valid     (),
        .ch1_ready     (1'b0),
        .ch1_data      (),
        .ch1_last      (),
        .ch1_abort     (),
        .seq_rb        (seq_rb),
        .seq_cmd_valid (seq_cmd_valid),
        .seq_cmd_ready (seq_cmd_ready),
        .seq_cmd_die   (seq_cmd_die),
        .seq_cmd_row   (seq_cmd_row),
        .seq_sts_valid (seq_sts_valid),
        .seq_sts_ready (seq_sts_ready),
        .seq_sts_die   (seq_sts_die),
        .seq_sts_fail  (seq_sts_fail),
        .cfg_awvalid   (cfg_awvalid),
        .cfg_awready   (cfg_awready),
        .cfg_awaddr    (cfg_awaddr),
        .cfg_wvalid    (cfg_wvalid),
        .cfg_wready    (cfg_wready),
        .cfg_wdata     (cfg_wdata),
        .cfg_wstrb     (cfg_wstrb),
        .cfg_bvalid    (cfg_bvalid),
        .cfg_bready    (cfg_bready),
        .cfg_bresp     (cfg_bresp),
        .cfg_arvalid   (cfg_arvalid),
        .cfg_arready   (cfg_arready),
        .cfg_araddr    (cfg_araddr),
        .cfg_rvalid    (cfg_rvalid),
        .cfg_rready    (cfg_rready),
        .cfg_rdata     (cfg_rdata),
        .cfg_rresp     (cfg_rresp),
        .cfg_irq       (cfg_irq),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .test_mode     (1'b0),
        .scan_out      ()
    );

    // Resets as the two units see them
    wire core_rst_n = u_fsa.u_stripe_seq.rst_n;
    wire core_link_rst_n = u_fsa.u_stripe_seq.link_rst_n;
    wire cfg_rst_n = u_fsa.u_config.rst_n;
    wire cfg_link_rst_n = u_fsa.u_config.link_rst_n;
    wire link_cleared = ~core_link_rst_n | ~cfg_link_rst_n;
    wire link_down = link_cleared | ~core_rst_n | ~cfg_rst_n;

    // Link signals
    wire        arm_req = u_fsa.arm_req;
    wire        arm_ack = u_fsa.arm_ack;
    wire [23:0] arm_row = u_fsa.arm_row;
    wire        row_armed = u_fsa.row_armed;
    wire        record_req = u_fsa.record_req;
    wire        record_ack = u_fsa.record_ack;
    wire        last_row_req = u_fsa.last_row_req;
    wire        last_row_ack = u_fsa.last_row_ack;
    wire [23:0] last_row_data = u_fsa.last_row_data;

    // Loads on the receiving side
    wire        arm_take = u_fsa.u_stripe_seq.arm_take;
    wire [23:0] next_row = u_fsa.u_stripe_seq.next_row;
    wire        push_accept = u_fsa.u_config.push_accept;
    wire        last_row_load = u_fsa.u_config.last_row_load;
    wire [23:0] last_row = u_fsa.u_config.last_row;
    wire        last_row_valid = u_fsa.u_config.last_row_valid;

    // Record contexts on the core side
    wire        push_pointer = u_fsa.u_stripe_seq.push_pointer;
    wire        alloc_pointer = u_fsa.u_stripe_seq.alloc_pointer;
    wire [1:0]  context_active = u_fsa.u_stripe_seq.context_active;
    wire        stripe_begin = u_fsa.stripe_begin;
    wire        stripe_start_ok = u_fsa.stripe_start_ok;
    wire        record_sending = u_fsa.u_stripe_seq.record_sending;
    wire        queue_full = u_fsa.u_config.queue_count[2];

    // Keep the previous step
    reg        past_rst_core_n;
    reg        past_rst_cfg_n;
    reg        past_core_rst_n;
    reg        past_cfg_rst_n;
    reg        past_core_link_rst_n;
    reg        past_cfg_link_rst_n;
    reg        past_link_down;
    reg        past_awvalid;
    reg [11:0] past_awaddr;
    reg        past_wvalid;
    reg [31:0] past_wdata;
    reg [3:0]  past_wstrb;
    reg        past_bready;
    reg        past_arvalid;
    reg [11:0] past_araddr;
    reg        past_rready;
    reg        past_awready;
    reg        past_arready;
    reg        past_bvalid;
    reg [1:0]  past_bresp;
    reg        past_arm_req;
    reg [23:0] past_arm_row;
    reg        past_arm_take;
    reg        past_record_req;
    reg        past_push_accept;
    reg        past_last_row_req;
    reg        past_last_row_load;
    reg        past_push_pointer;
    reg        past_alloc_pointer;
    reg [1:0]  past_context_active;
    reg        past_stripe_begin;
    reg        past_queue_full;

    always @(posedge global_clock) begin
        past_rst_core_n <= rst_core_n;
        past_rst_cfg_n <= rst_cfg_n;
        past_core_rst_n <= core_rst_n;
        past_cfg_rst_n <= cfg_rst_n;
        past_core_link_rst_n <= core_link_rst_n;
        past_cfg_link_rst_n <= cfg_link_rst_n;
        past_link_down <= link_down;
        past_awvalid <= cfg_awvalid;
        past_awaddr <= cfg_awaddr;
        past_wvalid <= cfg_wvalid;
        past_wdata <= cfg_wdata;
        past_wstrb <= cfg_wstrb;
        past_bready <= cfg_bready;
        past_arvalid <= cfg_arvalid;
        past_araddr <= cfg_araddr;
        past_rready <= cfg_rready;
        past_awready <= cfg_awready;
        past_arready <= cfg_arready;
        past_bvalid <= cfg_bvalid;
        past_bresp <= cfg_bresp;
        past_arm_req <= arm_req;
        past_arm_row <= arm_row;
        past_arm_take <= arm_take;
        past_record_req <= record_req;
        past_push_accept <= push_accept;
        past_last_row_req <= last_row_req;
        past_last_row_load <= last_row_load;
        past_push_pointer <= push_pointer;
        past_alloc_pointer <= alloc_pointer;
        past_context_active <= context_active;
        past_stripe_begin <= stripe_begin;
        past_queue_full <= queue_full;
    end

    // Hold both resets and the master through power-up
    always @(*) begin
        if (!started) begin
            assume (!rst_core_n);
            assume (!rst_cfg_n);
            assume (!cfg_awvalid);
            assume (!cfg_wvalid);
            assume (!cfg_arvalid);
        end
    end

    // Drive the master from clk_cfg
    always @(*) begin
        if (started && !cfg_edge) begin
            assume (cfg_awvalid == past_awvalid);
            assume (cfg_awaddr == past_awaddr);
            assume (cfg_wvalid == past_wvalid);
            assume (cfg_wdata == past_wdata);
            assume (cfg_wstrb == past_wstrb);
            assume (cfg_bready == past_bready);
            assume (cfg_arvalid == past_arvalid);
            assume (cfg_araddr == past_araddr);
            assume (cfg_rready == past_rready);
        end
    end

    // Hold each valid and its payload until ready
    // The master may drop a request while rst_cfg_n is low, as if its interface
    // were reset with the port.
    always @(*) begin
        if (started && cfg_edge && past_rst_cfg_n) begin
            if (past_awvalid && !past_awready) begin
                assume (cfg_awvalid);
                assume (cfg_awaddr == past_awaddr);
            end
            if (past_wvalid && !past_awready) begin
                assume (cfg_wvalid);
                assume (cfg_wdata == past_wdata);
                assume (cfg_wstrb == past_wstrb);
            end
            if (past_arvalid && !past_arready) begin
                assume (cfg_arvalid);
                assume (cfg_araddr == past_araddr);
            end
        end
    end

    // Begin a stripe only when stripe_seq allows it
    // The fill and the other core units are cut from the proof and their
    // outputs are free, except for this rule of the fill, which keeps a new
    // stripe out of a context that is still active.
    always @(*) begin
        assume (!stripe_begin || stripe_start_ok);
    end

    // Detect sends and takes
    // A send is a change of the sender's toggle that no clear caused. A take is
    // the receiver's load enable at its edge, unless the clear of the loaded
    // state lands on that edge.
    wire arm_sent = cfg_link_rst_n & (arm_req != past_arm_req);
    wire arm_taken = core_edge & past_arm_take & core_link_rst_n;
    wire record_sent = core_link_rst_n & (record_req != past_record_req);
    wire record_taken = cfg_edge & past_push_accept & cfg_rst_n;
    wire last_row_sent = core_link_rst_n & (last_row_req != past_last_row_req);
    wire last_row_taken = cfg_edge & past_last_row_load & cfg_rst_n;

    // Track each transfer in flight
    // Either unit's link clear cancels what is in flight, and the receiver must
    // not take it afterwards. The age of a record counts only the steps in which
    // the queue has room.
    reg        arm_flight_before;
    reg        record_flight_before;
    reg        last_row_flight_before;
    reg [3:0]  arm_age_before;
    reg [3:0]  record_age_before;
    reg [3:0]  last_row_age_before;
    reg        record_pointer_before;
    reg [23:0] last_row_value_before;

    wire        arm_flight = ~link_cleared & (arm_sent | (arm_flight_before & ~arm_taken));
    wire        record_flight = ~link_cleared & (record_sent | (record_flight_before & ~record_taken));
    wire        last_row_flight = ~link_cleared & (last_row_sent | (last_row_flight_before & ~last_row_taken));
    wire [3:0]  arm_age = (arm_flight & ~arm_sent) ? arm_age_before + 4'd1 : 4'd0;
    wire [3:0]  record_age = (record_flight & ~record_sent & ~past_queue_full) ? record_age_before + 4'd1 : 4'd0;
    wire [3:0]  last_row_age = (last_row_flight & ~last_row_sent) ? last_row_age_before + 4'd1 : 4'd0;
    wire        record_pointer = record_sent ? past_push_pointer : record_pointer_before;
    wire [23:0] last_row_value = last_row_sent ? last_row_data : last_row_value_before;

    always @(posedge global_clock) begin
        if (!started) begin
            arm_flight_before <= 1'b0;
            record_flight_before <= 1'b0;
            last_row_flight_before <= 1'b0;
            arm_age_before <= 4'd0;
            record_age_before <= 4'd0;
            last_row_age_before <= 4'd0;
        end else begin
            arm_flight_before <= arm_flight;
            record_flight_before <= record_flight;
            last_row_flight_before <= last_row_flight;
            arm_age_before <= arm_age;
            record_age_before <= record_age;
            last_row_age_before <= last_row_age;
        end
        record_pointer_before <= record_pointer;
        last_row_value_before <= last_row_value;
    end

    // Check every arm transfer
    always @(*) begin
        if (started && CHECK_ARM) begin
            // Take only what was sent and not yet taken
            assert (!arm_taken || arm_flight_before);

            // Send again only after the take
            assert (!arm_sent || !arm_flight_before);

            // Keep the arm visible to the core until it is taken
            assert (arm_flight == (arm_req ^ arm_ack));
            assert (arm_age < TAKE_LIMIT);

            // Load the row that was sent
            if (arm_taken) begin
                assert (row_armed);
                assert (next_row == past_arm_row);
            end
        end
    end

    // Check every LAST_ROW transfer
    always @(*) begin
        if (started && CHECK_LAST_ROW) begin
            // Take only what was sent and not yet taken
            assert (!last_row_taken || last_row_flight_before);

            // Send again only after the take
            assert (!last_row_sent || !last_row_flight_before);

            // Keep the update visible to configuration until it is taken
            assert (last_row_flight == (last_row_req ^ last_row_ack));
            assert (last_row_age < TAKE_LIMIT);

            // Load the row that was sent
            if (last_row_taken) begin
                assert (last_row_valid);
                assert (last_row == last_row_value);
            end
        end
    end

    // Name each record by its context
    // A record is delivered once the queue takes it, and stays delivered until
    // its context begins a new stripe or a core reset clears the context.
    reg  [1:0] delivered_before;
    wire [1:0] context_begun;
    wire [1:0] delivered;

    genvar context_index;
    generate
        for (context_index = 0; context_index < 2; context_index = context_index + 1) begin : g_context
            assign context_begun[context_index] = core_edge & past_stripe_begin & (past_alloc_pointer == context_index);
            assign delivered[context_index] = core_rst_n & ~context_begun[context_index]
                                            & (delivered_before[context_index] | (record_taken & (record_pointer == context_index)));
        end
    endgenerate

    always @(posedge global_clock) begin
        if (!started) begin
            delivered_before <= 2'b00;
        end else begin
            delivered_before <= delivered;
        end
    end

    // Check every record transfer
    always @(*) begin
        if (started && CHECK_RECORD) begin
            // Take only the record that was sent and not yet taken
            assert (!record_taken || record_flight_before);
            assert (!record_taken || (past_push_pointer == record_pointer));

            // Send again only after the take, and never a delivered record
            assert (!record_sent || !record_flight_before);
            assert (!record_sent || !delivered_before[past_push_pointer]);

            // Keep a record visible to the queue until it is taken
            assert (record_flight == (record_req ^ record_ack));
            assert (record_age < TAKE_LIMIT);
            if (record_flight) begin
                assert (record_sending);
                assert (record_pointer == push_pointer);
                assert (context_active[push_pointer]);
            end

            // Hand a delivered record over before a reset can cancel it
            // The core retires the context at its next edge. A configuration
            // reset that cleared the handshake first would leave the context
            // active, and the record would be pushed a second time.
            if (record_sending) begin
                assert (record_flight || delivered[push_pointer]);
            end
            if (delivered[push_pointer] && context_active[push_pointer]) begin
                assert (record_sending);
                assert (!record_flight);
            end
            if (delivered[~push_pointer]) begin
                assert (!context_active[~push_pointer]);
            end

            // Retire a context only after its record was delivered
            if (core_rst_n && past_context_active[0] && !context_active[0]) begin
                assert (delivered_before[0]);
            end
            if (core_rst_n && past_context_active[1] && !context_active[1]) begin
                assert (delivered_before[1]);
            end
        end
    end

    // Classify each write at its handshake edge
    wire        write_seen = cfg_edge & past_awready & past_awvalid & past_wvalid;
    wire        start_row_write = write_seen & (past_awaddr[11:2] == 10'd2);
    wire        refused = (cfg_bresp == 2'b10);
    wire        row_accepted = start_row_write & cfg_bvalid & ~refused;
    wire [23:0] written_row;

    genvar byte_index;
    generate
        for (byte_index = 0; byte_index < 3; byte_index = byte_index + 1) begin : g_row
            assign written_row[byte_index*8 +: 8] = past_wstrb[byte_index] ? past_wdata[byte_index*8 +: 8] : past_arm_row[byte_index*8 +: 8];
        end
    endgenerate

    // Answer START_ROW SLVERR exactly while the link is held in reset
    // A write handshaken at the edge after a configuration reset is asserted,
    // where the South readies still show 1 because they are cleared through D,
    // is dropped by that reset and gets no response.
    always @(*) begin
        if (started && CHECK_START_ROW && start_row_write) begin
            assert (cfg_bvalid || !past_cfg_rst_n || !cfg_rst_n);
            if (cfg_bvalid) begin
                assert (refused == past_link_down);
                if (cfg_rst_n) begin
                    assert (arm_row == (refused ? past_arm_row : written_row));
                end
            end
        end
    end

    // Answer every other request OKAY
    always @(*) begin
        if (started && CHECK_START_ROW) begin
            assert (cfg_rresp == 2'b00);
            if (write_seen && !start_row_write && cfg_bvalid) begin
                assert (cfg_bresp == 2'b00);
            end
            if (past_bvalid && cfg_bvalid && !write_seen) begin
                assert (cfg_bresp == past_bresp);
            end
        end
    end

    // Send an arm only for a START_ROW write answered OKAY
    // A write answered OKAY while an arm is in flight is sent after the take,
    // so at most one arm is owed at a time.
    reg  arm_owed_before;
    wire arm_owed = ~link_cleared & (row_accepted | (arm_owed_before & ~arm_sent));

    always @(posedge global_clock) begin
        if (!started) begin
            arm_owed_before <= 1'b0;
        end else begin
            arm_owed_before <= arm_owed;
        end
    end

    always @(*) begin
        if (started && CHECK_START_ROW) begin
            assert (!arm_sent || arm_owed_before);
        end
    end

    // Arm the core with every START_ROW value answered OKAY
    // A later write replaces a value that the core has not taken yet, because
    // the next stripe takes the last row written. A reset that follows the
    // write, at a port or inside the block, cancels it.
    wire reset_follows = (past_rst_core_n & ~rst_core_n)
                       | (past_rst_cfg_n & ~rst_cfg_n)
                       | (past_core_rst_n & ~core_rst_n)
                       | (past_cfg_rst_n & ~cfg_rst_n)
                       | (past_core_link_rst_n & ~core_link_rst_n)
                       | (past_cfg_link_rst_n & ~cfg_link_rst_n);

    reg         row_owed_before;
    reg  [23:0] row_value_before;
    reg  [3:0]  row_age_before;
    wire [23:0] row_value = row_accepted ? written_row : row_value_before;
    wire        row_delivered = arm_taken & (next_row == row_value);
    wire        row_owed = ~reset_follows & (row_accepted | row_owed_before) & ~row_delivered;
    wire [3:0]  row_age = (row_owed & ~row_accepted) ? row_age_before + 4'd1 : 4'd0;

    always @(posedge global_clock) begin
        if (!started) begin
            row_owed_before <= 1'b0;
            row_age_before <= 4'd0;
        end else begin
            row_owed_before <= row_owed;
            row_age_before <= row_age;
        end
        row_value_before <= row_value;
    end

    always @(*) begin
        if (started && CHECK_START_ROW) begin
            assert (row_age < ROW_LIMIT);
        end
    end

    // Count clk_cfg edges since the link came up
    reg  [1:0] link_edges_before;
    wire [1:0] link_edges = link_cleared ? 2'd0
                          : (cfg_edge && (link_edges_before != 2'd3)) ? link_edges_before + 2'd1
                          : link_edges_before;

    always @(posedge global_clock) begin
        link_edges_before <= started ? link_edges : 2'd0;
    end

    // Note a record sent again after a clear and a row written on the first edge
    reg  record_again_before;
    reg  row_first_before;
    wire row_first_write = row_accepted & (link_edges == 2'd2);
    wire record_again = core_rst_n & (record_again_before | (record_flight_before & link_cleared));
    wire row_first = ~reset_follows & ~(row_accepted & ~row_first_write) & (row_first_before | row_first_write);

    always @(posedge global_clock) begin
        if (!started) begin
            record_again_before <= 1'b0;
            row_first_before <= 1'b0;
        end else begin
            record_again_before <= record_again;
            row_first_before <= row_first;
        end
    end

    // Reach every case
    // The fifth case is a START_ROW write taken on the edge after a configuration
    // reset is asserted, which gets no response.
    always @(*) begin
        if (started) begin
            cover (row_delivered && row_owed_before);
            cover (row_delivered && row_first_before);
            cover (start_row_write && cfg_bvalid && refused && (link_edges == 2'd1));
            cover (start_row_write && cfg_bvalid && !refused && !core_rst_n);
            cover (start_row_write && !cfg_bvalid);
            cover (record_taken && record_again_before);
            cover (record_taken && !core_link_rst_n);
            cover (last_row_taken);
            cover (last_row_taken && !core_link_rst_n);
        end
    end

endmodule
