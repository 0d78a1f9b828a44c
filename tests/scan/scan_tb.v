// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

    reg        shift_clock;
    reg        rst_core_n;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;
    integer    cycles;
    integer    cycle;
    integer    samples;
    reg [1023:0] sample_file;

    // Other inputs stay open, because the scan flops ignore D while scan_en is high
    /* verilator lint_off PINMISSING */
    fsa dut (
        .clk_core   (shift_clock),
        .clk_cfg    (shift_clock),
        .clk_in     (shift_clock),
        .clk_nand   (shift_clock),
        .rst_core_n (rst_core_n),
        .rst_cfg_n  (1'b1),
        .rst_in_n   (1'b1),
        .rst_nand_n (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
    /* verilator lint_on PINMISSING */

    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 0;
        if (!$value$plusargs("samples=%s", sample_file))
            sample_file = "samples.txt";
        rst_core_n = 1'b1;
        if ($test$plusargs("core_reset_low"))
            rst_core_n = 1'b0;
        samples = $fopen(sample_file, "w");
        shift_clock = 1'b0;
        scan_in = 8'd0;
        $display("scan: shifting %0d cycles at 40 ns, rst_core_n %b", cycles, rst_core_n);

        // Drive 0011 on every chain, sample before each rising edge
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            scan_in = {8{cycle[1]}};
            #10;
            $fwrite(samples, "%b\n", scan_out);
            #10;
            shift_clock = 1'b1;
            #20;
            shift_clock = 1'b0;
            if (cycle % 1000 == 999)
                $display("scan: cycle %0d", cycle + 1);
        end

        $fclose(samples);
        $finish;
    end

endmodule
