// Four-state reset of polar_tx from an unknown state, RTL or netlist
`timescale 1ns/1ps

module reset_sim_tb;

  localparam real TX_PERIOD_NS = 0.9042;
  localparam real ACLK_PERIOD_NS = 1.8084;
  localparam real ACLK_START_NS = 0.3127;
  localparam real DRIVE_NS = 0.3;
  localparam int  TX_RESET_CYCLES = 8;
  localparam int  ACLK_RESET_CYCLES = 8;
  localparam int  PHASE_RESETS = 4;
  localparam int  RESET_SPACING = 40;
  localparam int  TAIL_EDGES = 60;

  logic        clk_tx = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  wire  [11:0] pa_code;
  wire         pa_valid;
  wire  [23:0] dco_fword;
  wire         dco_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire  [7:0]  scan_out;

  polar_tx dut (
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .fe_data       (64'd0),
    .fe_valid      (1'b0),
    .pa_code       (pa_code),
    .pa_valid      (pa_valid),
    .dco_fword     (dco_fword),
    .dco_valid     (dco_valid),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // divided clocks
  // No port shows the divider phase while transmission is off, so we read
  // the outputs of the two root gates inside the design.
`ifdef NETLIST
  wire half_clock = dut.\u_clkrst.u_gate_half.u_icg .GCLK;
  wire qtr_clock = dut.\u_clkrst.u_gate_qtr.u_icg .GCLK;
`else
  wire half_clock = dut.u_clkrst.u_gate_half.u_icg.GCLK;
  wire qtr_clock = dut.u_clkrst.u_gate_qtr.u_icg.GCLK;
`endif

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endtask

  // clocks
  initial begin
    forever #(TX_PERIOD_NS / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    #(ACLK_START_NS);
    forever begin
      aclk = 1'b1;
      #(ACLK_PERIOD_NS / 2.0);
      aclk = 1'b0;
      #(ACLK_PERIOD_NS / 2.0);
    end
  end

  // bus reset
  // aresetn is released after its eighth low edge, and the bus outputs are
  // read after every aclk edge from then on.
  bit bus_released = 1'b0;

  initial begin
    repeat (ACLK_RESET_CYCLES) @(posedge aclk);
    #(DRIVE_NS) aresetn = 1'b1;
    bus_released = 1'b1;
  end

  always @(posedge aclk) begin
    if (bus_released) begin
      #(DRIVE_NS);
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                      s_axi_arready, s_axi_rvalid, s_axi_rresp})) begin
        fail($sformatf("bus output unknown: awready %b wready %b bvalid %b bresp %b arready %b rvalid %b rresp %b",
                       s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                       s_axi_arready, s_axi_rvalid, s_axi_rresp));
      end
    end
  end

  // edge bookkeeping
  // The process that drives tx_rst_n also numbers the clk_tx edges. R is the
  // first edge that samples tx_rst_n high after a low phase, and the divided
  // clocks follow the latest R from R+2 on and the one before it up to R+1.
  int edge_count = 0;
  int first_release = -1;
  int latest_release = -1;
  int previous_release = -1;

  function automatic int phase_release(input int edge_number);
    return (edge_number >= latest_release + 2) ? latest_release : previous_release;
  endfunction

  // divided periods
  // Every rise of a root gate output is timed against the one before it,
  // and an unknown output after the first release is an error of its own.
  realtime half_rise = -1.0;
  realtime qtr_rise = -1.0;
  realtime half_shortest = 1000.0;
  realtime qtr_shortest = 1000.0;
  logic half_before = 1'bx;
  logic qtr_before = 1'bx;

  always @(half_clock) begin
    if (half_clock === 1'b1 && half_before === 1'b0) begin
      if (half_rise >= 0.0) begin
        if ($realtime - half_rise < 2.0 * TX_PERIOD_NS - 0.01) begin
          fail($sformatf("clk_half period of %0.3f ns", $realtime - half_rise));
        end
        if ($realtime - half_rise < half_shortest) begin
          half_shortest = $realtime - half_rise;
        end
      end
      half_rise = $realtime;
    end else if ($isunknown(half_clock)) begin
      half_rise = -1.0;
      if (first_release > 0 && edge_count > first_release + 1) begin
        fail("clk_half unknown after the first release");
      end
    end
    half_before = half_clock;
  end

  always @(qtr_clock) begin
    if (qtr_clock === 1'b1 && qtr_before === 1'b0) begin
      if (qtr_rise >= 0.0) begin
        if ($realtime - qtr_rise < 4.0 * TX_PERIOD_NS - 0.01) begin
          fail($sformatf("clk_qtr period of %0.3f ns", $realtime - qtr_rise));
        end
        if ($realtime - qtr_rise < qtr_shortest) begin
          qtr_shortest = $realtime - qtr_rise;
        end
      end
      qtr_rise = $realtime;
    end else if ($isunknown(qtr_clock)) begin
      qtr_rise = -1.0;
      if (first_release > 0 && edge_count > first_release + 1) begin
        fail("clk_qtr unknown after the first release");
      end
    end
    qtr_before = qtr_clock;
  end

  // transmit resets
  // The first reset runs from power-up, and tx_rst_n is sampled low on edges
  // 1 to 8. Each later one is asserted on the next divider phase, A at
  // R0+40+k for the latest release R0 and k = 0 to 3, and is also 8 cycles long.
  int assert_edges [0:PHASE_RESETS];
  int qtr_pulses = 0;
  int half_pulses = 0;

  initial begin
    int last_edge;
    int next_assert;
    int resets_done;
    int low_edges;
    int reference;
    bit want_half;
    bit want_qtr;
    resets_done = 0;
    low_edges = 0;
    next_assert = 1;
    last_edge = 0;
    assert_edges[0] = 1;
    forever begin
      @(posedge clk_tx);
      edge_count++;
      if (tx_rst_n === 1'b0) begin
        low_edges++;
      end else if (low_edges > 0) begin
        previous_release = latest_release;
        latest_release = edge_count;
        if (first_release < 0) begin
          first_release = edge_count;
        end
        low_edges = 0;
        resets_done++;
        if (resets_done <= PHASE_RESETS) begin
          next_assert = edge_count + RESET_SPACING + resets_done - 1;
          assert_edges[resets_done] = next_assert;
        end else begin
          last_edge = edge_count + TAIL_EDGES;
        end
      end
      #(TX_PERIOD_NS / 4.0);

      // Clock gates pass the pulse within the high phase that follows the
      // edge. A pulse on R+1 after power-up belongs to no known phase.
      reference = phase_release(edge_count);
      if (reference > 0) begin
        want_half = (edge_count - reference - 1) % 2 == 0;
        want_qtr = (edge_count - reference - 1) % 4 == 0;
        if (half_clock !== want_half) begin
          fail($sformatf("edge %0d, R+%0d: clk_half %b, expected %b", edge_count, edge_count - latest_release,
                         half_clock, want_half));
        end
        if (qtr_clock !== want_qtr) begin
          fail($sformatf("edge %0d, R+%0d: clk_qtr %b, expected %b", edge_count, edge_count - latest_release,
                         qtr_clock, want_qtr));
        end
        half_pulses += half_clock === 1'b1;
        qtr_pulses += qtr_clock === 1'b1;
      end

      if (first_release > 0 && edge_count >= first_release + 5) begin
        if ($isunknown({pa_valid, dco_valid, pa_code, dco_fword})) begin
          fail($sformatf("edge %0d, R+%0d: transmit output unknown: pa_valid %b pa_code %h dco_valid %b dco_fword %h",
                         edge_count, edge_count - latest_release, pa_valid, pa_code, dco_valid, dco_fword));
        end
      end

      if (last_edge > 0 && edge_count >= last_edge) begin
        break;
      end

      // drive for the next edge
      #(DRIVE_NS - TX_PERIOD_NS / 4.0);
      if (edge_count + 1 == next_assert) begin
        tx_rst_n = 1'b0;
      end else if (low_edges == TX_RESET_CYCLES) begin
        tx_rst_n = 1'b1;
      end
    end

    for (int reset = 1; reset <= PHASE_RESETS; reset++) begin
      $display("reset %0d asserted on phase %0d of the release before it", reset,
               (assert_edges[reset] - assert_edges[reset - 1] - TX_RESET_CYCLES) % 4);
    end
    $display("divider: %0d clk_half and %0d clk_qtr pulses on edges %0d to %0d, shortest periods %0.3f and %0.3f ns",
             half_pulses, qtr_pulses, first_release + 2, edge_count, half_shortest, qtr_shortest);
    $display("outputs read on clk_tx edges from R+5 of the first release and on every aclk edge after the bus reset");
    if (!bus_released) begin
      fail("the bus reset was never released");
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
