// Delay line of release 2.1 against that of 2.0, sample for sample
//
// Both lines of each width get the same samples, valid pattern, delay and
// clear, and their outputs are compared on every clock edge. Unlike the
// ports of the block, the line's input valid here has gaps anywhere, also
// inside a word. The 2.1 lines' macro clocks must not pulse while their
// delay is in the register range.
`timescale 1ns/1ps

module align_line_diff_tb;

  localparam int SEGMENTS = 700;
  localparam int SEGMENT_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst;
  logic [6:0]  delay;
  logic [16:0] amp_in;
  logic [15:0] phase_in;
  logic        in_valid;

  always #1 clk = ~clk;

  wire [16:0] amp_old, amp_new;
  wire [15:0] phase_old, phase_new;
  wire        amp_valid_old, amp_valid_new, phase_valid_old, phase_valid_new;

  polar_tx_align_line #(.WIDTH(17)) u_amp_old (
    .clk(clk), .rst(rst), .delay(delay), .in_data(amp_in), .in_valid(in_valid),
    .out_data(amp_old), .out_valid(amp_valid_old));

  lp_polar_tx_align_line #(.WIDTH(17), .LANES(3), .WORDS(43)) u_amp_new (
    .clk(clk), .rst(rst), .scan_en(1'b0), .delay(delay), .in_data(amp_in), .in_valid(in_valid),
    .out_data(amp_new), .out_valid(amp_valid_new));

  polar_tx_align_line #(.WIDTH(16)) u_phase_old (
    .clk(clk), .rst(rst), .delay(delay), .in_data(phase_in), .in_valid(in_valid),
    .out_data(phase_old), .out_valid(phase_valid_old));

  lp_polar_tx_align_line #(.WIDTH(16), .LANES(4), .WORDS(32)) u_phase_new (
    .clk(clk), .rst(rst), .scan_en(1'b0), .delay(delay), .in_data(phase_in), .in_valid(in_valid),
    .out_data(phase_new), .out_valid(phase_valid_new));

  // comparison
  int mismatches = 0;
  int compared = 0;
  int amp_pulses_in_register_range = 0;
  int phase_pulses_in_register_range = 0;
  bit [127:0] amp_delays_seen;
  bit [127:0] phase_delays_seen;

  always @(posedge clk) begin
    if (!rst) begin
      if ({amp_valid_old, amp_old} !== {amp_valid_new, amp_new}) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH amplitude at %0t, delay %0d: 2.0 %b %h, 2.1 %b %h", $time, delay,
                   amp_valid_old, amp_old, amp_valid_new, amp_new);
      end
      if ({phase_valid_old, phase_old} !== {phase_valid_new, phase_new}) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH phase at %0t, delay %0d: 2.0 %b %h, 2.1 %b %h", $time, delay,
                   phase_valid_old, phase_old, phase_valid_new, phase_new);
      end
      if (amp_valid_old) amp_delays_seen[u_amp_old.line_delay] = 1'b1;
      if (phase_valid_old) phase_delays_seen[u_phase_old.line_delay] = 1'b1;
      compared++;
    end
  end

  // A pulse in the register range counts against the delay the line holds.
  always @(posedge u_amp_new.u_memory.write_clk or posedge u_amp_new.u_memory.read_clk)
    if (!rst && u_amp_new.line_delay < 3) amp_pulses_in_register_range++;
  always @(posedge u_phase_new.u_memory.write_clk or posedge u_phase_new.u_memory.read_clk)
    if (!rst && u_phase_new.line_delay < 4) phase_pulses_in_register_range++;

  // stimulus
  int seed;
  int valid_mode;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst = 1'b1;
    delay = 7'd0;
    in_valid = 1'b0;
    amp_in = '0;
    phase_in = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    $display("LINE START seed %0d", seed);

    // every delay in turn, then random ones, with a change in traffic now and
    // then and the register range often
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      delay = segment < 256 ? 7'(segment % 128) : 7'($urandom % 128);
      if (segment % 7 == 3) delay = 7'($urandom % 6);
      valid_mode = $urandom % 4;
      for (int cycle = 0; cycle < SEGMENT_CYCLES; cycle++) begin
        @(negedge clk);
        amp_in = 17'($urandom);
        phase_in = 16'($urandom);
        case (valid_mode)
          0: in_valid = 1'b1;
          1: in_valid = ($urandom % 4) != 0;
          2: in_valid = ($urandom % 2) != 0;
          default: in_valid = (cycle % 9) inside {0, 2, 4, 7};
        endcase
        rst = ($urandom % 3000) == 0;
        if (cycle == 200 && segment % 5 == 0) delay = 7'($urandom % 128);
      end
    end
    @(negedge clk);

    $display("LINE SUMMARY: %0d edges compared, delays with valid outputs: amplitude %0d, phase %0d of 128",
             compared, $countones(amp_delays_seen), $countones(phase_delays_seen));
    $display("LINE SUMMARY: macro clock pulses in the register range: amplitude %0d, phase %0d",
             amp_pulses_in_register_range, phase_pulses_in_register_range);
    if (mismatches != 0)
      $error("LINE FAIL: %0d mismatches", mismatches);
    else if (amp_pulses_in_register_range + phase_pulses_in_register_range != 0)
      $error("LINE FAIL: macro clock pulses in the register range");
    else if ($countones(amp_delays_seen) != 128 || $countones(phase_delays_seen) != 128)
      $error("LINE FAIL: not every delay gave valid outputs");
    else
      $display("LINE PASS");
    $finish;
  end

endmodule
