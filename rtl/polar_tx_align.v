// Amplitude and phase delay lines
module polar_tx_align (
  input         clk,
  input         rst,
  input  [6:0]  amp_delay,
  input  [6:0]  phase_delay,
  input  [16:0] amp_in,
  input  [15:0] phase_in,
  input         in_valid,
  output [16:0] amp_out,
  output        amp_valid,
  output [15:0] phase_out,
  output        phase_valid
);

  polar_tx_align_line #(
    .WIDTH (17)
  ) u_amp (
    .clk       (clk),
    .rst       (rst),
    .delay     (amp_delay),
    .in_data   (amp_in),
    .in_valid  (in_valid),
    .out_data  (amp_out),
    .out_valid (amp_valid)
  );

  polar_tx_align_line #(
    .WIDTH (16)
  ) u_phase (
    .clk       (clk),
    .rst       (rst),
    .delay     (phase_delay),
    .in_data   (phase_in),
    .in_valid  (in_valid),
    .out_data  (phase_out),
    .out_valid (phase_valid)
  );

endmodule
