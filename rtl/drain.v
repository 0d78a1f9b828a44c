// Page drain to the encoder

module drain (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   job_valid,
    output wire [1:0]   job_ready,
    input  wire [3:0]   job_source,
    input  wire [21:0]  job_count,
    output wire [1:0]   job_done,
    output wire [1:0]   job_failed,
    output reg  [1:0]   parity_plane_read,

    input  wire [1:0]   word_credit,
    input  wire [1:0]   chan_reset,

    output reg  [1:0]   pb_rd_valid,
    output reg  [1:0]   pb_rd_plane,
    output reg  [17:0]  pb_rd_addr,
    input  wire [127:0] pb_rd_data,

    output reg  [1:0]   prd_valid,
    output reg  [8:0]   prd_addr,
    input  wire [127:0] prd_data,

    output reg          enc_valid,
    output reg          enc_channel,
    output reg  [63:0]  enc_data,
    output reg          enc_cw_first,
    output reg          enc_cw_last,
    output reg          enc_plane_last,
    output reg          enc_page_last
);

    localparam STAGE_DEPTH = 4'd8;

    // Alternate the engines' issue cycles
    reg phase;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 1'b0;
        end else begin
            phase <= ~phase;
        end
    end

    wire [1:0]  issue;
    wire [19:0] engine_index;
    wire [21:0] engine_count;
    wire [3:0]  engine_source;
    wire [1:0]  release_plane0;
    wire [1:0]  release_plane1;

    genvar channel;

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : engine
            reg        active;
            reg        recovering;
            reg [2:0]  recover_count;
            reg [3:0]  credits;
            reg [9:0]  word_index;
            reg [10:0] word_count;
            reg [1:0]  source;
            reg        done;
            reg        failed;

            // Accept a job when idle and out of reset
            assign job_ready[channel] = ~active & ~recovering & ~chan_reset[channel];

            wire start = job_valid[channel] & job_ready[channel];

            // Issue one word on this channel's phase while a credit is left
            assign issue[channel] = active & (phase == channel) & (credits != 4'd0) & ~chan_reset[channel];

            wire last_word = (word_index == 10'd1023);
            wire drop      = active & chan_reset[channel];

            // Release the parity planes that the job reads, as it passes them or when dropped
            wire reads_plane1 = (word_count > 11'd512);

            assign release_plane0[channel] = source[1] & ((issue[channel] & (word_index == 10'd511)) | (drop & ~word_index[9]));
            assign release_plane1[channel] = source[1] & reads_plane1 & ((issue[channel] & last_word) | drop);

            assign engine_index[10 * channel +: 10] = word_index;
            assign engine_count[11 * channel +: 11] = word_count;
            assign engine_source[2 * channel +: 2]  = source;

            // Step through the job
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active     <= 1'b0;
                    word_index <= 10'd0;
                    word_count <= 11'd0;
                    source     <= 2'd0;
                    done       <= 1'b0;
                    failed     <= 1'b0;
                end else begin
                    if (start) begin
                        active     <= 1'b1;
                        word_index <= 10'd0;
                        word_count <= job_count[11 * channel +: 11];
                        source     <= job_source[2 * channel +: 2];
                    end
                    if (issue[channel]) begin
                        word_index <= word_index + 10'd1;
                    end
                    if ((issue[channel] & last_word) | drop) begin
                        active <= 1'b0;
                    end
                    done   <= (issue[channel] & last_word) | drop;
                    failed <= drop;
                end
            end

            // Count credits, and restore them eight cycles after a channel reset ends
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    recovering    <= 1'b0;
                    recover_count <= 3'd0;
                    credits       <= STAGE_DEPTH;
                end else begin
                    if (chan_reset[channel]) begin
                        recovering    <= 1'b1;
                        recover_count <= 3'd0;
                    end else if (recovering) begin
                        recover_count <= recover_count + 3'd1;
                        if (recover_count == 3'd7) begin
                            recovering <= 1'b0;
                            credits    <= STAGE_DEPTH;
                        end
                    end else begin
                        credits <= credits + {3'd0, word_credit[channel]} - {3'd0, issue[channel]};
                    end
                end
            end

            assign job_done[channel]   = done;
            assign job_failed[channel] = failed;
        end
    endgenerate

    // Tell the fill which parity planes are free
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_plane_read <= 2'b00;
        end else begin
            parity_plane_read[0] <= |release_plane0;
            parity_plane_read[1] <= |release_plane1;
        end
    end

    // Pick the issuing engine
    wire        issue_word   = |issue;
    wire [9:0]  issue_index  = phase ? engine_index[19:10] : engine_index[9:0];
    wire [10:0] issue_count  = phase ? engine_count[21:11] : engine_count[10:0];
    wire [1:0]  issue_source = phase ? engine_source[3:2] : engine_source[1:0];
    wire        issue_parity = issue_source[1];
    wire        issue_pad    = ({1'b0, issue_index} >= issue_count);
    wire        issue_read   = issue_word & ~issue_pad;
    wire        read_slot0   = issue_read & ~issue_parity & ~issue_source[0];
    wire        read_slot1   = issue_read & ~issue_parity & issue_source[0];
    wire        read_parity  = issue_read & issue_parity;

    // D0 address registers at the macro pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_rd_valid <= 2'b00;
            pb_rd_plane <= 2'b00;
            pb_rd_addr  <= 18'd0;
            prd_valid   <= 2'b00;
            prd_addr    <= 9'd0;
        end else begin
            pb_rd_valid[0] <= read_slot0;
            pb_rd_valid[1] <= read_slot1;
            prd_valid[0]   <= read_parity & ~issue_index[9];
            prd_valid[1]   <= read_parity & issue_index[9];
            if (read_slot0) begin
                pb_rd_plane[0]  <= issue_index[9];
                pb_rd_addr[8:0] <= issue_index[8:0];
            end
            if (read_slot1) begin
                pb_rd_plane[1]   <= issue_index[9];
                pb_rd_addr[17:9] <= issue_index[8:0];
            end
            if (read_parity) begin
                prd_addr <= issue_index[8:0];
            end
        end
    end

    // Carry each word's tag alongside the read
    // The select bit names the slot for a page buffer read and the plane for a parity read.
    localparam TAG_VALID      = 0;
    localparam TAG_CHANNEL    = 1;
    localparam TAG_PAD        = 2;
    localparam TAG_PARITY     = 3;
    localparam TAG_SELECT     = 4;
    localparam TAG_CW_FIRST   = 5;
    localparam TAG_CW_LAST    = 6;
    localparam TAG_PLANE_LAST = 7;
    localparam TAG_PAGE_LAST  = 8;

    reg [8:0] tag_issue;
    reg [8:0] tag_macro;
    reg [8:0] tag_data;

    wire issue_select = issue_parity ? issue_index[9] : issue_source[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_issue <= 9'd0;
            tag_macro <= 9'd0;
            tag_data  <= 9'd0;
        end else begin
            tag_issue[TAG_VALID] <= issue_word;
            if (issue_word) begin
                tag_issue[TAG_CHANNEL]    <= phase;
                tag_issue[TAG_PAD]        <= issue_pad;
                tag_issue[TAG_PARITY]     <= issue_parity;
                tag_issue[TAG_SELECT]     <= issue_select;
                tag_issue[TAG_CW_FIRST]   <= (issue_index[6:0] == 7'd0);
                tag_issue[TAG_CW_LAST]    <= (issue_index[6:0] == 7'd127);
                tag_issue[TAG_PLANE_LAST] <= (issue_index[8:0] == 9'd511);
                tag_issue[TAG_PAGE_LAST]  <= (issue_index == 10'd1023);
            end
            tag_macro <= tag_issue;
            tag_data  <= tag_macro;
        end
    end

    // Choose the read data, or zero beyond the page's count
    wire [63:0] slot_data   = tag_data[TAG_SELECT] ? pb_rd_data[127:64] : pb_rd_data[63:0];
    wire [63:0] parity_data = tag_data[TAG_SELECT] ? prd_data[127:64] : prd_data[63:0];
    wire [63:0] source_data = tag_data[TAG_PARITY] ? parity_data : slot_data;
    wire [63:0] word_data   = tag_data[TAG_PAD] ? 64'd0 : source_data;

    // D3 transport register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enc_valid      <= 1'b0;
            enc_channel    <= 1'b0;
            enc_data       <= 64'd0;
            enc_cw_first   <= 1'b0;
            enc_cw_last    <= 1'b0;
            enc_plane_last <= 1'b0;
            enc_page_last  <= 1'b0;
        end else begin
            enc_valid <= tag_data[TAG_VALID];
            if (tag_data[TAG_VALID]) begin
                enc_channel    <= tag_data[TAG_CHANNEL];
                enc_data       <= word_data;
                enc_cw_first   <= tag_data[TAG_CW_FIRST];
                enc_cw_last    <= tag_data[TAG_CW_LAST];
                enc_plane_last <= tag_data[TAG_PLANE_LAST];
                enc_page_last  <= tag_data[TAG_PAGE_LAST];
            end
        end
    end

endmodule
