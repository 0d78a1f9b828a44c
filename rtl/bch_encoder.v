// BCH encoder

module bch_encoder #(
  parameter ENC_WIDTH = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         enc_valid,
  input  wire         enc_channel,
  input  wire [63:0]  enc_data,
  input  wire         enc_cw_first,
  input  wire         enc_cw_last,
  input  wire         enc_plane_last,
  input  wire         enc_page_last,
  output reg  [1:0]   out_valid,
  output reg  [63:0]  out_data,
  output reg          out_cw_last,
  output reg          out_plane_last,
  output reg          out_page_last,
  output wire [447:0] parity
);

  // Generator of the t = 16 code over GF(2^14), bit 224 is x^224
  localparam [224:0] GENERATOR = 225'h1_22f1755614a4c377fc816ca00bd3e8f407385c3f4ddef681c94db411;

  // Steps per word, 1 at 64 bits and 2 at 32 bits
  localparam STEPS = 64 / ENC_WIDTH;
  localparam [0:0] LAST_STEP = (STEPS == 2) ? 1'b1 : 1'b0;

  genvar row;

  // Return which feedback bits reach one remainder bit
  // Feedback bit i carries x^(224+i) mod g(x), built by repeated
  // multiplication by x from x^224 mod g(x).
  function [ENC_WIDTH-1:0] row_taps;
    input [7:0] remainder_bit;
    integer column;
    reg [223:0] power;
    begin
      power = GENERATOR[223:0];
      row_taps = {ENC_WIDTH{1'b0}};
      for (column = 0; column < ENC_WIDTH; column = column + 1) begin
        row_taps[column] = power[remainder_bit];
        power = {power[222:0], 1'b0} ^ ({224{power[223]}} & GENERATOR[223:0]);
      end
    end
  endfunction

  // Input register E0
  reg         stage_valid;
  reg         stage_channel;
  reg [63:0]  stage_data;
  reg         stage_cw_last;
  reg         stage_plane_last;
  reg         stage_page_last;
  reg [0:0]   stage_step;
  reg         stage_take0;
  reg         stage_take1;

  // Channel contexts
  reg [223:0] context0;
  reg [223:0] context1;

  wire stage_done = (stage_step == LAST_STEP);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_channel    <= 1'b0;
      stage_data       <= 64'b0;
      stage_cw_last    <= 1'b0;
      stage_plane_last <= 1'b0;
      stage_page_last  <= 1'b0;
      stage_step       <= 1'b0;
      stage_take0      <= 1'b0;
      stage_take1      <= 1'b0;
    end else begin
      stage_valid <= enc_valid | (stage_valid & ~stage_done);
      stage_step  <= (LAST_STEP != 1'b0) & ~enc_valid & stage_valid & ~stage_done;
      if (enc_valid) begin
        stage_channel    <= enc_channel;
        stage_data       <= enc_data;
        stage_cw_last    <= enc_cw_last;
        stage_plane_last <= enc_plane_last;
        stage_page_last  <= enc_page_last;
      end

      // Decode the remainder select one cycle early
      if (enc_valid) begin
        stage_take0 <= ~enc_channel & ~enc_cw_first;
        stage_take1 <= enc_channel & ~enc_cw_first;
      end else if (stage_valid & ~stage_done) begin
        stage_take0 <= ~stage_channel;
        stage_take1 <= stage_channel;
      end
    end
  end

  // Select the remainder, zero on a codeword's first word
  wire [223:0] remainder     = ({224{stage_take0}} & context0) | ({224{stage_take1}} & context1);
  wire [63:0]  stage_aligned = stage_step[0] ? (stage_data << ENC_WIDTH) : stage_data;

  // Form the feedback and the shifted remainder
  wire [ENC_WIDTH-1:0] feedback = remainder[223 -: ENC_WIDTH] ^ stage_aligned[63 -: ENC_WIDTH];
  wire [223:0]         shifted  = remainder << ENC_WIDTH;
  wire [223:0]         update;

  // Add G(feedback) row by row
  generate
    for (row = 0; row < 224; row = row + 1) begin : g_row
      localparam [7:0]           ROW_INDEX = row;
      localparam [ENC_WIDTH-1:0] TAPS      = row_taps(ROW_INDEX);
      assign update[row] = shifted[row] ^ (^(feedback & TAPS));
    end
  endgenerate

  // Update the context of the word's channel
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      context0 <= 224'b0;
    else if (stage_valid & ~stage_channel)
      context0 <= update;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      context1 <= 224'b0;
    else if (stage_valid & stage_channel)
      context1 <= update;
  end

  // Output register E1
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid      <= 2'b00;
      out_data       <= 64'b0;
      out_cw_last    <= 1'b0;
      out_plane_last <= 1'b0;
      out_page_last  <= 1'b0;
    end else begin
      out_valid[0]   <= stage_valid & stage_done & ~stage_channel;
      out_valid[1]   <= stage_valid & stage_done & stage_channel;
      out_data       <= stage_data;
      out_cw_last    <= stage_cw_last;
      out_plane_last <= stage_plane_last;
      out_page_last  <= stage_page_last;
    end
  end

  assign parity = {context1, context0};

endmodule
