// Asynchronous FIFO reset testbench
`timescale 1ps/1ps

module afifo_reset_tb;

  parameter WR_PERIOD = 7300;
  parameter RD_PERIOD = 10900;
  parameter POWER_ORDER = 0;
  parameter RESETS = 60;
  parameter SEED = 1;

  localparam MAX_SEQ = 1 << 20;

  reg wr_clk = 1'b0;
  reg rd_clk = 1'b0;
  always #(WR_PERIOD / 2) wr_clk = ~wr_clk;
  always #(RD_PERIOD / 2) rd_clk = ~rd_clk;

  reg wr_rst_n = 1'b0;
  reg rd_rst_n = 1'b0;
  reg wr_valid = 1'b0;
  reg rd_ready = 1'b0;
  reg [31:0] wr_data = 32'b0;
  wire wr_ready;
  wire wr_blocked;
  wire wr_peer_reset;
  wire rd_valid;
  wire [31:0] rd_data;
  wire rd_blocked;
  wire rd_peer_reset;

  afifo #(.WIDTH(32), .ADDR_BITS(4)) dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_blocked    (wr_blocked),
    .wr_peer_reset (wr_peer_reset),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_blocked    (rd_blocked),
    .rd_peer_reset (rd_peer_reset)
  );

  integer seed;
  integer errors;
  integer sequence_next;
  integer last_read;
  integer reads;
  integer reads_since_reset;
  integer writes_since_reset;
  integer stalls;
  integer wr_resets;
  integer rd_resets;
  integer index;
  integer hold;
  integer ready_percent;
  integer valid_percent;
  reg mark_next;
  reg [MAX_SEQ-1:0] first_after_flush;
  reg checking;

  // Writer: a rising sequence, one number per accepted word
  always @(posedge wr_clk) begin
    if (wr_rst_n !== 1'b0 && checking) begin
      if (wr_ready === 1'bx || wr_blocked === 1'bx) begin
        $display("FAIL: unknown write control at %0t", $time);
        errors = errors + 1;
      end
      if (wr_blocked && wr_ready) begin
        $display("FAIL: write ready while blocked at %0t", $time);
        errors = errors + 1;
      end
    end
    if (wr_blocked || wr_rst_n == 1'b0)
      mark_next = 1'b1;
    if (wr_valid && wr_ready) begin
      if (mark_next)
        first_after_flush[sequence_next] = 1'b1;
      mark_next = 1'b0;
      sequence_next = sequence_next + 1;
      writes_since_reset = writes_since_reset + 1;
    end
    #1;
    wr_valid = (($random(seed) % 100 + 100) % 100) < valid_percent;
    wr_data = sequence_next;
  end

  // Reader: strictly rising, gaps only onto a first word after a flush
  always @(posedge rd_clk) begin
    if (rd_rst_n !== 1'b0 && checking) begin
      if (rd_valid === 1'bx || rd_blocked === 1'bx) begin
        $display("FAIL: unknown read control at %0t", $time);
        errors = errors + 1;
      end
      if (rd_blocked && rd_valid) begin
        $display("FAIL: read valid while blocked at %0t", $time);
        errors = errors + 1;
      end
    end
    if (rd_valid && rd_ready) begin
      if (^rd_data === 1'bx) begin
        $display("FAIL: unknown word read at %0t", $time);
        errors = errors + 1;
      end else if (rd_data >= sequence_next) begin
        $display("FAIL: invented word %0d at %0t (next written %0d)", rd_data, $time, sequence_next);
        errors = errors + 1;
      end else if ($signed(rd_data) <= last_read) begin
        $display("FAIL: word %0d after %0d at %0t (duplicate or reorder)", rd_data, last_read, $time);
        errors = errors + 1;
      end else if (rd_data != last_read + 1 && !first_after_flush[rd_data]) begin
        $display("FAIL: gap from %0d to %0d at %0t without a flush", last_read, rd_data, $time);
        errors = errors + 1;
      end
      last_read = rd_data;
      reads = reads + 1;
      reads_since_reset = reads_since_reset + 1;
    end
    #1;
    if (stalls > 0) begin
      rd_ready = 1'b0;
      stalls = stalls - 1;
    end else begin
      rd_ready = (($random(seed) % 100 + 100) % 100) < ready_percent;
    end
  end

  // Reset one side, asserted at any time, released after its own edge
  task reset_write;
    input integer cycles;
    begin
      #((($random(seed) % WR_PERIOD) + WR_PERIOD) % WR_PERIOD);
      wr_rst_n = 1'b0;
      repeat (cycles) @(posedge wr_clk);
      #100 wr_rst_n = 1'b1;
      wr_resets = wr_resets + 1;
    end
  endtask

  task reset_read;
    input integer cycles;
    begin
      #((($random(seed) % RD_PERIOD) + RD_PERIOD) % RD_PERIOD);
      rd_rst_n = 1'b0;
      repeat (cycles) @(posedge rd_clk);
      #100 rd_rst_n = 1'b1;
      rd_resets = rd_resets + 1;
    end
  endtask

  // Wait until both sides pass words again
  task expect_recovery;
    input integer words;
    integer waited;
    begin
      reads_since_reset = 0;
      waited = 0;
      while (reads_since_reset < words && waited < 2000) begin
        @(posedge rd_clk);
        waited = waited + 1;
      end
      if (reads_since_reset < words) begin
        $display("FAIL: no recovery after reset at %0t (%0d words)", $time, reads_since_reset);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    seed = SEED;
    errors = 0;
    sequence_next = 0;
    last_read = -1;
    reads = 0;
    stalls = 0;
    wr_resets = 0;
    rd_resets = 0;
    mark_next = 1'b1;
    first_after_flush = {MAX_SEQ{1'b0}};
    ready_percent = 70;
    valid_percent = 80;
    checking = 1'b0;
    $display("afifo reset test: write %0d ps, read %0d ps, power-up order %0d",
             WR_PERIOD, RD_PERIOD, POWER_ORDER);

    // Power up with both resets, released in the chosen order
    #(3 * WR_PERIOD + 3 * RD_PERIOD);
    checking = 1'b1;
    case (POWER_ORDER)
      0: begin
        @(posedge wr_clk);
        #100 wr_rst_n = 1'b1;
        repeat (5) @(posedge rd_clk);
        #100 rd_rst_n = 1'b1;
      end
      1: begin
        @(posedge rd_clk);
        #100 rd_rst_n = 1'b1;
        repeat (5) @(posedge wr_clk);
        #100 wr_rst_n = 1'b1;
      end
      default: begin
        fork
          begin
            @(posedge wr_clk);
            #100 wr_rst_n = 1'b1;
          end
          begin
            @(posedge rd_clk);
            #100 rd_rst_n = 1'b1;
          end
        join
      end
    endcase
    expect_recovery(100);
    $display("power-up: %0d words through", reads);

    // Reset each side alone in mid-traffic
    for (index = 0; index < RESETS; index = index + 1) begin
      ready_percent = 30 + (($random(seed) % 70 + 70) % 70);
      valid_percent = 30 + (($random(seed) % 70 + 70) % 70);
      repeat ((($random(seed) % 300) + 300) % 300 + 20) @(posedge rd_clk);
      if ((index % 5) == 2)
        stalls = 40;
      repeat ((($random(seed) % 30) + 30) % 30) @(posedge rd_clk);
      hold = 1 + (($random(seed) % 12 + 12) % 12);
      if (index % 2 == 0)
        reset_write(hold);
      else
        reset_read(hold);
      expect_recovery(40);
    end

    // Drain and check that nothing accepted since the last flush is lost
    valid_percent = 0;
    ready_percent = 100;
    repeat (100) @(posedge rd_clk);
    if (last_read != sequence_next - 1) begin
      $display("FAIL: last word read %0d, last written %0d", last_read, sequence_next - 1);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS: %0d words read, %0d written, %0d write and %0d read resets",
               reads, sequence_next, wr_resets, rd_resets);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
