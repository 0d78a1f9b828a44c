// Channel output

module channel_out #(
  parameter STAGE_BITS = 3
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         in_valid,
  input  wire [63:0]  in_data,
  input  wire         in_cw_last,
  input  wire         in_plane_last,
  input  wire [223:0] in_parity,
  output reg          word_credit,
  output reg          chan_reset,
  input  wire         open_req,
  output reg          open_done,
  output reg          page_cut,
  input  wire         clk_nand,
  input  wire         rst_nand_n,
  output reg          ch_valid,
  input  wire         ch_ready,
  output reg  [31:0]  ch_data,
  output reg          ch_last,
  output reg          ch_abort
);

  localparam STAGE_DEPTH = 1 << STAGE_BITS;
  localparam [11:0] PLANE_BEATS = 12'd1052;
  localparam [11:0] PAGE_BEATS  = 12'd2104;

  genvar entry;

  // FIFO ports
  wire        core_blocked;
  wire        beat_ready;
  wire [32:0] beat_write;
  wire        nand_blocked;
  wire        core_in_reset;
  wire        head_valid;
  wire        head_pop;
  wire [32:0] head;

  // Staging FIFO
  reg  [STAGE_BITS:0]      stage_write;
  reg  [STAGE_BITS:0]      stage_read;
  wire [66*STAGE_DEPTH-1:0] stage_flat;
  wire                     stage_empty = (stage_write == stage_read);
  wire                     stage_push  = in_valid & ~core_blocked;
  wire [65:0]              stage_head  = stage_flat[66*stage_read[STAGE_BITS-1:0] +: 66];
  wire                     stage_pop;

  generate
    for (entry = 0; entry < STAGE_DEPTH; entry = entry + 1) begin : g_stage
      reg [65:0] content;

      always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
          content <= 66'b0;
        else if (stage_push && stage_write[STAGE_BITS-1:0] == entry)
          content <= {in_cw_last, in_plane_last, in_data};
      end

      assign stage_flat[66*entry +: 66] = content;
    end
  endgenerate

  // Move the staging pointers, cleared while the channel is blocked
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stage_write <= {(STAGE_BITS+1){1'b0}};
      stage_read  <= {(STAGE_BITS+1){1'b0}};
    end else if (core_blocked) begin
      stage_write <= {(STAGE_BITS+1){1'b0}};
      stage_read  <= {(STAGE_BITS+1){1'b0}};
    end else begin
      if (stage_push)
        stage_write <= stage_write + 1'b1;
      if (stage_pop)
        stage_read <= stage_read + 1'b1;
    end
  end

  // Parity hold
  // One register is enough because the credits keep the staging FIFO far
  // shorter than a codeword, so a codeword's parity has left before the
  // next codeword's last word arrives.
  reg [223:0] parity_hold;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      parity_hold <= 224'b0;
    else if (stage_push & in_cw_last)
      parity_hold <= in_parity;
  end

  // Serializer
  reg        word_held;
  reg [63:0] word_data;
  reg        word_cw_last;
  reg        word_plane_last;
  reg [3:0]  word_beat;
  reg [31:0] beat_data;

  wire beat_take  = word_held & beat_ready;
  wire beat_final = word_cw_last ? (word_beat == 4'd8) : (word_beat == 4'd1);
  wire beat_last  = word_plane_last & word_cw_last & (word_beat == 4'd8);

  assign stage_pop  = ~core_blocked & ~stage_empty & (~word_held | (beat_take & beat_final));
  assign beat_write = {beat_last, beat_data};

  // Pick the beat, word high half first, then parity from r[223:192] down
  always @(*) begin
    case (word_beat)
      4'd0:    beat_data = word_data[63:32];
      4'd1:    beat_data = word_data[31:0];
      4'd2:    beat_data = parity_hold[223:192];
      4'd3:    beat_data = parity_hold[191:160];
      4'd4:    beat_data = parity_hold[159:128];
      4'd5:    beat_data = parity_hold[127:96];
      4'd6:    beat_data = parity_hold[95:64];
      4'd7:    beat_data = parity_hold[63:32];
      default: beat_data = parity_hold[31:0];
    endcase
  end

  // Load a word or step to its next beat
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_held <= 1'b0;
      word_beat <= 4'd0;
    end else if (core_blocked) begin
      word_held <= 1'b0;
      word_beat <= 4'd0;
    end else if (stage_pop) begin
      word_held <= 1'b1;
      word_beat <= 4'd0;
    end else if (beat_take) begin
      word_held <= ~beat_final;
      word_beat <= word_beat + 4'd1;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_data       <= 64'b0;
      word_cw_last    <= 1'b0;
      word_plane_last <= 1'b0;
    end else if (stage_pop) begin
      word_data       <= stage_head[63:0];
      word_cw_last    <= stage_head[65];
      word_plane_last <= stage_head[64];
    end
  end

  // Page open request, core side
  // The acknowledge passes one register more than the peer idle bit of the
  // FIFO, so a toggle cleared by a clk_nand reset is always seen after the
  // channel is blocked and never completes a request.
  reg  open_toggle;
  reg  open_waiting;
  reg  open_ack_seen;
  wire open_ack_sync;
  reg  open_ack;

  sync_bit #(.RESET_VALUE(1'b0)) u_core_open_ack (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (open_ack),
    .q     (open_ack_sync)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      open_ack_seen <= 1'b0;
      open_toggle   <= 1'b0;
      open_waiting  <= 1'b0;
      open_done     <= 1'b0;
    end else begin
      open_ack_seen <= open_ack_sync;
      if (core_blocked) begin
        open_toggle  <= 1'b0;
        open_waiting <= 1'b0;
        open_done    <= 1'b0;
      end else if (open_req) begin
        open_toggle  <= ~open_toggle;
        open_waiting <= 1'b1;
        open_done    <= 1'b0;
      end else if (open_waiting && open_ack_seen == open_toggle) begin
        open_waiting <= 1'b0;
        open_done    <= 1'b1;
      end else begin
        open_done    <= 1'b0;
      end
    end
  end

  // Page sent, core side
  // A die page is open on the channel from its open until its last beat is
  // taken, so the open and sent toggles differ while it is out. The flag
  // follows them only while the channel is unblocked, because a clk_nand reset
  // clears both toggles and the flag must still show the page when the reset
  // is seen.
  reg  sent_toggle;
  wire sent_sync;
  reg  sent_seen;
  reg  page_open;

  sync_bit #(.RESET_VALUE(1'b0)) u_core_sent (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (sent_toggle),
    .q     (sent_sync)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sent_seen <= 1'b0;
      page_open <= 1'b0;
    end else begin
      sent_seen <= sent_sync;
      page_open <= ~core_blocked & (open_ack_seen ^ sent_seen);
    end
  end

  // Return a credit per popped word and report the channel state
  // A channel that blocks with a die page still open has cut that page.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_credit <= 1'b0;
      chan_reset  <= 1'b1;
      page_cut    <= 1'b0;
    end else begin
      word_credit <= stage_pop;
      chan_reset  <= core_blocked;
      page_cut    <= core_blocked & ~chan_reset & page_open;
    end
  end

  // Cross to clk_nand
  afifo #(
    .WIDTH     (33),
    .ADDR_BITS (4)
  ) u_fifo (
    .wr_clk        (clk_core),
    .wr_rst_n      (rst_core_n),
    .wr_valid      (word_held),
    .wr_ready      (beat_ready),
    .wr_data       (beat_write),
    .wr_blocked    (core_blocked),
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_peer_reset (),
    /* verilator lint_on PINCONNECTEMPTY */
    .rd_clk        (clk_nand),
    .rd_rst_n      (rst_nand_n),
    .rd_valid      (head_valid),
    .rd_ready      (head_pop),
    .rd_data       (head),
    .rd_blocked    (nand_blocked),
    .rd_peer_reset (core_in_reset)
  );

  // Page open request, clk_nand side
  wire open_toggle_sync;
  reg  open_seen;
  reg  page_active;
  reg  page_completing;
  reg  [11:0] page_beat;
  reg  page_final;

  sync_bit #(.RESET_VALUE(1'b0)) u_nand_open (
    .clk   (clk_nand),
    .rst_n (rst_nand_n),
    .d     (open_toggle),
    .q     (open_toggle_sync)
  );

  wire output_free  = ~ch_valid | ch_ready;
  wire final_held   = ch_valid & ~ch_ready & page_final;
  wire final_sent   = ch_valid & ch_ready & page_final & ~ch_abort;
  wire open_start   = ~nand_blocked & ~page_active & ~final_held & (open_seen != open_ack);
  wire fifo_beat    = output_free & page_active & ~page_completing & head_valid;
  wire zero_beat    = output_free & page_completing;
  wire beat_loaded  = fifo_beat | zero_beat;
  wire page_end     = beat_loaded & (page_beat == PAGE_BEATS - 12'd1);
  wire zero_last    = (page_beat == PLANE_BEATS - 12'd1) | (page_beat == PAGE_BEATS - 12'd1);

  assign head_pop = output_free & page_active & ~page_completing;

  always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n) begin
      open_seen <= 1'b0;
      open_ack  <= 1'b0;
    end else begin
      open_seen <= open_toggle_sync;
      if (nand_blocked)
        open_ack <= 1'b0;
      else if (open_start)
        open_ack <= open_seen;
    end
  end

  // Report each die page taken in full
  // A new page opens only once the last beat of the previous one is taken,
  // so the open and sent toggles never run more than one page apart. A page
  // completed with zero beats is not reported, because the core half that
  // opened it has been reset.
  always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n)
      sent_toggle <= 1'b0;
    else if (nand_blocked)
      sent_toggle <= 1'b0;
    else if (final_sent)
      sent_toggle <= ~sent_toggle;
  end

  // Count the beats of the open die page
  // A core reset with a page open finishes the page with zero beats, so the
  // channel controller always sees whole pages.
  always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n) begin
      page_active     <= 1'b0;
      page_completing <= 1'b0;
      page_beat       <= 12'd0;
    end else begin
      if (open_start)
        page_active <= 1'b1;
      else if (page_end)
        page_active <= 1'b0;

      if (page_end)
        page_completing <= 1'b0;
      else if (page_active & core_in_reset)
        page_completing <= 1'b1;

      if (open_start | page_end)
        page_beat <= 12'd0;
      else if (beat_loaded)
        page_beat <= page_beat + 12'd1;
    end
  end

  // Drive the channel outputs
  always @(posedge clk_nand or negedge rst_nand_n) begin
    if (!rst_nand_n) begin
      ch_valid   <= 1'b0;
      ch_data    <= 32'b0;
      ch_last    <= 1'b0;
      ch_abort   <= 1'b0;
      page_final <= 1'b0;
    end else if (beat_loaded) begin
      ch_valid   <= 1'b1;
      ch_data    <= page_completing ? 32'b0 : head[31:0];
      ch_last    <= page_completing ? zero_last : head[32];
      ch_abort   <= page_completing & (page_beat == PAGE_BEATS - 12'd1);
      page_final <= (page_beat == PAGE_BEATS - 12'd1);
    end else if (ch_ready) begin
      ch_valid   <= 1'b0;
      ch_last    <= 1'b0;
      ch_abort   <= 1'b0;
      page_final <= 1'b0;
    end
  end

endmodule
