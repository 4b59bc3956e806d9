// One resampler output component: TAPS products, rounding and saturation
module polar_tx_rsmp_dot #(
  parameter TAPS = 4
) (
  input  [16*TAPS-1:0] samples,
  input  [16*TAPS-1:0] coefficients,
  output [15:0]        result
);

  // The rounding constant 2^14 enters the sum as its first term.
  wire signed [34:0] partial [0:TAPS];

  assign partial[0] = 35'sd16384;

  genvar t;
  generate
    for (t = 0; t < TAPS; t = t + 1) begin : g_tap
      wire signed [15:0] sample = samples[16*t +: 16];
      wire signed [15:0] coefficient = coefficients[16*t +: 16];
      wire signed [31:0] product = sample * coefficient;

      assign partial[t+1] = partial[t] + {{3{product[31]}}, product};
    end
  endgenerate

  // round and saturate
  wire signed [19:0] scaled = partial[TAPS][34:15];
  wire too_high = ~scaled[19] & (scaled[18:15] != 4'b0000);
  wire too_low = scaled[19] & (scaled[18:15] != 4'b1111);

  assign result = too_high ? 16'h7fff : (too_low ? 16'h8000 : scaled[15:0]);

endmodule
