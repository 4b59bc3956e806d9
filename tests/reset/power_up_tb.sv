// Power-up of polar_tx, RTL, with the clk_tx root gate's enable flop at 0
`timescale 1ns/1ps

module power_up_tb;

  localparam real TX_PERIOD_NS = 0.9042;
  localparam real ACLK_PERIOD_NS = 1.8084;
  localparam real ACLK_START_NS = 0.3127;
  localparam real DRIVE_NS = 0.3;
  localparam int  TX_RESET_CYCLES = 8;
  localparam int  ACLK_RESET_CYCLES = 8;
  localparam int  PA_IDLE_EDGE = 3;
  localparam int  DCO_IDLE_LATEST = 5;
  localparam int  TAIL_EDGES = 30;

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

  // power-up state
  // Every flop starts unknown except the root gate's enable flop, which we
  // start at 0 (or at the value of +root_enable), before the first clock
  // edge reaches the gate's latch.
  int root_start = 0;

  initial begin
    void'($value$plusargs("root_enable=%d", root_start));
    dut.u_clkrst.root_enable = root_start[0];
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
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

  initial begin
    repeat (ACLK_RESET_CYCLES) @(posedge aclk);
    #(DRIVE_NS) aresetn = 1'b1;
  end

  // transmit reset from power-up
  // tx_rst_n is low from time 0, so A is the first clk_tx edge. It is
  // sampled low on A to A+7 and high from R = A+8 on. The edges are numbered
  // from A.
  int edge_number = -1;
  int pa_idle_from = -1;
  int dco_idle_from = -1;

  always @(posedge clk_tx) begin
    edge_number++;
    if (edge_number == TX_RESET_CYCLES - 1) begin
      #(DRIVE_NS) tx_rst_n = 1'b1;
    end
  end

  // ports after each edge
  // pa_* must be idle from A+3 and dco_* from A+4 or A+5, whatever the
  // divider phase, and both stay idle through the release, since transmission
  // is off after a reset.
  always @(posedge clk_tx) begin
    int number;
    number = edge_number;
    #(DRIVE_NS);
    if (pa_valid === 1'b0 && pa_code === 12'd0) begin
      if (pa_idle_from < 0) begin
        pa_idle_from = number;
      end
    end else if (number >= PA_IDLE_EDGE) begin
      fail($sformatf("pa_* not idle after edge A+%0d: pa_valid %b pa_code %h", number, pa_valid, pa_code));
    end
    if (dco_valid === 1'b0 && dco_fword === 24'd0) begin
      if (dco_idle_from < 0) begin
        dco_idle_from = number;
      end
    end else if (number >= DCO_IDLE_LATEST) begin
      fail($sformatf("dco_* not idle after edge A+%0d: dco_valid %b dco_fword %h", number, dco_valid, dco_fword));
    end
  end

  initial begin
    wait (edge_number == TX_RESET_CYCLES + 17 + TAIL_EDGES);
    #(DRIVE_NS + 0.01);
    $display("root_enable at power-up %0d; pa_* idle from A+%0d, dco_* from A+%0d; checked to R+%0d",
             root_start[0], pa_idle_from, dco_idle_from, 17 + TAIL_EDGES);
    if (errors == 0) begin
      $display("POWER-UP PASS");
    end else begin
      $error("POWER-UP FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
