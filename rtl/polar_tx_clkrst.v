// Clock generation, reset sequencing and transmit on/off control
//
// We divide clk_tx with root clock gates enabled by a two-bit counter. The
// counter keeps dividing through a reset and restarts one edge after the
// release, so the divided clocks take a fixed phase without ever a short
// period. A sequence counter holds every domain in reset for 16 clk_tx cycles
// after the release, and the domain resets and datapath clears all change on
// one clk_qtr edge. The datapath clock gates close 8 clk_tx cycles after the
// clear is applied and open while a domain is in reset.
module polar_tx_clkrst (
  input  clk_tx,
  input  aclk,
  input  scan_clk,
  input  scan_mode,
  input  scan_en,
  input  tx_rst_n,
  input  cfg_tx_en,
  output clk_tx_root,
  output clk_half,
  output clk_qtr,
  output clk_tx_dp,
  output clk_half_dp,
  output clk_qtr_dp,
  output aclk_root,
  output reg rst_half,
  output reg dp_rst_tx,
  output reg dp_rst_half,
  output reg dp_rst_qtr,
  output reg tx_active
);

  wire clk_tx_gated;

  // test clock muxes
  clock_mux u_mux_tx (
    .func_clk (clk_tx),
    .test_clk (scan_clk),
    .select   (scan_mode),
    .clk      (clk_tx_root)
  );

  clock_mux u_mux_aclk (
    .func_clk (aclk),
    .test_clk (scan_clk),
    .select   (scan_mode),
    .clk      (aclk_root)
  );

  // root registers
  // The clk_tx gate takes its enable from a flop rather than a tie cell,
  // because the timer passes no edge through a gate whose enable is constant.
  reg       root_enable;
  reg [1:0] div_count;
  reg       rst_capture;

  always @(posedge clk_tx_root) begin
    root_enable <= 1'b1;
  end

  // divider
  // The count has no reset, so a reset in mid-traffic leaves both divided
  // clocks on their phase until every domain register has taken its reset on
  // full periods. One edge after the release the count takes the low bits of
  // the sequence count, which makes clk_half pulse next on R+3 and clk_qtr on
  // R+5, never sooner than a full period after their last pulse.
  reg [3:0] sequence_count;

  always @(posedge clk_tx_root) begin
    if (rst_capture) begin
      div_count <= sequence_count[1:0] + 2'd1;
    end else begin
      div_count <= div_count + 2'd1;
    end
  end

  wire half_enable = (div_count[0] == 1'b0);
  wire qtr_enable  = (div_count == 2'd0);

  // root gates
  clock_gate u_gate_tx (
    .clk         (clk_tx_root),
    .enable      (root_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tx_gated)
  );

  clock_gate u_gate_half (
    .clk         (clk_tx_root),
    .enable      (half_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_half)
  );

  clock_gate u_gate_qtr (
    .clk         (clk_tx_root),
    .enable      (qtr_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_qtr)
  );

  // reset capture and sequence
  // sequence_count runs on after the release, and from R+1 its two low bits
  // equal div_count, so a value of 3 marks the edge before a clk_qtr pulse.
  reg       reset_release;

  always @(posedge clk_tx_gated) begin
    rst_capture <= tx_rst_n;
  end

  always @(posedge clk_tx_gated) begin
    if (!rst_capture) begin
      sequence_count <= 4'd0;
      reset_release <= 1'b0;
    end else begin
      sequence_count <= sequence_count + 4'd1;
      if (sequence_count == 4'd15) begin
        reset_release <= 1'b1;
      end
    end
  end

  wire qtr_next = (sequence_count[1:0] == 2'd3);

  // domain resets
  reg rst_tx;
  reg rst_qtr;

  always @(posedge clk_tx_gated) begin
    rst_tx <= !reset_release;
  end

  always @(posedge clk_half) begin
    rst_half <= !reset_release;
  end

  always @(posedge clk_qtr) begin
    rst_qtr <= !reset_release;
  end

  // transmit enable
  // The clk_half shadow is sampled on clk_qtr and moved to tx_on on the edge
  // before a clk_qtr pulse, so every domain sees the clear change together.
  reg tx_request;
  reg tx_on;

  always @(posedge clk_qtr) begin
    if (rst_qtr) begin
      tx_request <= 1'b0;
    end else begin
      tx_request <= cfg_tx_en;
    end
  end

  always @(posedge clk_tx_gated) begin
    if (rst_tx) begin
      tx_on <= 1'b0;
    end else if (qtr_next) begin
      tx_on <= tx_request;
    end
  end

  wire datapath_run = reset_release & tx_on;

  // datapath resets
  always @(posedge clk_tx_gated) begin
    dp_rst_tx <= !datapath_run;
  end

  always @(posedge clk_half) begin
    dp_rst_half <= !datapath_run;
  end

  always @(posedge clk_qtr) begin
    dp_rst_qtr <= !datapath_run;
  end

  always @(posedge clk_half) begin
    tx_active <= datapath_run;
  end

  // datapath clock gates
  // drain_count reaches 9 on the eighth clk_tx edge after the clear is applied,
  // which closes the gates before the ninth.
  reg [3:0] drain_count;

  always @(posedge clk_tx_gated) begin
    if (rst_tx || tx_on) begin
      drain_count <= 4'd0;
    end else if (drain_count != 4'd9) begin
      drain_count <= drain_count + 4'd1;
    end
  end

  wire datapath_enable = tx_on | (drain_count != 4'd9);

  clock_gate u_gate_tx_dp (
    .clk         (clk_tx_gated),
    .enable      (rst_tx | datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_tx_dp)
  );

  clock_gate u_gate_half_dp (
    .clk         (clk_half),
    .enable      (rst_half | datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_half_dp)
  );

  clock_gate u_gate_qtr_dp (
    .clk         (clk_qtr),
    .enable      (rst_qtr | datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_qtr_dp)
  );

endmodule
