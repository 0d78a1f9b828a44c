// Asynchronous FIFO

module afifo #(
  parameter WIDTH     = 8,
  parameter ADDR_BITS = 4
) (
  input  wire             wr_clk,
  input  wire             wr_rst_n,
  input  wire             wr_valid,
  output wire             wr_ready,
  input  wire [WIDTH-1:0] wr_data,
  output wire             wr_blocked,
  output wire             wr_peer_reset,
  input  wire             rd_clk,
  input  wire             rd_rst_n,
  output wire             rd_valid,
  input  wire             rd_ready,
  output wire [WIDTH-1:0] rd_data,
  output wire             rd_blocked,
  output wire             rd_peer_reset
);

  localparam DEPTH = 1 << ADDR_BITS;

  genvar bit_index;

  // Storage
  // The entries have no reset. The read side samples them, so a write-side
  // reset must never change them under a running reader.
  reg [WIDTH-1:0] storage [0:DEPTH-1];

  // Write side state
  reg [ADDR_BITS:0] wr_binary;
  reg [ADDR_BITS:0] wr_gray;
  reg               wr_full;
  reg               wr_idle;
  reg               wr_ack;
  reg               wr_cleared;
  wire [ADDR_BITS:0] rd_gray_sync;
  wire               rd_idle_sync;
  wire               rd_ack_sync;

  // Read side state
  reg [ADDR_BITS:0] rd_binary;
  reg [ADDR_BITS:0] rd_gray;
  reg               rd_empty;
  reg               rd_idle;
  reg               rd_ack;
  reg               rd_cleared;
  wire [ADDR_BITS:0] wr_gray_sync;
  wire               wr_idle_sync;
  wire               wr_ack_sync;

  // Write side control
  wire wr_clear = ~rd_idle_sync | (~wr_idle & rd_ack_sync);
  wire wr_push  = wr_valid & wr_ready;
  wire [ADDR_BITS:0] wr_binary_next = wr_binary + {{ADDR_BITS{1'b0}}, wr_push};
  wire [ADDR_BITS:0] wr_gray_next   = (wr_binary_next >> 1) ^ wr_binary_next;
  wire [ADDR_BITS:0] wr_full_match  = {~rd_gray_sync[ADDR_BITS:ADDR_BITS-1], rd_gray_sync[ADDR_BITS-2:0]};

  assign wr_blocked    = ~wr_idle | wr_ack | ~rd_idle_sync | rd_ack_sync;
  assign wr_ready      = ~wr_blocked & ~wr_full;
  assign wr_peer_reset = ~rd_idle_sync;

  // Write the entry
  always @(posedge wr_clk) begin
    if (wr_push)
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
  end

  // Advance or clear the write pointer
  // No asynchronous reset here. The pointer is cleared in its own clock and
  // only while the read side is blocked.
  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= {(ADDR_BITS+1){1'b0}};
      wr_gray   <= {(ADDR_BITS+1){1'b0}};
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
    end
  end

  // Update the full flag
  // Hold it set while blocked, so that the first cycle after the flush never
  // acts on a peer pointer sampled during the flush.
  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n)
      wr_full <= 1'b1;
    else if (wr_blocked)
      wr_full <= 1'b1;
    else
      wr_full <= (wr_gray_next == wr_full_match);
  end

  // Run the write side flush handshake
  always @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_idle    <= 1'b0;
      wr_ack     <= 1'b0;
      wr_cleared <= 1'b0;
    end else begin
      wr_ack     <= ~rd_idle_sync;
      wr_cleared <= ~wr_idle & rd_ack_sync;
      if (wr_cleared)
        wr_idle <= 1'b1;
    end
  end

  // Synchronize the read side into the write clock
  sync_bit #(.RESET_VALUE(1'b1)) u_wr_rd_idle (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_idle),
    .q     (rd_idle_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_wr_rd_ack (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_ack),
    .q     (rd_ack_sync)
  );

  generate
    for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : g_wr_rd_gray
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray[bit_index]),
        .q     (rd_gray_sync[bit_index])
      );
    end
  endgenerate

  // Read side control
  wire rd_clear = ~wr_idle_sync | (~rd_idle & wr_ack_sync);
  wire rd_pop   = rd_valid & rd_ready;
  wire [ADDR_BITS:0] rd_binary_next = rd_binary + {{ADDR_BITS{1'b0}}, rd_pop};
  wire [ADDR_BITS:0] rd_gray_next   = (rd_binary_next >> 1) ^ rd_binary_next;

  assign rd_blocked    = ~rd_idle | rd_ack | ~wr_idle_sync | wr_ack_sync;
  assign rd_valid      = ~rd_blocked & ~rd_empty;
  assign rd_peer_reset = ~wr_idle_sync;
  assign rd_data       = storage[rd_binary[ADDR_BITS-1:0]];

  // Advance or clear the read pointer
  always @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= {(ADDR_BITS+1){1'b0}};
      rd_gray   <= {(ADDR_BITS+1){1'b0}};
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
    end
  end

  // Update the empty flag, held set while blocked
  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n)
      rd_empty <= 1'b1;
    else if (rd_blocked)
      rd_empty <= 1'b1;
    else
      rd_empty <= (rd_gray_next == wr_gray_sync);
  end

  // Run the read side flush handshake
  always @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_idle    <= 1'b0;
      rd_ack     <= 1'b0;
      rd_cleared <= 1'b0;
    end else begin
      rd_ack     <= ~wr_idle_sync;
      rd_cleared <= ~rd_idle & wr_ack_sync;
      if (rd_cleared)
        rd_idle <= 1'b1;
    end
  end

  // Synchronize the write side into the read clock
  sync_bit #(.RESET_VALUE(1'b1)) u_rd_wr_idle (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_idle),
    .q     (wr_idle_sync)
  );

  sync_bit #(.RESET_VALUE(1'b0)) u_rd_wr_ack (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_ack),
    .q     (wr_ack_sync)
  );

  generate
    for (bit_index = 0; bit_index <= ADDR_BITS; bit_index = bit_index + 1) begin : g_rd_wr_gray
      sync_bit #(.RESET_VALUE(1'b0)) u_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray[bit_index]),
        .q     (wr_gray_sync[bit_index])
      );
    end
  endgenerate

endmodule
