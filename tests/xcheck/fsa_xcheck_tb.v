// Four-state reset check

`timescale 1ns/1ps

module fsa_xcheck_tb;

    reg clk_core = 1'b0;
    reg clk_cfg  = 1'b0;
    reg clk_in   = 1'b0;
    reg clk_nand = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_cfg_n  = 1'b0;
    reg rst_in_n   = 1'b0;
    reg rst_nand_n = 1'b0;

    reg         in_tvalid = 1'b0;
    reg  [63:0] in_tdata  = 64'd0;
    reg  [15:0] in_tuser  = 16'd0;
    reg         in_tlast  = 1'b0;
    reg  [7:0]  seq_rb        = 8'hff;
    reg         seq_cmd_ready = 1'b1;
    reg         seq_sts_valid = 1'b0;
    reg  [2:0]  seq_sts_die   = 3'd0;
    reg         seq_sts_fail  = 1'b0;
    reg         cfg_awvalid = 1'b0;
    reg  [11:0] cfg_awaddr  = 12'd0;
    reg         cfg_wvalid  = 1'b0;
    reg  [31:0] cfg_wdata   = 32'd0;
    reg  [3:0]  cfg_wstrb   = 4'hf;
    reg         cfg_bready  = 1'b1;
    reg         cfg_arvalid = 1'b0;
    reg  [11:0] cfg_araddr  = 12'd0;
    reg         cfg_rready  = 1'b1;

    wire        in_tready;
    wire        ch0_valid;
    wire [31:0] ch0_data;
    wire        ch0_last;
    wire        ch0_abort;
    wire        ch1_valid;
    wire [31:0] ch1_data;
    wire        ch1_last;
    wire        ch1_abort;
    wire        seq_cmd_valid;
    wire [2:0]  seq_cmd_die;
    wire [23:0] seq_cmd_row;
    wire        seq_sts_ready;
    wire        cfg_awready;
    wire        cfg_wready;
    wire        cfg_bvalid;
    wire [1:0]  cfg_bresp;
    wire        cfg_arready;
    wire        cfg_rvalid;
    wire [31:0] cfg_rdata;
    wire [1:0]  cfg_rresp;
    wire        cfg_irq;
    wire [7:0]  scan_out;

    fsa dut (
        .clk_core(clk_core), .clk_cfg(clk_cfg), .clk_in(clk_in), .clk_nand(clk_nand),
        .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n), .rst_in_n(rst_in_n), .rst_nand_n(rst_nand_n),
        .in_tvalid(in_tvalid), .in_tready(in_tready), .in_tdata(in_tdata), .in_tuser(in_tuser), .in_tlast(in_tlast),
        .ch0_valid(ch0_valid), .ch0_ready(1'b1), .ch0_data(ch0_data), .ch0_last(ch0_last), .ch0_abort(ch0_abort),
        .ch1_valid(ch1_valid), .ch1_ready(1'b1), .ch1_data(ch1_data), .ch1_last(ch1_last), .ch1_abort(ch1_abort),
        .seq_rb(seq_rb), .seq_cmd_valid(seq_cmd_valid), .seq_cmd_ready(seq_cmd_ready), .seq_cmd_die(seq_cmd_die),
        .seq_cmd_row(seq_cmd_row), .seq_sts_valid(seq_sts_valid), .seq_sts_ready(seq_sts_ready),
        .seq_sts_die(seq_sts_die), .seq_sts_fail(seq_sts_fail),
        .cfg_awvalid(cfg_awvalid), .cfg_awready(cfg_awready), .cfg_awaddr(cfg_awaddr),
        .cfg_wvalid(cfg_wvalid), .cfg_wready(cfg_wready), .cfg_wdata(cfg_wdata), .cfg_wstrb(cfg_wstrb),
        .cfg_bvalid(cfg_bvalid), .cfg_bready(cfg_bready), .cfg_bresp(cfg_bresp),
        .cfg_arvalid(cfg_arvalid), .cfg_arready(cfg_arready), .cfg_araddr(cfg_araddr),
        .cfg_rvalid(cfg_rvalid), .cfg_rready(cfg_rready), .cfg_rdata(cfg_rdata), .cfg_rresp(cfg_rresp),
        .cfg_irq(cfg_irq),
        .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out)
    );

    // Run the four clocks
    always #4.3475 clk_core = ~clk_core;
    always @(posedge clk_core) clk_cfg <= ~clk_cfg;
    always #5.0 clk_in = ~clk_in;
    always #5.1 clk_nand = ~clk_nand;

    // Gather the control outputs
    wire [18:0] control = {in_tready, ch0_valid, ch0_last, ch0_abort, ch1_valid, ch1_last, ch1_abort,
                           seq_cmd_valid, seq_sts_ready, cfg_awready, cfg_wready, cfg_bvalid,
                           cfg_arready, cfg_rvalid, cfg_irq, scan_out[3:0]};

    // Name the control outputs for the report
    reg [8*16-1:0] control_name [0:18];

    initial begin
        control_name[18] = "in_tready";
        control_name[17] = "ch0_valid";
        control_name[16] = "ch0_last";
        control_name[15] = "ch0_abort";
        control_name[14] = "ch1_valid";
        control_name[13] = "ch1_last";
        control_name[12] = "ch1_abort";
        control_name[11] = "seq_cmd_valid";
        control_name[10] = "seq_sts_ready";
        control_name[9]  = "cfg_awready";
        control_name[8]  = "cfg_wready";
        control_name[7]  = "cfg_bvalid";
        control_name[6]  = "cfg_arready";
        control_name[5]  = "cfg_rvalid";
        control_name[4]  = "cfg_irq";
        control_name[3]  = "scan_out[3]";
        control_name[2]  = "scan_out[2]";
        control_name[1]  = "scan_out[1]";
        control_name[0]  = "scan_out[0]";
        $timeformat(-9, 1, " ns", 1);
    end

    reg     checking = 1'b0;
    integer errors   = 0;
    integer samples  = 0;
    integer output_errors [0:18];
    time    output_first  [0:18];
    integer index;

    initial begin
        for (index = 0; index < 19; index = index + 1) begin
            output_errors[index] = 0;
        end
    end

    // Check every clk_core edge once the resets have acted
    always @(posedge clk_core) begin
        if (checking) begin
            samples = samples + 1;
            if (^control === 1'bx) begin
                errors = errors + 1;
                for (index = 18; index >= 0; index = index - 1) begin
                    if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
                        if (output_errors[index] == 0) begin
                            output_first[index] = $time;
                        end
                        output_errors[index] = output_errors[index] + 1;
                        if (errors <= 5) begin
                            $display("XCHECK unknown control output at %t: %0s", $time, control_name[index]);
                        end
                    end
                end
            end
        end
    end

    integer word;
    integer beats    = 0;
    integer commands = 0;

    // Count the traffic that the check saw
    always @(posedge clk_nand) begin
        if (ch0_valid === 1'b1) begin
            beats = beats + 1;
        end
        if (ch1_valid === 1'b1) begin
            beats = beats + 1;
        end
    end

    always @(posedge clk_core) begin
        if (seq_cmd_valid === 1'b1 && seq_cmd_ready) begin
            commands = commands + 1;
        end
    end

    initial begin
        $display("xcheck: resets asserted");
        #200;
        rst_core_n = 1'b1;
        rst_cfg_n  = 1'b1;
        rst_in_n   = 1'b1;
        rst_nand_n = 1'b1;
        #500;
        checking = 1'b1;
        $display("xcheck: resets released, checking control outputs");

        // Arm a start row
        @(posedge clk_cfg);
        cfg_awvalid <= 1'b1;
        cfg_awaddr  <= 12'h008;
        cfg_wvalid  <= 1'b1;
        cfg_wdata   <= 32'd100;
        @(posedge clk_cfg);
        while (!(cfg_awready && cfg_wready)) @(posedge clk_cfg);
        cfg_awvalid <= 1'b0;
        cfg_wvalid  <= 1'b0;
        #500;

        // Send a short page that flushes
        $display("xcheck: sending a ten-word flushed page");
        for (word = 0; word < 10; word = word + 1) begin
            @(posedge clk_in);
            in_tvalid <= 1'b1;
            in_tdata  <= {32'hcafe0000 + word, 32'h12345678 ^ word};
            in_tuser  <= 16'h0a00 + word;
            in_tlast  <= (word == 9);
            @(posedge clk_in);
            while (!in_tready) @(posedge clk_in);
        end
        in_tvalid <= 1'b0;
        in_tlast  <= 1'b0;

        // Let both pages drain
        #60000;
        checking = 1'b0;
        $display("xcheck: %0d samples, %0d with an unknown control output, %0d commands, %0d beats",
                 samples, errors, commands, beats);

        // Report each output that was unknown
        for (index = 18; index >= 0; index = index - 1) begin
            if (output_errors[index] > 0) begin
                $display("xcheck: %0s unknown in %0d samples, first at %t",
                         control_name[index], output_errors[index], output_first[index]);
            end
        end
        if (errors == 0 && samples > 1000 && commands == 2 && beats >= 4208) begin
            $display("XCHECK PASS");
        end else begin
            $display("XCHECK FAIL");
        end
        $finish;
    end

endmodule
