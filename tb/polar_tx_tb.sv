// Self-checking top-level testbench of polar_tx
`timescale 1ns/1ps

module polar_tx_tb;

  // Register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_AMP_DELAY   = 12'h008;
  localparam logic [11:0] ADDR_PHASE_DELAY = 12'h00C;
  localparam logic [11:0] ADDR_ENV_GAIN    = 12'h010;
  localparam logic [11:0] ADDR_PHASE_GAIN  = 12'h014;
  localparam logic [11:0] ADDR_STATUS      = 12'h018;
  localparam logic [11:0] ADDR_CAP_CTRL    = 12'h020;
  localparam logic [11:0] ADDR_CAP_INDEX   = 12'h024;
  localparam logic [11:0] ADDR_CAP_AMP     = 12'h028;
  localparam logic [11:0] ADDR_CAP_PHASE   = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h5054_0001;
  localparam logic [31:0] ENV_GAIN_RESET = 32'h0000_7A00;
  localparam logic [31:0] PHASE_GAIN_RESET = 32'h0000_4000;

  // STATUS bits
  localparam int SYNC_BUSY   = 0;
  localparam int TX_ACTIVE   = 1;
  localparam int CAP_BUSY    = 2;
  localparam int CAP_DONE    = 3;
  localparam int OVERFLOW    = 4;
  localparam int UNDERFLOW   = 5;
  localparam int TX_IN_RESET = 6;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Vector sizes
  localparam int WORDS_MAX   = 4096;
  localparam int DCO_MAX     = 16384;
  localparam int PA_MAX      = 32768;
  localparam int ALIGNED_MAX = 16384;
  localparam int CAPTURE_PAIRS = 1024;

  // Words streamed in runs that compare only the start of a case
  localparam int SHORT_WORDS = 120;

  // Words streamed for a capture, enough for 1,024 aligned pairs and the
  // delays in front of them
  localparam int CAPTURE_WORDS = 320;

  // Drive and sample times
  localparam real DRIVE_NS = 0.3;
  localparam real HOLD_NS  = 0.1;
  localparam int AXI_TIMEOUT = 400;

  // The low phase of aclk is 1 ps longer than the high phase, so aclk drifts
  // against clk_tx by 1 ps a cycle and the crossings see every phase.
  localparam real ACLK_HIGH_NS  = 0.904;
  localparam real ACLK_LOW_NS   = 0.905;
  localparam real ACLK_START_NS = 0.3127;
  localparam real SCAN_PERIOD_NS = 10.0;

  // Ports
  logic        clk_tx = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [63:0] fe_data = '0;
  logic        fe_valid = 1'b0;
  wire  [11:0] pa_code;
  wire         pa_valid;
  wire  [23:0] dco_fword;
  wire         dco_valid;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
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
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name = "workload";
  real period_ns = 0.9042;
  real watchdog_ns = 60000.0;

  // Clocks
  // In the scan_clock run the test muxes select scan_clk for both roots, so
  // clk_tx and aclk stay low and the bench follows scan_clk on both sides.
  bit test_mode = 1'b0;
  wire tx_clock = test_mode ? scan_clk : clk_tx;
  wire bus_clock = test_mode ? scan_clk : aclk;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_name == "scan_clock") begin
      test_mode = 1'b1;
      scan_mode = 1'b1;
      forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
    end
    forever #(period_ns / 2.0) clk_tx = ~clk_tx;
  end

  initial begin
    #(ACLK_START_NS);
    while (!test_mode) begin
      aclk = 1'b1;
      #(ACLK_HIGH_NS);
      aclk = 1'b0;
      #(ACLK_LOW_NS);
    end
  end

  // Edge bookkeeping
  // assert_edge is the first clk_tx edge that samples tx_rst_n low (A),
  // release_edge the first that samples it high again (R). Other processes
  // read them after DRIVE_NS or on the falling edge, never on the rising one.
  int tx_edge = 0;
  int assert_edge = -1000;
  int release_edge = -1000;
  int previous_release = -1000;
  bit tx_rst_sampled = 1'b1;
  bit tx_running = 1'b0;
  bit half_edge = 1'b0;
  bit qtr_edge = 1'b0;

  // Errors and verdict
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0.3f ns (clk_tx edge %0d): %s", $realtime, tx_edge, message);
    end
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", tx_edge);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
      $error("polar_tx_tb: run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  // Edge counting
  always @(posedge tx_clock) begin
    tx_edge = tx_edge + 1;
    if (tx_rst_n !== 1'b1 && tx_rst_sampled) begin
      assert_edge = tx_edge;
    end
    if (tx_rst_n === 1'b1 && !tx_rst_sampled) begin
      previous_release = release_edge;
      release_edge = tx_edge;
    end
    tx_rst_sampled = (tx_rst_n === 1'b1);
    tx_running = tx_rst_sampled && release_edge > assert_edge;
    half_edge = tx_running && tx_edge > release_edge && ((tx_edge - release_edge - 1) % 2 == 0);
    qtr_edge = tx_running && tx_edge > release_edge && ((tx_edge - release_edge - 1) % 4 == 0);
  end

  // Divider phase of an edge
  // The divided clocks keep the phase of the last release through a reset,
  // and a pulse on R+1 still belongs to the phase before R. Edges before the
  // first release have no known phase.
  function automatic int phase_release(input int edge_number);
    return (edge_number >= release_edge + 2) ? release_edge : previous_release;
  endfunction

  function automatic bit half_launch(input int edge_number);
    return phase_release(edge_number) > 0 && (edge_number - phase_release(edge_number) - 1) % 2 == 0;
  endfunction

  task automatic tx_tick();
    @(posedge tx_clock);
    #(DRIVE_NS);
  endtask

  task automatic aclk_tick();
    @(posedge bus_clock);
    #(DRIVE_NS);
  endtask

  // Test vectors
  string case_name = "";
  logic [31:0] case_counts [0:3];
  logic [31:0] case_settings [0:3];
  logic [63:0] case_words [0:WORDS_MAX-1];
  logic [23:0] dco_expected [0:DCO_MAX-1];
  logic [11:0] pa_expected [0:PA_MAX-1];
  logic [32:0] aligned_expected [0:ALIGNED_MAX-1];
  int word_count = 0;
  int dco_count = 0;
  int pa_count = 0;
  int aligned_count = 0;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    case_counts[0] = 'x;
    $readmemh({folder, "counts.hex"}, case_counts);
    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "fe_words.hex"}, case_words);
    $readmemh({folder, "dco.hex"}, dco_expected);
    $readmemh({folder, "pa.hex"}, pa_expected);
    $readmemh({folder, "aligned.hex"}, aligned_expected);
    if ($isunknown(case_counts[0]) || case_counts[0] == 0) begin
      fail($sformatf("no vectors in %s", folder));
      finish_run();
    end
    word_count = case_counts[0];
    dco_count = case_counts[1];
    pa_count = case_counts[2];
    aligned_count = case_counts[3];
    if (word_count > WORDS_MAX || dco_count > DCO_MAX || pa_count > PA_MAX || aligned_count > ALIGNED_MAX) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      finish_run();
    end
    $display("case %s: %0d words, %0d frequency words, %0d PA pairs, %0d aligned pairs", name, word_count, dco_count,
             pa_count, aligned_count);
  endtask

  // Front end
  // Words are launched on clk_qtr edges (R+1, R+5, ...) and held for four
  // clk_tx cycles, 4 words in every 9 clk_qtr periods. In the narrow mode a
  // word is driven only from the clk_tx edge before its capture edge until
  // just after it, with random valid words at every other time.
  typedef enum int {FRONT_IDLE, FRONT_STREAM, FRONT_FAST, FRONT_ZERO, FRONT_NARROW} front_mode_t;

  front_mode_t front_mode = FRONT_IDLE;
  int front_next = 0;
  int front_end = 0;
  int front_slot = 0;
  bit front_slot_valid = 1'b0;
  logic [63:0] front_word = '0;

  function automatic bit scheduled_slot(input int slot);
    return slot == 0 || slot == 2 || slot == 4 || slot == 6;
  endfunction

  always @(posedge tx_clock) begin
    int phase;
    #(HOLD_NS);
    if (!tx_running || tx_edge <= release_edge) begin
      // The front end is in reset with us, so anything it drives is dropped
      fe_valid = 1'($urandom_range(0, 1));
      fe_data = {$urandom, $urandom};
      front_slot = 0;
      front_slot_valid = 1'b0;
    end else begin
      phase = (tx_edge - release_edge - 1) % 4;
      if (phase == 0) begin
        front_slot_valid = 1'b0;
        front_word = {$urandom, $urandom};
        case (front_mode)
          FRONT_STREAM, FRONT_NARROW: begin
            if (scheduled_slot(front_slot) && front_next < front_end) begin
              front_slot_valid = 1'b1;
              front_word = case_words[front_next];
              front_next++;
            end
          end
          FRONT_FAST: begin
            if (front_next < front_end) begin
              front_slot_valid = 1'b1;
              front_word = case_words[front_next % word_count];
              front_next++;
            end
          end
          FRONT_ZERO: begin
            if (scheduled_slot(front_slot)) begin
              front_slot_valid = 1'b1;
              front_word = '0;
            end
          end
          default: begin
          end
        endcase
        front_slot = (front_slot + 1) % 9;
        if (front_mode == FRONT_NARROW) begin
          fe_valid = 1'b1;
          fe_data = {$urandom, $urandom};
        end
      end
      #(DRIVE_NS - HOLD_NS);
      if ((phase == 0 && front_mode != FRONT_NARROW) || (phase == 3 && front_mode == FRONT_NARROW)) begin
        fe_valid = front_slot_valid;
        fe_data = front_word;
      end
    end
  end

  task automatic start_stream(input front_mode_t mode, input int first, input int count);
    front_next = first;
    front_end = first + count;
    front_mode = mode;
  endtask

  task automatic wait_stream_done();
    while (front_next < front_end) begin
      tx_tick();
    end
    repeat (8) tx_tick();
    front_mode = FRONT_IDLE;
  endtask

  // Output monitor
  bit outputs_checked = 1'b0;
  bit idle_expected = 1'b0;
  bit rate_check = 1'b0;
  bit zero_check = 1'b0;
  bit compare_on = 1'b0;
  int dco_index = 0;
  int pa_index = 0;
  int dco_limit = 0;
  int pa_limit = 0;
  int dco_mismatches = 0;
  int pa_mismatches = 0;
  int dco_valid_total = 0;
  int pa_valid_total = 0;
  int dco_transitions = 0;
  logic [24:0] dco_previous = '0;

  // Throughput window
  bit measure_request = 1'b0;
  bit measuring = 1'b0;
  bit measure_done = 1'b0;
  int measure_length = 0;
  int measure_cycles = 0;
  int measure_words = 0;
  int measure_pa = 0;
  int measure_dco = 0;

  // Gaps after a delay change
  bit gap_track = 1'b0;
  int dco_gap_run = 0;
  int dco_gap_count = 0;
  int dco_gap_length = 0;
  int pa_gap_run = 0;
  int pa_gap_count = 0;
  int pa_gap_length = 0;
  int after_gap_count = 0;
  logic [23:0] after_gap [0:255];

  // Reset windows
  // After each assertion A the ports must be idle from a given edge until the
  // first functional launches after R+17. A pulse shorter than 8 cycles only
  // promises idle ports from R+5, so live edges are noted until the length is
  // known and judged then. An assertion up to R+19 of the reset before it
  // finds the ports idle and joins that window. At power-up the divider
  // phase is unknown, and a four-state simulation may show dco_* unknown
  // until R+5.
  int window_assert = -1000;
  int window_release = -1000;
  int pa_idle_from = 0;
  int dco_idle_from = 0;
  int dco_long_from = 0;
  int pa_live_last = -1000;
  int dco_live_last = -1000;
  bit window_joined = 1'b0;
  bit window_power_up = 1'b0;
  bit window_judged = 1'b0;
  bit length_known;
  bit pa_live;
  bit dco_live;
  bit dco_settling;

  always @(negedge tx_clock) begin
    if (!outputs_checked && assert_edge > 0 && tx_edge >= assert_edge + 3) begin
      outputs_checked = 1'b1;
    end

    // Reset window bookkeeping
    if (assert_edge != window_assert) begin
      window_joined = window_assert > 0 && window_release > window_assert && assert_edge <= window_release + 19;
      window_power_up = phase_release(assert_edge + 2) < 0;
      if (window_power_up) begin
        dco_long_from = assert_edge + 5;
      end else begin
        dco_long_from = half_launch(assert_edge + 2) ? assert_edge + 4 : assert_edge + 5;
      end
      window_assert = assert_edge;
      window_release = -1000;
      window_judged = 1'b0;
      pa_live_last = -1000;
      dco_live_last = -1000;
    end
    if (window_assert > 0 && release_edge > window_assert) begin
      window_release = release_edge;
    end
    dco_settling = window_power_up && (window_release < 0 || tx_edge < window_release + 5);

    // Values
    if (outputs_checked) begin
      if ($isunknown({pa_valid, pa_code}) || (!dco_settling && $isunknown({dco_valid, dco_fword}))) begin
        fail($sformatf("unknown value on pa_* or dco_* (pa %b %h, dco %b %h)", pa_valid, pa_code, dco_valid, dco_fword));
      end else begin
        if (!pa_valid && pa_code != 12'd0) begin
          fail($sformatf("pa_code %h while pa_valid is low", pa_code));
        end
        if (!dco_settling && !dco_valid && dco_fword != 24'd0) begin
          fail($sformatf("dco_fword %h while dco_valid is low", dco_fword));
        end
      end
    end

    // Idle after each assertion of tx_rst_n
    if (window_assert > 0) begin
      length_known = window_release > 0 || tx_edge - window_assert >= 7;
      if (window_joined) begin
        pa_idle_from = window_assert;
        dco_idle_from = window_assert;
      end else if (window_release > 0 && window_release - window_assert < 8) begin
        pa_idle_from = window_release + 5;
        dco_idle_from = window_release + 5;
      end else begin
        pa_idle_from = window_assert + 3;
        dco_idle_from = dco_long_from;
      end
      pa_live = {pa_valid, pa_code} !== 13'd0;
      dco_live = {dco_valid, dco_fword} !== 25'd0 && !(dco_settling && $isunknown({dco_valid, dco_fword}));

      if (length_known && !window_judged) begin
        window_judged = 1'b1;
        if (pa_live_last >= pa_idle_from) begin
          fail($sformatf("pa_* live on edge A+%0d of the reset asserted on edge %0d, idle expected from A+%0d",
                         pa_live_last - window_assert, window_assert, pa_idle_from - window_assert));
        end
        if (dco_live_last >= dco_idle_from) begin
          fail($sformatf("dco_* live on edge A+%0d of the reset asserted on edge %0d, idle expected from A+%0d",
                         dco_live_last - window_assert, window_assert, dco_idle_from - window_assert));
        end
      end

      if (pa_live && tx_edge > window_assert && (window_release < 0 || tx_edge <= window_release + 17)) begin
        if (length_known && tx_edge >= pa_idle_from) begin
          fail($sformatf("pa_* not idle on edge A+%0d, R+%0d (pa %b %h), idle expected from A+%0d to R+17",
                         tx_edge - window_assert, tx_edge - window_release, pa_valid, pa_code,
                         pa_idle_from - window_assert));
        end else begin
          pa_live_last = tx_edge;
        end
      end
      if (dco_live && tx_edge > window_assert && (window_release < 0 || tx_edge <= window_release + 18)) begin
        if (length_known && tx_edge >= dco_idle_from) begin
          fail($sformatf("dco_* not idle on edge A+%0d, R+%0d (dco %b %h), idle expected from A+%0d to R+18",
                         tx_edge - window_assert, tx_edge - window_release, dco_valid, dco_fword,
                         dco_idle_from - window_assert));
        end else begin
          dco_live_last = tx_edge;
        end
      end
    end

    // Idle while transmission is off
    if (idle_expected) begin
      if (pa_valid !== 1'b0 || pa_code !== 12'd0 || dco_valid !== 1'b0 || dco_fword !== 24'd0) begin
        fail($sformatf("outputs not idle (pa %b %h, dco %b %h)", pa_valid, pa_code, dco_valid, dco_fword));
      end
    end

    // Divider phase, in reset too
    if ({dco_valid, dco_fword} !== dco_previous && phase_release(tx_edge) > 0) begin
      if (!half_launch(tx_edge)) begin
        fail($sformatf("dco_* changed on edge %0d (A+%0d, R+%0d of the release that sets the phase), not a clk_half edge",
                       tx_edge, tx_edge - assert_edge, tx_edge - phase_release(tx_edge)));
      end else if (tx_running) begin
        dco_transitions++;
      end
    end
    dco_previous = {dco_valid, dco_fword};

    // PA codes
    if (pa_valid === 1'b1) begin
      pa_valid_total++;
      if (compare_on) begin
        if (pa_index < pa_limit && pa_code !== pa_expected[pa_index]) begin
          pa_mismatches++;
          if (pa_mismatches <= 5) begin
            fail($sformatf("case %s pa_code #%0d: expected %h, got %h", case_name, pa_index, pa_expected[pa_index],
                           pa_code));
          end else begin
            error_count++;
          end
        end
        pa_index++;
      end
      if (zero_check && pa_code !== 12'd0) begin
        fail($sformatf("pa_code %h for zero amplitude", pa_code));
      end
    end

    // Frequency words, once per clk_half cycle
    if (half_edge && dco_valid === 1'b1) begin
      dco_valid_total++;
      if (compare_on) begin
        if (dco_index < dco_limit && dco_fword !== dco_expected[dco_index]) begin
          dco_mismatches++;
          if (dco_mismatches <= 5) begin
            fail($sformatf("case %s dco_fword #%0d: expected %h, got %h", case_name, dco_index,
                           dco_expected[dco_index], dco_fword));
          end else begin
            error_count++;
          end
        end
        dco_index++;
      end
    end

    // Output rate
    if (rate_check) begin
      if (pa_valid !== 1'b1) begin
        fail("pa_valid low while the output rate is checked");
      end
      if (half_edge && dco_valid !== 1'b1) begin
        fail("dco_valid low while the output rate is checked");
      end
    end

    // Gaps
    if (gap_track) begin
      if (half_edge) begin
        if (dco_valid !== 1'b1) begin
          dco_gap_run++;
        end else begin
          if (dco_gap_run > 0) begin
            dco_gap_count++;
            dco_gap_length = dco_gap_run;
          end
          dco_gap_run = 0;
          if (dco_gap_count == 1 && after_gap_count < 256) begin
            after_gap[after_gap_count] = dco_fword;
            after_gap_count++;
          end
        end
      end
      if (pa_valid !== 1'b1) begin
        pa_gap_run++;
      end else begin
        if (pa_gap_run > 0) begin
          pa_gap_count++;
          pa_gap_length = pa_gap_run;
        end
        pa_gap_run = 0;
      end
    end

    // Throughput, over whole frames from a clk_qtr edge
    if (measure_request && !measuring && !measure_done && qtr_edge) begin
      measuring = 1'b1;
    end
    if (measuring) begin
      measure_cycles++;
      if (qtr_edge && front_slot_valid) begin
        measure_words++;
      end
      if (pa_valid === 1'b1) begin
        measure_pa++;
      end
      if (half_edge && dco_valid === 1'b1) begin
        measure_dco++;
      end
      if (measure_cycles == measure_length) begin
        measuring = 1'b0;
        measure_done = 1'b1;
      end
    end
  end

  // A short stream ends in an underflow, so the outputs of its last two
  // words are not compared. Every word gives 4.5 frequency words.
  function automatic int short_dco_count(input int words);
    return (words - 2) * 9 / 2;
  endfunction

  task automatic start_compare(input int dco_total, input int pa_total);
    dco_index = 0;
    pa_index = 0;
    dco_limit = dco_total;
    pa_limit = pa_total;
    dco_mismatches = 0;
    pa_mismatches = 0;
    compare_on = 1'b1;
  endtask

  task automatic wait_compare(input int timeout_cycles);
    int waited = 0;
    while ((dco_index < dco_limit || pa_index < pa_limit) && waited < timeout_cycles) begin
      tx_tick();
      waited++;
    end
    compare_on = 1'b0;
    if (dco_index < dco_limit) begin
      fail($sformatf("case %s: only %0d of %0d frequency words arrived", case_name, dco_index, dco_limit));
    end
    if (pa_index < pa_limit) begin
      fail($sformatf("case %s: only %0d of %0d PA pairs arrived", case_name, pa_index, pa_limit));
    end
    $display("case %s: %0d frequency words and %0d PA pairs compared, %0d and %0d mismatches", case_name, dco_limit,
             pa_limit, dco_mismatches, pa_mismatches);
  endtask

  // A compare cut short by a reset
  task automatic stop_compare(input int minimum, input string what);
    compare_on = 1'b0;
    if (dco_index < minimum || pa_index < 2 * minimum) begin
      fail($sformatf("%s: only %0d frequency words and %0d PA pairs compared before the reset", what, dco_index,
                     pa_index));
    end
  endtask

  // Bus outputs are checked for unknowns once the bus reset has acted. A
  // capture read before the first capture returns whatever the memory holds.
  bit bus_checked = 1'b0;
  bit unwritten_capture = 1'b0;
  int bus_low_edges = 0;

  always @(negedge bus_clock) begin
    if (bus_checked && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
      fail("unknown value on an AXI handshake output");
    end
    if (bus_checked && s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) begin
      fail("unknown BRESP");
    end
    if (bus_checked && s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, unwritten_capture ? 32'h0 : s_axi_rdata})) begin
      fail("unknown RRESP or RDATA");
    end
  end

  // No port accepts a transfer while the slave is in reset. The synchronizer
  // takes up to three edges to pass the reset.
  always @(posedge bus_clock) begin
    if (aresetn === 1'b0) begin
      bus_low_edges++;
    end else begin
      bus_low_edges = 0;
    end
    if (bus_low_edges > 3) begin
      bus_checked = 1'b1;
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
          || s_axi_rvalid !== 1'b0) begin
        fail("AXI slave handshakes while aresetn is low");
      end
      if (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0) begin
        fail($sformatf("AXI slave outputs not 0 while aresetn is low (BRESP %b RRESP %b RDATA %h)", s_axi_bresp,
                       s_axi_rresp, s_axi_rdata));
      end
    end
  end

  // One transfer at a time
  // While a response waits, no address or data is taken, and a response is
  // offered only once. The master never starts two writes or two reads at once.
  bit write_response_taken = 1'b0;
  bit read_response_taken = 1'b0;

  always @(negedge bus_clock) begin
    if (bus_checked && aresetn === 1'b1) begin
      if ((s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1)
          && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)) begin
        fail("AXI slave takes a new transfer while a response waits");
      end
      if (write_response_taken && s_axi_bvalid === 1'b1) begin
        fail("BVALID still high in the cycle after its handshake");
      end
      if (read_response_taken && s_axi_rvalid === 1'b1) begin
        fail("RVALID still high in the cycle after its handshake");
      end
    end
    write_response_taken = s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1;
    read_response_taken = s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1;
  end

  // RRESP and RDATA keep the last read response between responses
  logic [33:0] read_response_previous = '0;

  always @(negedge bus_clock) begin
    if (bus_checked && aresetn === 1'b1 && s_axi_rvalid !== 1'b1
        && {s_axi_rresp, s_axi_rdata} !== read_response_previous) begin
      fail("RRESP or RDATA changed while RVALID was low");
    end
    read_response_previous = {s_axi_rresp, s_axi_rdata};
  end

  // clk_tx edge of the latest read answer
  int answer_edge = -1000;

  always @(negedge bus_clock) begin
    if (s_axi_rvalid === 1'b1 && answer_edge < 0) begin
      answer_edge = tx_edge;
    end
  end

  // AXI4-Lite master
  // Handshakes are judged on the falling edge of aclk, so a ready that
  // follows valid combinationally is seen before the rising edge that
  // completes the transfer. With ready_held set, BREADY and RREADY stay high
  // between transfers.
  bit ready_held = 1'b0;

  task automatic axi_write_full(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input int address_lag, input int data_lag, input int ready_delay,
                                output logic [1:0] response, output bit completed);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    bit address_fire;
    bit data_fire;
    bit seen = 1'b0;
    int cycle = 0;
    int held = 0;
    completed = 1'b0;
    response = 2'b11;
    aclk_tick();

    // Address and data
    forever begin
      if (!address_done && cycle >= address_lag) begin
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
      end
      if (!data_done && cycle >= data_lag) begin
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_wvalid = 1'b1;
      end
      @(negedge bus_clock);
      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
      aclk_tick();
      if (address_fire) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (address_done && data_done) begin
        break;
      end
      if (aresetn !== 1'b1) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("write of %h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    // Response
    cycle = 0;
    s_axi_bready = ready_held || ready_delay == 0;
    forever begin
      @(negedge bus_clock);
      if (s_axi_bvalid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          response = s_axi_bresp;
        end else if (s_axi_bresp !== response) begin
          fail("BRESP changed while BVALID was held");
        end
        if (s_axi_bready) begin
          aclk_tick();
          s_axi_bready = ready_held;
          completed = 1'b1;
          return;
        end
        held++;
      end else if (seen) begin
        fail("BVALID fell before BREADY");
      end
      aclk_tick();
      if (aresetn !== 1'b1) begin
        s_axi_bready = 1'b0;
        return;
      end
      if (seen && held >= ready_delay) begin
        s_axi_bready = 1'b1;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        s_axi_bready = 1'b0;
        return;
      end
    end
  endtask

  // With `immediate` set the address is driven at once rather than after
  // the next aclk edge, for an access in the first cycle after a reset.
  task automatic axi_read_full(input logic [11:0] address, input int ready_delay, input bit immediate,
                               output logic [31:0] data, output logic [1:0] response, output bit completed);
    bit address_fire;
    bit seen = 1'b0;
    int cycle = 0;
    int held = 0;
    completed = 1'b0;
    data = '0;
    response = 2'b11;
    if (!immediate) begin
      aclk_tick();
    end

    // Address
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(negedge bus_clock);
      address_fire = s_axi_arready === 1'b1;
      aclk_tick();
      if (address_fire) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (aresetn !== 1'b1) begin
        s_axi_arvalid = 1'b0;
        return;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        s_axi_arvalid = 1'b0;
        return;
      end
    end

    // Data
    cycle = 0;
    s_axi_rready = ready_held || ready_delay == 0;
    forever begin
      @(negedge bus_clock);
      if (s_axi_rvalid === 1'b1) begin
        if (!seen) begin
          seen = 1'b1;
          data = s_axi_rdata;
          response = s_axi_rresp;
        end else if (s_axi_rdata !== data || s_axi_rresp !== response) begin
          fail("RDATA or RRESP changed while RVALID was held");
        end
        if (s_axi_rready) begin
          aclk_tick();
          s_axi_rready = ready_held;
          completed = 1'b1;
          return;
        end
        held++;
      end else if (seen) begin
        fail("RVALID fell before RREADY");
      end
      aclk_tick();
      if (aresetn !== 1'b1) begin
        s_axi_rready = 1'b0;
        return;
      end
      if (seen && held >= ready_delay) begin
        s_axi_rready = 1'b1;
      end
      cycle++;
      if (cycle > AXI_TIMEOUT) begin
        fail($sformatf("no read data for %h", address));
        s_axi_rready = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    bit completed;
    axi_write_full(address, data, strobe, 0, 0, 0, response, completed);
    if (!completed) begin
      fail($sformatf("write of %h to %h did not complete", data, address));
    end else if (response !== expected) begin
      fail($sformatf("write of %h to %h: response %0d, expected %0d", data, address, response, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    write_expect(address, data, 4'hF, OKAY);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit completed;
    axi_read_full(address, 0, 1'b0, data, response, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end else if (response !== OKAY) begin
      fail($sformatf("read of %h: response %0d", address, response));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read_full(address, 0, 1'b0, data, response, completed);
    if (!completed) begin
      fail($sformatf("read of %h did not complete", address));
    end else if (response !== expected_response || data !== expected) begin
      fail($sformatf("read of %h: got %h response %0d, expected %h response %0d", address, data, response, expected,
                     expected_response));
    end
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    read_expect(address, expected, OKAY);
  endtask

  task automatic read_expect_now(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    axi_read_full(address, 0, 1'b1, data, response, completed);
    if (!completed || response !== OKAY || data !== expected) begin
      fail($sformatf("first read of %h after reset: completed %b, got %h response %0d, expected %h", address, completed,
                     data, response, expected));
    end
  endtask

  // Status polling
  task automatic wait_status(input int bit_index, input bit value, input int reads, input string what);
    logic [31:0] status;
    int count = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[bit_index] === value) begin
        return;
      end
      count++;
      if (count >= reads) begin
        fail($sformatf("%s: STATUS bit %0d stayed %b (STATUS %h)", what, bit_index, status[bit_index], status));
        return;
      end
    end
  endtask

  task automatic wait_settings();
    wait_status(SYNC_BUSY, 1'b0, 100, "settings transfer");
  endtask

  task automatic check_flags(input logic [1:0] expected, input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[UNDERFLOW:OVERFLOW] !== expected) begin
      fail($sformatf("%s: OVERFLOW %b UNDERFLOW %b, expected %b %b", what, status[OVERFLOW], status[UNDERFLOW],
                     expected[0], expected[1]));
    end
  endtask

  // Transmit control
  task automatic set_transmit(input bit enable);
    write_register(ADDR_CTRL, {31'b0, enable});
    wait_settings();
    wait_status(TX_ACTIVE, enable, 20, "TX_ACTIVE");
  endtask

  task automatic program_case();
    write_register(ADDR_AMP_DELAY, case_settings[0]);
    write_register(ADDR_PHASE_DELAY, case_settings[1]);
    write_register(ADDR_ENV_GAIN, case_settings[2]);
    write_register(ADDR_PHASE_GAIN, case_settings[3]);
  endtask

  task automatic check_case_settings();
    check_register(ADDR_AMP_DELAY, case_settings[0]);
    check_register(ADDR_PHASE_DELAY, case_settings[1]);
    check_register(ADDR_ENV_GAIN, case_settings[2]);
    check_register(ADDR_PHASE_GAIN, case_settings[3]);
  endtask

  task automatic check_reset_values();
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_AMP_DELAY, 32'h0);
    check_register(ADDR_PHASE_DELAY, 32'h0);
    check_register(ADDR_ENV_GAIN, ENV_GAIN_RESET);
    check_register(ADDR_PHASE_GAIN, PHASE_GAIN_RESET);
    check_register(ADDR_CAP_INDEX, 32'h0);
    check_register(ADDR_CAP_CTRL, 32'h0);
  endtask

  // A case from a cleared datapath, whole when words is 0
  task automatic run_case(input string name, input int words);
    int dco_total;
    int pa_total;
    load_case(name);
    set_transmit(1'b0);
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    if (words == 0 || words >= word_count) begin
      words = word_count;
      dco_total = dco_count;
      pa_total = pa_count;
    end else begin
      dco_total = short_dco_count(words);
      pa_total = 2 * dco_total;
    end
    start_compare(dco_total, pa_total);
    start_stream(FRONT_STREAM, 0, words);
    wait_compare(words * 9 + 2000);
    wait_stream_done();
  endtask

  // Resets
  // hold_tx_reset keeps tx_rst_n low for exactly `cycles` clk_tx edges, and
  // the edge after it returns is R.
  task automatic hold_tx_reset(input int cycles);
    tx_tick();
    tx_rst_n = 1'b0;
    repeat (cycles) @(posedge tx_clock);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
  endtask

  task automatic hold_bus_reset(input int cycles);
    aclk_tick();
    aresetn = 1'b0;
    repeat (cycles) @(posedge bus_clock);
    #(DRIVE_NS);
    aresetn = 1'b1;
  endtask

  // tx_rst_n low for `cycles` edges from A = R0 + 4k + phase, where R0 is
  // the last release. shared_cycles gives the length that releases on the
  // phase of R0 again, as the top must for a reset of one block alone.
  function automatic int shared_cycles(input int phase);
    return 8 + (4 - phase) % 4;
  endfunction

  task automatic pulse_tx_reset(input int phase, input int cycles);
    int base;
    base = release_edge;
    tx_tick();
    while ((tx_edge + 1 - base) % 4 != phase) begin
      tx_tick();
    end
    tx_rst_n = 1'b0;
    repeat (cycles) @(posedge tx_clock);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
    tx_tick();
    if ((assert_edge - base) % 4 != phase || release_edge - assert_edge != cycles) begin
      fail($sformatf("bench asserted tx_rst_n on edge %0d for %0d cycles, meant R0+4k+%0d for %0d (R0 %0d)",
                     assert_edge, release_edge - assert_edge, phase, cycles, base));
    end
  endtask

  task automatic wait_ready();
    while (!(tx_running && tx_edge >= release_edge + 20)) begin
      tx_tick();
    end
    wait_status(TX_IN_RESET, 1'b0, 40, "TX_IN_RESET after reset");
    wait_settings();
  endtask

  task automatic power_up();
    repeat (20) tx_tick();
    aclk_tick();
    aresetn = 1'b1;
    hold_tx_reset(2);
    wait_ready();
  endtask

  // Runs

  task automatic run_workload();
    logic [31:0] status;
    real samples_per_frame;
    real codes_per_cycle;
    power_up();
    check_reset_values();
    load_case("workload");
    program_case();
    check_case_settings();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(dco_count, pa_count);
    start_stream(FRONT_STREAM, 0, word_count);

    // Throughput over whole 36-cycle groups of frames in steady streaming
    while (pa_valid_total == 0) begin
      tx_tick();
    end
    repeat (144) tx_tick();
    measure_length = ((word_count * 9 - 2000) / 36) * 36;
    measure_request = 1'b1;
    rate_check = 1'b1;
    repeat (measure_length / 2) tx_tick();
    check_flags(2'b00, "mid stream");
    while (!measure_done) begin
      tx_tick();
    end
    rate_check = 1'b0;
    check_flags(2'b00, "end of steady stream");
    if (front_next >= front_end) begin
      fail("stream ended inside the throughput window");
    end
    samples_per_frame = 9.0 * 2.0 * measure_words / measure_cycles;
    codes_per_cycle = 2.0 * measure_pa / measure_cycles;
    $display("FIGURE input_samples_per_9_cycles %0.3f", samples_per_frame);
    $display("FIGURE pa_codes_per_cycle %0.3f", codes_per_cycle);
    $display("throughput window: %0d clk_tx cycles, %0d words, %0d PA pairs, %0d frequency words", measure_cycles,
             measure_words, measure_pa, measure_dco);
    if (measure_words * 9 != measure_cycles) begin
      fail($sformatf("%0d words in %0d cycles", measure_words, measure_cycles));
    end
    if (measure_pa != measure_cycles) begin
      fail($sformatf("%0d PA pairs in %0d cycles", measure_pa, measure_cycles));
    end
    if (measure_dco * 2 != measure_cycles) begin
      fail($sformatf("%0d frequency words in %0d cycles", measure_dco, measure_cycles));
    end
    wait_compare(word_count * 9 + 2000);
    wait_stream_done();
    read_register(ADDR_STATUS, status);
    $display("STATUS after the stream: %h", status);
  endtask

  // A low pulse shorter than the minimum in a compared stream, then a
  // settings write and transmission on again
  task automatic short_pulse(input int phase, input int cycles);
    string what;
    int waited = 0;
    what = $sformatf("%0d-cycle pulse on phase %0d", cycles, phase);
    wait_status(TX_ACTIVE, 1'b1, 20, {what, ": transmission"});
    repeat (64) tx_tick();
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    while (pa_index < 200 && waited < 3000) begin
      tx_tick();
      waited++;
    end
    stop_compare(50, what);
    pulse_tx_reset(phase, cycles);
    front_mode = FRONT_IDLE;
    wait_ready();
    set_transmit(1'b0);
    program_case();
    check_case_settings();
    set_transmit(1'b1);
  endtask

  // tx_rst_n asserted again on R+late of a reset, with a settings write and
  // a capture read in flight
  int first_release = -1000;

  task automatic second_assertion(input int late, input int index, input logic [31:0] reference);
    string what;
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0] response;
    logic [1:0] write_response;
    bit completed;
    bit write_completed;
    what = $sformatf("second assertion on R+%0d", late);
    set_transmit(1'b0);
    write_register(ADDR_CAP_INDEX, index);
    first_release = -1000;
    fork
      begin
        pulse_tx_reset(0, 8);
        first_release = release_edge;
        while (tx_edge < first_release + late - 1) begin
          tx_tick();
        end
        tx_rst_n = 1'b0;
        repeat (8) @(posedge tx_clock);
        #(DRIVE_NS);
        tx_rst_n = 1'b1;
      end
      begin
        while (first_release < 0 || tx_edge < first_release + late - 8) begin
          tx_tick();
        end
        axi_write_full(ADDR_CTRL, 32'h1, 4'hF, 0, 0, 0, write_response, write_completed);
      end
      begin
        while (first_release < 0 || tx_edge < first_release + late - 4) begin
          tx_tick();
        end
        axi_read_full(ADDR_CAP_AMP, 0, 1'b0, data, response, completed);
      end
    join
    wait_ready();
    if (assert_edge - first_release != late) begin
      fail($sformatf("%s: bench asserted tx_rst_n on R+%0d", what, assert_edge - first_release));
    end
    if (!write_completed || write_response !== OKAY) begin
      fail($sformatf("%s: settings write completed %b response %0d", what, write_completed, write_response));
    end
    if (!completed) begin
      fail($sformatf("%s: the capture read did not complete", what));
    end else if (!(response === OKAY && data === reference) && !(response === SLVERR && data === 32'h0)) begin
      fail($sformatf("%s: capture read response %0d data %h, expected SLVERR or %h", what, response, data,
                     reference));
    end

    // One final transfer, with the written settings in effect
    wait_status(TX_ACTIVE, 1'b1, 20, {what, ": transmission"});
    repeat (6) begin
      read_register(ADDR_STATUS, status);
      if (status[SYNC_BUSY] !== 1'b0 || status[TX_ACTIVE] !== 1'b1 || status[TX_IN_RESET] !== 1'b0) begin
        fail($sformatf("%s: STATUS %h after the settings transfer", what, status));
      end
    end
    check_register(ADDR_CTRL, 32'h1);
    check_case_settings();
    check_register(ADDR_CAP_INDEX, index);
    repeat (64) tx_tick();
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    wait_compare(SHORT_WORDS * 9 + 2000);
    wait_stream_done();
  endtask

  task automatic run_reset_tx();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    bit seen_in_reset = 1'b0;
    int count = 0;
    power_up();
    load_case("workload");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(dco_count, pa_count);
    start_stream(FRONT_STREAM, 0, word_count);
    while (pa_index < 600) begin
      tx_tick();
    end
    compare_on = 1'b0;

    // Reset in traffic, with a settings transfer in flight
    fork
      write_register(ADDR_CTRL, 32'h1);
      begin
        repeat (3) tx_tick();
        hold_tx_reset(64);
      end
      begin
        repeat (12) tx_tick();
        axi_read_full(ADDR_CAP_AMP, 0, 1'b0, data, response, completed);
        if (!completed || response !== SLVERR || data !== 32'h0) begin
          fail($sformatf("CAP_AMP read in transmit reset: completed %b response %0d data %h", completed, response, data));
        end
        while (!seen_in_reset && count < 8) begin
          read_register(ADDR_STATUS, data);
          seen_in_reset = data[TX_IN_RESET];
          count++;
        end
      end
    join
    if (!seen_in_reset) begin
      fail("TX_IN_RESET not seen while tx_rst_n was low");
    end
    front_mode = FRONT_IDLE;

    // Access in the first aclk cycle after R
    tx_tick();
    read_expect_now(ADDR_CTRL, 32'h1);
    check_case_settings();
    wait_ready();
    wait_status(TX_ACTIVE, 1'b1, 20, "transmission after reset");

    // Restarted stream from its start
    repeat (64) tx_tick();
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    wait_compare(SHORT_WORDS * 9 + 2000);
    wait_stream_done();

    // Short pulses on each divider phase
    set_transmit(1'b0);
    set_transmit(1'b1);
    for (int phase = 0; phase < 4; phase++) begin
      short_pulse(phase, 1);
      short_pulse(phase, 3);
      short_pulse(phase, 7);
    end

    // Reference pair for the capture reads
    wait_status(TX_ACTIVE, 1'b1, 20, "transmission after the short pulses");
    repeat (64) tx_tick();
    start_compare(short_dco_count(CAPTURE_WORDS), 2 * short_dco_count(CAPTURE_WORDS));
    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_DONE, 1'b1, 1000, "reference capture");
    wait_compare(CAPTURE_WORDS * 9 + 2000);
    wait_stream_done();
    write_register(ADDR_CAP_INDEX, 32'd300);
    read_register(ADDR_CAP_AMP, data);

    // Second assertion late in the sequence
    for (int late = 14; late <= 19; late++) begin
      second_assertion(late, 300, data);
    end
  endtask

  task automatic run_reset_axi();
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    power_up();
    load_case("workload");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(dco_count, pa_count);
    start_stream(FRONT_STREAM, 0, word_count);
    while (pa_index < 600) begin
      tx_tick();
    end
    compare_on = 1'b0;

    // Bus reset in traffic, one cycle into a read
    fork
      axi_read_full(ADDR_STATUS, 0, 1'b0, data, response, completed);
      begin
        aclk_tick();
        hold_bus_reset(12);
      end
    join

    // Access in the first cycle after the release, and transmission stops
    fork
      read_expect_now(ADDR_CTRL, 32'h0);
      begin
        repeat (60) tx_tick();
        idle_expected = 1'b1;
      end
    join
    check_reset_values();
    wait_settings();
    wait_status(TX_ACTIVE, 1'b0, 20, "transmission after bus reset");
    repeat (200) tx_tick();
    front_mode = FRONT_IDLE;

    // Reprogram and resume
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    idle_expected = 1'b0;
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    wait_compare(SHORT_WORDS * 9 + 2000);
    wait_stream_done();
  endtask

  // One reset placed `offset` cycles after a settings write starts:
  // 0 clk_tx reset alone (offset in clk_tx cycles), 1 bus reset alone,
  // 2 both (offset in aclk cycles).
  task automatic reset_in_transfer(input int kind, input int offset);
    logic [31:0] control;
    logic [31:0] status;
    logic [1:0] response;
    bit completed;
    bit enable;
    int reads = 0;
    enable = 1'(offset + kind);
    wait_settings();
    fork
      axi_write_full(ADDR_CTRL, {31'b0, enable}, 4'hF, 0, 0, 0, response, completed);
      begin
        if (kind == 0) begin
          repeat (offset) tx_tick();
          hold_tx_reset(8);
        end else begin
          repeat (offset) aclk_tick();
          if (kind == 1) begin
            hold_bus_reset(8);
          end else begin
            fork
              hold_tx_reset(8);
              hold_bus_reset(8);
            join
          end
        end
      end
    join
    wait_ready();
    if (kind == 0 && (!completed || response !== OKAY)) begin
      fail($sformatf("write in flight during a clk_tx reset at offset %0d: completed %b response %0d", offset,
                     completed, response));
    end
    check_register(ADDR_CTRL, (kind == 0) ? {31'b0, enable} : 32'h0);

    // Register file and clk_half side agree
    read_register(ADDR_CTRL, control);
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[TX_ACTIVE] === control[0] && status[SYNC_BUSY] === 1'b0) begin
        break;
      end
      reads++;
      if (reads > 20) begin
        fail($sformatf("reset kind %0d at offset %0d: CTRL %h but STATUS %h", kind, offset, control, status));
        break;
      end
    end
  endtask

  // Both resets, with aresetn released `offset` clk_tx edges after R+17
  // (two edges to an aclk cycle), then an access at once
  task automatic bus_release_near(input int offset);
    logic [31:0] status;
    aclk_tick();
    aresetn = 1'b0;
    repeat (2) aclk_tick();
    hold_tx_reset(8);
    tx_tick();
    while (tx_edge < release_edge + 17 + offset) begin
      tx_tick();
    end
    aresetn = 1'b1;
    read_expect_now(ADDR_CTRL, 32'h0);
    wait_ready();
    check_register(ADDR_CAP_INDEX, 32'h0);
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("bus reset released on R+%0d: STATUS %h", 17 + offset, status));
    end
    set_transmit(1'b1);
    set_transmit(1'b0);
  endtask

  task automatic run_reset_both();
    logic [31:0] status;
    int transfer = 0;

    // From the power-up state, both resets at their minimum length
    tx_rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (6) tx_tick();
    fork
      hold_tx_reset(8);
      hold_bus_reset(8);
    join
    wait_ready();
    check_reset_values();
    read_register(ADDR_STATUS, status);
    if (status !== 32'h0) begin
      fail($sformatf("STATUS %h after reset", status));
    end

    // Length of one settings transfer
    write_register(ADDR_AMP_DELAY, 32'h3);
    forever begin
      read_register(ADDR_STATUS, status);
      transfer++;
      if (status[SYNC_BUSY] !== 1'b1 || transfer > 100) begin
        break;
      end
    end
    transfer = transfer * 4 + 4;
    $display("a settings transfer takes at most %0d aclk cycles", transfer);

    // Each reset in each cycle of a transfer
    for (int offset = 0; offset <= 2 * transfer; offset++) begin
      reset_in_transfer(0, offset);
    end
    for (int kind = 1; kind <= 2; kind++) begin
      for (int offset = 0; offset <= transfer; offset++) begin
        reset_in_transfer(kind, offset);
      end
    end

    // Bus reset released 0 to 4 aclk cycles either side of R+17
    for (int offset = -8; offset <= 8; offset++) begin
      bus_release_near(offset);
    end

    // Working afterwards
    run_case("delay_1", SHORT_WORDS);
  endtask

  // hold_tx_reset(8) called at edge E releases on R = E + 10
  task automatic release_on_phase(input int phase);
    while ((tx_edge + 10) % 4 != phase) begin
      tx_tick();
    end
    hold_tx_reset(8);
    tx_tick();
    if (release_edge % 4 != phase) begin
      fail($sformatf("bench released tx_rst_n on edge %0d, not on phase %0d", release_edge, phase));
    end
    $display("tx_rst_n released on edge %0d", release_edge);
  endtask

  // Capture read-back
  logic [32:0] captured [0:CAPTURE_PAIRS-1];

  task automatic read_capture();
    logic [31:0] data;
    write_register(ADDR_CAP_INDEX, 32'd0);
    for (int index = 0; index < CAPTURE_PAIRS; index++) begin
      read_register(ADDR_CAP_AMP, data);
      if (data[31:17] !== '0) begin
        fail($sformatf("CAP_AMP %h has unused bits set", data));
      end
      captured[index][32:16] = data[16:0];
      read_register(ADDR_CAP_PHASE, data);
      if (data[31:16] !== '0) begin
        fail($sformatf("CAP_PHASE %h has unused bits set", data));
      end
      captured[index][15:0] = data[15:0];
    end
    check_register(ADDR_CAP_INDEX, 32'd0);
  endtask

  // The capture must be 1,024 consecutive pairs of the model's aligned stream
  task automatic check_capture_window(input string what);
    int offset;
    int matched;
    int best = 0;
    bit found = 1'b0;
    for (offset = 0; offset + CAPTURE_PAIRS <= aligned_count; offset++) begin
      matched = 0;
      while (matched < CAPTURE_PAIRS && captured[matched] === aligned_expected[offset + matched]) begin
        matched++;
      end
      if (matched > best) begin
        best = matched;
      end
      if (matched == CAPTURE_PAIRS) begin
        found = 1'b1;
        break;
      end
    end
    if (found) begin
      $display("%s holds aligned pairs %0d to %0d", what, offset, offset + CAPTURE_PAIRS - 1);
    end else begin
      fail($sformatf("%s is not a window of the aligned pairs (longest match %0d, first pair %h)", what, best,
                     captured[0]));
    end
  endtask

  // A whole capture from a freshly started stream, compared with the model
  task automatic full_capture(input string what);
    start_compare(short_dco_count(CAPTURE_WORDS), 2 * short_dco_count(CAPTURE_WORDS));
    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, {what, " start"});
    wait_status(CAP_DONE, 1'b1, 1000, {what, " end"});
    wait_compare(CAPTURE_WORDS * 9 + 2000);
    wait_stream_done();
    read_capture();
    check_capture_window(what);
  endtask

  // A capture stopped early leaves CAP_BUSY and CAP_DONE at 0
  task automatic check_capture_stopped(input string what);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[CAP_BUSY] !== 1'b0 || status[CAP_DONE] !== 1'b0) begin
      fail($sformatf("%s: CAP_BUSY %b CAP_DONE %b, expected 0 0", what, status[CAP_BUSY], status[CAP_DONE]));
    end
  endtask

  // First captured pair from `first` on with a nonzero amplitude
  function automatic int nonzero_pair(input int first);
    int index = first;
    while (index < CAPTURE_PAIRS - 1 && captured[index][32:16] == '0) begin
      index++;
    end
    return index;
  endfunction

  // A CAP_AMP read met by a transmit reset `lag` aclk cycles after its
  // address is taken. It ends with SLVERR and data 0, or with its pair if
  // the answer was already on its way.
  task automatic read_in_reset(input int index, input int phase, input int lag, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    write_register(ADDR_CAP_INDEX, index);
    answer_edge = -1000;
    fork
      axi_read_full(ADDR_CAP_AMP, 0, 1'b0, data, response, completed);
      begin
        @(negedge bus_clock);
        while (!(s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)) begin
          @(negedge bus_clock);
        end
        repeat (lag) aclk_tick();
        pulse_tx_reset(phase, shared_cycles(phase));
      end
    join
    if (answer_edge < assert_edge) begin
      fail($sformatf("%s: the read was answered on edge %0d, before the reset on edge %0d", what, answer_edge,
                     assert_edge));
    end
    if (!completed) begin
      fail($sformatf("%s: the read did not complete", what));
    end else if (response === SLVERR) begin
      if (data !== 32'h0) begin
        fail($sformatf("%s: refused read returned %h", what, data));
      end
    end else if (response !== OKAY || data !== {15'b0, captured[index][32:16]}) begin
      fail($sformatf("%s: response %0d data %h, expected SLVERR or pair %0d %h", what, response, data, index,
                     captured[index][32:16]));
    end
    $display("%s: answered on A+%0d with %s", what, answer_edge - assert_edge, response === OKAY ? "OKAY" : "SLVERR");
    wait_ready();
    check_register(ADDR_CAP_INDEX, index);
    read_expect(ADDR_CAP_AMP, {15'b0, captured[index][32:16]}, OKAY);
  endtask

  // tx_rst_n asserted on one divider phase in a compared stream with a
  // capture running, then a full capture, then during capture reads
  task automatic reset_on_phase(input int phase);
    string what;
    what = $sformatf("reset on phase %0d", phase);
    wait_status(TX_ACTIVE, 1'b1, 20, {what, ": transmission"});
    repeat (64) tx_tick();
    start_compare(short_dco_count(CAPTURE_WORDS), 2 * short_dco_count(CAPTURE_WORDS));
    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, {what, ": capture start"});
    repeat (300 + 50 * phase) tx_tick();
    stop_compare(100, what);
    pulse_tx_reset(phase, shared_cycles(phase));
    front_mode = FRONT_IDLE;
    wait_ready();
    check_capture_stopped(what);

    // New capture
    wait_status(TX_ACTIVE, 1'b1, 20, {what, ": transmission after it"});
    repeat (64) tx_tick();
    full_capture({what, ": capture after it"});

    // Capture reads in flight
    read_in_reset(nonzero_pair(100 + phase), phase, 0, {what, ": early in a capture read"});
    read_in_reset(nonzero_pair(200 + phase), phase, 2 + phase, {what, ": late in a capture read"});
  endtask

  task automatic run_divider_phase();
    int transitions_before;
    watchdog_ns = 200000.0;
    repeat (20) tx_tick();
    aclk_tick();
    aresetn = 1'b1;
    release_on_phase(3);
    wait_ready();
    for (int pass = 0; pass < 2; pass++) begin
      load_case("workload");
      set_transmit(1'b0);
      program_case();
      set_transmit(1'b1);
      repeat (64) tx_tick();
      transitions_before = dco_transitions;
      start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
      start_stream(FRONT_NARROW, 0, SHORT_WORDS);
      wait_compare(SHORT_WORDS * 9 + 2000);
      wait_stream_done();
      if (dco_transitions - transitions_before < 100) begin
        fail($sformatf("only %0d dco_* transitions seen", dco_transitions - transitions_before));
      end
      if (pass == 0) begin
        release_on_phase(0);
        wait_ready();
      end
    end

    // Reset on each divider phase
    load_case("capture");
    set_transmit(1'b0);
    program_case();
    set_transmit(1'b1);
    for (int phase = 0; phase < 4; phase++) begin
      reset_on_phase(phase);
    end
  endtask

  // Settings transfers without START leave the capture state as it is.
  // Each write is a transfer of its own, and STATUS is read a few times
  // after each.
  task automatic check_capture_kept(input bit done, input string what);
    logic [31:0] status;
    logic [31:0] gain;
    read_register(ADDR_PHASE_GAIN, gain);
    for (int write = 0; write < 3; write++) begin
      write_register(ADDR_PHASE_GAIN, gain);
      wait_settings();
      repeat (4) begin
        read_register(ADDR_STATUS, status);
        if (status[CAP_BUSY] !== 1'b0 || status[CAP_DONE] !== done) begin
          fail($sformatf("%s: CAP_BUSY %b CAP_DONE %b after settings write %0d, expected 0 %b", what,
                         status[CAP_BUSY], status[CAP_DONE], write, done));
        end
      end
    end
  endtask


  task automatic run_capture();
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0] response;
    int start_cycle;
    int done_cycle;
    int index;
    int refused = 0;
    bit completed;
    logic [31:0] amp_reference;
    logic [31:0] bus_data;
    logic [1:0] bus_response;
    bit bus_completed;
    watchdog_ns = 250000.0;
    power_up();
    load_case("capture");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(dco_count, pa_count);
    start_stream(FRONT_STREAM, 0, word_count);
    while (dco_index < 300) begin
      tx_tick();
    end
    check_capture_kept(1'b0, "before the first start");

    // Capture, with a refused read and an ignored second start while it runs
    write_register(ADDR_CAP_INDEX, 32'd7);
    start_cycle = tx_edge;
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, "capture start");
    read_register(ADDR_STATUS, status);
    if (status[CAP_DONE] !== 1'b0) begin
      fail("CAP_DONE set while a capture runs");
    end
    read_expect(ADDR_CAP_AMP, 32'h0, SLVERR);
    check_register(ADDR_CAP_INDEX, 32'd7);
    repeat (400) tx_tick();
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_DONE, 1'b1, 1000, "capture end");
    done_cycle = tx_edge;
    read_register(ADDR_STATUS, status);
    if (status[CAP_BUSY] !== 1'b0) begin
      fail("CAP_BUSY set after CAP_DONE");
    end
    $display("capture took %0d clk_tx cycles from its start", done_cycle - start_cycle);
    if (done_cycle - start_cycle > 2 * CAPTURE_PAIRS + 300) begin
      fail("capture took too long, so the second start was not ignored");
    end
    wait_compare(word_count * 9 + 2000);
    wait_stream_done();
    check_capture_kept(1'b1, "after the capture");

    read_capture();
    check_capture_window("capture");

    // Random access
    write_register(ADDR_CAP_INDEX, 32'd517);
    read_register(ADDR_CAP_AMP, data);
    if (data[16:0] !== captured[517][32:16]) begin
      fail($sformatf("CAP_AMP at index 517 is %h, expected %h", data, captured[517][32:16]));
    end
    read_register(ADDR_CAP_PHASE, data);
    if (data[15:0] !== captured[517][15:0]) begin
      fail($sformatf("CAP_PHASE at index 517 is %h, expected %h", data, captured[517][15:0]));
    end
    check_register(ADDR_CAP_INDEX, 32'd518);

    // Capture reads meeting a transmit reset, which starts 0 to 12 aclk
    // cycles after the read. A read answered before the reset returns the
    // pair, one still in flight ends with SLVERR and data 0.
    index = 518;
    while (index < CAPTURE_PAIRS - 1 && captured[index][32:16] == '0) begin
      index++;
    end
    if (captured[index][32:16] == '0) begin
      fail("no captured pair after 517 has a nonzero amplitude");
    end
    write_register(ADDR_CAP_INDEX, index);
    for (int lag = 0; lag <= 12; lag++) begin
      fork
        axi_read_full(ADDR_CAP_AMP, 0, 1'b0, data, response, completed);
        begin
          repeat (lag) aclk_tick();
          hold_tx_reset(8);
        end
      join
      if (!completed) begin
        fail($sformatf("CAP_AMP read with a transmit reset %0d cycles later did not complete", lag));
      end else if (response === SLVERR) begin
        refused++;
        if (data !== 32'h0) begin
          fail($sformatf("CAP_AMP read refused in a transmit reset returned %h", data));
        end
      end else if (response !== OKAY || data !== {15'b0, captured[index][32:16]}) begin
        fail($sformatf("CAP_AMP read with a transmit reset %0d cycles later: response %0d data %h, expected pair %0d %h",
                       lag, response, data, index, captured[index][32:16]));
      end
      wait_ready();
      check_register(ADDR_CAP_INDEX, index);
    end
    $display("%0d of 13 capture reads met the transmit reset and were refused", refused);
    read_expect(ADDR_CAP_AMP, {15'b0, captured[index][32:16]}, OKAY);

    // Traffic again after the resets
    wait_status(TX_ACTIVE, 1'b1, 20, "transmission after the resets");
    repeat (64) tx_tick();
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);

    // A new start clears CAP_DONE until it completes
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, "second capture start");
    read_register(ADDR_STATUS, status);
    if (status[CAP_DONE] !== 1'b0) begin
      fail("CAP_DONE still set after a new start");
    end
    wait_status(CAP_DONE, 1'b1, 1000, "second capture end");
    wait_stream_done();

    // Bus reset in each cycle of a capture read
    write_register(ADDR_CAP_INDEX, 32'd20);
    read_register(ADDR_CAP_AMP, amp_reference);
    for (int lag = 0; lag <= 12; lag++) begin
      fork
        axi_read_full(ADDR_CAP_AMP, 0, 1'b0, bus_data, bus_response, bus_completed);
        begin
          repeat (lag) aclk_tick();
          hold_bus_reset(8);
        end
      join
      wait_settings();
      read_expect(ADDR_CAP_INDEX, 32'd0, OKAY);
      write_register(ADDR_CAP_INDEX, 32'd20);
      read_expect(ADDR_CAP_AMP, amp_reference, OKAY);
      read_expect(ADDR_CAP_AMP, amp_reference, OKAY);
    end

    // Bus reset in a capture, then a fresh one
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, "capture before the bus reset");
    repeat (400) tx_tick();
    hold_bus_reset(8);
    front_mode = FRONT_IDLE;
    wait_settings();
    wait_status(TX_ACTIVE, 1'b0, 20, "transmission after the bus reset");
    check_capture_stopped("capture met by a bus reset");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    full_capture("capture after a bus reset");

    // Transmission off in a capture, then a fresh one
    set_transmit(1'b0);
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
    write_register(ADDR_CAP_CTRL, 32'h1);
    wait_status(CAP_BUSY, 1'b1, 50, "capture before transmission off");
    repeat (400) tx_tick();
    write_register(ADDR_CTRL, 32'h0);
    wait_status(CAP_BUSY, 1'b0, 20, "capture with transmission off");
    check_capture_stopped("capture met by transmission off");
    wait_stream_done();
    wait_status(TX_ACTIVE, 1'b0, 20, "transmission off in a capture");
    set_transmit(1'b1);
    repeat (64) tx_tick();
    full_capture("capture after transmission off");
  endtask

  task automatic run_delays();
    int found;
    power_up();
    run_case("delay_0", 0);
    run_case("delay_127", 0);
    run_case("delay_1", 0);

    // Delay change in traffic: each line drops out for its new delay
    set_transmit(1'b0);
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_stream(FRONT_STREAM, 0, word_count);
    while (dco_valid_total == 0 || pa_valid_total == 0) begin
      tx_tick();
    end
    repeat (400) tx_tick();
    dco_gap_count = 0;
    pa_gap_count = 0;
    after_gap_count = 0;
    gap_track = 1'b1;
    write_register(ADDR_PHASE_DELAY, 32'd6);
    wait_settings();
    repeat (200) tx_tick();
    write_register(ADDR_AMP_DELAY, 32'd3);
    wait_settings();
    repeat (400) tx_tick();
    gap_track = 1'b0;
    wait_stream_done();
    if (dco_gap_count != 1 || dco_gap_length != 6) begin
      fail($sformatf("PHASE_DELAY 1 to 6: %0d gaps in dco_valid, the last %0d samples long", dco_gap_count,
                     dco_gap_length));
    end
    if (pa_gap_count != 1 || pa_gap_length != 6) begin
      fail($sformatf("AMP_DELAY 1 to 3: %0d gaps in pa_valid, the last %0d cycles long", pa_gap_count, pa_gap_length));
    end

    // The first word after the gap follows a zero phase, the rest continue the model's sequence
    found = -1;
    for (int start = 0; start + 100 < dco_count && found < 0; start++) begin
      int matched = 0;
      while (matched < 100 && after_gap[1 + matched] === dco_expected[start + matched]) begin
        matched++;
      end
      if (matched == 100) begin
        found = start;
      end
    end
    if (after_gap_count < 101) begin
      fail($sformatf("only %0d frequency words after the gap", after_gap_count));
    end else if (found < 0) begin
      fail("frequency words after the delay change do not continue the model's sequence");
    end else begin
      $display("after the delay change dco_fword continues at model word %0d", found);
    end
  endtask

  task automatic run_envelope();
    int valid_before;
    power_up();
    run_case("envelope", 0);
    run_case("phase_wrap", 0);

    // Zero amplitude from a cleared datapath gives code 0
    set_transmit(1'b0);
    set_transmit(1'b1);
    repeat (64) tx_tick();
    valid_before = pa_valid_total;
    zero_check = 1'b1;
    start_stream(FRONT_ZERO, 0, 0);
    repeat (60 * 9) tx_tick();
    front_mode = FRONT_IDLE;
    repeat (400) tx_tick();
    zero_check = 1'b0;
    if (pa_valid_total - valid_before < 200) begin
      fail($sformatf("only %0d PA pairs for the zero input", pa_valid_total - valid_before));
    end
  endtask

  task automatic run_store_flow();
    logic [31:0] status;
    power_up();
    load_case("workload");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(400, 800);
    start_stream(FRONT_STREAM, 0, word_count);
    wait_compare(4000);
    check_flags(2'b00, "steady stream");

    // Overflow: a word in every clk_qtr period
    rate_check = 1'b1;
    start_stream(FRONT_FAST, front_next, 200);
    wait_stream_done();
    check_flags(2'b01, "after fast input");

    // Underflow: the stream stops and the store drains
    repeat (1000) tx_tick();
    check_flags(2'b11, "after the stream stopped");

    // Clearing: a zero changes nothing, a one clears its own flag
    write_register(ADDR_STATUS, 32'h0);
    wait_settings();
    repeat (20) tx_tick();
    check_flags(2'b11, "after writing 0 to STATUS");
    write_register(ADDR_STATUS, 32'h1 << OVERFLOW);
    wait_settings();
    wait_status(OVERFLOW, 1'b0, 10, "OVERFLOW clear");
    check_flags(2'b10, "after clearing OVERFLOW");
    write_register(ADDR_STATUS, 32'h1 << UNDERFLOW);
    wait_settings();
    wait_status(UNDERFLOW, 1'b0, 10, "UNDERFLOW clear");
    check_flags(2'b00, "after clearing UNDERFLOW");

    // The reader restarts cleanly
    start_stream(FRONT_STREAM, 0, 100);
    while (front_next < 80) begin
      tx_tick();
    end
    check_flags(2'b00, "after the stream restarted");
    wait_stream_done();
    rate_check = 1'b0;
    read_register(ADDR_STATUS, status);
    if (status[TX_ACTIVE] !== 1'b1) begin
      fail("transmission stopped after the input store faults");
    end

    // Both flags set again, then UNDERFLOW cleared alone and OVERFLOW after it
    repeat (1000) tx_tick();
    check_flags(2'b10, "after the second stream stopped");
    start_stream(FRONT_FAST, 0, 200);
    wait_stream_done();
    repeat (1000) tx_tick();
    check_flags(2'b11, "after fast input again");
    write_register(ADDR_STATUS, 32'h1 << UNDERFLOW);
    wait_settings();
    wait_status(UNDERFLOW, 1'b0, 10, "second UNDERFLOW clear");
    check_flags(2'b01, "after clearing UNDERFLOW alone");
    write_register(ADDR_STATUS, 32'h1 << OVERFLOW);
    wait_settings();
    wait_status(OVERFLOW, 1'b0, 10, "second OVERFLOW clear");
    check_flags(2'b00, "after clearing OVERFLOW again");
  endtask

  task automatic run_axi_errors();
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    power_up();
    check_reset_values();

    // Settings write marks the transfer busy at once
    write_register(ADDR_PHASE_GAIN, 32'h1234);
    read_register(ADDR_STATUS, data);
    if (data[SYNC_BUSY] !== 1'b1) begin
      fail("SYNC_BUSY not set right after a settings write");
    end
    wait_settings();

    // Unmapped addresses
    read_expect(12'h01C, 32'h0, SLVERR);
    read_expect(12'h030, 32'h0, SLVERR);
    read_expect(12'h800, 32'h0, SLVERR);
    read_expect(12'hFFC, 32'h0, SLVERR);
    write_expect(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(12'h404, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_register(ADDR_CTRL, 32'h0);

    // Read-only registers
    write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR);
    check_register(ADDR_ID, ID_VALUE);
    write_expect(ADDR_CAP_AMP, 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_expect(ADDR_CAP_PHASE, 32'hFFFF_FFFF, 4'hF, SLVERR);
    check_register(ADDR_CAP_INDEX, 32'h0);
    write_expect(ADDR_STATUS, 32'hFFFF_FFCF, 4'hF, OKAY);
    wait_settings();
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0) begin
      fail($sformatf("STATUS %h after writing its read-only bits", data));
    end

    // Capture registers
    check_register(ADDR_CAP_CTRL, 32'h0);
    write_register(ADDR_CAP_INDEX, 32'hFFFF_FFFF);
    check_register(ADDR_CAP_INDEX, 32'h3FF);
    write_register(ADDR_CAP_INDEX, 32'd1022);
    read_expect(ADDR_CAP_PHASE, 32'h0, OKAY);
    check_register(ADDR_CAP_INDEX, 32'd1023);
    unwritten_capture = 1'b1;
    read_register(ADDR_CAP_AMP, data);
    read_register(ADDR_CAP_PHASE, data);
    unwritten_capture = 1'b0;
    check_register(ADDR_CAP_INDEX, 32'd0);

    // Field widths
    write_register(ADDR_AMP_DELAY, 32'hFFFF_FFFF);
    write_register(ADDR_PHASE_DELAY, 32'hFFFF_FF80);
    write_register(ADDR_ENV_GAIN, 32'hFFFF_FFFF);
    write_register(ADDR_PHASE_GAIN, 32'h5555_AAAA);
    check_register(ADDR_AMP_DELAY, 32'h7F);
    check_register(ADDR_PHASE_DELAY, 32'h0);
    check_register(ADDR_ENV_GAIN, 32'hFFFF);
    check_register(ADDR_PHASE_GAIN, 32'hAAAA);

    // Byte strobes
    write_register(ADDR_ENV_GAIN, ENV_GAIN_RESET);
    write_expect(ADDR_ENV_GAIN, 32'h0000_1234, 4'b0001, OKAY);
    check_register(ADDR_ENV_GAIN, 32'h7A34);
    write_expect(ADDR_ENV_GAIN, 32'h0000_5600, 4'b0010, OKAY);
    check_register(ADDR_ENV_GAIN, 32'h5634);
    write_expect(ADDR_ENV_GAIN, 32'h0000_0000, 4'b0000, OKAY);
    check_register(ADDR_ENV_GAIN, 32'h5634);
    write_expect(ADDR_ENV_GAIN, 32'h00FF_0000, 4'b1100, OKAY);
    check_register(ADDR_ENV_GAIN, 32'h5634);
    write_expect(ADDR_CTRL, 32'h0000_0001, 4'b0010, OKAY);
    check_register(ADDR_CTRL, 32'h0);

    // Low address bits are ignored
    read_expect(ADDR_ENV_GAIN | 12'h3, 32'h5634, OKAY);
    write_expect(ADDR_AMP_DELAY | 12'h2, 32'h15, 4'hF, OKAY);
    check_register(ADDR_AMP_DELAY, 32'h15);

    // Write and read of one register in the same cycle: the write goes first
    fork
      axi_write_full(ADDR_AMP_DELAY, 32'h2A, 4'hF, 0, 0, 0, write_response, write_done);
      axi_read_full(ADDR_AMP_DELAY, 0, 1'b0, read_data, read_response, read_done);
    join
    if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY || read_data !== 32'h2A) begin
      fail($sformatf("write and read together: read %h, responses %0d %0d", read_data, write_response, read_response));
    end
    fork
      axi_write_full(ADDR_PHASE_GAIN, 32'h0F0F, 4'hF, 0, 0, 0, write_response, write_done);
      axi_read_full(ADDR_PHASE_GAIN, 0, 1'b0, read_data, read_response, read_done);
    join
    if (read_data !== 32'h0F0F) begin
      fail($sformatf("write and read of PHASE_GAIN together: read %h", read_data));
    end

    // Address and data on different cycles, and held responses
    axi_write_full(ADDR_PHASE_DELAY, 32'h11, 4'hF, 0, 3, 2, write_response, write_done);
    if (!write_done || write_response !== OKAY) begin
      fail("write with late data failed");
    end
    axi_write_full(ADDR_AMP_DELAY, 32'h22, 4'hF, 4, 0, 0, write_response, write_done);
    if (!write_done || write_response !== OKAY) begin
      fail("write with late address failed");
    end
    axi_read_full(ADDR_PHASE_DELAY, 3, 1'b0, read_data, read_response, read_done);
    if (!read_done || read_response !== OKAY || read_data !== 32'h11) begin
      fail($sformatf("held read of PHASE_DELAY: %h", read_data));
    end
    check_register(ADDR_AMP_DELAY, 32'h22);
    wait_settings();

    // Responses held by a slow master, with errors and good reads mixed
    axi_read_full(12'h030, 5, 1'b0, read_data, read_response, read_done);
    if (!read_done || read_response !== SLVERR || read_data !== 32'h0) begin
      fail($sformatf("held read of an unmapped address: response %0d data %h", read_response, read_data));
    end
    axi_read_full(ADDR_ID, 4, 1'b0, read_data, read_response, read_done);
    if (!read_done || read_response !== OKAY || read_data !== ID_VALUE) begin
      fail($sformatf("held read of ID after an error: response %0d data %h", read_response, read_data));
    end
    read_expect(12'h030, 32'h0, SLVERR);
    read_expect(ADDR_ID, ID_VALUE, OKAY);
    axi_write_full(12'h030, 32'h1, 4'hF, 0, 0, 5, write_response, write_done);
    if (!write_done || write_response !== SLVERR) begin
      fail($sformatf("held write response of an unmapped address: %0d", write_response));
    end
    axi_write_full(ADDR_AMP_DELAY, 32'h33, 4'hF, 0, 0, 6, write_response, write_done);
    if (!write_done || write_response !== OKAY) begin
      fail($sformatf("held write response of AMP_DELAY: %0d", write_response));
    end
    read_expect(ADDR_AMP_DELAY, 32'h33, OKAY);

    // A read waits behind a write whose response is held
    fork
      axi_write_full(ADDR_PHASE_DELAY, 32'h44, 4'hF, 0, 0, 8, write_response, write_done);
      begin
        repeat (2) aclk_tick();
        axi_read_full(ADDR_PHASE_DELAY, 0, 1'b0, read_data, read_response, read_done);
      end
    join
    if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY || read_data !== 32'h44) begin
      fail($sformatf("read behind a held write: read %h, responses %0d %0d", read_data, write_response, read_response));
    end

    // BREADY and RREADY held high across transfers
    ready_held = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_register(ADDR_AMP_DELAY, 32'h5);
    write_register(ADDR_PHASE_DELAY, 32'h6);
    check_register(ADDR_AMP_DELAY, 32'h5);
    read_expect(12'h030, 32'h0, SLVERR);
    check_register(ADDR_PHASE_DELAY, 32'h6);
    write_expect(12'h030, 32'h1, 4'hF, SLVERR);
    write_register(ADDR_AMP_DELAY, 32'h7);
    check_register(ADDR_AMP_DELAY, 32'h7);
    ready_held = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    wait_settings();
  endtask

  task automatic run_tx_toggle();
    power_up();
    load_case("workload");
    program_case();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(dco_count, pa_count);
    start_stream(FRONT_STREAM, 0, word_count);
    while (pa_index < 600) begin
      tx_tick();
    end
    compare_on = 1'b0;

    // Off in traffic, with words still arriving
    set_transmit(1'b0);
    repeat (40) tx_tick();
    idle_expected = 1'b1;
    repeat (400) tx_tick();
    front_mode = FRONT_IDLE;

    // On again without input, then the stream from its start
    set_transmit(1'b1);
    repeat (200) tx_tick();
    idle_expected = 1'b0;
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    wait_compare(SHORT_WORDS * 9 + 2000);
    wait_stream_done();
  endtask

  // Test mode with the chains not shifting: scan_clk clocks both roots, so
  // the bus, the settings transfer and a short transmit all run from it.
  task automatic run_scan_clock();
    watchdog_ns = 200000.0;
    power_up();
    check_reset_values();
    load_case("workload");
    program_case();
    check_case_settings();
    set_transmit(1'b1);
    repeat (64) tx_tick();
    start_compare(short_dco_count(SHORT_WORDS), 2 * short_dco_count(SHORT_WORDS));
    start_stream(FRONT_STREAM, 0, SHORT_WORDS);
    wait_compare(SHORT_WORDS * 9 + 2000);
    wait_stream_done();
    set_transmit(1'b0);
    repeat (20) tx_tick();
    idle_expected = 1'b1;
    repeat (40) tx_tick();
    idle_expected = 1'b0;
  endtask

  initial begin
    #0;
    $display("run %s, %s period %0.4f ns", test_name, test_mode ? "scan_clk" : "clk_tx",
             test_mode ? SCAN_PERIOD_NS : period_ns);
    case (test_name)
      "workload":      run_workload();
      "reset_tx":      run_reset_tx();
      "reset_axi":     run_reset_axi();
      "reset_both":    run_reset_both();
      "divider_phase": run_divider_phase();
      "capture":       run_capture();
      "delays":        run_delays();
      "envelope":      run_envelope();
      "store_flow":    run_store_flow();
      "axi_errors":    run_axi_errors();
      "tx_toggle":     run_tx_toggle();
      "scan_clock":    run_scan_clock();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
