// Stripe sequencer

module stripe_seq #(
    parameter ENC_WIDTH = 64
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         link_rst_n,

    input  wire [7:0]   seq_rb,
    output reg          seq_cmd_valid,
    input  wire         seq_cmd_ready,
    output reg  [2:0]   seq_cmd_die,
    output reg  [23:0]  seq_cmd_row,
    input  wire         seq_sts_valid,
    output reg          seq_sts_ready,
    input  wire [2:0]   seq_sts_die,
    input  wire         seq_sts_fail,

    output wire [1:0]   slot_free,
    output wire         stripe_start_ok,
    input  wire         page_claim,
    input  wire         claim_slot,
    input  wire         stripe_begin,
    input  wire         page_done,
    input  wire         page_slot,
    input  wire [10:0]  page_count,
    input  wire [15:0]  page_tag,
    input  wire         page_first,
    input  wire         page_closing,
    input  wire [1:0]   close_reason,
    input  wire         close_only,

    input  wire [1:0]   parity_busy,

    output reg  [1:0]   job_valid,
    input  wire [1:0]   job_ready,
    output reg  [3:0]   job_source,
    output reg  [21:0]  job_count,
    input  wire [1:0]   job_done,
    input  wire [1:0]   job_failed,

    output reg  [1:0]   open_req,
    input  wire [1:0]   open_done,
    input  wire [1:0]   chan_reset,
    input  wire [1:0]   page_cut,

    input  wire         arm_req,
    input  wire [23:0]  arm_row,
    output wire         arm_ack,
    output wire         row_armed,
    output wire         record_req,
    output wire [255:0] record_data,
    input  wire         record_ack,
    output wire         last_row_req,
    output reg  [23:0]  last_row_data,
    input  wire         last_row_ack
);

    localparam [1:0] SLOT_FREE     = 2'd0;
    localparam [1:0] SLOT_FILLING  = 2'd1;
    localparam [1:0] SLOT_FULL     = 2'd2;
    localparam [1:0] SLOT_DRAINING = 2'd3;

    localparam [3:0] STATE_IDLE     = 4'd0;
    localparam [3:0] STATE_SELECT   = 4'd1;
    localparam [3:0] STATE_CHOOSE   = 4'd2;
    localparam [3:0] STATE_OPEN     = 4'd3;
    localparam [3:0] STATE_COMMAND  = 4'd4;
    localparam [3:0] STATE_ACCEPTED = 4'd5;
    localparam [3:0] STATE_START    = 4'd6;
    localparam [3:0] STATE_REOPEN   = 4'd7;
    localparam [3:0] STATE_SETTLE   = 4'd8;
    localparam [3:0] STATE_RECHOOSE = 4'd9;
    localparam [3:0] STATE_SWITCH   = 4'd10;

    // Cycles from the first open on a channel after a core reset to the die check
    localparam [5:0] SETTLE_CYCLES = 6'd63;
    localparam [5:0] RECHECK_CYCLES = 6'd1;

    // Register the North inputs and unit status
    reg [7:0] ready_busy;
    reg       status_valid;
    reg [2:0] status_die;
    reg       status_fail;
    reg [1:0] channel_in_reset;
    reg [1:0] parity_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_busy <= 8'd0;
            seq_sts_ready <= 1'b0;
            status_valid <= 1'b0;
            status_die <= 3'd0;
            status_fail <= 1'b0;
            channel_in_reset <= 2'b11;
            parity_active <= 2'b11;
        end else begin
            ready_busy <= seq_rb;
            seq_sts_ready <= 1'b1;
            status_valid <= seq_sts_valid & seq_sts_ready;
            if (seq_sts_valid & seq_sts_ready) begin
                status_die <= seq_sts_die;
                status_fail <= seq_sts_fail;
            end
            channel_in_reset <= chan_reset;
            parity_active <= parity_busy;
        end
    end

    // Link state, cleared by either domain's reset
    reg link_up;

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            link_up <= 1'b0;
        end else begin
            link_up <= 1'b1;
        end
    end

    // Take the row arm from configuration
    // A core or configuration reset disarms the row, so no stripe starts until
    // START_ROW is written again.
    reg        arm_toggle;
    reg        armed;
    reg [23:0] next_row;
    wire       arm_take;

    assign arm_take = link_up & (arm_req ^ arm_toggle);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            arm_toggle <= 1'b0;
            armed <= 1'b0;
            next_row <= 24'd0;
        end else if (arm_take) begin
            arm_toggle <= ~arm_toggle;
            armed <= 1'b1;
            next_row <= arm_row;
        end else if (stripe_begin) begin
            next_row <= next_row + 24'd1;
        end
    end

    assign arm_ack = arm_toggle;
    assign row_armed = armed;

    // Allocate record contexts in stripe order
    reg        alloc_pointer;
    reg        fill_context;
    reg        push_pointer;
    reg [15:0] stripe_number;
    wire [1:0] context_active;
    wire [5:0] context_pages;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alloc_pointer <= 1'b0;
            fill_context <= 1'b0;
            stripe_number <= 16'd0;
        end else if (stripe_begin) begin
            alloc_pointer <= ~alloc_pointer;
            fill_context <= alloc_pointer;
            stripe_number <= stripe_number + 16'd1;
        end
    end

    assign stripe_start_ok = armed & ~context_active[alloc_pointer];

    // Channel job state
    reg  [1:0] channel_active;
    reg  [1:0] channel_parity;
    reg  [1:0] channel_slot;
    reg  [1:0] channel_context;
    reg  [5:0] channel_die;
    reg  [1:0] channel_started;
    reg  [1:0] channel_settled;
    reg  [5:0] settle_count;

    // Dispatch state
    reg  [3:0] state;
    reg        dispatch_parity;
    reg        dispatch_slot;
    reg        dispatch_context;
    reg  [2:0] dispatch_die;
    reg  [7:0] dispatch_die_mask;
    reg        dispatch_reset_seen;
    reg        dispatch_committed;
    reg  [7:0] choice;
    reg  [7:0] command_mask;
    reg  [2:0] encoded_choice;
    wire       push_done;
    wire       dispatch_channel;
    wire       choose_fire;
    wire       abort_fire;
    wire       accepted_fire;
    wire       start_fire;
    wire       dispatch_in_reset;
    wire       reopen_fire;
    wire       job_enter;
    wire       job_withdraw;
    wire       before_command;
    wire       recheck;
    wire       switch_fire;
    wire       take_fire;
    wire [7:0] take_mask;
    wire [2:0] take_die;
    wire       open_uncommitted;
    wire       recheck_command;
    wire       settle_end;

    assign dispatch_channel = dispatch_die[0];
    assign dispatch_in_reset = channel_in_reset[dispatch_channel];
    assign before_command = ~dispatch_committed & ((state == STATE_OPEN) | (state == STATE_SETTLE) | (state == STATE_RECHOOSE));
    assign recheck = (state == STATE_SETTLE) | (state == STATE_RECHOOSE);
    assign choose_fire = (state == STATE_CHOOSE) & (choice != 8'd0);
    assign abort_fire = before_command & dispatch_in_reset;
    assign open_uncommitted = (state == STATE_OPEN) & ~dispatch_committed & ~dispatch_in_reset & open_done[dispatch_channel];
    assign settle_end = (state == STATE_SETTLE) & (settle_count == (channel_settled[dispatch_channel] ? RECHECK_CYCLES : SETTLE_CYCLES));

    // Raise the command only while the die's ready line is high at this edge
    assign recheck_command = (state == STATE_RECHOOSE) & ~dispatch_in_reset & ((choice & seq_rb) != 8'd0);
    assign switch_fire = (state == STATE_SWITCH) & (command_mask != dispatch_die_mask);
    assign take_fire = choose_fire | switch_fire;
    assign take_mask = choose_fire ? choice : command_mask;
    assign take_die = choose_fire ? encoded_choice : seq_cmd_die;
    assign accepted_fire = (state == STATE_ACCEPTED);
    assign start_fire = (state == STATE_START) & job_valid[dispatch_channel] & job_ready[dispatch_channel];

    // A clk_nand reset after the open clears the channel's open die page, and the
    // command cannot be taken back, so the channel is opened again before the job.
    assign reopen_fire = (state == STATE_REOPEN) & ~dispatch_in_reset & job_ready[dispatch_channel] & ~channel_active[dispatch_channel];
    assign job_enter = (accepted_fire & ~dispatch_reset_seen & ~dispatch_in_reset)
                     | ((state == STATE_OPEN) & dispatch_committed & ~dispatch_in_reset & open_done[dispatch_channel]);
    assign job_withdraw = (state == STATE_START) & dispatch_in_reset;

    // Record the job owner per channel
    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_channel
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    channel_active[channel] <= 1'b0;
                    channel_parity[channel] <= 1'b0;
                    channel_slot[channel] <= 1'b0;
                    channel_context[channel] <= 1'b0;
                    channel_die[channel*3 +: 3] <= 3'd0;
                end else if (start_fire & (dispatch_channel == channel)) begin
                    channel_active[channel] <= 1'b1;
                    channel_parity[channel] <= dispatch_parity;
                    channel_slot[channel] <= dispatch_slot;
                    channel_context[channel] <= dispatch_context;
                    channel_die[channel*3 +: 3] <= dispatch_die;
                end else if (job_done[channel]) begin
                    channel_active[channel] <= 1'b0;
                end
            end

            // Note whether the open die page belongs to the last job
            // An open means the channel took the previous die page in full. A page
            // opened for a job that has not started is sent again after a channel
            // reset, so a cut of it fails no die.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    channel_started[channel] <= 1'b0;
                end else if (start_fire & (dispatch_channel == channel)) begin
                    channel_started[channel] <= 1'b1;
                end else if (open_done[channel]) begin
                    channel_started[channel] <= 1'b0;
                end
            end
        end
    endgenerate

    // Slots
    reg  [3:0]  slot_state;
    reg  [1:0]  slot_context;
    reg  [5:0]  slot_page;
    reg  [21:0] slot_count;
    reg         older_slot;
    wire [1:0]  slot_full;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
            wire claim = page_claim & (claim_slot == slot);
            wire done = page_done & (page_slot == slot);
            wire dispatch = choose_fire & ~dispatch_parity & (dispatch_slot == slot);
            wire abort = abort_fire & ~dispatch_parity & (dispatch_slot == slot);
            wire release0 = job_done[0] & ~channel_parity[0] & (channel_slot[0] == slot);
            wire release1 = job_done[1] & ~channel_parity[1] & (channel_slot[1] == slot);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_state[slot*2 +: 2] <= SLOT_FREE;
                end else if (claim) begin
                    slot_state[slot*2 +: 2] <= SLOT_FILLING;
                end else if (done | abort) begin
                    slot_state[slot*2 +: 2] <= SLOT_FULL;
                end else if (dispatch) begin
                    slot_state[slot*2 +: 2] <= SLOT_DRAINING;
                end else if (release0 | release1) begin
                    slot_state[slot*2 +: 2] <= SLOT_FREE;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    slot_context[slot] <= 1'b0;
                    slot_page[slot*3 +: 3] <= 3'd0;
                    slot_count[slot*11 +: 11] <= 11'd0;
                end else if (done) begin
                    slot_context[slot] <= fill_context;
                    slot_page[slot*3 +: 3] <= context_pages[fill_context*3 +: 3];
                    slot_count[slot*11 +: 11] <= page_count;
                end
            end

            assign slot_free[slot] = (slot_state[slot*2 +: 2] == SLOT_FREE);
            assign slot_full[slot] = (slot_state[slot*2 +: 2] == SLOT_FULL);
        end
    endgenerate

    // Remember which full slot is older
    // A page that goes back after an aborted open was the older one.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            older_slot <= 1'b0;
        end else if (abort_fire & ~dispatch_parity) begin
            older_slot <= dispatch_slot;
        end else if (page_done & ~slot_full[~page_slot]) begin
            older_slot <= page_slot;
        end
    end

    // Dies with a program command outstanding
    reg  [7:0] die_outstanding;
    reg  [7:0] die_context;
    wire [7:0] status_mask;
    wire       status_context;

    assign status_mask = (status_valid & die_outstanding[status_die]) ? (8'd1 << status_die) : 8'd0;
    assign status_context = die_context[status_die];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            die_outstanding <= 8'd0;
            die_context <= 8'd0;
        end else begin
            if (accepted_fire) begin
                die_outstanding <= (die_outstanding & ~status_mask) | dispatch_die_mask;
                die_context <= (die_context & ~dispatch_die_mask) | (dispatch_context ? dispatch_die_mask : 8'd0);
            end else begin
                die_outstanding <= die_outstanding & ~status_mask;
            end
        end
    end

    // Record contexts
    wire [1:0]   context_closed;
    wire [1:0]   context_parity_sent;
    wire [1:0]   context_complete;
    wire [1:0]   context_first_command;
    wire [15:0]  context_used;
    wire [47:0]  context_row;
    wire [21:0]  context_first_count;
    wire [511:0] context_record;

    genvar context_index;
    genvar page;
    generate
        for (context_index = 0; context_index < 2; context_index = context_index + 1) begin : g_context
            reg        active;
            reg        closed;
            reg        parity_sent;
            reg        first_command;
            reg [1:0]  reason;
            reg [2:0]  pages;
            reg [23:0] row;
            reg [15:0] number;
            reg [10:0] first_count;
            reg [20:0] page_die;
            reg [2:0]  parity_die;
            reg [111:0] tags;
            reg [7:0]  used;
            reg [7:0]  program_fail;
            reg [7:0]  drain_fail;
            reg [7:0]  drain_wait;
            reg [7:0]  status_wait;

            wire begin_here = stripe_begin & (alloc_pointer == context_index);
            wire fill_here = (fill_context == context_index);
            wire page_here = page_done & fill_here;
            wire close_here = (page_here & page_closing) | (close_only & fill_here);
            wire dispatch_here = (dispatch_context == context_index);
            wire choose_here = choose_fire & dispatch_here;
            wire take_here = take_fire & dispatch_here;
            wire abort_here = abort_fire & dispatch_here;
            wire drop_here = (abort_fire | switch_fire) & dispatch_here;
            wire accepted_here = accepted_fire & dispatch_here;
            wire push_here = push_done & (push_pointer == context_index);

            wire [7:0] choose_mask = take_here ? take_mask : 8'd0;
            wire [7:0] abort_mask = drop_here ? dispatch_die_mask : 8'd0;
            wire [7:0] accept_mask = accepted_here ? dispatch_die_mask : 8'd0;
            wire [7:0] status_here = (status_context == context_index) ? status_mask : 8'd0;
            wire [7:0] done0_mask = (job_done[0] & (channel_context[0] == context_index)) ? (8'd1 << channel_die[2:0]) : 8'd0;
            wire [7:0] done1_mask = (job_done[1] & (channel_context[1] == context_index)) ? (8'd1 << channel_die[5:3]) : 8'd0;
            wire [7:0] fail0_mask = job_failed[0] ? done0_mask : 8'd0;
            wire [7:0] fail1_mask = job_failed[1] ? done1_mask : 8'd0;
            wire [7:0] cut0_mask = (page_cut[0] & channel_started[0] & (channel_context[0] == context_index)) ? (8'd1 << channel_die[2:0]) : 8'd0;
            wire [7:0] cut1_mask = (page_cut[1] & channel_started[1] & (channel_context[1] == context_index)) ? (8'd1 << channel_die[5:3]) : 8'd0;

            // Track the stripe
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= 1'b0;
                    closed <= 1'b0;
                    parity_sent <= 1'b0;
                    first_command <= 1'b0;
                    reason <= 2'd0;
                    pages <= 3'd0;
                    row <= 24'd0;
                    number <= 16'd0;
                    first_count <= 11'd0;
                end else if (begin_here) begin
                    active <= 1'b1;
                    closed <= 1'b0;
                    parity_sent <= 1'b0;
                    first_command <= 1'b0;
                    reason <= 2'd0;
                    pages <= 3'd0;
                    row <= next_row;
                    number <= stripe_number;
                    first_count <= 11'd0;
                end else begin
                    if (push_here) begin
                        active <= 1'b0;
                    end
                    if (close_here) begin
                        closed <= 1'b1;
                        reason <= close_reason;
                    end
                    if (page_here) begin
                        pages <= pages + 3'd1;
                    end
                    if (page_here & page_first) begin
                        first_count <= page_count;
                    end
                    if (choose_here & dispatch_parity) begin
                        parity_sent <= 1'b1;
                    end
                    if (abort_here & dispatch_parity) begin
                        parity_sent <= 1'b0;
                    end
                    if (accepted_here) begin
                        first_command <= 1'b1;
                    end
                end
            end

            // Record dies and tags
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    parity_die <= 3'd0;
                end else if (begin_here) begin
                    parity_die <= 3'd0;
                end else if (take_here & dispatch_parity) begin
                    parity_die <= take_die;
                end
            end

            for (page = 0; page < 7; page = page + 1) begin : g_page
                wire tag_load = page_here & (pages == page);
                wire die_load = take_here & ~dispatch_parity & (slot_page[dispatch_slot*3 +: 3] == page);

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        tags[page*16 +: 16] <= 16'd0;
                    end else if (begin_here) begin
                        tags[page*16 +: 16] <= 16'd0;
                    end else if (tag_load) begin
                        tags[page*16 +: 16] <= page_tag;
                    end
                end

                always @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        page_die[page*3 +: 3] <= 3'd0;
                    end else if (begin_here) begin
                        page_die[page*3 +: 3] <= 3'd0;
                    end else if (die_load) begin
                        page_die[page*3 +: 3] <= take_die;
                    end
                end
            end

            // Track dies by mask
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    used <= 8'd0;
                    drain_wait <= 8'd0;
                    status_wait <= 8'd0;
                    program_fail <= 8'd0;
                    drain_fail <= 8'd0;
                end else if (begin_here) begin
                    used <= 8'd0;
                    drain_wait <= 8'd0;
                    status_wait <= 8'd0;
                    program_fail <= 8'd0;
                    drain_fail <= 8'd0;
                end else begin
                    used <= (used | choose_mask) & ~abort_mask;
                    drain_wait <= (drain_wait | choose_mask) & ~abort_mask & ~done0_mask & ~done1_mask;
                    status_wait <= (status_wait | accept_mask) & ~status_here;
                    program_fail <= (program_fail & ~status_here) | (status_fail ? status_here : 8'd0);
                    drain_fail <= drain_fail | fail0_mask | fail1_mask | cut0_mask | cut1_mask;
                end
            end

            assign context_active[context_index] = active;
            assign context_closed[context_index] = closed;
            assign context_parity_sent[context_index] = parity_sent;
            assign context_first_command[context_index] = first_command;
            assign context_complete[context_index] = active & closed & parity_sent & (drain_wait == 8'd0) & (status_wait == 8'd0);
            assign context_pages[context_index*3 +: 3] = pages;
            assign context_used[context_index*8 +: 8] = used;
            assign context_row[context_index*24 +: 24] = row;
            assign context_first_count[context_index*11 +: 11] = first_count;

            // Pack the stripe-close record
            assign context_record[context_index*256 +: 32] = {1'b1, 1'b0, reason, 1'b0, pages, row};
            assign context_record[context_index*256 + 32 +: 32] = {8'd0, parity_die, page_die};
            assign context_record[context_index*256 + 64 +: 32] = {8'd0, used, drain_fail, program_fail};
            assign context_record[context_index*256 + 96 +: 32] = tags[31:0];
            assign context_record[context_index*256 + 128 +: 32] = tags[63:32];
            assign context_record[context_index*256 + 160 +: 32] = tags[95:64];
            assign context_record[context_index*256 + 192 +: 32] = {16'd0, tags[111:96]};
            assign context_record[context_index*256 + 224 +: 32] = {16'd0, number};
        end
    endgenerate

    // Choose the lowest free die on an idle channel
    wire [1:0] channel_idle;
    wire [7:0] die_free;
    wire [7:0] die_anywhere;
    wire [7:0] die_on_channel;
    wire [7:0] die_unused;
    wire [7:0] die_lower;

    // Drain the channels in turn when the encoder is narrower than a word
    wire [1:0] channel_busy;
    wire [1:0] turn_free;

    assign channel_busy = ~job_ready | channel_active;
    assign turn_free = (ENC_WIDTH < 64) ? {2{~|channel_busy}} : 2'b11;
    assign channel_idle = ~channel_busy & ~channel_in_reset & turn_free;
    assign die_unused = ready_busy & ~die_outstanding & ~context_used[dispatch_context*8 +: 8];
    assign die_anywhere = die_unused & {4{channel_idle}};

    // Check the die again on the open channel, the reserved die counting as free
    assign die_on_channel = ready_busy & ~die_outstanding & ~(context_used[dispatch_context*8 +: 8] & ~dispatch_die_mask) & (dispatch_channel ? 8'hAA : 8'h55);
    assign die_free = recheck ? die_on_channel : die_anywhere;
    assign die_lower[0] = 1'b0;
    assign die_lower[7:1] = die_lower[6:0] | die_free[6:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice <= 8'd0;
        end else begin
            choice <= die_free & ~die_lower;
        end
    end

    always @(*) begin
        encoded_choice[0] = choice[1] | choice[3] | choice[5] | choice[7];
        encoded_choice[1] = choice[2] | choice[3] | choice[6] | choice[7];
        encoded_choice[2] = choice[4] | choice[5] | choice[6] | choice[7];
    end

    // Pick the next page or parity page in stripe order
    wire       data_ready;
    wire       head_slot;
    wire [1:0] parity_wanted;
    wire       parity_context;
    wire       parity_ready;

    assign data_ready = slot_full[0] | slot_full[1];
    assign head_slot = (slot_full[0] & slot_full[1]) ? older_slot : slot_full[1];
    assign parity_wanted = context_active & context_closed & ~context_parity_sent;
    assign parity_context = parity_wanted[push_pointer] ? push_pointer : ~push_pointer;
    assign parity_ready = (parity_wanted != 2'b00) & (parity_active == 2'b00);

    // Step the dispatch
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            dispatch_parity <= 1'b0;
            dispatch_slot <= 1'b0;
            dispatch_context <= 1'b0;
            dispatch_die <= 3'd0;
            dispatch_die_mask <= 8'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (data_ready) begin
                        dispatch_parity <= 1'b0;
                        dispatch_slot <= head_slot;
                        dispatch_context <= slot_context[head_slot];
                        state <= STATE_SELECT;
                    end else if (parity_ready) begin
                        dispatch_parity <= 1'b1;
                        dispatch_context <= parity_context;
                        state <= STATE_SELECT;
                    end
                end
                STATE_SELECT: begin
                    state <= STATE_CHOOSE;
                end
                STATE_CHOOSE: begin
                    if (choose_fire) begin
                        dispatch_die <= encoded_choice;
                        dispatch_die_mask <= choice;
                        state <= STATE_OPEN;
                    end
                end
                STATE_OPEN: begin
                    if (abort_fire) begin
                        state <= STATE_IDLE;
                    end else if (dispatch_in_reset) begin
                        state <= STATE_REOPEN;
                    end else if (open_uncommitted) begin
                        state <= STATE_SETTLE;
                    end else if (open_done[dispatch_channel]) begin
                        state <= STATE_START;
                    end
                end
                STATE_SETTLE: begin
                    if (abort_fire) begin
                        state <= STATE_IDLE;
                    end else if (settle_end) begin
                        state <= STATE_RECHOOSE;
                    end
                end
                STATE_RECHOOSE: begin
                    if (abort_fire) begin
                        state <= STATE_IDLE;
                    end else if (recheck_command) begin
                        state <= STATE_SWITCH;
                    end
                end
                STATE_SWITCH: begin
                    dispatch_die <= seq_cmd_die;
                    dispatch_die_mask <= command_mask;
                    state <= seq_cmd_ready ? STATE_ACCEPTED : STATE_COMMAND;
                end
                STATE_COMMAND: begin
                    if (seq_cmd_ready) begin
                        state <= STATE_ACCEPTED;
                    end
                end
                STATE_ACCEPTED: begin
                    state <= job_enter ? STATE_START : STATE_REOPEN;
                end
                STATE_START: begin
                    if (start_fire) begin
                        state <= STATE_IDLE;
                    end else if (job_withdraw) begin
                        state <= STATE_REOPEN;
                    end
                end
                STATE_REOPEN: begin
                    if (reopen_fire) begin
                        state <= STATE_OPEN;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Note a channel reset between the open and the job start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_reset_seen <= 1'b0;
        end else if (choose_fire) begin
            dispatch_reset_seen <= 1'b0;
        end else if (~before_command) begin
            dispatch_reset_seen <= dispatch_reset_seen | dispatch_in_reset;
        end
    end

    // Wait on the open channel before the die is chosen again
    // The die is picked again among the dies of the open channel, because its ready
    // line can fall while the open waits for the previous die page. After a core
    // reset the first wait on each channel is longer: a die that took a cut page
    // reports ready while that page completes, and it must have time to show busy.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 6'd0;
            channel_settled <= 2'b00;
        end else begin
            if (state == STATE_SETTLE) begin
                settle_count <= settle_count + 6'd1;
            end else begin
                settle_count <= 6'd0;
            end
            if (settle_end) begin
                channel_settled[dispatch_channel] <= 1'b1;
            end
        end
    end

    // Mark the command accepted
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_committed <= 1'b0;
        end else if (choose_fire) begin
            dispatch_committed <= 1'b0;
        end else if (accepted_fire) begin
            dispatch_committed <= 1'b1;
        end
    end

    // Open the channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_req <= 2'b00;
        end else begin
            open_req[0] <= (choose_fire & ~encoded_choice[0]) | (reopen_fire & ~dispatch_channel);
            open_req[1] <= (choose_fire & encoded_choice[0]) | (reopen_fire & dispatch_channel);
        end
    end

    // Issue the program command
    // Only the valid bit depends on seq_rb. The die and row follow the check while
    // the command is not yet offered, and the reservation moves to a new die in
    // STATE_SWITCH, one cycle after the command is raised.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_cmd_valid <= 1'b0;
        end else if (recheck_command) begin
            seq_cmd_valid <= 1'b1;
        end else if (seq_cmd_ready) begin
            seq_cmd_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_cmd_die <= 3'd0;
            seq_cmd_row <= 24'd0;
            command_mask <= 8'd0;
        end else if (state == STATE_RECHOOSE) begin
            seq_cmd_die <= encoded_choice;
            seq_cmd_row <= context_row[dispatch_context*24 +: 24];
            command_mask <= choice;
        end
    end

    // Start the drain job
    wire [10:0] dispatch_count;

    assign dispatch_count = dispatch_parity ? context_first_count[dispatch_context*11 +: 11] : slot_count[dispatch_slot*11 +: 11];

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_job
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    job_valid[channel] <= 1'b0;
                    job_source[channel*2 +: 2] <= 2'd0;
                    job_count[channel*11 +: 11] <= 11'd0;
                end else if (job_enter & (dispatch_channel == channel)) begin
                    job_valid[channel] <= 1'b1;
                    job_source[channel*2 +: 2] <= {dispatch_parity, dispatch_slot & ~dispatch_parity};
                    job_count[channel*11 +: 11] <= dispatch_count;
                end else if (job_ready[channel] | (job_withdraw & (dispatch_channel == channel))) begin
                    job_valid[channel] <= 1'b0;
                end
            end
        end
    endgenerate

    // Send the row of each stripe's first command
    reg        last_row_toggle;
    reg        last_row_pending;
    reg [23:0] last_row_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_row_value <= 24'd0;
        end else if (accepted_fire & ~context_first_command[dispatch_context]) begin
            last_row_value <= context_row[dispatch_context*24 +: 24];
        end
    end

    wire last_row_send;

    assign last_row_send = link_up & last_row_pending & ~(last_row_toggle ^ last_row_ack);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            last_row_toggle <= 1'b0;
            last_row_pending <= 1'b0;
            last_row_data <= 24'd0;
        end else begin
            if (accepted_fire & ~context_first_command[dispatch_context]) begin
                last_row_pending <= 1'b1;
            end else if (last_row_send) begin
                last_row_pending <= 1'b0;
            end
            if (last_row_send) begin
                last_row_toggle <= ~last_row_toggle;
                last_row_data <= last_row_value;
            end
        end
    end

    assign last_row_req = last_row_toggle;

    // Push completed records in stripe order
    reg  record_toggle;
    reg  record_sending;

    assign push_done = record_sending & ~(record_toggle ^ record_ack);

    always @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            record_toggle <= 1'b0;
            record_sending <= 1'b0;
        end else if (push_done) begin
            record_sending <= 1'b0;
        end else if (link_up & ~record_sending & context_complete[push_pointer]) begin
            record_toggle <= ~record_toggle;
            record_sending <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_pointer <= 1'b0;
        end else if (push_done) begin
            push_pointer <= ~push_pointer;
        end
    end

    assign record_req = record_toggle;
    assign record_data = context_record[push_pointer*256 +: 256];

endmodule
