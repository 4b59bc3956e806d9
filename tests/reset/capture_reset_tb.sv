// A capture start that waits while transmission is off, cut by a bus reset
`timescale 1ns/1ps

module capture_reset_tb;

  localparam real TX_PERIOD_NS = 0.9042;
  localparam real ACLK_PERIOD_NS = 1.8084;
  localparam real ACLK_START_NS = 0.3127;
  localparam real DRIVE_NS = 0.3;
  localparam int  TX_RESET_CYCLES = 16;
  localparam int  ACLK_RESET_CYCLES = 8;
  localparam int  TRANSMIT_CYCLES = 3000;
  localparam int  POLL_READS_MAX = 60;
  localparam int  HANDSHAKE_CYCLES_MAX = 64;
  localparam real WATCHDOG_NS = 2.0e5;

  localparam logic [11:0] ADDRESS_CTRL     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h018;
  localparam logic [11:0] ADDRESS_CAP_CTRL = 12'h020;
  localparam logic [11:0] ADDRESS_CAP_AMP  = 12'h028;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SYNC_BUSY   = 0;
  localparam int TX_ACTIVE   = 1;
  localparam int CAP_BUSY    = 2;
  localparam int CAP_DONE    = 3;
  localparam int TX_IN_RESET = 6;

  // STATUS without OVERFLOW and UNDERFLOW, which follow the front end
  localparam logic [31:0] STATUS_MASK = 32'h0000004F;

  // scenarios
  // aclk phase after clk_half, clk_tx cycles from the start's arrival to
  // aresetn low, and aclk cycles that aresetn stays low
  localparam int SCENARIOS = 4;
  localparam real SCENARIO_PHASE_NS [SCENARIOS] = '{0.313, 0.950, 1.520, 0.040};
  localparam int  SCENARIO_DELAY [SCENARIOS] = '{20, 137, 400, 263};
  localparam int  SCENARIO_LENGTH [SCENARIOS] = '{8, 20, 13, 9};

  // clocks and resets
  logic clk_tx = 1'b0;
  logic tx_rst_n = 1'b0;
  logic aclk = 1'b0;
  logic aresetn = 1'b0;
  real  aclk_stretch_ns = 0.0;

  initial begin
    forever #(TX_PERIOD_NS / 2.0) clk_tx = ~clk_tx;
  end

  // A stretch lengthens one low phase of aclk, which moves every later
  // aclk edge against clk_tx.
  initial begin
    #(ACLK_START_NS);
    forever begin
      aclk = 1'b1;
      #(ACLK_PERIOD_NS / 2.0);
      aclk = 1'b0;
      #(ACLK_PERIOD_NS / 2.0 + aclk_stretch_ns);
      aclk_stretch_ns = 0.0;
    end
  end

  // ports
  logic [63:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  wire  [11:0] pa_code;
  wire         pa_valid;
  wire  [23:0] dco_fword;
  wire         dco_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b1;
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
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .pa_code       (pa_code),
    .pa_valid      (pa_valid),
    .dco_fword     (dco_fword),
    .dco_valid     (dco_valid),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // clk_tx edges
  // R is the first edge at which tx_rst_n is sampled high. clk_half pulses
  // on R+3, R+5 and so on.
  int  tx_edge = 0;
  int  release_edge = -1;
  bit  tx_rst_sampled = 1'b0;
  real half_rise_ns = 0.0;

  always @(posedge clk_tx) begin
    tx_edge++;
    if (tx_rst_n === 1'b1 && !tx_rst_sampled) begin
      release_edge = tx_edge;
    end
    tx_rst_sampled = (tx_rst_n === 1'b1);
    if (release_edge > 0 && tx_edge > release_edge && (tx_edge - release_edge) % 2 == 1) begin
      half_rise_ns = $realtime;
    end
  end

  // front end
  // A word is launched on every fourth edge from R+1, in phase with clk_qtr,
  // and held for four cycles. Slots 0, 2, 4 and 6 of every nine carry a word,
  // which is the front end's 4 words in 9 clk_qtr cycles.
  always @(posedge clk_tx) begin
    int slot;
    #(DRIVE_NS);
    if (!tx_rst_sampled || release_edge < 0 || tx_edge <= release_edge) begin
      fe_valid = 1'b0;
    end else if ((tx_edge - release_edge - 1) % 4 == 0) begin
      slot = ((tx_edge - release_edge - 1) / 4) % 9;
      fe_valid = (slot % 2 == 0) && (slot < 8);
      fe_data = {$urandom, $urandom};
    end
  end

  // output words, counted on every clk_tx edge
  int pa_words = 0;
  int dco_words = 0;

  always @(posedge clk_tx) begin
    if (pa_valid === 1'b1) begin
      pa_words++;
    end
    if (dco_valid === 1'b1) begin
      dco_words++;
    end
  end

  function automatic string response_name(input logic [1:0] response);
    if (response === OKAY) begin
      return "OKAY";
    end else if (response === SLVERR) begin
      return "SLVERR";
    end
    return $sformatf("%b", response);
  endfunction

  // results
  int  errors = 0;
  int  scenario = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL scenario %0d: %s", scenario, message);
  endtask

  // A handshake that never completes or a run past the watchdog leaves the
  // bench without an answer, which is a failure of its own.
  task automatic give_up(input string message);
    $display("FAIL scenario %0d: %s", scenario, message);
    $error("CAPTURE RESET DID NOT FINISH");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    give_up($sformatf("watchdog expired at %0.0f ns", $realtime));
  end

  // AXI4-Lite master
  // Ready and valid are judged on the falling edge of aclk, and BREADY and
  // RREADY stay high.
  task automatic aclk_tick();
    @(posedge aclk);
    #(DRIVE_NS);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    bit address_fire;
    bit data_fire;
    int cycles = 0;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(negedge aclk);
      address_fire = s_axi_awready === 1'b1;
      data_fire = s_axi_wready === 1'b1;
      aclk_tick();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
      end
      if (++cycles > HANDSHAKE_CYCLES_MAX) begin
        give_up($sformatf("write of %h to %h not accepted", data, address));
      end
    end
    cycles = 0;
    forever begin
      @(negedge aclk);
      if (s_axi_bvalid === 1'b1) begin
        break;
      end
      if (++cycles > HANDSHAKE_CYCLES_MAX) begin
        give_up($sformatf("no write response for %h", address));
      end
    end
    if (s_axi_bresp !== OKAY) begin
      fail($sformatf("write of %h to %h answered %s", data, address, response_name(s_axi_bresp)));
    end
    aclk_tick();
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(negedge aclk);
      if (s_axi_arready === 1'b1) begin
        break;
      end
      if (++cycles > HANDSHAKE_CYCLES_MAX) begin
        give_up($sformatf("read of %h not accepted", address));
      end
    end
    aclk_tick();
    s_axi_arvalid = 1'b0;
    cycles = 0;
    forever begin
      @(negedge aclk);
      if (s_axi_rvalid === 1'b1) begin
        break;
      end
      if (++cycles > HANDSHAKE_CYCLES_MAX) begin
        give_up($sformatf("no read data for %h", address));
      end
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    aclk_tick();
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDRESS_STATUS, status, response);
    if (response !== OKAY || $isunknown(status)) begin
      give_up($sformatf("STATUS read gave %h with response %s", status, response_name(response)));
    end
  endtask

  // STATUS after the settings transfer in flight has arrived
  task automatic settled_status(output logic [31:0] status, input string what);
    int reads = 0;
    forever begin
      read_status(status);
      if (!status[SYNC_BUSY] && !status[TX_IN_RESET]) begin
        return;
      end
      if (++reads >= POLL_READS_MAX) begin
        give_up($sformatf("%s: SYNC_BUSY or TX_IN_RESET still 1 after %0d reads, STATUS %h", what, reads, status));
      end
    end
  endtask

  // aclk phase
  // The stretch moves the next aclk edge to the wanted phase after a clk_half
  // edge, measured on clk_half pulses that the bench counts from R.
  function automatic real phase_now();
    real phase;
    phase = $realtime - half_rise_ns;
    while (phase >= ACLK_PERIOD_NS - 0.0005) begin
      phase = phase - ACLK_PERIOD_NS;
    end
    return phase;
  endfunction

  task automatic set_phase(input real target_ns, output real reached_ns);
    real shift;
    @(posedge aclk);
    #0.001;
    shift = target_ns - (phase_now() - 0.001);
    while (shift < 0.0) begin
      shift = shift + ACLK_PERIOD_NS;
    end
    aclk_stretch_ns = shift;
    repeat (2) @(posedge aclk);
    #0.001;
    reached_ns = phase_now() - 0.001;
  endtask

  // both resets
  // tx_rst_n is first sampled low on an edge A = R + 4k, so that every
  // release keeps the divider phase of the first and the front end's slots.
  task automatic both_resets(input real phase_ns, output real reached_ns);
    if (release_edge > 0) begin
      @(posedge clk_tx);
      #(DRIVE_NS);
      while ((tx_edge + 1 - release_edge) % 4 != 0) begin
        @(posedge clk_tx);
        #(DRIVE_NS);
      end
      tx_rst_n = 1'b0;
      aresetn = 1'b0;
    end
    repeat (TX_RESET_CYCLES) @(posedge clk_tx);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
    repeat (4) @(posedge clk_tx);
    set_phase(phase_ns, reached_ns);
    repeat (ACLK_RESET_CYCLES) @(posedge aclk);
    #(DRIVE_NS);
    aresetn = 1'b1;
  endtask

  task automatic run_scenario(input real phase_ns, input int delay, input int length);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    real reached_ns;
    int  reads;
    int  enable_edge;

    // both resets, released
    both_resets(phase_ns, reached_ns);
    $display("scenario %0d: aclk %0.3f ns after clk_half, aresetn low %0d clk_tx cycles after STATUS 04, for %0d aclk cycles",
             scenario, reached_ns, delay, length);
    settled_status(status, "after both resets");
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after both resets, expected 00", status));
    end
    axi_read(ADDRESS_CTRL, data, response);
    if (data !== 32'h0 || response !== OKAY) begin
      fail($sformatf("CTRL read %h %s after both resets, expected 0 OKAY", data, response_name(response)));
    end

    // start while transmission is off
    // The start travels with a transfer (05) and then waits for aligned
    // pairs (04).
    axi_write(ADDRESS_CAP_CTRL, 32'h1, 4'h1);
    reads = 0;
    forever begin
      read_status(status);
      reads++;
      if (status === 32'h04) begin
        break;
      end
      if (status !== 32'h05 || reads >= POLL_READS_MAX) begin
        fail($sformatf("STATUS %h at read %0d after the start, expected 05 and then 04", status, reads));
        break;
      end
    end
    if (reads < 2) begin
      fail("STATUS read 04 at once after the start, expected 05 while the start was on its way");
    end

    // bus reset while the start waits
    repeat (delay) @(posedge clk_tx);
    #(DRIVE_NS);
    aresetn = 1'b0;
    repeat (length) @(posedge aclk);
    #(DRIVE_NS);
    aresetn = 1'b1;

    // the start is dropped
    // *polar_tx interface*, section Transfer hold: a start that waits when
    // either reset begins is dropped, and CAP_BUSY reads 0 after it.
    settled_status(status, "after the bus reset");
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after the bus reset, expected 00 (CAP_BUSY %b, CAP_DONE %b)", status, status[CAP_BUSY],
                     status[CAP_DONE]));
    end
    axi_read(ADDRESS_CAP_AMP, data, response);
    if (response !== OKAY) begin
      fail($sformatf("CAP_AMP read after the bus reset answered %s, expected OKAY", response_name(response)));
    end

    // transmission on, and no capture runs
    // *polar_tx interface*, section Fields: only a start that was not
    // dropped waits for the first aligned pairs.
    axi_write(ADDRESS_CTRL, 32'h1, 4'hF);
    enable_edge = tx_edge;
    pa_words = 0;
    dco_words = 0;
    settled_status(status, "after TX_EN");
    while (tx_edge < enable_edge + TRANSMIT_CYCLES) begin
      @(posedge clk_tx);
    end
    aclk_tick();
    read_status(status);
    if ((status & STATUS_MASK) !== 32'h02) begin
      fail($sformatf("STATUS %h %0d clk_tx cycles after TX_EN, expected 02 with no capture run (CAP_BUSY %b, CAP_DONE %b, TX_ACTIVE %b)",
                     status, TRANSMIT_CYCLES, status[CAP_BUSY], status[CAP_DONE], status[TX_ACTIVE]));
    end
    if (pa_words < TRANSMIT_CYCLES / 2 || dco_words < TRANSMIT_CYCLES / 2) begin
      fail($sformatf("%0d clk_tx cycles with pa_valid and %0d with dco_valid in %0d, so few aligned pairs flowed",
                     pa_words, dco_words, TRANSMIT_CYCLES));
    end

    axi_write(ADDRESS_CTRL, 32'h0, 4'hF);
  endtask

  initial begin
    for (scenario = 0; scenario < SCENARIOS; scenario++) begin
      run_scenario(SCENARIO_PHASE_NS[scenario], SCENARIO_DELAY[scenario], SCENARIO_LENGTH[scenario]);
    end
    if (errors == 0) begin
      $display("CAPTURE RESET PASS");
    end else begin
      $error("CAPTURE RESET FAIL, %0d misses in %0d scenarios", errors, SCENARIOS);
    end
    $finish;
  end

endmodule
