// Dalianite-FSA testbench runs

  // sustained workload with ready held high
  task automatic test_workload();
    realtime steady_start;
    realtime channel_bound_ns;
    int steady_words;
    start_run(24'd1000);

    // check register decoding
    axi_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    axi_write(12'h100, 32'h1234_5678);
    expect_register(12'h100, 32'hFFFF_FFFF, 32'd0, "unmapped address 0x100");
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL");
    axi_write(REG_CTRL, 32'd0, 1'b0, 4'b0000);
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd1, "CTRL after a write with no strobe");
    axi_write(REG_START_ROW, 32'h0012_3456);
    axi_write(REG_START_ROW, 32'h0000_03E8, 1'b0, 4'b0011);
    expect_register(REG_START_ROW, 32'hFFFF_FFFF, 32'h0012_03E8, "START_ROW after a write of its low bytes");
    axi_write(REG_START_ROW, 32'd1000, 1'b0, 4'b0100);
    expect_register(REG_START_ROW, 32'hFFFF_FFFF, 32'h0000_03E8, "START_ROW");
    expect_register(REG_LAST_ROW, 32'h8000_0000, 32'd0, "LAST_ROW before any stripe");

    // run two full stripes
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);

    // Measure the payload rate once both slots hold pages. The channels drain
    // die page by die page in turn, 8 die pages for every 7 data pages.
    wait_handshakes(2 * PAGE_WORDS, 100.0);
    steady_start = $realtime;
    wait_handshakes(2 * DATA_PAGES * PAGE_WORDS, 500.0);
    steady_words = 2 * DATA_PAGES * PAGE_WORDS - 2 * PAGE_WORDS;
    channel_bound_ns = real'(steady_words) / real'(PAGE_WORDS) * 8.0 / 7.0 * BEATS_PER_PAGE * nand_period;
    $display("payload rate: %0d words in %0.1f us, channel-bound time %0.1f us", steady_words,
             ($realtime - steady_start) / 1000.0, channel_bound_ns / 1000.0);
    if ($realtime - steady_start > 1.1 * channel_bound_ns)
      error($sformatf("payload rate too low: %0d words took %0.1f us, channel-bound time %0.1f us", steady_words,
                      ($realtime - steady_start) / 1000.0, channel_bound_ns / 1000.0));
    end_run(600.0);
    expect_register(REG_LAST_ROW, 32'h80FF_FFFF, 32'h8000_0000 | 32'(last_row), "LAST_ROW");
    $display("FIGURE drain_cycles %0d", drain_cycles_max);
  endtask

  // measure the fill rate over the next 2,048 words, with both slots free
  task automatic measure_fill(int count, bit flush, output real figure);
    int first;
    int start;
    fill_handshakes = 0;
    fill_last_low = -1;
    fill_first_full = -1;
    fill_saturation_broken = 1'b0;
    fill_measure = 1'b1;
    start = handshakes;
    send_words(count, flush);
    wait_handshakes(start + 2048, 200.0);
    fill_measure = 1'b0;

    // The FIFO counts as full from the first clk_in edge that sees in_tvalid
    // high and in_tready low. The writer then outpaces the core, so it stays
    // full, which the monitor checks as one low in_tready in every eight words.
    first = (fill_first_full > 32) ? fill_first_full : 32;
    if (fill_first_full < 0)
      error("ingest FIFO never filled, fill rate not measured");
    if (fill_saturation_broken)
      error("ingest FIFO ran below full before word 2047, fill rate not measured");
    figure = 512.0 * (fill_time[2047] - fill_time[first]) / (real'(2047 - first) * core_period);
    $display("fill rate: FIFO full from word %0d, t%0d = %0.3f ns, t2047 = %0.3f ns, %0.1f core cycles per plane page",
             fill_first_full, first, fill_time[first], fill_time[2047], figure);
    if (figure > 512.5)
      error($sformatf("fill rate %0.1f core cycles per plane page, at most 512 allowed", figure));
  endtask

  // every page of a stripe went to a die of one channel
  function automatic void expect_stripe_channel(int stripe, int channel);
    int page;
    for (int i = 0; i <= stripe_data_pages[stripe]; i++) begin
      page = (i < stripe_data_pages[stripe]) ? stripe_page[stripe][i] : stripe_parity_page[stripe];
      if (page_die[page] % 2 != channel)
        error($sformatf("page %0d of stripe %0d went to die %0d, not to channel %0d", page, stripe, page_die[page], channel));
    end
  endfunction

  // fill rate with both slots free, at the start and after each slot has drained on each channel
  task automatic test_fill_rate();
    real figure;
    real again;
    start_run(24'd2000);
    measure_fill(DATA_PAGES * PAGE_WORDS, 1'b0, figure);
    wait_traffic_done(300.0);

    // Two-page stripes, first with the dies of channel 1 busy and then those
    // of channel 0, so that each slot drains on each channel.
    for (int busy = 1; busy >= 0; busy--) begin
      rb_force_low = (busy == 1) ? 8'hAA : 8'h55;
      $display("%0t ns: dies of channel %0d held busy", $time, busy);
      send_words(2 * PAGE_WORDS, 1'b1);
      wait_traffic_done(300.0);
      expect_stripe_channel(stripe_count - 1, 1 - busy);
    end
    rb_force_low = 8'h00;

    // measure again: both slots take four plane pages at the core rate
    measure_fill(3 * PAGE_WORDS, 1'b1, again);
    end_run(300.0);
    $display("FIGURE fill_cycles %0d", int'(figure + 0.5));
  endtask

  // clk_in reset alone in the middle of the fourth page, then with the open page all in the FIFO
  task automatic test_reset_in();
    start_run(24'd3000);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    wait_handshakes(3 * PAGE_WORDS + 500, 200.0);
    ingest_reset(300.0);

    // offer the next stripe in the first cycle after the reset
    send_words(2 * PAGE_WORDS + 200, 1'b1);
    ingest_enable = 1'b1;
    offer_now();
    wait_traffic_done(300.0);

    // stall both slots so that the third page waits in the FIFO, then reset:
    // the stripe closes with its two pages and no new one
    ready_hold[0] = 1'b1;
    ready_hold[1] = 1'b1;
    send_words(3 * PAGE_WORDS, 1'b0);
    wait_handshakes(handshakes + 2 * PAGE_WORDS + 1, 100.0);
    wait_us(3.0);
    if (in_tready !== 1'b0)
      error("in_tready high with both slots held and the FIFO full");
    ingest_reset(300.0, 1'b1);
    ready_hold[0] = 1'b0;
    ready_hold[1] = 1'b0;
    send_words(100, 1'b1);
    ingest_enable = 1'b1;
    offer_now();
    end_run(500.0);
    if (stripe_count != 4 || stripe_reason[0] != 2 || stripe_reason[2] != 2 || stripe_data_pages[2] != 2)
      error("a stripe open at an ingest reset did not close as aborted");
  endtask

  // clk_nand reset alone: pages cut on both channels, then commands held across resets
  task automatic test_reset_nand();
    int held_page;
    int parity_page;
    int parity_channel;
    int previous_page;
    start_run(24'd4000);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(PAGE_WORDS + 300, 1'b1);
    wait_commands(3, 200.0);

    // Cut channel 0 once channel 1 has begun its page, so that channel 0's
    // drain job has issued its last word. Both dies fail.
    while (!(channel_page[0] >= 0 && channel_page[1] >= 0 && channel_beat[0] >= 600))
      @(posedge clk_nand);
    nand_reset(300.0);
    if (tail_cuts == 0)
      error("the channel reset cut no page after its drain job's last word");

    // Reset again while a command is offered and held. Its channel was open,
    // so the whole die page follows the reset and is not marked failed.
    wait_commands(5, 200.0);
    command_hold = 1'b1;
    while (!command_pending)
      @(posedge clk_core);
    held_page = command_queue[0];
    wait_us(0.5);
    nand_reset(300.0);
    wait_us(0.5);
    command_hold = 1'b0;

    // Hold the second stripe's parity command and reset. The previous die
    // page on that channel was taken in full, so no die of the stripe fails.
    while (!(stripe_count > 1 && stripe_parity_page[1] >= 0 && command_queue.size() > 0 &&
             command_queue[0] == stripe_parity_page[1]))
      @(posedge clk_core);
    command_hold = 1'b1;
    while (!command_pending)
      @(posedge clk_core);
    parity_page = command_queue[0];
    parity_channel = int'(seq_cmd_die) % 2;
    previous_page = -1;
    for (int i = 0; i < stripe_data_pages[1]; i++)
      if (page_die[stripe_page[1][i]] % 2 == parity_channel)
        previous_page = stripe_page[1][i];
    if (previous_page < 0 || page_state[previous_page] != PAGE_DONE)
      error($sformatf("no data page of stripe 1 was taken in full on channel %0d", parity_channel));
    while (channel_page[1 - parity_channel] != -1)
      @(posedge clk_nand);
    $display("%0t ns: parity page %0d held for die %0d, page %0d on die %0d taken before it", $time, parity_page,
             seq_cmd_die, previous_page, page_die[previous_page]);
    nand_reset(300.0);
    wait_us(0.5);
    command_hold = 1'b0;

    end_run(600.0);
    if (page_state[held_page] != PAGE_DONE)
      error($sformatf("page %0d, commanded across the channel reset, was not sent in full", held_page));
    if (page_state[parity_page] != PAGE_DONE)
      error($sformatf("parity page %0d, commanded across the channel reset, was not sent in full", parity_page));
    if (stripe_record[1] != RECORD_READ)
      error("record of stripe 1 not read");
  endtask

  // clk_cfg reset alone while a stripe fills
  task automatic test_reset_cfg();
    logic [31:0] data;
    start_run(24'd5000);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(PAGE_WORDS + 476, 1'b1);
    wait_handshakes(2 * PAGE_WORDS + 500, 200.0);
    cfg_reset(300.0);

    // read in the first cycle after the reset
    axi_read(REG_ID, data, 1'b1);
    if (data !== ID_VALUE)
      error($sformatf("ID read right after the configuration reset gave %08h", data));
    expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'd0, "CTRL after the configuration reset");
    expect_register(REG_STATUS, 32'h0000_0701, 32'd0, "STATUS after the configuration reset");
    expect_register(REG_LAST_ROW, 32'hFFFF_FFFF, 32'd0, "LAST_ROW after the configuration reset");
    axi_write(REG_CTRL, 32'd1);
    collector_enable = 1'b1;

    // the running stripe finishes, the next one waits for a new START_ROW
    wait_handshakes(DATA_PAGES * PAGE_WORDS + 1, 300.0);
    wait_us(20.0);
    if (stripe_count < 2)
      error("second stripe not offered");
    expect_register(REG_STATUS, 32'h0000_0001, 32'd0, "STATUS.row_armed after the configuration reset");
    axi_write(REG_START_ROW, 32'd5100);
    end_run(500.0);
    expect_register(REG_LAST_ROW, 32'h80FF_FFFF, 32'h8000_0000 | 32'd5100, "LAST_ROW");
  endtask

  // clk_core reset alone at beat 600, with a program status waiting, then
  // at eight phases of clk_in in mid-traffic
  task automatic test_reset_core();
    int cut_beat;
    int commands_before;
    int handshakes_before;
    logic [23:0] row_before;

    // A lower bound than the specification's is given only to see the check fail
    if ($value$plusargs("core_ready_edges=%d", core_ready_edges))
      $display("in_tready allowed at %0d clk_in edges after rst_core_n falls", core_ready_edges);
    start_run(24'd6000);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    wait_commands(3, 200.0);

    // hold back a program status so that it is offered during the reset, and
    // keep it through the reset as a sequencer that is not reset would
    status_drop_on_reset = 1'b0;
    status_enable = 1'b0;
    while (status_queue.size() == 0)
      @(posedge clk_core);
    if (!$value$plusargs("cut_beat=%d", cut_beat))
      cut_beat = 600;
    wait_beat(0, cut_beat, 100.0);
    fork
      core_reset(1000.0);
      begin
        #(50.0);
        status_enable = 1'b1;
        axi_write(REG_START_ROW, 32'd6050);
      end
    join
    row_before = 24'(last_row);
    commands_before = commands_accepted;

    // offer the next stripe in the first cycle after the reset
    send_words(PAGE_WORDS + 300, 1'b1);
    offer_now();

    // no stripe may start before START_ROW is written again, so the FIFO fills
    handshakes_before = handshakes;
    wait_us(15.0);
    if (commands_accepted != commands_before)
      error("program command after the core reset before START_ROW was written");
    if (in_tready !== 1'b0 || handshakes - handshakes_before > 24)
      error($sformatf("ingest took %0d words with no row armed, in_tready %b", handshakes - handshakes_before, in_tready));
    expect_register(REG_STATUS, 32'h0000_0001, 32'd0, "STATUS.row_armed after the core reset");
    expect_register(REG_START_ROW, 32'hFFFF_FFFF, 32'd6050, "START_ROW written during the core reset");
    expect_register(REG_LAST_ROW, 32'h80FF_FFFF, 32'h8000_0000 | 32'(row_before), "LAST_ROW kept through the core reset");
    axi_write(REG_START_ROW, 32'd6100);
    end_run(500.0);
    core_reset_phases(24'd6200);
  endtask

  realtime core_rise_time = 0;

  always @(posedge clk_core)
    core_rise_time = $realtime;

  // drop rst_core_n at each eighth of the clk_in period in mid-traffic
  task automatic core_reset_phases(logic [23:0] first_row);
    realtime offset;
    realtime core_phase;
    int band;
    int lost_before;
    int handshakes_after;
    int ready_worst;
    collector_enable = 1'b1;
    ready_worst = 0;
    for (int phase = 0; phase < 8; phase++) begin
      send_words(400, 1'b0);
      wait_handshakes(handshakes + 200, 50.0);

      // Choose an edge that puts the fall in a different eighth of the
      // clk_core period each time. Phase 0 falls on the next edge itself.
      offset = (phase == 0) ? in_period : phase * in_period / 8.0;
      band = (3 * phase + 1) % 8;
      do begin
        @(posedge clk_in);
        core_phase = $realtime + offset - core_rise_time;
        while (core_phase >= core_period)
          core_phase -= core_period;
      end while (int'($floor(core_phase * 8.0 / core_period)) != band);

      // drop the reset with a word offered at every edge
      if (send_queue.size() < 100 || !in_tvalid)
        error("no word offered when rst_core_n falls");
      lost_before = lost_words;
      core_fall_ready_edges = 0;
      if (phase == 0) begin
        #(in_period / 2.0);
        core_fall_on_edge = 1'b1;
        wait (!rst_core_n);
      end else begin
        #(offset);
        rst_core_n = 1'b0;
      end
      core_phase = $realtime - core_rise_time;
      offset = (phase == 0) ? 0.0 : offset;
      model_core_reset();
      $display("%0t ns: rst_core_n asserted %0.3f ns after a clk_in edge and %0.3f ns after a clk_core edge", $time,
               offset, core_phase);
      #(300.0);
      @(negedge clk_core);
      rst_core_n = 1'b1;

      // count the edges with in_tready high and the words lost with the FIFO
      $display("%0t ns: rst_core_n released, in_tready was high at %0d clk_in edges after the fall, %0d words dropped",
               $time, core_fall_ready_edges, lost_words - lost_before);
      $display("PHASE clk_in %0.3f clk_core %0.3f edges %0d dropped %0d", offset, core_phase, core_fall_ready_edges,
               lost_words - lost_before);
      if (lost_words - lost_before != core_fall_ready_edges)
        error($sformatf("%0d words dropped for %0d edges with in_tready high", lost_words - lost_before,
                        core_fall_ready_edges));
      if (core_fall_ready_edges > ready_worst)
        ready_worst = core_fall_ready_edges;

      // Arm the row again and flush a short stripe. It starts with the first
      // word taken after the release, so a dropped word that reached a
      // channel fails its beat check.
      handshakes_after = handshakes;
      repeat (8)
        @(posedge clk_cfg);
      axi_write(REG_START_ROW, 32'(first_row + 24'(phase)));
      expect_register(REG_STATUS, 32'h0000_0001, 32'd1, "STATUS.row_armed after the core reset");
      send_words(40, 1'b1);
      wait_traffic_done(200.0);
      if (handshakes == handshakes_after)
        error("no word taken after the core reset");
    end
    $display("in_tready high at %0d clk_in edges at most after rst_core_n fell", ready_worst);
    end_run(100.0);
  endtask

  // clk_core reset between the planes of a die page, then before the first beat
  task automatic test_core_planes();
    int commands_before;
    start_run(24'd7000);

    // stop channel 0 after plane 0 and reset the core
    ready_stop_beat[0] = BEATS_PER_PLANE;
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    wait_beat(0, BEATS_PER_PLANE, 100.0);
    wait_us(1.0);
    core_reset(400.0);
    ready_stop_beat[0] = -1;

    // hold channel 1 and reset once a page for it is commanded
    while (channel_page[0] != -1 || channel_page[1] != -1)
      @(posedge clk_nand);
    wait_us(1.0);
    rb_force_low = 8'h55;
    ready_hold[1] = 1'b1;
    commands_before = commands_accepted;
    axi_write(REG_START_ROW, 32'd7100);
    send_words(PAGE_WORDS + 100, 1'b1);
    wait_commands(commands_before + 1, 100.0);
    wait_us(1.0);
    core_reset(400.0);
    ready_hold[1] = 1'b0;
    rb_force_low = 8'h00;

    // one more stripe after the resets
    wait_us(2.0);
    axi_write(REG_START_ROW, 32'd7200);
    send_words(PAGE_WORDS + 100, 1'b1);
    end_run(500.0);
  endtask

  // flushes in the first page: after reset, after a full stripe, and in a second page
  task automatic test_r1_flush();
    start_run(24'd8000);
    send_words(10, 1'b1);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(10, 1'b1);
    send_words(PAGE_WORDS + 100, 1'b1);
    wait_traffic_done(400.0);

    // flush on word 512 with every die ready and both channels idle
    send_words(513, 1'b1);
    end_run(600.0);
  endtask

  // flush on words 0, 1 and 2 of the second page, against the reference model
  logic [80:0] r2_words [0:1026];
  logic [33:0] r2_beats [0:6311];

  task automatic test_r2_short();
    int lengths [3] = '{1025, 1026, 1027};
    string name;
    start_run(24'd0);
    for (int run = 0; run < 3; run++) begin
      foreach (r2_words[i])
        r2_words[i] = '1;
      foreach (r2_beats[i])
        r2_beats[i] = '1;
      name = $sformatf("tests/cases/r2_flush_%0d", lengths[run]);
      $readmemh({name, ".hex"}, r2_words);
      $readmemh({name, "_beats.hex"}, r2_beats);
      if (r2_words[lengths[run] - 1] === '1 || r2_beats[6311] === '1) begin
        error({name, " vectors missing or short"});
        continue;
      end
      for (int beat = 0; beat < 6312; beat++)
        vector_data[6312 * run + beat] = r2_beats[beat];
      vector_queue.push_back(6312 * run);
      for (int word = 0; word < lengths[run]; word++)
        send_queue.push_back(r2_words[word]);
      $display("%0t ns: case of %0d words", $time, lengths[run]);
      wait_traffic_done(200.0);
    end
    end_run(200.0);
  endtask

  // record and interrupt counts across a configuration reset and a core reset
  task automatic close_one_stripe();
    send_words(100, 1'b1);
    wait_traffic_done(200.0);
  endtask

  // close a stripe and leave its record in the queue
  task automatic queue_one_record(int queued);
    collector_stop();
    send_words(100, 1'b1);
    while (!(send_queue.size() == 0 && command_queue.size() == 0 && stripe_record[stripe_count - 1] == RECORD_DUE))
      @(posedge clk_core);
    wait_us(2.0);
    expect_register(REG_STATUS, 32'h0000_0700, 32'(queued) << 8, "STATUS with a record left in the queue");
  endtask

  task automatic expect_counts(int records, int interrupts, string when);
    if (records_read != records || irq_rises != interrupts)
      error($sformatf("%0d records and %0d interrupts %s, expected %0d and %0d", records_read, irq_rises, when,
                      records, interrupts));
    else
      $display("%0t ns: %0d records and %0d interrupts %s", $time, records, interrupts, when);
  endtask

  task automatic test_r3_records();
    start_run(24'd9000);
    for (int stripe = 0; stripe < 3; stripe++)
      close_one_stripe();
    expect_counts(3, 3, "after three stripes");

    // configuration reset alone with one record queued: the record is dropped
    queue_one_record(1);
    cfg_reset(300.0);
    stripe_record[stripe_count - 1] = RECORD_DROPPED;
    axi_write(REG_CTRL, 32'd1, 1'b1);
    collector_enable = 1'b1;
    wait_us(10.0);
    expect_register(REG_STATUS, 32'h0000_0701, 32'd0, "STATUS after the configuration reset");
    expect_counts(3, 4, "after the configuration reset");
    axi_write(REG_START_ROW, 32'd9100);
    close_one_stripe();
    expect_counts(4, 5, "after one more stripe");

    // core reset alone with one record queued: the record is kept
    queue_one_record(1);
    core_reset(300.0);
    wait_us(10.0);
    expect_register(REG_STATUS, 32'h0000_0701, 32'h0000_0100, "STATUS after the core reset");
    if (cfg_irq !== 1'b1)
      error("cfg_irq fell with a record kept through the core reset");
    stripe_record[stripe_count - 1] = RECORD_DUE;
    collector_enable = 1'b1;
    axi_write(REG_START_ROW, 32'd9200);
    close_one_stripe();
    expect_counts(6, 7, "after one more stripe");
    end_run(100.0);
  endtask

  // back-pressure everywhere, dies busy at random and all together, a program failure
  bit flicker = 1'b0;
  bit flicker_trace = 1'b0;
  bit flicker_running = 1'b0;

  task automatic test_stress();
    int commands_before;
    fail_page_id = 2;
    spurious_status_die = 5;
    ready_percent[0] = 60;
    ready_percent[1] = 75;
    ingest_gap_percent = 30;
    command_ready_percent = 40;
    flicker_trace = $test$plusargs("trace");
    start_run(24'd10000);

    // stripes of random length around one full stripe
    send_words(random_range(1, DATA_PAGES * PAGE_WORDS), 1'b1);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(random_range(1, 3 * PAGE_WORDS), 1'b1);
    send_words(random_range(PAGE_WORDS, 4 * PAGE_WORDS), 1'b1);

    // one die at a time busy for up to 1.5 us
    start_flicker();

    // every die busy for 15 us
    wait_commands(6, 400.0);
    stop_flicker();
    rb_force_low = 8'hFF;
    wait_us(0.1);
    commands_before = commands_offered;
    wait_us(15.0);
    if (commands_offered != commands_before)
      error("program command offered while every die was busy");
    rb_force_low = 8'h00;
    if (spurious_status_die >= 0)
      error("status for a die with no command outstanding was not accepted");
    start_flicker();
    wait_traffic_done(1200.0);
    stop_flicker();
    end_run(100.0);
  endtask

  task automatic start_flicker();
    flicker = 1'b1;
    flicker_running = 1'b1;
    fork
      begin
        while (flicker) begin
          wait_us(real'(random_range(200, 2000)) / 1000.0);
          rb_force_low = 8'd1 << random_range(0, 7);
          if (flicker_trace) $display("%0t ns: rb_force_low %02h", $time, rb_force_low);
          wait_us(real'(random_range(100, 1500)) / 1000.0);
          rb_force_low = 8'h00;
        end
        flicker_running = 1'b0;
      end
    join_none
  endtask

  task automatic stop_flicker();
    flicker = 1'b0;
    while (flicker_running)
      @(posedge clk_core);
  endtask

  // a die still loading its page while the next stripe's short page waits
  task automatic test_loading_die();
    int parity_die;
    start_run(24'd11000);
    send_words(DATA_PAGES * PAGE_WORDS, 1'b0);
    send_words(1, 1'b1);

    // once the parity page is commanded, every other die is busy
    while (!(stripe_count > 0 && stripe_parity_page[0] >= 0 && page_state[stripe_parity_page[0]] >= PAGE_SENT))
      @(posedge clk_core);
    parity_die = page_die[stripe_parity_page[0]];
    rb_force_low = ~(8'd1 << parity_die);
    $display("%0t ns: only die %0d, still loading the parity page, shows ready", $time, parity_die);

    // release the others a while after the parity die's status
    while (die_state[parity_die] != DIE_IDLE)
      @(posedge clk_core);
    wait_us(5.0);
    rb_force_low = 8'h00;
    end_run(300.0);
  endtask

  // planned writes, each channel offered after its own delay in clk_cfg cycles
  logic [11:0] plan_address [$];
  logic [31:0] plan_data [$];
  logic [3:0] plan_strobe [$];
  int plan_address_delay [$];
  int plan_data_delay [$];
  int plan_response_delay [$];

  function automatic void plan_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                     int address_delay, int data_delay, int response_delay);
    plan_address.push_back(address);
    plan_data.push_back(data);
    plan_strobe.push_back(strobe);
    plan_address_delay.push_back(address_delay);
    plan_data_delay.push_back(data_delay);
    plan_response_delay.push_back(response_delay);
  endfunction

  // Offer each planned write as soon as the previous one is taken, whether or
  // not its response has been taken, and raise cfg_bready for the oldest
  // response only after its delay from that write's handshake.
  task automatic run_write_plan(string name);
    int count;
    int issue;
    int start;
    int cycle;
    int answered;
    int index;
    int writes_before;
    int responses_before;
    bit address_done;
    bit data_done;
    int owed [$];
    int owed_cycle [$];
    count = plan_address.size();
    issue = 0;
    start = 0;
    cycle = 0;
    answered = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    $display("%0t ns: %0d writes, %s", $time, count, name);
    axi_acquire();
    writes_before = writes_taken;
    responses_before = write_responses;
    @(negedge clk_cfg);
    while (answered < count && cycle < 40 * count) begin
      // drive the channels for this cycle
      cfg_awvalid = issue < count && !address_done && cycle >= start + plan_address_delay[issue];
      cfg_wvalid = issue < count && !data_done && cycle >= start + plan_data_delay[issue];
      if (issue < count) begin
        cfg_awaddr = plan_address[issue];
        cfg_wdata = plan_data[issue];
        cfg_wstrb = plan_strobe[issue];
      end
      cfg_bready = owed.size() > 0 && cycle >= owed_cycle[0] + plan_response_delay[owed[0]];
      @(posedge clk_cfg);

      // take the oldest response and follow its register
      if (cfg_bvalid && cfg_bready && owed.size() > 0) begin
        index = owed.pop_front();
        void'(owed_cycle.pop_front());
        answered++;
        if (cfg_bresp !== 2'b00)
          error($sformatf("planned write %0d to %03h answered %b", index, plan_address[index], cfg_bresp));
        for (int lane = 0; lane < 4; lane++)
          if (plan_strobe[index][lane]) begin
            if (plan_address[index] == REG_CTRL)
              ctrl_register[8 * lane +: 8] = plan_data[index][8 * lane +: 8];
            if (plan_address[index] == REG_START_ROW)
              start_row_register[8 * lane +: 8] = plan_data[index][8 * lane +: 8];
          end
        ctrl_register &= 32'h0000_0001;
        start_row_register &= 32'h00FF_FFFF;
        if (plan_address[index] == REG_START_ROW)
          arm_row(start_row_register[23:0]);
      end

      // note the handshakes, and move to the next write once both are made
      if (cfg_awvalid && cfg_awready)
        address_done = 1'b1;
      if (cfg_wvalid && cfg_wready)
        data_done = 1'b1;
      if (address_done && data_done) begin
        owed.push_back(issue);
        owed_cycle.push_back(cycle);
        issue++;
        start = cycle + 1;
        address_done = 1'b0;
        data_done = 1'b0;
      end
      @(negedge clk_cfg);
      cycle++;
    end
    cfg_awvalid = 1'b0;
    cfg_wvalid = 1'b0;
    cfg_bready = 1'b0;
    axi_busy = 1'b0;

    // every write taken once and answered once
    if (answered != count)
      error($sformatf("%s: %0d of %0d writes answered after %0d clk_cfg cycles, %0d offered in full", name, answered,
                      count, cycle, issue));
    if (writes_taken - writes_before != count || write_responses - responses_before != count)
      error($sformatf("%s: %0d writes and %0d responses at the port for %0d writes", name, writes_taken - writes_before,
                      write_responses - responses_before, count));
    plan_address.delete();
    plan_data.delete();
    plan_strobe.delete();
    plan_address_delay.delete();
    plan_data_delay.delete();
    plan_response_delay.delete();

    // check the register effect
    expect_register(REG_CTRL, 32'hFFFF_FFFF, ctrl_register, {"CTRL after ", name});
    expect_register(REG_START_ROW, 32'hFFFF_FFFF, start_row_register, {"START_ROW after ", name});
  endtask

  // writes with the address and data apart, and with responses held back
  task automatic test_write_order();
    // data ahead of the address, then the address ahead of the data
    plan_write(REG_CTRL, 32'd0, 4'hF, 3, 0, 0);
    plan_write(REG_START_ROW, 32'h00A1_B2C3, 4'hF, 5, 0, 2);
    plan_write(REG_START_ROW, 32'h0044_5566, 4'b0010, 0, 4, 0);
    plan_write(REG_CTRL, 32'd1, 4'hF, 0, 2, 1);
    run_write_plan("address and data apart");

    // the next write offered while cfg_bready holds back the response
    plan_write(REG_CTRL, 32'd0, 4'hF, 0, 0, 6);
    plan_write(REG_START_ROW, 32'h0012_3400, 4'b0110, 0, 0, 5);
    plan_write(REG_START_ROW, 32'h00FF_FF78, 4'b0001, 0, 1, 3);
    plan_write(REG_CTRL, 32'd1, 4'hF, 2, 0, 4);
    run_write_plan("responses held back");

    // both at once, with the data of the next write ahead of its address
    plan_write(REG_START_ROW, 32'h0000_2EE0, 4'hF, 0, 0, 3);
    plan_write(REG_CTRL, 32'd0, 4'hF, 3, 0, 2);
    plan_write(REG_CTRL, 32'd1, 4'hF, 0, 3, 0);
    run_write_plan("data ahead with responses held back");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "fill_rate": test_fill_rate();
      "reset_in": test_reset_in();
      "reset_nand": test_reset_nand();
      "reset_cfg": begin
        test_reset_cfg();
        test_write_order();
      end
      "reset_core": test_reset_core();
      "core_planes": test_core_planes();
      "r1_flush": test_r1_flush();
      "r2_short": test_r2_short();
      "r3_records": test_r3_records();
      "stress": test_stress();
      "loading_die": test_loading_die();
      default: error({"unknown test ", test_name});
    endcase
  endtask
