// Four-state reset of polar_tx from an unknown state, RTL or netlist
`timescale 1ns/1ps

module reset_sim_tb;

  localparam real TX_PERIOD_NS = 0.9042;
  localparam real ACLK_PERIOD_NS = 1.8084;
  localparam real ACLK_START_NS = 0.3127;
  localparam real DRIVE_NS = 0.3;
  localparam int  TX_RESET_CYCLES = 8;
  localparam int  ACLK_RESET_CYCLES = 8;
  localparam int  PHASE_EDGES = 40;
  localparam int  RUN_EDGES = 120;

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

  // transmit reset and divider phase
  // tx_rst_n is sampled low on edges 1 to 8 and high from edge R = 9.
  initial begin
    int release_edge;
    int edge_count;
    int qtr_pulses;
    int half_pulses;
    release_edge = TX_RESET_CYCLES + 1;
    qtr_pulses = 0;
    half_pulses = 0;
    for (edge_count = 1; edge_count <= release_edge + RUN_EDGES; edge_count++) begin
      @(posedge clk_tx);
      #(TX_PERIOD_NS / 4.0);

      // Clock gates pass the pulse within the high phase that follows the edge.
      if (edge_count > release_edge && edge_count <= release_edge + PHASE_EDGES) begin
        automatic int after = edge_count - release_edge - 1;
        automatic bit want_qtr = (after % 4) == 0;
        automatic bit want_half = (after % 2) == 0;
        if (qtr_clock !== want_qtr) begin
          fail($sformatf("edge R+%0d: clk_qtr %b, expected %b", after + 1, qtr_clock, want_qtr));
        end
        if (half_clock !== want_half) begin
          fail($sformatf("edge R+%0d: clk_half %b, expected %b", after + 1, half_clock, want_half));
        end
        qtr_pulses += qtr_clock === 1'b1;
        half_pulses += half_clock === 1'b1;
      end

      if (edge_count >= release_edge) begin
        if ($isunknown({pa_valid, dco_valid, pa_code, dco_fword})) begin
          fail($sformatf("edge R+%0d: transmit output unknown: pa_valid %b pa_code %h dco_valid %b dco_fword %h",
                         edge_count - release_edge, pa_valid, pa_code, dco_valid, dco_fword));
        end
      end

      if (edge_count == TX_RESET_CYCLES) begin
        #(DRIVE_NS - TX_PERIOD_NS / 4.0) tx_rst_n = 1'b1;
      end
    end

    $display("divider: %0d clk_qtr and %0d clk_half pulses on edges R+1 to R+%0d",
             qtr_pulses, half_pulses, PHASE_EDGES);
    $display("outputs read on %0d clk_tx edges from R and on every aclk edge after the bus reset",
             RUN_EDGES + 1);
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
