// Dalianite-FSA top-level testbench
`timescale 1ns/1ps

module fsa_tb;

  // sizes
  localparam int PAGE_WORDS = 1024;
  localparam int DATA_PAGES = 7;
  localparam int BEATS_PER_PLANE = 1052;
  localparam int BEATS_PER_PAGE = 2104;
  localparam int CODEWORD_BEATS = 263;
  localparam int JOB_TAIL_BEATS = 128;
  localparam int MAX_PAGES = 192;
  localparam int MAX_STRIPES = 48;
  localparam int MAX_ERRORS = 20;
  localparam logic [223:0] GENERATOR_LOW = 224'h22f1755614a4c377fc816ca00bd3e8f407385c3f4ddef681c94db411;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_START_ROW = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_LAST_ROW = 12'h010;
  localparam logic [11:0] REG_RECORD = 12'h020;
  localparam logic [11:0] REG_RECORD_POP = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h46534131;

  // record numbering of the first stripe after a core reset
  localparam int RECORD_NUMBER_BASE = 0;

  // page states
  localparam int PAGE_OPEN = 0;
  localparam int PAGE_READY = 1;
  localparam int PAGE_SENT = 2;
  localparam int PAGE_DONE = 3;
  localparam int PAGE_FAILED = 4;
  localparam int PAGE_DROPPED = 5;
  localparam int PAGE_CUT = 6;

  // record states
  localparam int RECORD_NONE = 0;
  localparam int RECORD_DUE = 1;
  localparam int RECORD_OPTIONAL = 2;
  localparam int RECORD_READ = 3;
  localparam int RECORD_DROPPED = 4;

  // die states of the flash sequencer model
  localparam int DIE_IDLE = 0;
  localparam int DIE_LOADING = 1;
  localparam int DIE_SETTLING = 2;
  localparam int DIE_PROGRAMMING = 3;
  localparam int DIE_STATUS = 4;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_in = 1'b0;
  logic clk_nand = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_nand_n = 1'b0;

  // ingest
  logic in_tvalid = 1'b0;
  wire in_tready;
  logic [63:0] in_tdata = 64'd0;
  logic [15:0] in_tuser = 16'd0;
  logic in_tlast = 1'b0;

  // channels
  wire ch0_valid;
  wire ch1_valid;
  wire [31:0] ch0_data;
  wire [31:0] ch1_data;
  wire ch0_last;
  wire ch1_last;
  wire ch0_abort;
  wire ch1_abort;
  logic [1:0] ch_ready = 2'b00;

  // die commands and status
  logic [7:0] seq_rb = 8'hFF;
  wire seq_cmd_valid;
  logic seq_cmd_ready = 1'b0;
  wire [2:0] seq_cmd_die;
  wire [23:0] seq_cmd_row;
  logic seq_sts_valid = 1'b0;
  wire seq_sts_ready;
  logic [2:0] seq_sts_die = 3'd0;
  logic seq_sts_fail = 1'b0;

  // configuration
  logic cfg_awvalid = 1'b0;
  wire cfg_awready;
  logic [11:0] cfg_awaddr = 12'd0;
  logic cfg_wvalid = 1'b0;
  wire cfg_wready;
  logic [31:0] cfg_wdata = 32'd0;
  logic [3:0] cfg_wstrb = 4'hF;
  wire cfg_bvalid;
  logic cfg_bready = 1'b0;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid = 1'b0;
  wire cfg_arready;
  logic [11:0] cfg_araddr = 12'd0;
  wire cfg_rvalid;
  logic cfg_rready = 1'b0;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_irq;

  // test ports
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;

  fsa dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .clk_in(clk_in),
    .clk_nand(clk_nand),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_in_n(rst_in_n),
    .rst_nand_n(rst_nand_n),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .in_tdata(in_tdata),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .ch0_valid(ch0_valid),
    .ch0_ready(ch_ready[0]),
    .ch0_data(ch0_data),
    .ch0_last(ch0_last),
    .ch0_abort(ch0_abort),
    .ch1_valid(ch1_valid),
    .ch1_ready(ch_ready[1]),
    .ch1_data(ch1_data),
    .ch1_last(ch1_last),
    .ch1_abort(ch1_abort),
    .seq_rb(seq_rb),
    .seq_cmd_valid(seq_cmd_valid),
    .seq_cmd_ready(seq_cmd_ready),
    .seq_cmd_die(seq_cmd_die),
    .seq_cmd_row(seq_cmd_row),
    .seq_sts_valid(seq_sts_valid),
    .seq_sts_ready(seq_sts_ready),
    .seq_sts_die(seq_sts_die),
    .seq_sts_fail(seq_sts_fail),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  real core_period = 8.695;
  real in_period = 10.0;
  real nand_period = 10.0;
  int unsigned seed = 1;
  int unsigned random_state = 32'h1234_5678;
  int errors = 0;
  bit run_done = 1'b0;
  bit power_up_done = 1'b0;

  // random numbers (xorshift, independent of the simulator)
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % unsigned'(high - low + 1));
  endfunction

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word = {random_next(), random_next()};
    if (word[63:32] == 32'd0)
      word[63:32] = 32'h0000_0001;
    if (word[31:0] == 32'd0)
      word[31:0] = 32'h0000_0001;
    return word;
  endfunction

  // report an error and stop after too many
  function automatic void error(string message);
    errors++;
    $display("ERROR %0t ns [%s] %s", $time, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  // clocks

  // Drive clk_core and clk_cfg from one process so that their rising edges
  // fall in the same time step.
  initial begin
    #(1.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.7);
    forever begin
      clk_in = 1'b1;
      #(in_period / 2.0);
      clk_in = 1'b0;
      #(in_period / 2.0);
    end
  end

  initial begin
    #(3.3);
    forever begin
      clk_nand = 1'b1;
      #(nand_period / 2.0);
      clk_nand = 1'b0;
      #(nand_period / 2.0);
    end
  end

  longint nand_cycle = 0;

  always @(posedge clk_nand)
    nand_cycle <= nand_cycle + 1;

  // BCH parity, bit-serial division by g(x)
  function automatic logic [223:0] bch_step(logic [223:0] remainder, logic [31:0] beat);
    logic feedback;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = beat[bit_index] ^ remainder[223];
      remainder = {remainder[222:0], 1'b0};
      if (feedback)
        remainder = remainder ^ GENERATOR_LOW;
    end
    return remainder;
  endfunction

  // compare the bench's encoder with the reference model's codeword
  logic [63:0] bch_vector [0:134];

  task automatic check_bch_vector();
    logic [223:0] remainder;
    logic [31:0] expected;
    remainder = '0;

    // fill with a marker first, so that a missing or short file shows
    foreach (bch_vector[i])
      bch_vector[i] = '1;
    $readmemh("tests/cases/bch_codeword.hex", bch_vector);
    if (bch_vector[0] === '1 || bch_vector[134] === '1) begin
      error("tests/cases/bch_codeword.hex missing or short");
      return;
    end
    for (int word = 0; word < 128; word++) begin
      remainder = bch_step(remainder, bch_vector[word][63:32]);
      remainder = bch_step(remainder, bch_vector[word][31:0]);
    end
    for (int beat = 0; beat < 7; beat++) begin
      expected = bch_vector[128 + beat][31:0];
      if (remainder[223 - 32 * beat -: 32] !== expected)
        error($sformatf("bench BCH parity beat %0d is %08h, reference model %08h", beat, remainder[223 - 32 * beat -: 32], expected));
    end
    $display("bench BCH encoder matches the reference model codeword");
  endtask

  // scoreboard: pages and stripes
  logic [63:0] page_word [MAX_PAGES][PAGE_WORDS];
  int page_words [MAX_PAGES];
  int page_low [MAX_PAGES];
  int page_high [MAX_PAGES];
  logic [15:0] page_tag [MAX_PAGES];
  int page_stripe [MAX_PAGES];
  bit page_is_parity [MAX_PAGES];
  int page_state [MAX_PAGES];
  int page_die [MAX_PAGES];
  bit page_fail_status [MAX_PAGES];
  int page_vector [MAX_PAGES];
  realtime page_ready_time [MAX_PAGES];
  realtime page_accept_time [MAX_PAGES];
  bit page_unsettled [MAX_PAGES];
  int page_count = 0;

  int stripe_page [MAX_STRIPES][DATA_PAGES];
  int stripe_data_pages [MAX_STRIPES];
  int stripe_parity_page [MAX_STRIPES];
  int stripe_reason [MAX_STRIPES];
  longint stripe_row [MAX_STRIPES];
  int stripe_number [MAX_STRIPES];
  bit stripe_closed [MAX_STRIPES];
  bit stripe_aborted [MAX_STRIPES];
  bit stripe_commanded [MAX_STRIPES];
  logic [7:0] stripe_fail [MAX_STRIPES];
  logic [7:0] stripe_drain_failed [MAX_STRIPES];
  logic [7:0] stripe_used [MAX_STRIPES];
  int stripe_record [MAX_STRIPES];
  int stripe_vector [MAX_STRIPES];
  int stripe_count = 0;
  int vector_queue [$];
  int fail_page_id = -1;

  int open_stripe = -1;
  int open_page = -1;
  int command_queue [$];

  // row arming as the configuration sees it
  bit row_armed = 1'b0;
  longint row_next = 0;
  longint last_row = 0;
  bit last_row_valid = 1'b0;
  int stripe_numbering = RECORD_NUMBER_BASE;
  int stripes_closed_total = 0;
  int records_read = 0;
  int last_record_stripe = -1;
  int irq_rises = 0;

  // counters for progress and checks
  int handshakes = 0;
  int commands_accepted = 0;
  int statuses_accepted = 0;

  function automatic int new_stripe();
    int stripe;
    if (stripe_count >= MAX_STRIPES) begin
      error("bench stripe table full");
      $finish;
    end
    stripe = stripe_count++;
    stripe_data_pages[stripe] = 0;
    stripe_parity_page[stripe] = -1;
    stripe_reason[stripe] = -1;
    stripe_closed[stripe] = 1'b0;
    stripe_aborted[stripe] = 1'b0;
    stripe_commanded[stripe] = 1'b0;
    stripe_fail[stripe] = 8'd0;
    stripe_drain_failed[stripe] = 8'd0;
    stripe_used[stripe] = 8'd0;
    stripe_record[stripe] = RECORD_NONE;
    stripe_vector[stripe] = (vector_queue.size() > 0) ? vector_queue.pop_front() : -1;
    stripe_number[stripe] = stripe_numbering++;
    if (row_armed) begin
      stripe_row[stripe] = row_next;
      row_next = (row_next + 1) & 24'hFFFFFF;
    end else begin
      stripe_row[stripe] = -1;
    end
    return stripe;
  endfunction

  function automatic int new_page(int stripe, bit parity);
    int page;
    if (page_count >= MAX_PAGES) begin
      error("bench page table full");
      $finish;
    end
    page = page_count++;
    page_words[page] = 0;
    page_low[page] = 0;
    page_high[page] = 0;
    page_tag[page] = 16'd0;
    page_stripe[page] = stripe;
    page_is_parity[page] = parity;
    page_state[page] = PAGE_OPEN;
    page_die[page] = -1;
    page_fail_status[page] = (page == fail_page_id);
    page_vector[page] = -1;
    page_ready_time[page] = 0;
    page_accept_time[page] = 0;
    page_unsettled[page] = 1'b0;
    return page;
  endfunction

  // hand a page to the die choice
  function automatic void queue_page(int page);
    page_ready_time[page] = $realtime;
    command_queue.push_back(page);
  endfunction

  function automatic void close_stripe(int stripe, int reason);
    int parity;
    parity = new_page(stripe, 1'b1);
    page_state[parity] = PAGE_READY;
    stripe_parity_page[stripe] = parity;
    if (stripe_vector[stripe] >= 0)
      page_vector[parity] = stripe_vector[stripe] + BEATS_PER_PAGE * stripe_data_pages[stripe];
    stripe_reason[stripe] = reason;
    stripe_closed[stripe] = 1'b1;
    queue_page(parity);
    stripes_closed_total++;
    $display("%0t ns: stripe %0d closed, %0d data pages, reason %0d", $time, stripe, stripe_data_pages[stripe], reason);
  endfunction

  function automatic void finish_page(int page);
    page_low[page] = page_words[page];
    page_high[page] = page_words[page];
    page_state[page] = PAGE_READY;
    queue_page(page);
  endfunction

  // account one ingest handshake
  function automatic void accept_word(logic [63:0] data, logic [15:0] user, logic last);
    int page;
    if (open_stripe < 0)
      open_stripe = new_stripe();
    if (open_page < 0) begin
      open_page = new_page(open_stripe, 1'b0);
      page_tag[open_page] = user;
      if (stripe_vector[open_stripe] >= 0)
        page_vector[open_page] = stripe_vector[open_stripe] + BEATS_PER_PAGE * stripe_data_pages[open_stripe];
      stripe_page[open_stripe][stripe_data_pages[open_stripe]] = open_page;
      stripe_data_pages[open_stripe]++;
    end
    page = open_page;
    page_word[page][page_words[page]] = data;
    page_words[page]++;
    if (page_words[page] == PAGE_WORDS || last) begin
      finish_page(page);
      open_page = -1;
      if (last || stripe_data_pages[open_stripe] == DATA_PAGES) begin
        close_stripe(open_stripe, last ? 1 : 0);
        open_stripe = -1;
      end
    end
  endfunction

  // expected word k of a page; when the count is still open, both choices
  function automatic void expected_word(int page, int index, output logic [63:0] with_word,
                                        output logic [63:0] without_word, output bit open_count);
    int stripe;
    int data_page;
    logic [63:0] sum;
    logic [63:0] flex_word;
    bit flex;
    open_count = 1'b0;
    flex_word = 64'd0;
    if (!page_is_parity[page]) begin
      if (index < page_low[page]) begin
        with_word = page_word[page][index];
        without_word = with_word;
      end else if (index >= page_high[page]) begin
        with_word = 64'd0;
        without_word = 64'd0;
      end else begin
        with_word = page_word[page][index];
        without_word = 64'd0;
        open_count = 1'b1;
      end
      return;
    end
    stripe = page_stripe[page];
    sum = 64'd0;
    flex = 1'b0;
    for (int i = 0; i < stripe_data_pages[stripe]; i++) begin
      data_page = stripe_page[stripe][i];
      if (index < page_low[data_page]) begin
        sum ^= page_word[data_page][index];
      end else if (index < page_high[data_page]) begin
        flex = 1'b1;
        flex_word = page_word[data_page][index];
      end
    end
    with_word = sum ^ flex_word;
    without_word = sum;
    open_count = flex;
  endfunction

  // narrow the open count of a stripe's cut page
  function automatic void settle_count(int page, int index, bit below);
    int stripe;
    int data_page;
    stripe = page_stripe[page];
    for (int i = 0; i < stripe_data_pages[stripe]; i++) begin
      data_page = stripe_page[stripe][i];
      if (page_low[data_page] != page_high[data_page]) begin
        if (below && index + 1 > page_low[data_page])
          page_low[data_page] = index + 1;
        if (!below && index < page_high[data_page])
          page_high[data_page] = index;
        if (page_low[data_page] > page_high[data_page])
          error($sformatf("page %0d: no word count fits the beats seen", data_page));
        if (page_low[data_page] == page_high[data_page])
          $display("%0t ns: page %0d of the cut stripe held %0d words", $time, data_page, page_low[data_page]);
      end
    end
  endfunction

  // record expectations
  function automatic bit stripe_finished(int stripe);
    int page;
    if (!stripe_closed[stripe] || stripe_aborted[stripe])
      return 1'b0;
    for (int i = 0; i <= stripe_data_pages[stripe]; i++) begin
      page = (i == stripe_data_pages[stripe]) ? stripe_parity_page[stripe] : stripe_page[stripe][i];
      if (page_state[page] != PAGE_DONE && page_state[page] != PAGE_FAILED)
        return 1'b0;
      if (die_page[page_die[page]] == page)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void update_records();
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      if (stripe_record[stripe] == RECORD_NONE && stripe_finished(stripe)) begin
        stripe_record[stripe] = RECORD_DUE;
        $display("%0t ns: stripe %0d complete, record due", $time, stripe);
      end
    end
  endfunction

  function automatic logic [31:0] expected_record_word(int stripe, int index);
    logic [31:0] word;
    int tag_page;
    word = 32'd0;
    case (index)
      0: word = {1'b1, 1'b0, 2'(stripe_reason[stripe]), 1'b0, 3'(stripe_data_pages[stripe]), 24'(stripe_row[stripe])};
      1: begin
        for (int i = 0; i < DATA_PAGES; i++)
          if (i < stripe_data_pages[stripe])
            word[3 * i +: 3] = 3'(page_die[stripe_page[stripe][i]]);
        word[23:21] = 3'(page_die[stripe_parity_page[stripe]]);
      end
      2: word = {8'd0, stripe_used[stripe], stripe_drain_failed[stripe], stripe_fail[stripe]};
      3, 4, 5, 6: begin
        for (int half = 0; half < 2; half++) begin
          tag_page = 2 * (index - 3) + half;
          if (tag_page < stripe_data_pages[stripe] && tag_page < DATA_PAGES)
            word[16 * half +: 16] = page_tag[stripe_page[stripe][tag_page]];
        end
      end
      7: word = {16'd0, 16'(stripe_number[stripe])};
      default: word = 32'd0;
    endcase
    return word;
  endfunction

  function automatic void check_record(logic [31:0] record [8]);
    int match;
    match = -1;
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if ((stripe_record[stripe] == RECORD_DUE || stripe_record[stripe] == RECORD_OPTIONAL)
          && stripe_row[stripe] == longint'(record[0][23:0]) && match < 0)
        match = stripe;
    if (match < 0) begin
      error($sformatf("record for row %0d matches no finished stripe (W0 %08h W1 %08h W2 %08h W7 %08h)",
                      record[0][23:0], record[0], record[1], record[2], record[7]));
      return;
    end
    for (int index = 0; index < 8; index++)
      if (record[index] !== expected_record_word(match, index))
        error($sformatf("stripe %0d record word %0d is %08h, expected %08h", match, index, record[index],
                        expected_record_word(match, index)));
    if (match < last_record_stripe)
      error($sformatf("record of stripe %0d read after the record of stripe %0d", match, last_record_stripe));
    last_record_stripe = match;
    stripe_record[match] = RECORD_READ;
    records_read++;
    $display("%0t ns: record of stripe %0d (row %0d, word 2 %08h) read and checked", $time, match, record[0][23:0],
             record[2]);
  endfunction

  // ingest driver and monitor
  logic [80:0] send_queue [$];
  int ingest_gap_percent = 0;
  bit ingest_enable = 1'b1;
  int core_low_in_cycles = 0;
  int in_released_cycles = 0;
  int lost_words = 0;

  // in_tready after rst_core_n falls
  int core_ready_edges = 3;
  int core_fall_ready_edges = 0;
  bit core_fall_on_edge = 1'b0;

  // fill-rate measurement
  bit fill_measure = 1'b0;
  int fill_handshakes = 0;
  realtime fill_time [0:2047];
  int fill_last_low = -1;
  int fill_first_full = -1;
  bit fill_saturation_broken = 1'b0;

  always @(posedge clk_in) begin
    logic handshake;
    logic [80:0] next;
    handshake = in_tvalid && in_tready;

    // Drop rst_core_n on this edge when a test asks for it. The design's
    // synchronizer then samples the flush request as it was before the edge,
    // as a fall inside its setup window would leave it.
    if (core_fall_on_edge) begin
      rst_core_n = 1'b0;
      core_fall_on_edge = 1'b0;
    end

    // check ready against the resets
    if (!rst_core_n)
      core_low_in_cycles = core_low_in_cycles + 1;
    else
      core_low_in_cycles = 0;
    if (!rst_core_n && in_tready === 1'b1)
      core_fall_ready_edges = core_low_in_cycles;
    if (power_up_done && !rst_in_n && in_tready !== 1'b0)
      error("in_tready high while rst_in_n is asserted");
    if (power_up_done && core_low_in_cycles > core_ready_edges && in_tready !== 1'b0)
      error($sformatf("in_tready high at clk_in edge %0d after rst_core_n fell, %0d allowed", core_low_in_cycles,
                      core_ready_edges));
    if (power_up_done && rst_in_n && rst_core_n && $isunknown(in_tready))
      error("in_tready unknown");
    if (!rst_in_n || !rst_core_n)
      in_released_cycles = 0;
    else
      in_released_cycles++;
    if (rst_in_n && rst_core_n && in_released_cycles <= 2 && in_tready !== 1'b0)
      error("in_tready high in the first two clk_in cycles after a reset ended");

    // account the word
    if (handshake) begin
        if (!rst_core_n) begin
        lost_words++;
      end else begin
        accept_word(in_tdata, in_tuser, in_tlast);
        handshakes++;
      end
      void'(send_queue.pop_front());
      if (fill_measure) begin
        if (fill_handshakes < 2048)
          fill_time[fill_handshakes] = $realtime;
        if (fill_handshakes >= 40 && fill_handshakes < 2048 && fill_handshakes - fill_last_low > 8)
          fill_saturation_broken = 1'b1;
        fill_handshakes++;
      end
    end
    if (fill_measure && in_tvalid && !in_tready) begin
      fill_last_low = fill_handshakes;
      if (fill_first_full < 0)
        fill_first_full = fill_handshakes;
    end

    // offer the next word, holding an offered word until it is taken
    if (handshake || !in_tvalid) begin
      if (ingest_enable && send_queue.size() > 0 && random_range(0, 99) >= ingest_gap_percent) begin
        next = send_queue[0];
        in_tvalid <= 1'b1;
        in_tlast <= next[80];
        in_tuser <= next[79:64];
        in_tdata <= next[63:0];
      end else begin
        in_tvalid <= 1'b0;
      end
    end
  end

  // queue a stripe segment of random words, flushed on its last word when asked
  int tag_next = 16'h0100;

  task automatic send_words(int count, bit flush);
    logic [63:0] data;
    for (int index = 0; index < count; index++) begin
      data = random_word();
      send_queue.push_back({flush && index == count - 1, 16'(tag_next), data});
      tag_next = (tag_next + 1) & 16'hFFFF;
    end
  endtask

  // put the head word on the port at once, for an access right after a reset
  function automatic void offer_now();
    if (send_queue.size() > 0) begin
      in_tvalid = 1'b1;
      in_tlast = send_queue[0][80];
      in_tuser = send_queue[0][79:64];
      in_tdata = send_queue[0][63:0];
    end
  endfunction

  // flash command sequencer model
  int die_state [8];
  int die_page [8];
  bit die_stale [8];
  bit die_fail [8];
  realtime die_time [8];
  logic [7:0] rb_force_low = 8'h00;
  int status_queue [$];
  bit status_enable = 1'b1;
  int command_ready_percent = 100;
  bit command_hold = 1'b0;
  int program_min_ns = 2000;
  int program_max_ns = 6000;
  bit command_pending = 1'b0;
  logic [26:0] command_seen = 27'd0;
  int spurious_status_die = -1;
  bit status_in_reset_seen = 1'b0;
  bit status_drop_on_reset = 1'b1;
  bit status_withdraw = 1'b0;
  int commands_offered = 0;
  bit command_valid_before = 1'b0;
  realtime command_rise_time = 0;
  logic [7:0] rb_seen_before = 8'hFF;
  realtime rb_changed_at [8];
  realtime die_qualified_since [8];
  realtime die_free_last [8];
  realtime channel_idle_since [2];
  realtime nand_release_time = -1.0;
  realtime nand_reset_time = -1.0;
  realtime last_offer_time = 0;
  int choice_slack_cycles = 2;
  realtime job_start_ns = 100.0;
  realtime core_reset_time = -1.0e9;
  int core_released_cycles = 0;

  initial begin
    for (int channel = 0; channel < 2; channel++) begin
      channel_idle_since[channel] = 0;
      channel_remainder[channel] = '0;
      plane_start[channel] = 0;
    end
    for (int die = 0; die < 8; die++) begin
      die_qualified_since[die] = 0;
      die_free_last[die] = 0;
      rb_changed_at[die] = 0;
      die_state[die] = DIE_IDLE;
      die_page[die] = -1;
      die_stale[die] = 1'b0;
      die_fail[die] = 1'b0;
      die_time[die] = 0;
    end
  end

  // end of a die page load, from the channel checker
  function automatic void die_loaded(int die, bit fail);
    if (die < 0)
      return;
    if (die_state[die] != DIE_LOADING) begin
      error($sformatf("die %0d finished a page load while not loading", die));
      return;
    end
    die_fail[die] = fail;
    die_state[die] = DIE_SETTLING;
    die_time[die] = $realtime + 100.0;
  endfunction

  // The channel controller drops a page that ends with chN_abort, so the die
  // returns to idle without programming and reports no status.
  function automatic void die_aborted(int die);
    if (die < 0)
      return;
    if (die_state[die] != DIE_LOADING) begin
      error($sformatf("die %0d finished a page load while not loading", die));
      return;
    end
    die_state[die] = DIE_IDLE;
    die_page[die] = -1;
    die_stale[die] = 1'b0;
  endfunction

  function automatic void check_offer(int die, logic [23:0] row);
    int page;
    int stripe;
    int channel;
    realtime slack;
    realtime window;
    bit passed_over;
    commands_offered++;
    command_rise_time = $realtime;
    if (command_queue.size() == 0) begin
      error($sformatf("command to die %0d offered with no page ready", die));
      return;
    end
    page = command_queue[0];
    stripe = page_stripe[page];
    channel = die % 2;
    if (rb_seen_before[die] !== 1'b1)
      error($sformatf("command to die %0d offered while seq_rb[%0d] was low (low since %0.1f ns)", die, die,
                      rb_changed_at[die]));
    if (die_state[die] != DIE_IDLE && !die_stale[die])
      error($sformatf("command to die %0d offered before the status of its previous command was accepted", die));
    if (channel_page[channel] != -1 || channel_queue[channel].size() > 0)
      error($sformatf("command to die %0d offered while channel %0d still has a die page in progress", die, channel));

    // The encoder serves one channel at a time, and a completion after a core
    // reset holds no drain job.
    if (channel_page[1 - channel] >= 0 && page_state[channel_page[1 - channel]] != PAGE_CUT &&
        BEATS_PER_PAGE - channel_beat[1 - channel] > JOB_TAIL_BEATS)
      error($sformatf("command to die %0d offered while channel %0d has %0d beats of its die page to go", die,
                      1 - channel, BEATS_PER_PAGE - channel_beat[1 - channel]));
    if (!rst_nand_n && $realtime - nand_reset_time > 100.0)
      error($sformatf("command to die %0d offered while rst_nand_n is asserted", die));

    // The die is chosen in two steps. Once the channel is open, a lower die
    // of that channel that has qualified for a few cycles must be taken.
    slack = (real'(choice_slack_cycles) + 0.5) * core_period;
    for (int lower = channel; lower < die; lower += 2)
      if (!stripe_used[stripe][lower] && $realtime - die_qualified_since[lower] > slack)
        error($sformatf("command to die %0d offered while die %0d of the opened channel qualified since %0.1f ns",
                        die, lower, die_qualified_since[lower]));

    // The channel was opened for the lowest die that qualified when the page
    // became ready, which falls after the previous offer. A lower die of the
    // other channel is passed over only if a die of this channel below it
    // could have qualified at some time since then.
    window = (page_ready_time[page] > last_offer_time) ? page_ready_time[page] : last_offer_time;
    for (int lower = 1 - channel; lower < die; lower += 2) begin
      if (stripe_used[stripe][lower] || die_qualified_since[lower] > window - slack ||
          channel_idle_since[0] > window - slack || channel_idle_since[1] > window - slack)
        continue;
      passed_over = 1'b0;
      for (int other = channel; other < lower; other += 2)
        if (!stripe_used[stripe][other] && die_free_last[other] >= window - slack)
          passed_over = 1'b1;
      if (!passed_over)
        error($sformatf("command to die %0d offered while die %0d qualified from before the page was ready (%0.1f ns)",
                        die, lower, window));
    end
    last_offer_time = $realtime;
  endfunction

  function automatic void check_command(int die, logic [23:0] row);
    int page;
    int stripe;
    commands_accepted++;
    if (command_queue.size() == 0) begin
      error($sformatf("program command to die %0d row %0d with no page ready", die, row));
      return;
    end
    page = command_queue.pop_front();
    stripe = page_stripe[page];
    if (die_state[die] == DIE_LOADING || die_state[die] == DIE_SETTLING)
      error($sformatf("program command to die %0d while it still loads page %0d", die, die_page[die]));
    else if (die_state[die] == DIE_STATUS && !die_stale[die])
      error($sformatf("program command to die %0d before its program status was accepted", die));
    if (stripe_used[stripe][die])
      error($sformatf("die %0d used twice in stripe %0d", die, stripe));
    if (stripe_row[stripe] < 0)
      error($sformatf("stripe %0d commanded before START_ROW was written", stripe));
    else if (longint'(row) != stripe_row[stripe])
      error($sformatf("die %0d commanded at row %0d, stripe %0d has row %0d", die, row, stripe, stripe_row[stripe]));
    if (!stripe_commanded[stripe]) begin
      stripe_commanded[stripe] = 1'b1;
      last_row = longint'(row);
      last_row_valid = 1'b1;
    end
    stripe_used[stripe][die] = 1'b1;
    page_die[page] = die;
    page_state[page] = PAGE_SENT;
    die_state[die] = DIE_LOADING;
    die_page[die] = page;
    die_stale[die] = 1'b0;
    $display("%0t ns: %s page %0d of stripe %0d to die %0d, row %0d", $time,
             page_is_parity[page] ? "parity" : "data", page, stripe, die, row);

    // A command accepted during or after a channel reset had no drain job
    // when the reset came, so the channel is opened again for the whole page.
    page_accept_time[page] = $realtime;
    channel_queue_push(die % 2, page);
  endfunction

  function automatic void accept_status(int die, bit fail);
    int page;
    statuses_accepted++;
    if (die_state[die] != DIE_STATUS || die == spurious_status_die) begin
      spurious_status_die = -1;
      return;
    end
    page = die_page[die];
    die_state[die] = DIE_IDLE;
    die_page[die] = -1;
    if (!die_stale[die] && page >= 0 && !stripe_aborted[page_stripe[page]]) begin
      if (fail)
        stripe_fail[page_stripe[page]][die] = 1'b1;
    end
    die_stale[die] = 1'b0;
    update_records();
  endfunction

  always @(posedge clk_core) begin
    logic accepted;
    int die;

    // check the North outputs against the core reset
    if (power_up_done && !rst_core_n && (seq_cmd_valid !== 1'b0 || seq_sts_ready !== 1'b0))
      error("seq_cmd_valid or seq_sts_ready high while rst_core_n is asserted");
    if (power_up_done && rst_core_n && $isunknown({seq_cmd_valid, seq_sts_ready}))
      error("seq_cmd_valid or seq_sts_ready unknown");

    // command offers: the die must qualify and be the lowest that does
    if (seq_cmd_valid === 1'b1 && rst_core_n && !command_valid_before)
      check_offer(int'(seq_cmd_die), seq_cmd_row);

    // commands: hold rule, then acceptance
    if (seq_cmd_valid === 1'b1 && rst_core_n) begin
      if (command_pending && command_seen != {seq_cmd_die, seq_cmd_row})
        error("seq_cmd_die or seq_cmd_row changed before the command was accepted");
      if (seq_cmd_ready) begin
        check_command(int'(seq_cmd_die), seq_cmd_row);
        command_pending <= 1'b0;
      end else begin
        command_pending <= 1'b1;
        command_seen <= {seq_cmd_die, seq_cmd_row};
      end
    end else begin
      if (command_pending && rst_core_n)
        error("seq_cmd_valid dropped before the command was accepted");
      command_pending <= 1'b0;
    end
    if (command_hold)
      seq_cmd_ready <= 1'b0;
    else
      seq_cmd_ready <= random_range(0, 99) < command_ready_percent;
    command_valid_before = (seq_cmd_valid === 1'b1) && rst_core_n;

    // status ready follows the core reset
    if (!rst_core_n)
      core_released_cycles = 0;
    else
      core_released_cycles++;
    if (rst_core_n && core_released_cycles <= 2 && power_up_done && (seq_cmd_valid !== 1'b0 || seq_sts_ready !== 1'b0))
      error("seq_cmd_valid or seq_sts_ready high in the first two cycles after rst_core_n rose");
    if (rst_core_n && core_released_cycles > 6 && seq_sts_ready !== 1'b1)
      error("seq_sts_ready low with clk_core out of reset");

    // how long each die and channel has qualified for a command
    for (int d = 0; d < 8; d++) begin
      if (!(seq_rb[d] === 1'b1 && die_state[d] == DIE_IDLE))
        die_qualified_since[d] = $realtime;
      if (seq_rb[d] === 1'b1 && (die_state[d] == DIE_IDLE || die_stale[d]))
        die_free_last[d] = $realtime;
    end

    // a channel counts as in reset until its FIFO flush has surely ended
    for (int c = 0; c < 2; c++)
      if (!(channel_page[c] == -1 && channel_queue[c].size() == 0 && rst_nand_n && $realtime - nand_release_time > 500.0))
        channel_idle_since[c] = $realtime;
    for (int d = 0; d < 8; d++)
      if (seq_rb[d] !== rb_seen_before[d])
        rb_changed_at[d] = $realtime;
    rb_seen_before = seq_rb;

    // status handshake
    if (seq_sts_valid && !rst_core_n && !status_in_reset_seen) begin
      status_in_reset_seen = 1'b1;
      $display("%0t ns: status of die %0d offered during the core reset", $time, seq_sts_die);
    end
    accepted = seq_sts_valid && seq_sts_ready;
    if (accepted)
      accept_status(int'(seq_sts_die), seq_sts_fail);
    if (status_withdraw) begin
      status_withdraw = 1'b0;
      if (seq_sts_valid && !accepted)
        seq_sts_valid <= 1'b0;
      accepted = 1'b1;
    end
    if (accepted || !seq_sts_valid) begin
      if (status_enable && spurious_status_die >= 0 && !accepted) begin
        seq_sts_valid <= 1'b1;
        seq_sts_die <= 3'(spurious_status_die);
        seq_sts_fail <= 1'b1;
      end else if (status_enable && status_queue.size() > 0) begin
        die = status_queue.pop_front();
        seq_sts_valid <= 1'b1;
        seq_sts_die <= 3'(die);
        seq_sts_fail <= die_fail[die];
      end else begin
        seq_sts_valid <= 1'b0;
      end
    end

    // program timing of each die
    for (int d = 0; d < 8; d++) begin
      if (die_state[d] == DIE_SETTLING && $realtime >= die_time[d]) begin
        die_state[d] = DIE_PROGRAMMING;
        die_time[d] = $realtime + real'(random_range(program_min_ns, program_max_ns));
      end else if (die_state[d] == DIE_PROGRAMMING && $realtime >= die_time[d]) begin
        if (die_stale[d] && status_drop_on_reset) begin
          die_state[d] = DIE_IDLE;
          die_page[d] = -1;
          die_stale[d] = 1'b0;
        end else begin
          die_state[d] = DIE_STATUS;
          status_queue.push_back(d);
        end
      end
    end

    // ready/busy, held low after a core reset while a die finishes an old operation
    for (int d = 0; d < 8; d++)
      seq_rb[d] <= (die_state[d] != DIE_PROGRAMMING) && !rb_force_low[d] &&
                   !(die_stale[d] && die_state[d] != DIE_IDLE && status_drop_on_reset);
  end

  // channel monitors and checkers
  int channel_queue [2][$];
  int channel_page [2] = '{-1, -1};
  int channel_beat [2] = '{0, 0};
  bit channel_zero [2] = '{1'b0, 1'b0};
  bit channel_orphan [2] = '{1'b0, 1'b0};
  bit channel_orphan_ok [2] = '{1'b0, 1'b0};
  logic [223:0] channel_remainder [2];
  longint plane_start [2];
  int drain_cycles_max = 0;
  int ready_percent [2] = '{100, 100};
  int ready_stop_beat [2] = '{-1, -1};
  bit ready_hold [2] = '{1'b0, 1'b0};
  int beats_total [2] = '{0, 0};
  int nand_released_cycles = 0;
  bit offer_held [2] = '{1'b0, 1'b0};
  logic [33:0] offer_payload [2];
  logic [33:0] vector_data [0:3 * 6312 - 1];

  function automatic void channel_queue_push(int channel, int page);
    channel_queue[channel].push_back(page);
  endfunction

  // does a beat open the given page
  function automatic bit first_beat_matches(int page, logic [31:0] data);
    logic [63:0] with_word;
    logic [63:0] without_word;
    bit open_count;
    expected_word(page, 0, with_word, without_word, open_count);
    return data === with_word[63:32] || (open_count && data === without_word[63:32]);
  endfunction

  function automatic void start_page(int channel, logic [31:0] data);
    channel_beat[channel] = 0;
    channel_zero[channel] = 1'b0;
    channel_orphan[channel] = 1'b0;
    if (channel_orphan_ok[channel] && data == 32'd0 &&
        (channel_queue[channel].size() == 0 || page_state[channel_queue[channel][0]] != PAGE_CUT)) begin
      channel_orphan[channel] = 1'b1;
      channel_page[channel] = -2;
      channel_orphan_ok[channel] = 1'b0;
      $display("%0t ns: NOTE channel %0d sends a zero page with no program command after the core reset", $time, channel);
      return;
    end
    channel_orphan_ok[channel] = 1'b0;
    while (channel_queue[channel].size() > 0 && page_unsettled[channel_queue[channel][0]])
      if (first_beat_matches(channel_queue[channel][0], data)) begin
        page_unsettled[channel_queue[channel][0]] = 1'b0;
        $display("%0t ns: page %0d sent again in full after the channel reset", $time, channel_queue[channel][0]);
      end else begin
        fail_page(channel_queue[channel].pop_front());
      end
    if (channel_queue[channel].size() == 0) begin
      error($sformatf("channel %0d beat %08h with no die page commanded", channel, data));
      channel_page[channel] = -3;
      return;
    end
    channel_page[channel] = channel_queue[channel].pop_front();
  endfunction

  function automatic void end_page(int channel, logic abort);
    int page;
    page = channel_page[channel];
    channel_page[channel] = -1;
    $display("%0t ns: channel %0d finished page %0d%s", $time, channel, page,
             channel_zero[channel] || channel_orphan[channel] ? " with chN_abort" : "");
    if (page < 0)
      return;
    if (page_state[page] == PAGE_SENT)
      page_state[page] = PAGE_DONE;
    else if (page_state[page] == PAGE_CUT)
      page_state[page] = PAGE_DONE;
    if (abort === 1'b1)
      die_aborted(page_die[page]);
    else if (page_fail_status[page])
      die_loaded(page_die[page], 1'b1);
    else
      die_loaded(page_die[page], 1'b0);
    update_records();
  endfunction

  function automatic void check_beat(int channel, logic [31:0] data, logic last, logic abort);
    int page;
    int beat;
    int plane_beat;
    int codeword;
    int offset;
    int index;
    logic [63:0] with_word;
    logic [63:0] without_word;
    bit open_count;
    logic [31:0] expected;
    logic [31:0] alternative;
    bit expected_last;
    bit cut;
    string where;

    if (channel_page[channel] == -1)
      start_page(channel, data);
    page = channel_page[channel];
    beat = channel_beat[channel];
    plane_beat = beat % BEATS_PER_PLANE;
    codeword = plane_beat / CODEWORD_BEATS;
    offset = plane_beat % CODEWORD_BEATS;
    expected_last = (plane_beat == BEATS_PER_PLANE - 1);
    cut = (page >= 0) && (page_state[page] == PAGE_CUT);
    where = $sformatf("channel %0d page %0d beat %0d", channel, page, beat + 1);
    beats_total[channel]++;

    // drain time of each plane page
    if (plane_beat == 0)
      plane_start[channel] = nand_cycle;
    if (plane_beat == BEATS_PER_PLANE - 1 && !channel_orphan[channel] && !cut)
      if (int'(nand_cycle - plane_start[channel]) + 1 > drain_cycles_max)
        drain_cycles_max = int'(nand_cycle - plane_start[channel]) + 1;

    // frame flags
    if (last !== expected_last)
      error($sformatf("%s: chN_last is %b, expected %b", where, last, expected_last));

    // reference model vectors
    if (page >= 0 && page_vector[page] >= 0) begin
      if ({abort, last, data} !== vector_data[page_vector[page] + beat])
        error($sformatf("%s: beat {abort,last,data} %09h, reference model %09h", where, {abort, last, data},
                        vector_data[page_vector[page] + beat]));
    end

    // data and parity
    if (page == -3) begin
      // an unexpected page was reported once, count its beats only
    end else if (page < 0 || channel_zero[channel]) begin
      if (data !== 32'd0)
        error($sformatf("%s: %08h after the cut, expected zero", where, data));
    end else if (offset < 256) begin
      index = (beat / BEATS_PER_PLANE) * 512 + codeword * 128 + offset / 2;
      expected_word(page, index, with_word, without_word, open_count);
      expected = offset[0] ? with_word[31:0] : with_word[63:32];
      alternative = offset[0] ? without_word[31:0] : without_word[63:32];
      if (open_count && data === expected && expected !== alternative) begin
        settle_count(page, index, 1'b1);
      end else if (open_count && data === alternative && expected !== alternative) begin
        settle_count(page, index, 1'b0);
      end else if (data !== expected) begin
        if (cut && data === 32'd0) begin
          channel_zero[channel] = 1'b1;
          $display("%0t ns: %s cut by the core reset, zero from here", $time, where);
        end else begin
          error($sformatf("%s (word %0d %s): data %08h, expected %08h", where, index,
                          offset[0] ? "low" : "high", data, expected));
        end
      end
    end else begin
      expected = channel_remainder[channel][223 - 32 * (offset - 256) -: 32];
      if (data !== expected) begin
        if (cut && data === 32'd0) begin
          channel_zero[channel] = 1'b1;
          $display("%0t ns: %s cut by the core reset, zero from here", $time, where);
        end else begin
          error($sformatf("%s: BCH parity beat %0d is %08h, expected %08h", where, offset - 256, data, expected));
        end
      end
    end

    // remainder of the codeword
    if (offset == 0)
      channel_remainder[channel] = '0;
    if (offset < 256)
      channel_remainder[channel] = bch_step(channel_remainder[channel], data);

    // abort flag
    if (beat == BEATS_PER_PAGE - 1) begin
      if (channel_zero[channel] || channel_orphan[channel]) begin
        if (abort !== 1'b1)
          error($sformatf("%s: chN_abort low on the last beat of a page cut by the core reset", where));
      end else if (!cut && abort !== 1'b0) begin
        error($sformatf("%s: chN_abort high on a page that no core reset cut", where));
      end
    end else if (abort !== 1'b0) begin
      error($sformatf("%s: chN_abort high before the last beat", where));
    end

    channel_beat[channel] = beat + 1;
    if (beat + 1 == BEATS_PER_PAGE)
      end_page(channel, abort);
  endfunction

  always @(posedge clk_nand) begin
    logic [1:0] valid;
    logic [31:0] data [2];
    logic [1:0] last;
    logic [1:0] abort;
    valid = {ch1_valid, ch0_valid};
    data[0] = ch0_data;
    data[1] = ch1_data;
    last = {ch1_last, ch0_last};
    abort = {ch1_abort, ch0_abort};
    if (!rst_nand_n)
      nand_released_cycles = 0;
    else
      nand_released_cycles++;
    for (int channel = 0; channel < 2; channel++) begin
      if (power_up_done && !rst_nand_n && valid[channel] !== 1'b0)
        error($sformatf("ch%0d_valid high while rst_nand_n is asserted", channel));
      if (rst_nand_n && nand_released_cycles <= 2 && valid[channel] !== 1'b0)
        error($sformatf("ch%0d_valid high in the first two cycles after rst_nand_n rose", channel));
      if (power_up_done && valid[channel] !== 1'b1 && (last[channel] !== 1'b0 || abort[channel] !== 1'b0))
        error($sformatf("ch%0d_last or ch%0d_abort high while ch%0d_valid is low", channel, channel, channel));

      // an offered beat is held until taken, except around a reset
      if (offer_held[channel] && rst_nand_n && rst_core_n && $realtime - core_reset_time > 300.0) begin
        if (valid[channel] !== 1'b1)
          error($sformatf("ch%0d_valid dropped before the beat was taken", channel));
        else if ({abort[channel], last[channel], data[channel]} !== offer_payload[channel])
          error($sformatf("ch%0d beat changed before it was taken", channel));
      end
      offer_held[channel] = (valid[channel] === 1'b1) && !ch_ready[channel] && rst_nand_n;
      offer_payload[channel] = {abort[channel], last[channel], data[channel]};
      if (power_up_done && rst_nand_n && $isunknown(valid[channel]))
        error($sformatf("ch%0d_valid unknown", channel));
      if (valid[channel] === 1'b1 && ch_ready[channel] && rst_nand_n)
        check_beat(channel, data[channel], last[channel], abort[channel]);

      // a page kept through a channel reset that never comes had been draining
      if (rst_nand_n && valid[channel] !== 1'b1 && channel_page[channel] == -1 && channel_queue[channel].size() > 0 &&
          page_unsettled[channel_queue[channel][0]] && $realtime - nand_release_time > 20000.0)
        fail_page(channel_queue[channel].pop_front());

      // choose the next ready
      if (ready_hold[channel])
        ch_ready[channel] <= 1'b0;
      else if (ready_stop_beat[channel] >= 0 && channel_beat[channel] == ready_stop_beat[channel])
        ch_ready[channel] <= 1'b0;
      else
        ch_ready[channel] <= random_range(0, 99) < ready_percent[channel];
    end
  end

  // AXI4-Lite master
  bit axi_busy = 1'b0;
  logic [31:0] ctrl_register = 32'd0;
  logic [31:0] start_row_register = 32'd0;

  int cfg_released_cycles = 0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n)
      cfg_released_cycles = 0;
    else
      cfg_released_cycles++;
    if (rst_cfg_n && cfg_released_cycles <= 2 && {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid} !== 5'd0)
      error("configuration port ready or valid high in the first two cycles after rst_cfg_n rose");
    if (power_up_done && !rst_cfg_n && ({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq} !== 6'd0))
      error("configuration port handshake or cfg_irq high while rst_cfg_n is asserted");
    if (power_up_done && rst_cfg_n && $isunknown({cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid, cfg_irq}))
      error("configuration port output unknown");
  end

  task automatic axi_acquire();
    while (axi_busy)
      @(posedge clk_cfg);
    axi_busy = 1'b1;
  endtask

  // Drive at the falling edge and sample at the rising edge: Verilator lets
  // the design see a value that a task assigns at the rising edge on that
  // same edge, even with a nonblocking assignment.
  task automatic axi_write(logic [11:0] address, logic [31:0] data, input bit now = 1'b0,
                           input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    bit core_running;
    axi_acquire();
    if (!now)
      @(negedge clk_cfg);
    cfg_awvalid = 1'b1;
    cfg_awaddr = address;
    cfg_wvalid = 1'b1;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    cfg_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;

    // address and data, in either order
    while (!(address_done && data_done)) begin
      @(posedge clk_cfg);
      if (cfg_awvalid && cfg_awready)
        address_done = 1'b1;
      if (cfg_wvalid && cfg_wready)
        data_done = 1'b1;
      @(negedge clk_cfg);
      if (address_done)
        cfg_awvalid = 1'b0;
      if (data_done)
        cfg_wvalid = 1'b0;
    end
    core_running = rst_core_n;

    // response
    do
      @(posedge clk_cfg);
    while (!(cfg_bvalid && cfg_bready));
    if (cfg_bresp !== 2'b00)
      error($sformatf("write of %03h answered %b", address, cfg_bresp));
    @(negedge clk_cfg);
    cfg_bready = 1'b0;

    // follow the written registers, byte by byte
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) begin
        if (address == REG_CTRL)
          ctrl_register[8 * lane +: 8] = data[8 * lane +: 8];
        if (address == REG_START_ROW)
          start_row_register[8 * lane +: 8] = data[8 * lane +: 8];
      end
    ctrl_register &= 32'h0000_0001;
    start_row_register &= 32'h00FF_FFFF;
    if (address == REG_START_ROW) begin
      if (core_running)
        arm_row(start_row_register[23:0]);
      else
        $display("%0t ns: START_ROW written during the core reset, row not armed", $time);
    end
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, input bit now = 1'b0);
    axi_acquire();
    if (!now)
      @(negedge clk_cfg);
    cfg_arvalid = 1'b1;
    cfg_araddr = address;
    cfg_rready = 1'b1;

    // address
    do
      @(posedge clk_cfg);
    while (!(cfg_arvalid && cfg_arready));
    @(negedge clk_cfg);
    cfg_arvalid = 1'b0;

    // data, which may already have come with the address
    while (!(cfg_rvalid && cfg_rready)) begin
      @(posedge clk_cfg);
      if (cfg_rvalid && cfg_rready)
        break;
      @(negedge clk_cfg);
    end
    data = cfg_rdata;
    if (cfg_rresp !== 2'b00)
      error($sformatf("read of %03h answered %b", address, cfg_rresp));
    @(negedge clk_cfg);
    cfg_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      error($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  // a START_ROW write arms the row for stripes that wait for one
  function automatic void arm_row(logic [23:0] row);
    row_next = longint'(row);
    row_armed = 1'b1;
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (stripe_row[stripe] < 0 && !stripe_aborted[stripe]) begin
        stripe_row[stripe] = row_next;
        row_next = (row_next + 1) & 24'hFFFFFF;
      end
  endfunction

  // write channel checks at the South port
  int writes_taken = 0;
  int write_responses = 0;
  int responses_owed = 0;
  bit write_checks_paused = 1'b1;
  int cfg_high_edges = 0;
  logic write_ready_before = 1'b0;
  bit response_waiting = 1'b0;

  // A write that the port takes while a clk_cfg reset reaches it gets no
  // response, so the checks pause from the fall of rst_cfg_n until the port
  // is idle at least four edges after the rise.
  always @(negedge rst_cfg_n) begin
    write_checks_paused = 1'b1;
    cfg_high_edges = 0;
  end

  always @(posedge clk_cfg) begin
    bit address_taken;
    bit data_taken;
    bit response_taken;
    address_taken = cfg_awvalid && cfg_awready === 1'b1;
    data_taken = cfg_wvalid && cfg_wready === 1'b1;
    response_taken = cfg_bvalid === 1'b1 && cfg_bready;
    cfg_high_edges = rst_cfg_n ? cfg_high_edges + 1 : 0;

    // resume once the port is idle after a clk_cfg reset
    if (write_checks_paused) begin
      if (cfg_high_edges >= 4 && {cfg_awready, cfg_wready, cfg_bvalid} === 3'b000) begin
        write_checks_paused = 1'b0;
        responses_owed = 0;
      end
    end else begin
      // take address and data together
      if (address_taken && !data_taken)
        error($sformatf("write address %03h taken without its data", cfg_awaddr));
      if (data_taken && !address_taken)
        error($sformatf("write data %08h taken without its address", cfg_wdata));
      if (cfg_awready === 1'b1 && write_ready_before === 1'b1)
        error("cfg_awready high for a second cycle");

      // hold each response until cfg_bready, and give one per write
      if (response_waiting && cfg_bvalid !== 1'b1)
        error("cfg_bvalid fell before cfg_bready");
      if (cfg_bvalid === 1'b1 && responses_owed == 0)
        error("cfg_bvalid high with no write waiting for its response");
      if (response_taken && responses_owed > 0) begin
        responses_owed--;
        write_responses++;
      end
      if (address_taken && data_taken) begin
        if (responses_owed > 0)
          error($sformatf("write to %03h taken with %0d write response outstanding", cfg_awaddr, responses_owed));
        responses_owed++;
        writes_taken++;
      end
    end
    write_ready_before = write_checks_paused ? 1'b0 : cfg_awready;
    response_waiting = !write_checks_paused && cfg_bvalid === 1'b1 && !cfg_bready;
  end

  // record collector
  bit collector_enable = 1'b1;
  bit collector_busy = 1'b0;
  logic irq_before = 1'b0;

  always @(posedge clk_cfg) begin
    if (cfg_irq === 1'b1 && irq_before !== 1'b1 && rst_cfg_n)
      irq_rises++;
    irq_before <= cfg_irq;
  end

  task automatic collect_record();
    logic [31:0] status;
    logic [31:0] record [8];
    axi_read(REG_STATUS, status);
    if (status[10:8] == 3'd0)
      error("cfg_irq high with no record queued");
    for (int index = 0; index < 8; index++)
      axi_read(REG_RECORD + 12'(4 * index), record[index]);
    if (status[10:8] != 3'd0)
      check_record(record);
    axi_write(REG_RECORD_POP, 32'd0);
  endtask

  initial begin
    forever begin
      @(posedge clk_cfg);
      if (collector_enable && rst_cfg_n && cfg_irq === 1'b1) begin
        collector_busy = 1'b1;
        collect_record();
        collector_busy = 1'b0;
      end
    end
  end

  task automatic collector_stop();
    collector_enable = 1'b0;
    while (collector_busy || axi_busy)
      @(posedge clk_cfg);
  endtask

  // resets
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_in_n = 1'b0;
    rst_nand_n = 1'b0;
    #(200.0);
    rst_cfg_n = 1'b1;
    #(9.1);
    rst_core_n = 1'b1;
    #(7.3);
    rst_in_n = 1'b1;
    #(5.9);
    rst_nand_n = 1'b1;
    repeat (20)
      @(posedge clk_cfg);
    power_up_done = 1'b1;
  endtask

  // core reset alone: the stripe state, queued pages and row arming are lost
  task automatic core_reset(realtime length);
    @(negedge clk_core);
    while (send_queue.size() > (in_tvalid ? 1 : 0))
      void'(send_queue.pop_back());
    rst_core_n = 1'b0;
    $display("%0t ns: rst_core_n asserted", $time);
    model_core_reset();
    #(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("%0t ns: rst_core_n released", $time);
  endtask

  function automatic void model_core_reset();
    int page;
    for (int stripe = 0; stripe < stripe_count; stripe++) begin
      if (stripe_record[stripe] == RECORD_DUE)
        stripe_record[stripe] = RECORD_OPTIONAL;
      else if (stripe_record[stripe] == RECORD_NONE && !stripe_aborted[stripe]) begin
        stripe_aborted[stripe] = 1'b1;
        stripe_record[stripe] = RECORD_DROPPED;
        $display("%0t ns: stripe %0d aborted by the core reset", $time, stripe);
      end
    end
    while (command_queue.size() > 0) begin
      page = command_queue.pop_front();
      page_state[page] = PAGE_DROPPED;
    end
    if (open_page >= 0)
      page_state[open_page] = PAGE_DROPPED;
    open_page = -1;
    open_stripe = -1;
    for (int channel = 0; channel < 2; channel++) begin
      if (channel_page[channel] >= 0)
        page_state[channel_page[channel]] = PAGE_CUT;
      foreach (channel_queue[channel][i])
        page_state[channel_queue[channel][i]] = PAGE_CUT;
      channel_orphan_ok[channel] = (channel_page[channel] < 0 && channel_queue[channel].size() == 0);
    end
    for (int die = 0; die < 8; die++)
      if (die_state[die] != DIE_IDLE)
        die_stale[die] = 1'b1;

    // a sequencer reset with the core returns no status for older commands
    if (status_drop_on_reset) begin
      foreach (status_queue[i]) begin
        die_state[status_queue[i]] = DIE_IDLE;
        die_page[status_queue[i]] = -1;
        die_stale[status_queue[i]] = 1'b0;
      end
      status_queue.delete();
      status_withdraw = 1'b1;
      for (int die = 0; die < 8; die++)
        if (die_state[die] == DIE_STATUS) begin
          die_state[die] = DIE_IDLE;
          die_page[die] = -1;
          die_stale[die] = 1'b0;
        end
    end
    row_armed = 1'b0;
    core_reset_time = $realtime;
    stripe_numbering = RECORD_NUMBER_BASE;
  endfunction

  // ingest reset alone: the open stripe closes as aborted with the words the fill took
  // taken_none tells that the fill has taken no word of the open page
  task automatic ingest_reset(realtime length, input bit taken_none = 1'b0);
    ingest_enable = 1'b0;
    @(negedge clk_in);
    in_tvalid = 1'b0;
    send_queue.delete();
    rst_in_n = 1'b0;
    $display("%0t ns: rst_in_n asserted with %0d words in the open page", $time,
             open_page >= 0 ? page_words[open_page] : 0);
    if (open_page >= 0 && taken_none) begin
      page_state[open_page] = PAGE_DROPPED;
      stripe_data_pages[open_stripe]--;
      open_page = -1;
    end
    if (open_page >= 0) begin
      page_low[open_page] = (page_words[open_page] > 33) ? page_words[open_page] - 32 : 1;
      page_high[open_page] = page_words[open_page];
      page_state[open_page] = PAGE_READY;
      queue_page(open_page);
      open_page = -1;
    end
    if (open_stripe >= 0) begin
      if (stripe_data_pages[open_stripe] > 0)
        close_stripe(open_stripe, 2);
      open_stripe = -1;
    end
    #(length);
    @(negedge clk_in);
    rst_in_n = 1'b1;
    $display("%0t ns: rst_in_n released", $time);
  endtask

  // channel reset alone: every die page not yet taken in full fails
  int tail_cuts = 0;

  task automatic nand_reset(realtime length);
    int page;
    int kept [$];
    bit tail_cut [2];
    @(negedge clk_nand);
    rst_nand_n = 1'b0;
    nand_reset_time = $realtime;
    $display("%0t ns: rst_nand_n asserted", $time);

    // A later command on the other channel shows that a page's drain job
    // had issued its last word. Its die fails all the same.
    for (int channel = 0; channel < 2; channel++) begin
      tail_cut[channel] = 1'b0;
      page = channel_page[channel];
      if (page >= 0) begin
        foreach (channel_queue[1 - channel][i])
          if (page_accept_time[channel_queue[1 - channel][i]] > page_accept_time[page])
            tail_cut[channel] = 1'b1;
        if (channel_page[1 - channel] >= 0 && page_accept_time[channel_page[1 - channel]] > page_accept_time[page])
          tail_cut[channel] = 1'b1;
      end
    end

    for (int channel = 0; channel < 2; channel++) begin
      if (channel_page[channel] >= 0) begin
        page = channel_page[channel];
        fail_page(page);
        if (tail_cut[channel]) begin
          tail_cuts++;
          $display("%0t ns: page %0d cut %0d beats before its end, after its drain job issued its last word", $time,
                   page, BEATS_PER_PAGE - channel_beat[channel]);
        end
      end
      channel_page[channel] = -1;

      // A page commanded just before the reset may not have started its
      // drain job yet, and is then sent again in full. The first beat on
      // the channel tells which.
      kept.delete();
      while (channel_queue[channel].size() > 0) begin
        page = channel_queue[channel].pop_front();
        if ($realtime - page_accept_time[page] < job_start_ns) begin
          page_unsettled[page] = 1'b1;
          kept.push_back(page);
          $display("%0t ns: page %0d on die %0d commanded %0.1f ns before the channel reset, drain job may not have started",
                   $time, page, page_die[page], $realtime - page_accept_time[page]);
        end else begin
          fail_page(page);
        end
      end
      foreach (kept[i])
        channel_queue[channel].push_back(kept[i]);
    end
    #(length);
    @(negedge clk_nand);
    rst_nand_n = 1'b1;
    nand_release_time = $realtime;
    $display("%0t ns: rst_nand_n released", $time);
  endtask

  function automatic void fail_page(int page);
    page_unsettled[page] = 1'b0;
    page_state[page] = PAGE_FAILED;
    stripe_drain_failed[page_stripe[page]][page_die[page]] = 1'b1;
    $display("%0t ns: page %0d on die %0d cut by the channel reset", $time, page, page_die[page]);
    die_loaded(page_die[page], 1'b1);
  endfunction

  // configuration reset alone: registers and queued records return to reset values
  task automatic cfg_reset(realtime length);
    collector_stop();
    @(negedge clk_cfg);
    rst_cfg_n = 1'b0;
    $display("%0t ns: rst_cfg_n asserted", $time);
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (stripe_record[stripe] == RECORD_DUE)
        stripe_record[stripe] = RECORD_OPTIONAL;
    row_armed = 1'b0;
    last_row_valid = 1'b0;
    ctrl_register = 32'd0;
    start_row_register = 32'd0;
    #(length);
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    $display("%0t ns: rst_cfg_n released", $time);
  endtask

  // waits
  function automatic bit traffic_done();
    if (send_queue.size() > 0 || command_queue.size() > 0)
      return 1'b0;
    for (int channel = 0; channel < 2; channel++)
      if (channel_page[channel] != -1 || channel_queue[channel].size() > 0)
        return 1'b0;
    for (int die = 0; die < 8; die++)
      if (die_state[die] != DIE_IDLE)
        return 1'b0;
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (stripe_record[stripe] == RECORD_DUE || (stripe_record[stripe] == RECORD_NONE && !stripe_aborted[stripe]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_traffic_done(realtime limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!traffic_done() && $realtime < limit)
      @(posedge clk_core);
    if (!traffic_done()) begin
      error($sformatf("traffic not finished after %0.0f us: %0d words queued, %0d pages waiting, channel pages %0d %0d, open stripe %0d",
                      limit_us, send_queue.size(), command_queue.size(), channel_page[0], channel_page[1], open_stripe));
      for (int stripe = 0; stripe < stripe_count; stripe++)
        if (stripe_record[stripe] == RECORD_DUE || (stripe_record[stripe] == RECORD_NONE && !stripe_aborted[stripe]))
          $display("  stripe %0d record state %0d closed %0d", stripe, stripe_record[stripe], stripe_closed[stripe]);
      for (int die = 0; die < 8; die++)
        if (die_state[die] != DIE_IDLE)
          $display("  die %0d state %0d page %0d", die, die_state[die], die_page[die]);
    end
  endtask

  task automatic wait_commands(int count, realtime limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (commands_accepted < count && $realtime < limit)
      @(posedge clk_core);
    if (commands_accepted < count)
      error($sformatf("only %0d of %0d program commands after %0.0f us", commands_accepted, count, limit_us));
  endtask

  task automatic wait_beat(int channel, int beat, realtime limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (!(channel_page[channel] >= 0 && channel_beat[channel] == beat) && $realtime < limit)
      @(posedge clk_nand);
    if (!(channel_page[channel] >= 0 && channel_beat[channel] == beat))
      error($sformatf("channel %0d never reached beat %0d", channel, beat));
  endtask

  task automatic wait_handshakes(int count, realtime limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (handshakes < count && $realtime < limit)
      @(posedge clk_in);
    if (handshakes < count)
      error($sformatf("only %0d of %0d ingest words taken", handshakes, count));
  endtask

  task automatic wait_us(realtime microseconds);
    #(microseconds * 1000.0);
  endtask

  // common start of every run
  task automatic start_run(logic [23:0] row);
    power_up();
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_STATUS, 32'h0000_0701, 32'd0, "STATUS after reset");
    axi_write(REG_CTRL, 32'd1);
    axi_write(REG_START_ROW, 32'(row));
    repeat (8)
      @(posedge clk_cfg);
    expect_register(REG_STATUS, 32'h0000_0001, 32'd1, "STATUS.row_armed after START_ROW");
  endtask

  // finish: all traffic out, records read, queue empty
  task automatic end_run(realtime limit_us);
    wait_traffic_done(limit_us);
    wait_us(3.0);
    collector_stop();
    expect_register(REG_STATUS, 32'h0000_0700, 32'd0, "STATUS record count at the end");
    if (cfg_irq !== 1'b0)
      error("cfg_irq high at the end with every record read");
    for (int stripe = 0; stripe < stripe_count; stripe++)
      if (stripe_record[stripe] == RECORD_DUE)
        error($sformatf("record of stripe %0d never read", stripe));
    $display("summary: %0d words (%0d lost in a core reset), %0d stripes closed, %0d commands, %0d statuses, %0d records, %0d interrupts, %0d + %0d beats",
             handshakes, lost_words, stripes_closed_total, commands_accepted, statuses_accepted, records_read, irq_rises,
             beats_total[0], beats_total[1]);
  endtask

  `include "fsa_tb_tests.svh"

  // run selection
  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("in_period_ns=%f", value))
      in_period = value;
    if ($value$plusargs("nand_period_ns=%f", value))
      nand_period = value;
    if ($value$plusargs("seed=%d", seed))
      ;
    $timeformat(-9, 1, "", 0);
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;
    $display("run %s: clk_core %0.3f ns, clk_cfg %0.3f ns, clk_in %0.3f ns, clk_nand %0.3f ns, seed %0d",
             test_name, core_period, 2.0 * core_period, in_period, nand_period, seed);
    check_bch_vector();
    run_test();
    run_done = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    realtime limit_us;
    limit_us = 1500.0;
    if ($value$plusargs("limit_us=%f", limit_us))
      ;
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0.0f us of simulated time", limit_us);
    $finish;
  end

endmodule
