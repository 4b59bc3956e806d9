// 9/4 polyphase resampler, two outputs per clk_qtr cycle.
// A new sample enters the history in every frame slot but 5, the low half of
// a word in its take slot and the high half in the next slot. In the cycle
// after the shift, the slot picks the coefficients of both output phases, and
// the products are summed, rounded and saturated into the pair register.
module polar_tx_rsmp #(
  parameter TAPS = 4
) (
  input             clk,
  input             rst,
  input      [63:0] word,
  input             word_take,
  input      [3:0]  frame_slot,
  input             running,
  output reg [63:0] pair,
  output reg        pair_valid
);

  `include "rsmp_coeffs.vh"

  // slot decode
  wire take_high = (frame_slot == 4'd1) | (frame_slot == 4'd3) | (frame_slot == 4'd6) | (frame_slot == 4'd8);
  wire shift = word_take | take_high;

  // sample history, newest first
  reg [31:0]          high_sample;
  reg [32*TAPS+31:0]  history;

  wire [31:0] new_sample = word_take ? word[31:0] : high_sample;

  always @(posedge clk) begin
    if (rst) begin
      high_sample <= 32'd0;
    end else if (word_take) begin
      high_sample <= word[63:32];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      history <= {(32*TAPS+32){1'b0}};
    end else if (shift) begin
      history <= {history[32*TAPS-1:0], new_sample};
    end
  end

  // slot of the window in the history
  reg [3:0] window_slot;

  always @(posedge clk) begin
    if (rst) begin
      window_slot <= 4'd0;
    end else begin
      window_slot <= frame_slot;
    end
  end

  // Output 2m+1 always ends its window at the newest sample. Output 2m ends
  // one sample earlier in slots 1 to 4 and at the newest in the others.
  wire even_newest = (window_slot == 4'd0) | (window_slot >= 4'd5);

  // Output 2m of slot f uses phase (8f mod 9) and output 2m+1 phase
  // ((8f + 4) mod 9). Slots past 8 never occur, and their entries repeat
  // slot 8 so that no slot value reads past the end of a table.
  wire [16*TAPS-1:0] even_coefficients;
  wire [16*TAPS-1:0] odd_coefficients;

  genvar t;
  genvar f;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : g_coefficients
      wire [16*16-1:0] even_table;
      wire [16*16-1:0] odd_table;

      for (f = 0; f < 16; f = f + 1) begin : g_slot
        localparam SLOT = (f < 9) ? f : 8;
        localparam [15:0] EVEN = rsmp_coeff(TAPS, (8 * SLOT) % 9 + 9 * t);
        localparam [15:0] ODD = rsmp_coeff(TAPS, (8 * SLOT + 4) % 9 + 9 * t);

        assign even_table[16*f +: 16] = EVEN;
        assign odd_table[16*f +: 16] = ODD;
      end

      assign even_coefficients[16*t +: 16] = even_table[16*window_slot +: 16];
      assign odd_coefficients[16*t +: 16] = odd_table[16*window_slot +: 16];
    end
  endgenerate

  // windows
  wire [16*TAPS-1:0] even_i;
  wire [16*TAPS-1:0] even_q;
  wire [16*TAPS-1:0] odd_i;
  wire [16*TAPS-1:0] odd_q;

  generate
    for (t = 0; t < TAPS; t = t + 1) begin : g_window
      wire [31:0] odd_sample = history[32*t +: 32];
      wire [31:0] even_sample = even_newest ? odd_sample : history[32*t+32 +: 32];

      assign even_i[16*t +: 16] = even_sample[15:0];
      assign even_q[16*t +: 16] = even_sample[31:16];
      assign odd_i[16*t +: 16] = odd_sample[15:0];
      assign odd_q[16*t +: 16] = odd_sample[31:16];
    end
  endgenerate

  // products and rounding
  wire [15:0] even_i_out;
  wire [15:0] even_q_out;
  wire [15:0] odd_i_out;
  wire [15:0] odd_q_out;

  polar_tx_rsmp_dot #(.TAPS(TAPS)) u_even_i (
    .samples      (even_i),
    .coefficients (even_coefficients),
    .result       (even_i_out)
  );

  polar_tx_rsmp_dot #(.TAPS(TAPS)) u_even_q (
    .samples      (even_q),
    .coefficients (even_coefficients),
    .result       (even_q_out)
  );

  polar_tx_rsmp_dot #(.TAPS(TAPS)) u_odd_i (
    .samples      (odd_i),
    .coefficients (odd_coefficients),
    .result       (odd_i_out)
  );

  polar_tx_rsmp_dot #(.TAPS(TAPS)) u_odd_q (
    .samples      (odd_q),
    .coefficients (odd_coefficients),
    .result       (odd_q_out)
  );

  always @(posedge clk) begin
    pair <= {odd_q_out, odd_i_out, even_q_out, even_i_out};
  end

  // Outputs are valid from the reader's first start until the next clear,
  // through any underflow.
  reg started;

  always @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      started <= started | running;
      pair_valid <= started;
    end
  end

endmodule
