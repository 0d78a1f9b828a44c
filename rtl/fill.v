// Page fill and parity feed

module fill (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        word_valid,
    output wire        word_ready,
    input  wire [63:0] word_data,
    input  wire [15:0] word_user,
    input  wire        word_last,
    input  wire        in_reset,

    input  wire [1:0]  slot_free,
    input  wire        stripe_start_ok,
    output wire        page_claim,
    output wire        claim_slot,
    output wire        stripe_begin,

    input  wire [1:0]  parity_plane_read,

    output reg         pb_wr_valid,
    output reg         pb_wr_slot,
    output reg         pb_wr_plane,
    output wire [8:0]  pb_wr_addr,
    output wire [63:0] pb_wr_data,

    output reg  [1:0]  par_valid,
    output wire [1:0]  par_init,
    output wire [8:0]  par_addr,
    output wire [63:0] par_data,

    output reg         page_done,
    output reg         page_slot,
    output reg  [10:0] page_count,
    output reg  [15:0] page_tag,
    output reg         page_first,
    output reg         page_closing,
    output reg  [1:0]  close_reason,
    output reg         close_only
);

    reg        stripe_open;
    reg        first_page;
    reg [2:0]  pages_done;
    reg [9:0]  word_index;
    reg        current_slot;
    reg [1:0]  parity_free;
    reg        in_reset_seen;
    reg        write_init;
    reg [8:0]  write_addr;
    reg [63:0] write_data;

    // Gate the next word
    wire page_empty    = (word_index == 10'd0);
    wire plane         = word_index[9];
    wire first_word    = page_empty & ~stripe_open;
    wire in_first_page = first_page | ~stripe_open;
    wire slot_ok       = ~page_empty | (slot_free != 2'b00);
    wire plane_start   = (word_index[8:0] == 9'd0);
    wire parity_ok     = ~in_first_page | ~plane_start | parity_free[plane];
    wire start_ok      = stripe_open | stripe_start_ok;

    assign word_ready = ~in_reset & slot_ok & parity_ok & start_ok;

    wire take = word_valid & word_ready;

    // Claim the lowest free slot on a page's first word
    assign claim_slot   = ~slot_free[0];
    assign page_claim   = take & page_empty;
    assign stripe_begin = take & first_word;

    wire write_slot = page_empty ? claim_slot : current_slot;

    // Find the end of a page and of its stripe
    wire page_full     = (word_index == 10'd1023);
    wire word_ends     = take & (page_full | word_last);
    wire seventh_page  = (pages_done == 3'd6);
    wire word_closes   = word_last | seventh_page;
    wire reset_edge    = in_reset & ~in_reset_seen;
    wire reset_ends    = reset_edge & ~page_empty;
    wire reset_only    = reset_edge & page_empty & stripe_open;
    wire stripe_closes = (word_ends & word_closes) | reset_ends | reset_only;

    // Detect the ingest reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_reset_seen <= 1'b0;
        end else begin
            in_reset_seen <= in_reset;
        end
    end

    // Track the page and the stripe
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stripe_open  <= 1'b0;
            first_page   <= 1'b0;
            pages_done   <= 3'd0;
            word_index   <= 10'd0;
            current_slot <= 1'b0;
            page_tag     <= 16'd0;
        end else begin
            if (take) begin
                word_index <= word_index + 10'd1;
            end
            // Keep the first word's tag, which holds until after page_done
            if (take & page_empty) begin
                current_slot <= claim_slot;
                page_tag     <= word_user;
            end
            if (take & first_word) begin
                stripe_open <= 1'b1;
                first_page  <= 1'b1;
            end
            if (word_ends) begin
                word_index <= 10'd0;
                first_page <= 1'b0;
                pages_done <= pages_done + 3'd1;
            end
            if (reset_ends) begin
                word_index <= 10'd0;
                first_page <= 1'b0;
            end
            if (stripe_closes) begin
                stripe_open <= 1'b0;
                pages_done  <= 3'd0;
            end
        end
    end

    // Take a parity plane with a first page's first word in it
    // A plane is only freed by the parity drain that reads it, so a stripe whose first page
    // never reached plane 1 leaves plane 1 free and no late release can reopen a held plane.
    wire [1:0] plane_taken = {2{take & in_first_page & plane_start}} & {plane, ~plane};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_free <= 2'b11;
        end else begin
            parity_free <= (parity_free & ~plane_taken) | parity_plane_read;
        end
    end

    // Register the word for the page buffer and the parity pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_wr_valid <= 1'b0;
            pb_wr_slot  <= 1'b0;
            pb_wr_plane <= 1'b0;
            par_valid   <= 2'b00;
            write_init  <= 1'b0;
            write_addr  <= 9'd0;
            write_data  <= 64'd0;
        end else begin
            pb_wr_valid  <= take;
            par_valid[0] <= take & ~plane;
            par_valid[1] <= take & plane;
            if (take) begin
                pb_wr_slot  <= write_slot;
                pb_wr_plane <= plane;
                write_init  <= in_first_page;
                write_addr  <= word_index[8:0];
                write_data  <= word_data;
            end
        end
    end

    assign pb_wr_addr = write_addr;
    assign pb_wr_data = write_data;
    assign par_init   = {2{write_init}};
    assign par_addr   = write_addr;
    assign par_data   = write_data;

    // Report a finished page or a close without one
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_done    <= 1'b0;
            page_slot    <= 1'b0;
            page_count   <= 11'd0;
            page_first   <= 1'b0;
            page_closing <= 1'b0;
            close_reason <= 2'd0;
            close_only   <= 1'b0;
        end else begin
            page_done  <= word_ends | reset_ends;
            close_only <= reset_only;
            if (word_ends) begin
                page_slot    <= write_slot;
                page_count   <= {1'b0, word_index} + 11'd1;
                page_first   <= in_first_page;
                page_closing <= word_closes;
                close_reason <= word_last ? 2'd1 : 2'd0;
            end
            if (reset_ends) begin
                page_slot    <= current_slot;
                page_count   <= {1'b0, word_index};
                page_first   <= in_first_page;
                page_closing <= 1'b1;
                close_reason <= 2'd2;
            end
            if (reset_only) begin
                close_reason <= 2'd2;
            end
        end
    end

endmodule
