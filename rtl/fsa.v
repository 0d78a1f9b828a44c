// Flash stripe assembler top

module fsa (
    input  wire        clk_core,
    input  wire        clk_cfg,
    input  wire        clk_in,
    input  wire        clk_nand,
    input  wire        rst_core_n,
    input  wire        rst_cfg_n,
    input  wire        rst_in_n,
    input  wire        rst_nand_n,

    input  wire        in_tvalid,
    output wire        in_tready,
    input  wire [63:0] in_tdata,
    input  wire [15:0] in_tuser,
    input  wire        in_tlast,

    output wire        ch0_valid,
    input  wire        ch0_ready,
    output wire [31:0] ch0_data,
    output wire        ch0_last,
    output wire        ch0_abort,
    output wire        ch1_valid,
    input  wire        ch1_ready,
    output wire [31:0] ch1_data,
    output wire        ch1_last,
    output wire        ch1_abort,

    input  wire [7:0]  seq_rb,
    output wire        seq_cmd_valid,
    input  wire        seq_cmd_ready,
    output wire [2:0]  seq_cmd_die,
    output wire [23:0] seq_cmd_row,
    input  wire        seq_sts_valid,
    output wire        seq_sts_ready,
    input  wire [2:0]  seq_sts_die,
    input  wire        seq_sts_fail,

    input  wire        cfg_awvalid,
    output wire        cfg_awready,
    input  wire [11:0] cfg_awaddr,
    input  wire        cfg_wvalid,
    output wire        cfg_wready,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    output wire        cfg_bvalid,
    input  wire        cfg_bready,
    output wire [1:0]  cfg_bresp,
    input  wire        cfg_arvalid,
    output wire        cfg_arready,
    input  wire [11:0] cfg_araddr,
    output wire        cfg_rvalid,
    input  wire        cfg_rready,
    output wire [31:0] cfg_rdata,
    output wire [1:0]  cfg_rresp,
    output wire        cfg_irq,

    // Scan chains are stitched after placement, so the scan inputs are not read here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        test_mode,
    output wire [7:0]  scan_out
);

    // Encoder width, 64 or 32 bits
    localparam ENC_WIDTH = 32;

    // Synchronize the resets
    wire core_rst_n;
    wire cfg_rst_n;
    wire in_rst_n;
    wire nand_rst_n;
    wire link_rst_raw_n;
    wire core_link_rst_n;
    wire cfg_link_rst_n;

    assign link_rst_raw_n = rst_core_n & rst_cfg_n;

    reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_reset_cfg (
        .clk       (clk_cfg),
        .rst_n_in  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_rst_n)
    );

    reset_sync u_reset_in (
        .clk       (clk_in),
        .rst_n_in  (rst_in_n),
        .test_mode (test_mode),
        .rst_n_out (in_rst_n)
    );

    reset_sync u_reset_nand (
        .clk       (clk_nand),
        .rst_n_in  (rst_nand_n),
        .test_mode (test_mode),
        .rst_n_out (nand_rst_n)
    );

    reset_sync u_reset_link_core (
        .clk       (clk_core),
        .rst_n_in  (link_rst_raw_n),
        .test_mode (test_mode),
        .rst_n_out (core_link_rst_n)
    );

    reset_sync u_reset_link_cfg (
        .clk       (clk_cfg),
        .rst_n_in  (link_rst_raw_n),
        .test_mode (test_mode),
        .rst_n_out (cfg_link_rst_n)
    );

    // Ingest
    wire        word_valid;
    wire        word_ready;
    wire [63:0] word_data;
    wire [15:0] word_user;
    wire        word_last;
    wire        in_reset;

    ingest u_ingest (
        .clk_in     (clk_in),
        .rst_in_n   (in_rst_n),
        .in_tvalid  (in_tvalid),
        .in_tready  (in_tready),
        .in_tdata   (in_tdata),
        .in_tuser   (in_tuser),
        .in_tlast   (in_tlast),
        .clk_core   (clk_core),
        .rst_core_n (core_rst_n),
        .word_valid (word_valid),
        .word_ready (word_ready),
        .word_data  (word_data),
        .word_user  (word_user),
        .word_last  (word_last),
        .in_reset   (in_reset)
    );

    // Fill
    wire [1:0]  slot_free;
    wire        stripe_start_ok;
    wire        page_claim;
    wire        claim_slot;
    wire        stripe_begin;
    wire [1:0]  parity_plane_read;
    wire        pb_wr_valid;
    wire        pb_wr_slot;
    wire        pb_wr_plane;
    wire [8:0]  pb_wr_addr;
    wire [63:0] pb_wr_data;
    wire [1:0]  par_valid;
    wire [1:0]  par_init;
    wire [8:0]  par_addr;
    wire [63:0] par_data;
    wire        page_done;
    wire        page_slot;
    wire [10:0] page_count;
    wire [15:0] page_tag;
    wire        page_first;
    wire        page_closing;
    wire [1:0]  close_reason;
    wire        close_only;

    fill u_fill (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .word_valid        (word_valid),
        .word_ready        (word_ready),
        .word_data         (word_data),
        .word_user         (word_user),
        .word_last         (word_last),
        .in_reset          (in_reset),
        .slot_free         (slot_free),
        .stripe_start_ok   (stripe_start_ok),
        .page_claim        (page_claim),
        .claim_slot        (claim_slot),
        .stripe_begin      (stripe_begin),
        .parity_plane_read (parity_plane_read),
        .pb_wr_valid       (pb_wr_valid),
        .pb_wr_slot        (pb_wr_slot),
        .pb_wr_plane       (pb_wr_plane),
        .pb_wr_addr        (pb_wr_addr),
        .pb_wr_data        (pb_wr_data),
        .par_valid         (par_valid),
        .par_init          (par_init),
        .par_addr          (par_addr),
        .par_data          (par_data),
        .page_done         (page_done),
        .page_slot         (page_slot),
        .page_count        (page_count),
        .page_tag          (page_tag),
        .page_first        (page_first),
        .page_closing      (page_closing),
        .close_reason      (close_reason),
        .close_only        (close_only)
    );

    // Page buffers
    wire [1:0]   pb_rd_valid;
    wire [1:0]   pb_rd_plane;
    wire [17:0]  pb_rd_addr;
    wire [127:0] pb_rd_data;

    page_buffer u_page_buffer (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .pb_wr_valid (pb_wr_valid),
        .pb_wr_slot  (pb_wr_slot),
        .pb_wr_plane (pb_wr_plane),
        .pb_wr_addr  (pb_wr_addr),
        .pb_wr_data  (pb_wr_data),
        .pb_rd_valid (pb_rd_valid),
        .pb_rd_plane (pb_rd_plane),
        .pb_rd_addr  (pb_rd_addr),
        .pb_rd_data  (pb_rd_data)
    );

    // Parity planes
    wire [1:0]   prd_valid;
    wire [8:0]   prd_addr;
    wire [127:0] prd_data;
    wire [1:0]   parity_busy;

    parity u_parity0 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .par_valid (par_valid[0]),
        .par_init  (par_init[0]),
        .par_addr  (par_addr),
        .par_data  (par_data),
        .prd_valid (prd_valid[0]),
        .prd_addr  (prd_addr),
        .prd_data  (prd_data[63:0]),
        .busy      (parity_busy[0])
    );

    parity u_parity1 (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .par_valid (par_valid[1]),
        .par_init  (par_init[1]),
        .par_addr  (par_addr),
        .par_data  (par_data),
        .prd_valid (prd_valid[1]),
        .prd_addr  (prd_addr),
        .prd_data  (prd_data[127:64]),
        .busy      (parity_busy[1])
    );

    // Drain
    wire [1:0]  job_valid;
    wire [1:0]  job_ready;
    wire [3:0]  job_source;
    wire [21:0] job_count;
    wire [1:0]  job_done;
    wire [1:0]  job_failed;
    wire [1:0]  word_credit;
    wire [1:0]  chan_reset;
    wire        enc_valid;
    wire        enc_channel;
    wire [63:0] enc_data;
    wire        enc_cw_first;
    wire        enc_cw_last;
    wire        enc_plane_last;
    wire        enc_page_last;

    drain u_drain (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .job_valid         (job_valid),
        .job_ready         (job_ready),
        .job_source        (job_source),
        .job_count         (job_count),
        .job_done          (job_done),
        .job_failed        (job_failed),
        .parity_plane_read (parity_plane_read),
        .word_credit       (word_credit),
        .chan_reset        (chan_reset),
        .pb_rd_valid       (pb_rd_valid),
        .pb_rd_plane       (pb_rd_plane),
        .pb_rd_addr        (pb_rd_addr),
        .pb_rd_data        (pb_rd_data),
        .prd_valid         (prd_valid),
        .prd_addr          (prd_addr),
        .prd_data          (prd_data),
        .enc_valid         (enc_valid),
        .enc_channel       (enc_channel),
        .enc_data          (enc_data),
        .enc_cw_first      (enc_cw_first),
        .enc_cw_last       (enc_cw_last),
        .enc_plane_last    (enc_plane_last),
        .enc_page_last     (enc_page_last)
    );

    // BCH encoder
    wire [1:0]   out_valid;
    wire [63:0]  out_data;
    wire         out_cw_last;
    wire         out_plane_last;
    wire [447:0] out_parity;

    bch_encoder #(
        .ENC_WIDTH (ENC_WIDTH)
    ) u_bch_encoder (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .enc_valid      (enc_valid),
        .enc_channel    (enc_channel),
        .enc_data       (enc_data),
        .enc_cw_first   (enc_cw_first),
        .enc_cw_last    (enc_cw_last),
        .enc_plane_last (enc_plane_last),
        .enc_page_last  (enc_page_last),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_cw_last    (out_cw_last),
        .out_plane_last (out_plane_last),
        // The channel counts its own die page beats, so the page flag is not used.
        /* verilator lint_off PINCONNECTEMPTY */
        .out_page_last  (),
        /* verilator lint_on PINCONNECTEMPTY */
        .parity         (out_parity)
    );

    // Channel outputs
    wire [1:0] open_req;
    wire [1:0] open_done;
    wire [1:0] page_cut;

    channel_out u_channel0 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .clk_nand       (clk_nand),
        .rst_nand_n     (nand_rst_n),
        .in_valid       (out_valid[0]),
        .in_data        (out_data),
        .in_cw_last     (out_cw_last),
        .in_plane_last  (out_plane_last),
        .in_parity      (out_parity[223:0]),
        .word_credit    (word_credit[0]),
        .chan_reset     (chan_reset[0]),
        .open_req       (open_req[0]),
        .open_done      (open_done[0]),
        .page_cut       (page_cut[0]),
        .ch_valid       (ch0_valid),
        .ch_ready       (ch0_ready),
        .ch_data        (ch0_data),
        .ch_last        (ch0_last),
        .ch_abort       (ch0_abort)
    );

    channel_out u_channel1 (
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .clk_nand       (clk_nand),
        .rst_nand_n     (nand_rst_n),
        .in_valid       (out_valid[1]),
        .in_data        (out_data),
        .in_cw_last     (out_cw_last),
        .in_plane_last  (out_plane_last),
        .in_parity      (out_parity[447:224]),
        .word_credit    (word_credit[1]),
        .chan_reset     (chan_reset[1]),
        .open_req       (open_req[1]),
        .open_done      (open_done[1]),
        .page_cut       (page_cut[1]),
        .ch_valid       (ch1_valid),
        .ch_ready       (ch1_ready),
        .ch_data        (ch1_data),
        .ch_last        (ch1_last),
        .ch_abort       (ch1_abort)
    );

    // Stripe sequencer
    wire         arm_req;
    wire [23:0]  arm_row;
    wire         arm_ack;
    wire         row_armed;
    wire         record_req;
    wire [255:0] record_data;
    wire         record_ack;
    wire         last_row_req;
    wire [23:0]  last_row_data;
    wire         last_row_ack;

    stripe_seq #(
        .ENC_WIDTH (ENC_WIDTH)
    ) u_stripe_seq (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .link_rst_n      (core_link_rst_n),
        .seq_rb          (seq_rb),
        .seq_cmd_valid   (seq_cmd_valid),
        .seq_cmd_ready   (seq_cmd_ready),
        .seq_cmd_die     (seq_cmd_die),
        .seq_cmd_row     (seq_cmd_row),
        .seq_sts_valid   (seq_sts_valid),
        .seq_sts_ready   (seq_sts_ready),
        .seq_sts_die     (seq_sts_die),
        .seq_sts_fail    (seq_sts_fail),
        .slot_free       (slot_free),
        .stripe_start_ok (stripe_start_ok),
        .page_claim      (page_claim),
        .claim_slot      (claim_slot),
        .stripe_begin    (stripe_begin),
        .page_done       (page_done),
        .page_slot       (page_slot),
        .page_count      (page_count),
        .page_tag        (page_tag),
        .page_first      (page_first),
        .page_closing    (page_closing),
        .close_reason    (close_reason),
        .close_only      (close_only),
        .parity_busy     (parity_busy),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_source      (job_source),
        .job_count       (job_count),
        .job_done        (job_done),
        .job_failed      (job_failed),
        .open_req        (open_req),
        .open_done       (open_done),
        .chan_reset      (chan_reset),
        .page_cut        (page_cut),
        .arm_req         (arm_req),
        .arm_row         (arm_row),
        .arm_ack         (arm_ack),
        .row_armed       (row_armed),
        .record_req      (record_req),
        .record_data     (record_data),
        .record_ack      (record_ack),
        .last_row_req    (last_row_req),
        .last_row_data   (last_row_data),
        .last_row_ack    (last_row_ack)
    );

    // Configuration
    configuration u_config (
        .clk           (clk_cfg),
        .rst_n         (cfg_rst_n),
        .link_rst_n    (cfg_link_rst_n),
        .test_mode     (test_mode),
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
        .arm_req       (arm_req),
        .arm_row       (arm_row),
        .arm_ack       (arm_ack),
        .row_armed     (row_armed),
        .record_req    (record_req),
        .record_data   (record_data),
        .record_ack    (record_ack),
        .last_row_req  (last_row_req),
        .last_row_data (last_row_data),
        .last_row_ack  (last_row_ack)
    );

    assign scan_out = 8'd0;

endmodule
