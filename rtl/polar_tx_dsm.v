// Second-order error-feedback delta-sigma modulator, two samples per clk_tx cycle
//
// Each interpolator bundle is taken in two halves, x0 and x1 on the first
// clk_tx edge after its clk_half launch and x2 and x3 on the next. The error
// loop keeps only the 12 fraction bits of e1 and e2, modulo 2^12 and in
// carry-save form, and advances both samples of a cycle in one carry-save tree.
// The integer codes are rebuilt two stages later from resolved copies of the
// same state, and the deficit of a negative code is carried over in the last
// stage, ahead of the output flops.
module polar_tx_dsm (
  input             clk,
  input             rst,
  input      [71:0] bundle,
  input             bundle_valid,
  output reg [11:0] pa_code,
  output reg        pa_valid
);

  // bundle half select
  reg        second_half;
  reg [17:0] early_input;
  reg [17:0] late_input;
  reg        input_valid;

  always @(posedge clk) begin
    if (rst)
      second_half <= 1'b0;
    else
      second_half <= !second_half;
  end

  always @(posedge clk) begin
    if (second_half) begin
      early_input <= bundle[53:36];
      late_input <= bundle[71:54];
    end else begin
      early_input <= bundle[17:0];
      late_input <= bundle[35:18];
    end
  end

  always @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= bundle_valid;
  end

  // error loop state, carry-save modulo 2^12
  // The last stage of each tree never carries out of its three low columns, so
  // the carry words keep bits 11 to 3 only.
  reg [11:0] error1_sum;
  reg [11:3] error1_carry;
  reg [11:0] error2_sum;
  reg [11:3] error2_carry;

  wire [11:0] error1_carry_word = {error1_carry, 3'd0};
  wire [11:0] error2_carry_word = {error2_carry, 3'd0};
  wire [11:0] early_fraction = early_input[11:0];
  wire [11:0] late_fraction = late_input[11:0];

  // e1 after the early sample: x0 + 2 e1 - e2, with -e2 = ~e2 + 1 per vector
  wire [11:0] early_sum_a;
  wire [11:0] early_carry_a;
  wire [11:0] early_sum_b;
  wire [11:0] early_carry_b;
  wire [11:0] early_sum_c;
  wire [11:0] early_carry_c;
  wire [11:0] next_error2_sum;
  wire [11:3] next_error2_carry;

  polar_tx_dsm_csa u_early_1a (
    .a     (early_fraction),
    .b     (~error2_sum),
    .c     (~error2_carry_word),
    .sum   (early_sum_a),
    .carry (early_carry_a)
  );

  polar_tx_dsm_csa u_early_1b (
    .a     ({error1_sum[10:0], 1'b0}),
    .b     ({error1_carry_word[10:0], 1'b0}),
    .c     (12'd2),
    .sum   (early_sum_b),
    .carry (early_carry_b)
  );

  polar_tx_dsm_csa u_early_2 (
    .a     (early_sum_a),
    .b     (early_carry_a),
    .c     (early_sum_b),
    .sum   (early_sum_c),
    .carry (early_carry_c)
  );

  assign next_error2_sum = early_sum_c ^ early_carry_c ^ early_carry_b;
  assign next_error2_carry = (early_sum_c[10:2] & early_carry_c[10:2]) | (early_sum_c[10:2] & early_carry_b[10:2]) | (early_carry_c[10:2] & early_carry_b[10:2]);

  // e1 after the late sample: x1 + 2 x0 + 3 e1 - 2 e2, with -2 e2 = 2 ~e2 + 2 per vector
  wire [11:0] late_sum_a;
  wire [11:0] late_carry_a;
  wire [11:0] late_sum_b;
  wire [11:0] late_carry_b;
  wire [11:0] late_sum_c;
  wire [11:0] late_carry_c;
  wire [11:0] late_sum_d;
  wire [11:0] late_carry_d;
  wire [11:0] late_sum_e;
  wire [11:0] late_carry_e;
  wire [11:0] late_sum_f;
  wire [11:0] late_carry_f;
  wire [11:0] next_error1_sum;
  wire [11:3] next_error1_carry;

  polar_tx_dsm_csa u_late_1a (
    .a     (late_fraction),
    .b     ({early_fraction[10:0], 1'b0}),
    .c     (error1_sum),
    .sum   (late_sum_a),
    .carry (late_carry_a)
  );

  polar_tx_dsm_csa u_late_1b (
    .a     ({error1_sum[10:0], 1'b0}),
    .b     (error1_carry_word),
    .c     ({error1_carry_word[10:0], 1'b0}),
    .sum   (late_sum_b),
    .carry (late_carry_b)
  );

  polar_tx_dsm_csa u_late_1c (
    .a     ({~error2_sum[10:0], 1'b0}),
    .b     ({~error2_carry_word[10:0], 1'b0}),
    .c     (12'd4),
    .sum   (late_sum_c),
    .carry (late_carry_c)
  );

  polar_tx_dsm_csa u_late_2a (
    .a     (late_sum_a),
    .b     (late_carry_a),
    .c     (late_sum_b),
    .sum   (late_sum_d),
    .carry (late_carry_d)
  );

  polar_tx_dsm_csa u_late_2b (
    .a     (late_carry_b),
    .b     (late_sum_c),
    .c     (late_carry_c),
    .sum   (late_sum_e),
    .carry (late_carry_e)
  );

  polar_tx_dsm_csa u_late_3 (
    .a     (late_sum_d),
    .b     (late_carry_d),
    .c     (late_sum_e),
    .sum   (late_sum_f),
    .carry (late_carry_f)
  );

  assign next_error1_sum = late_sum_f ^ late_carry_f ^ late_carry_e;
  assign next_error1_carry = (late_sum_f[10:2] & late_carry_f[10:2]) | (late_sum_f[10:2] & late_carry_e[10:2]) | (late_carry_f[10:2] & late_carry_e[10:2]);

  // an invalid pair clears the loop
  always @(posedge clk) begin
    if (rst || !input_valid) begin
      error1_sum <= 12'd0;
      error1_carry <= 9'd0;
      error2_sum <= 12'd0;
      error2_carry <= 9'd0;
    end else begin
      error1_sum <= next_error1_sum;
      error1_carry <= next_error1_carry;
      error2_sum <= next_error2_sum;
      error2_carry <= next_error2_carry;
    end
  end

  // resolved error state
  reg [11:0] error1;
  reg [11:0] error2;
  reg [17:0] early_held;
  reg [17:0] late_held;
  reg        resolved_valid;

  always @(posedge clk) begin
    error1 <= error1_sum + error1_carry_word;
    error2 <= error2_sum + error2_carry_word;
    early_held <= early_input;
    late_held <= late_input;
  end

  always @(posedge clk) begin
    if (rst)
      resolved_valid <= 1'b0;
    else
      resolved_valid <= input_valid;
  end

  // integer codes of both samples
  // Each v is split at the binary point. The early fraction is the e1 of the
  // late sample, and the late carry is found by a compare, because the late
  // fraction itself is not needed here.
  wire [14:0] early_low = {3'd0, early_held[11:0]} + {2'd0, error1, 1'b0} - {3'd0, error2};
  wire [6:0]  early_integer = {1'b0, early_held[17:12]} + {{4{early_low[14]}}, early_low[14:12]};
  wire [13:0] late_low = {2'd0, late_held[11:0]} + {1'b0, early_low[11:0], 1'b0};
  wire        late_borrow = late_low[11:0] < error1;
  wire [6:0]  late_integer = {1'b0, late_held[17:12]} + {5'd0, late_low[13:12]} - {6'd0, late_borrow};

  reg [6:0] r_early;
  reg [6:0] r_late;
  reg       r_valid;

  always @(posedge clk) begin
    r_early <= early_integer;
    r_late <= late_integer;
  end

  always @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= resolved_valid;
  end

  // deficit of negative codes
  // The deficit never exceeds one step, so one bit holds it. Over any run of
  // samples, 4096 times the sum of r is the sum of x (never negative) less the
  // change of e[n] - e[n-1] across the run, which is below 8192, so the codes
  // of a run never sum below -1.
  reg        deficit;

  wire [6:0] early_left = r_early - {6'd0, deficit};
  wire [5:0] early_code = early_left[6] ? 6'd0 : early_left[5:0];
  wire [6:0] late_left = r_late - {6'd0, early_left[6]};
  wire [5:0] late_code = late_left[6] ? 6'd0 : late_left[5:0];

  always @(posedge clk) begin
    if (rst || !r_valid) begin
      deficit <= 1'b0;
      pa_code <= 12'd0;
    end else begin
      deficit <= late_left[6];
      pa_code <= {late_code, early_code};
    end
  end

  always @(posedge clk) begin
    if (rst)
      pa_valid <= 1'b0;
    else
      pa_valid <= r_valid;
  end

endmodule
