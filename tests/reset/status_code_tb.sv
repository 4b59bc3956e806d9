// Capture and transmit status codes of polar_tx_regs with skewed status wires
`timescale 1ns/1ps

module status_code_tb;

  localparam real TX_PERIOD_NS = 0.9042;
  localparam real ACLK_PERIOD_NS = 1.8084;
  localparam real ACLK_START_NS = 0.3127;
  localparam real DRIVE_NS = 0.3;
  localparam real PAIR_DRIVE_NS = 0.2;
  localparam real PHASE_STEP_NS = 0.010;
  localparam real SKEW_NS = 0.060;
  localparam int  PHASES = 181;  // one aclk period
  localparam int  TX_RESET_CYCLES = 8;
  localparam int  ACLK_RESET_CYCLES = 8;
  localparam int  CAPTURE_READS_MAX = 420;
  localparam int  READS_AFTER_DONE = 6;
  localparam int  RESET_READS_MAX = 60;
  localparam int  POLL_READS_MAX = 60;
  localparam int  HANDSHAKE_CYCLES_MAX = 64;
  localparam int  PRINTS_PER_KIND = 4;
  localparam real WATCHDOG_NS = 5.0e6;

  localparam logic [11:0] ADDRESS_CTRL     = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h018;
  localparam logic [11:0] ADDRESS_CAP_CTRL = 12'h020;

  localparam int SYNC_BUSY   = 0;
  localparam int TX_ACTIVE   = 1;
  localparam int CAP_BUSY    = 2;
  localparam int CAP_DONE    = 3;
  localparam int TX_IN_RESET = 6;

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

  // AXI4-Lite bus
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

  // aligned pairs
  logic [16:0] pair_amp = '0;
  logic [15:0] pair_phase = '0;
  logic        pair_valid = 1'b0;

  // harness
  wire        clk_half;
  wire        aclk_root;
  wire        rst_half;
  wire        dp_rst_half;
  wire        tx_active;
  wire        cfg_tx_en;
  wire        cfg_cap_start_toggle;
  wire        cap_rd_req_toggle;
  wire        cap_rd_link_clear;
  wire [9:0]  cap_rd_index;
  wire        cap_rd_ack_toggle;
  wire [32:0] cap_rd_data;
  wire        cap_rd_err;
  wire [1:0]  cap_state;
  logic [1:0] cap_state_late;
  logic       rst_half_late;
  logic       tx_active_late;

  polar_tx_clkrst u_clkrst (
    .clk_tx      (clk_tx),
    .aclk        (aclk),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .tx_rst_n    (tx_rst_n),
    .cfg_tx_en   (cfg_tx_en),
    .clk_tx_root (),
    .clk_half    (clk_half),
    .clk_qtr     (),
    .clk_tx_dp   (),
    .clk_half_dp (),
    .clk_qtr_dp  (),
    .aclk_root   (aclk_root),
    .rst_half    (rst_half),
    .dp_rst_tx   (),
    .dp_rst_half (dp_rst_half),
    .dp_rst_qtr  (),
    .tx_active   (tx_active)
  );

  // The capture state outputs are busy and done up to releases 1.3.1, 2.1
  // and 3.1, and busy_or_done and done after them, so the capture unit and
  // the register file are connected by position.
  polar_tx_cap u_cap (
    clk_half,
    rst_half,
    1'b0,
    cfg_cap_start_toggle,
    dp_rst_half,
    pair_amp,
    pair_valid,
    pair_phase,
    pair_valid,
    cap_rd_req_toggle,
    cap_rd_link_clear,
    cap_rd_index,
    cap_rd_ack_toggle,
    cap_rd_data,
    cap_rd_err,
    cap_state[1],
    cap_state[0]
  );

  polar_tx_regs u_regs (
    aclk_root,
    aresetn,
    1'b0,
    clk_half,
    rst_half_late,
    s_axi_awaddr,
    s_axi_awvalid,
    s_axi_awready,
    s_axi_wdata,
    s_axi_wstrb,
    s_axi_wvalid,
    s_axi_wready,
    s_axi_bresp,
    s_axi_bvalid,
    s_axi_bready,
    s_axi_araddr,
    s_axi_arvalid,
    s_axi_arready,
    s_axi_rdata,
    s_axi_rresp,
    s_axi_rvalid,
    s_axi_rready,
    cfg_tx_en,
    ,
    ,
    ,
    ,
    ,
    cfg_cap_start_toggle,
    ,
    tx_active_late,
    1'b0,
    1'b0,
    cap_rd_req_toggle,
    cap_rd_link_clear,
    cap_rd_index,
    cap_rd_ack_toggle,
    cap_rd_data,
    cap_rd_err,
    cap_state_late[1],
    cap_state_late[0]
  );

  // status wire delays
  real capture_high_delay_ns = 0.0;
  real capture_done_delay_ns = 0.0;
  real reset_delay_ns = 0.0;
  real active_delay_ns = 0.0;

  always @(cap_state[1]) begin
    cap_state_late[1] <= #(capture_high_delay_ns) cap_state[1];
  end

  always @(cap_state[0]) begin
    cap_state_late[0] <= #(capture_done_delay_ns) cap_state[0];
  end

  always @(rst_half) begin
    rst_half_late <= #(reset_delay_ns) rst_half;
  end

  always @(tx_active) begin
    tx_active_late <= #(active_delay_ns) tx_active;
  end

  // Pairs flow on every clk_half cycle while the datapath clear is released,
  // as they leave the delay lines.
  always @(posedge clk_half) begin
    #(PAIR_DRIVE_NS);
    pair_valid = (dp_rst_half === 1'b0);
    pair_amp = 17'($urandom);
    pair_phase = 16'($urandom);
  end

  // clk_tx edges
  // R is the first edge at which tx_rst_n is sampled high.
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
  end

  always @(posedge clk_half) begin
    half_rise_ns = $realtime;
  end

  // results
  typedef enum int {
    KIND_CAPTURE_CODE,
    KIND_CAPTURE_LATE,
    KIND_TX_DURING_CAPTURE,
    KIND_BUSY_AT_RESET,
    KIND_BOTH_ONE,
    KIND_BOTH_ZERO,
    KIND_DONE_AFTER_RESET,
    KIND_RESET_UNSEEN,
    KIND_NONE_BEFORE_RESET,
    KIND_RESUME,
    KIND_COUNT
  } miss_kind_t;

  int  misses [KIND_COUNT];
  int  errors = 0;
  real phase_ns = 0.0;
  string skew_name = "";
  int  read_offset = 0;

  initial begin
    foreach (misses[kind]) begin
      misses[kind] = 0;
    end
  end

  task automatic miss(input miss_kind_t kind, input string message);
    errors++;
    misses[kind]++;
    if (misses[kind] <= PRINTS_PER_KIND) begin
      $display("FAIL aclk %0.3f ns after clk_half, %s, read offset %0d: %s", phase_ns, skew_name, read_offset,
               message);
    end
  endtask

  // A handshake that never completes or a run past the watchdog leaves the
  // bench without an answer, which is a failure of its own.
  task automatic give_up(input string message);
    $display("FAIL %s", message);
    $error("STATUS CODE DID NOT FINISH");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    give_up($sformatf("watchdog expired at %0.0f ns", $realtime));
  end

  // AXI4-Lite master
  // Ready and valid are judged on the falling edge of aclk, and BREADY and
  // RREADY stay high, so reads follow each other every third aclk cycle.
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
    if (response !== 2'b00 || $isunknown(status)) begin
      give_up($sformatf("STATUS read gave %h with response %0d", status, response));
    end
  endtask

  // Transmission on, with the settings transfer arrived
  task automatic wait_transmitting();
    logic [31:0] status;
    int reads = 0;
    forever begin
      read_status(status);
      if (!status[SYNC_BUSY] && status[TX_ACTIVE] && !status[TX_IN_RESET]) begin
        return;
      end
      if (++reads >= POLL_READS_MAX) begin
        miss(KIND_RESUME, $sformatf("transmission not back after %0d reads, STATUS %h", reads, status));
        give_up("transmission did not resume");
      end
    end
  endtask

  // Waits until just after an edge R + 4k - 1. tx_rst_n driven low then, or
  // a multiple of four edges later, is first sampled low on an edge
  // A = R + 4k, and the new release keeps the divider phase of the old one,
  // and with it the aclk sweep.
  task automatic wait_reset_slot();
    @(posedge clk_tx);
    #(DRIVE_NS);
    while ((tx_edge + 1 - release_edge) % 4 != 0) begin
      @(posedge clk_tx);
      #(DRIVE_NS);
    end
  endtask

  // capture through its last pair
  // *polar_tx interface*, section Fields: every read shows CAP_BUSY and
  // CAP_DONE at (1,0) until the last pair and (0,1) after it, with
  // transmission on throughout.
  task automatic capture_reads(input int idle_cycles);
    logic [31:0] status;
    logic [1:0]  code;
    bit done_seen = 1'b0;
    int reads = 0;
    int reads_after = 0;
    axi_write(ADDRESS_CAP_CTRL, 32'h1, 4'h1);
    repeat (idle_cycles) aclk_tick();
    while (reads_after < READS_AFTER_DONE) begin
      read_status(status);
      reads++;
      code = {status[CAP_BUSY], status[CAP_DONE]};
      if (!done_seen && code == 2'b01) begin
        done_seen = 1'b1;
      end
      if ((!done_seen && code != 2'b10) || (done_seen && code != 2'b01)) begin
        miss(KIND_CAPTURE_CODE, $sformatf("read %0d of the capture, STATUS %h (CAP_BUSY %b, CAP_DONE %b)", reads,
                                          status, code[1], code[0]));
      end
      if (!status[TX_ACTIVE] || status[TX_IN_RESET]) begin
        miss(KIND_TX_DURING_CAPTURE, $sformatf("read %0d of the capture, STATUS %h (TX_ACTIVE %b, TX_IN_RESET %b)",
                                               reads, status, status[TX_ACTIVE], status[TX_IN_RESET]));
      end
      if (done_seen) begin
        reads_after++;
      end
      if (reads >= CAPTURE_READS_MAX) begin
        miss(KIND_CAPTURE_LATE, $sformatf("CAP_DONE not read 1 after %0d reads, STATUS %h", reads, status));
        return;
      end
    end
  endtask

  // transmit reset of a complete capture
  // *polar_tx interface*, section Fields: CAP_BUSY stays 0, TX_ACTIVE and
  // TX_IN_RESET are never both 1, and until TX_IN_RESET reads 1 every read
  // still shows TX_ACTIVE. CAP_DONE is 0 once the reset has ended.
  task automatic reset_reads(input int idle_cycles);
    logic [31:0] status;
    bit reset_seen = 1'b0;
    bit reset_over = 1'b0;
    bit reset_driven = 1'b0;
    int reads = 0;
    int reads_active = 0;
    wait_reset_slot();
    fork
      begin
        aclk_tick();
        repeat (idle_cycles) aclk_tick();
        while (!(reset_over && reset_driven)) begin
          read_status(status);
          reads++;
          if (status[CAP_BUSY]) begin
            miss(KIND_BUSY_AT_RESET, $sformatf("read %0d at the transmit reset, STATUS %h (CAP_BUSY 1)", reads,
                                               status));
          end
          if (status[TX_ACTIVE] && status[TX_IN_RESET]) begin
            miss(KIND_BOTH_ONE, $sformatf("read %0d at the transmit reset, STATUS %h (TX_ACTIVE 1, TX_IN_RESET 1)",
                                          reads, status));
          end
          if (!reset_seen && !status[TX_ACTIVE] && !status[TX_IN_RESET]) begin
            miss(KIND_BOTH_ZERO, $sformatf("read %0d at the transmit reset, STATUS %h (TX_ACTIVE 0, TX_IN_RESET 0)",
                                           reads, status));
          end
          if (!reset_seen && status[TX_ACTIVE] && !status[TX_IN_RESET]) begin
            reads_active++;
          end
          if (status[TX_IN_RESET] && !reset_seen && reads_active == 0) begin
            miss(KIND_NONE_BEFORE_RESET, $sformatf("read %0d is the first and shows the reset, STATUS %h", reads,
                                                   status));
          end
          if (status[TX_IN_RESET]) begin
            reset_seen = 1'b1;
          end else if (reset_seen && !reset_over) begin
            reset_over = 1'b1;
            if (status[CAP_DONE]) begin
              miss(KIND_DONE_AFTER_RESET, $sformatf("read %0d after the transmit reset, STATUS %h (CAP_DONE 1)",
                                                    reads, status));
            end
          end
          if (reads >= RESET_READS_MAX) begin
            miss(KIND_RESET_UNSEEN, $sformatf("TX_IN_RESET not read 1 then 0 in %0d reads, STATUS %h", reads,
                                              status));
            break;
          end
        end
      end
      begin
        repeat (8) @(posedge clk_tx);
        #(DRIVE_NS);
        tx_rst_n = 1'b0;
        repeat (TX_RESET_CYCLES) @(posedge clk_tx);
        #(DRIVE_NS);
        tx_rst_n = 1'b1;
        reset_driven = 1'b1;
      end
    join
  endtask

  // skews
  // Each pair of status wires arrives SKEW_NS apart, first one way and
  // then the other.
  task automatic set_skew(input int skew);
    if (skew == 0) begin
      capture_high_delay_ns = 0.0;
      capture_done_delay_ns = SKEW_NS;
      reset_delay_ns = 0.0;
      active_delay_ns = SKEW_NS;
      skew_name = "done and tx_active late";
    end else begin
      capture_high_delay_ns = SKEW_NS;
      capture_done_delay_ns = 0.0;
      reset_delay_ns = SKEW_NS;
      active_delay_ns = 0.0;
      skew_name = "busy and rst_half late";
    end
  endtask

  // aclk phase against clk_half at the next aclk edge
  task automatic measure_phase();
    @(posedge aclk);
    #0.001;
    phase_ns = $realtime - 0.001 - half_rise_ns;
    if (phase_ns >= ACLK_PERIOD_NS - 0.0005) begin
      phase_ns = phase_ns - ACLK_PERIOD_NS;
    end
  endtask

  // sweep
  real phase_first_ns = 0.0;
  int  runs = 0;

  initial begin
    repeat (ACLK_RESET_CYCLES) @(posedge aclk);
    #(DRIVE_NS);
    aresetn = 1'b1;
  end

  initial begin
    repeat (2 * TX_RESET_CYCLES) @(posedge clk_tx);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
    wait (aresetn === 1'b1);
    repeat (20) aclk_tick();
    axi_write(ADDRESS_CTRL, 32'h1, 4'h1);
    wait_transmitting();

    // Reads follow each other every third aclk cycle, so each run is
    // repeated with the reads started 0, 1 and 2 cycles later, and one of
    // the three samples the aclk cycle in which the two bits differ.
    for (int phase = 0; phase < PHASES; phase++) begin
      if (phase > 0) begin
        aclk_stretch_ns = PHASE_STEP_NS;
        repeat (2) @(posedge aclk);
        aclk_tick();
      end
      for (int skew = 0; skew < 2; skew++) begin
        set_skew(skew);
        for (read_offset = 0; read_offset < 3; read_offset++) begin
          measure_phase();
          if (runs == 0) begin
            phase_first_ns = phase_ns;
          end
          aclk_tick();
          capture_reads(read_offset);
          reset_reads(read_offset);
          wait_transmitting();
          runs++;
        end
      end
    end

    $display("%0d runs: %0d aclk phases %0.0f ps apart from %0.3f ns after clk_half, 2 skews of %0.0f ps, 3 read offsets",
             runs, PHASES, PHASE_STEP_NS * 1000.0, phase_first_ns, SKEW_NS * 1000.0);
    $display("misses: capture code %0d, capture late %0d, transmission during capture %0d, CAP_BUSY at reset %0d",
             misses[KIND_CAPTURE_CODE], misses[KIND_CAPTURE_LATE], misses[KIND_TX_DURING_CAPTURE],
             misses[KIND_BUSY_AT_RESET]);
    $display("misses: TX_ACTIVE and TX_IN_RESET both 1 %0d, both 0 %0d, CAP_DONE after reset %0d, reset unseen %0d",
             misses[KIND_BOTH_ONE], misses[KIND_BOTH_ZERO], misses[KIND_DONE_AFTER_RESET],
             misses[KIND_RESET_UNSEEN]);
    $display("misses: no read before the reset %0d, transmission not back %0d", misses[KIND_NONE_BEFORE_RESET],
             misses[KIND_RESUME]);
    if (errors == 0) begin
      $display("STATUS CODE PASS");
    end else begin
      $error("STATUS CODE FAIL, %0d misses", errors);
    end
    $finish;
  end

endmodule
