// Release 2.1 and release 3.0 side by side, compared at every port on every edge
`timescale 1ns/1ps

module small_diff_tb;

  localparam real TX_HALF_NS = 0.4521;
  localparam real ACLK_HALF_NS = 0.9042;
  localparam real DRIVE_NS = 0.2;
  localparam real BUS_DRIVE_NS = 0.3;
  localparam real COMPARE_NS = 0.001;
  localparam int  AMP_LANES = 3;
  localparam int  PHASE_LANES = 4;
  localparam int  AMP_WORDS = 43;
  localparam int  PHASE_WORDS = 32;
  localparam int  PAIRS = 1024;
  localparam int  PAIR_BITS = 33;
  localparam int  REPORT_LIMIT = 12;
  localparam int  DRAIN_EDGES = 300;
  localparam int  BUS_TIMEOUT = 4000;
  localparam int  CAPTURE_POLLS = 200;
  localparam int  TX_RESET_MIN = 8;
  localparam int  BUS_RESET_MIN = 8;

  localparam logic [11:0] ADDRESS_ID          = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL        = 12'h004;
  localparam logic [11:0] ADDRESS_AMP_DELAY   = 12'h008;
  localparam logic [11:0] ADDRESS_PHASE_DELAY = 12'h00C;
  localparam logic [11:0] ADDRESS_ENV_GAIN    = 12'h010;
  localparam logic [11:0] ADDRESS_PHASE_GAIN  = 12'h014;
  localparam logic [11:0] ADDRESS_STATUS      = 12'h018;
  localparam logic [11:0] ADDRESS_FREQ_OFFSET = 12'h01C;
  localparam logic [11:0] ADDRESS_CAP_CTRL    = 12'h020;
  localparam logic [11:0] ADDRESS_CAP_INDEX   = 12'h024;
  localparam logic [11:0] ADDRESS_CAP_AMP     = 12'h028;
  localparam logic [11:0] ADDRESS_CAP_PHASE   = 12'h02C;

  typedef enum int {SOURCE_IDLE, SOURCE_STEADY, SOURCE_GAPS, SOURCE_BURST} source_mode_t;

  // inputs, shared by both designs
  logic        clk_tx = 1'b0;
  logic        tx_rst_n = 1'b0;
  logic [63:0] fe_data = 64'd0;
  logic        fe_valid = 1'b0;
  logic        aclk = 1'b0;
  logic        aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0]  s_axi_wstrb = 4'd0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'd0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;

  // outputs of release 2.1
  wire [11:0] pa_code_21;
  wire        pa_valid_21;
  wire [23:0] dco_fword_21;
  wire        dco_valid_21;
  wire        awready_21;
  wire        wready_21;
  wire [1:0]  bresp_21;
  wire        bvalid_21;
  wire        arready_21;
  wire [31:0] rdata_21;
  wire [1:0]  rresp_21;
  wire        rvalid_21;
  wire [7:0]  scan_out_21;

  // outputs of release 3.0
  wire [11:0] pa_code_30;
  wire        pa_valid_30;
  wire [23:0] dco_fword_30;
  wire        dco_valid_30;
  wire        awready_30;
  wire        wready_30;
  wire [1:0]  bresp_30;
  wire        bvalid_30;
  wire        arready_30;
  wire [31:0] rdata_30;
  wire [1:0]  rresp_30;
  wire        rvalid_30;
  wire [7:0]  scan_out_30;

  polar_tx dut_21 (
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .pa_code       (pa_code_21),
    .pa_valid      (pa_valid_21),
    .dco_fword     (dco_fword_21),
    .dco_valid     (dco_valid_21),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready_21),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready_21),
    .s_axi_bresp   (bresp_21),
    .s_axi_bvalid  (bvalid_21),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready_21),
    .s_axi_rdata   (rdata_21),
    .s_axi_rresp   (rresp_21),
    .s_axi_rvalid  (rvalid_21),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out_21)
  );

  sm_polar_tx dut_30 (
    .clk_tx        (clk_tx),
    .tx_rst_n      (tx_rst_n),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .pa_code       (pa_code_30),
    .pa_valid      (pa_valid_30),
    .dco_fword     (dco_fword_30),
    .dco_valid     (dco_valid_30),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (awready_30),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (wready_30),
    .s_axi_bresp   (bresp_30),
    .s_axi_bvalid  (bvalid_30),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (arready_30),
    .s_axi_rdata   (rdata_30),
    .s_axi_rresp   (rresp_30),
    .s_axi_rvalid  (rvalid_30),
    .s_axi_rready  (s_axi_rready),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out_30)
  );

  // run settings
  int    seed = 1;
  string form = "short";
  bit    full_form;
  bit    configured = 1'b0;
  real   aclk_half_ns;
  real   aclk_start_ns;
  int    samples_per_delay;
  int    readbacks_needed;

  // random streams
  // Each stream is a xorshift generator of its own, so a run depends only
  // on +seed and not on the simulator's own seeding. A draw scales the state
  // into the range instead of taking it modulo the limit, because the low
  // bits of a linear generator would follow the seed almost linearly.
  int unsigned stimulus_state;
  int unsigned source_state;
  int unsigned bus_state;

  function automatic int unsigned scramble(input int unsigned value);
    value ^= value >> 16;
    value *= 32'h85EBCA6B;
    value ^= value >> 13;
    value *= 32'hC2B2AE35;
    value ^= value >> 16;
    return value == 0 ? 32'h6C8E9CF5 : value;
  endfunction

  function automatic int unsigned draw(inout int unsigned state, input int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return 32'((64'(state) * 64'(limit)) >> 32);
  endfunction

  function automatic int unsigned pick(input int unsigned limit);
    return draw(stimulus_state, limit);
  endfunction

  function automatic int unsigned pick_source(input int unsigned limit);
    return draw(source_state, limit);
  endfunction

  function automatic int unsigned pick_bus(input int unsigned limit);
    return draw(bus_state, limit);
  endfunction

  // clocks
  // The process that raises clk_tx also numbers its rising edges.
  int tx_edge = 0;

  initial begin
    forever begin
      #(TX_HALF_NS);
      tx_edge++;
      clk_tx = 1'b1;
      #(TX_HALF_NS);
      clk_tx = 1'b0;
    end
  end

  initial begin
    wait (configured);
    #(aclk_start_ns);
    forever begin
      aclk = 1'b1;
      #(aclk_half_ns);
      aclk = 1'b0;
      #(aclk_half_ns);
    end
  end

  int release_edge = -1;

  // delay registers of the release 2.1 lines, followed below
  logic [6:0] amp_line_delay [0:2];
  logic [6:0] phase_line_delay [0:2];

  // port comparison
  int unsigned compared_edges = 0;
  int unsigned mismatches = 0;
  int          first_mismatch_edge = -1;
  int unsigned pa_valid_compared = 0;
  int unsigned dco_valid_compared = 0;
  int unsigned bus_responses_compared = 0;

  wire [86:0] outputs_21 = {pa_code_21, pa_valid_21, dco_fword_21, dco_valid_21, awready_21, wready_21,
                            bresp_21, bvalid_21, arready_21, rdata_21, rresp_21, rvalid_21, scan_out_21};
  wire [86:0] outputs_30 = {pa_code_30, pa_valid_30, dco_fword_30, dco_valid_30, awready_30, wready_30,
                            bresp_30, bvalid_30, arready_30, rdata_30, rresp_30, rvalid_30, scan_out_30};

  function automatic string port_difference(input string name, input logic [31:0] value_21,
                                            input logic [31:0] value_30, input int width);
    logic [31:0] mask = (width == 32) ? 32'hFFFFFFFF : ((32'd1 << width) - 32'd1);
    if ((value_21 & mask) !== (value_30 & mask))
      return $sformatf(" %s 2.1=%0h 3.0=%0h", name, value_21 & mask, value_30 & mask);
    return "";
  endfunction

  string       reported_text = "";
  int unsigned reported = 0;
  int unsigned unknown_edges = 0;
  string       bus_activity = "idle";

  task automatic compare_ports(input string edge_name);
    string text;
    compared_edges++;
    if (release_edge >= 0 && tx_edge > release_edge + 40 && $isunknown(outputs_21))
      unknown_edges++;
    if (outputs_21 !== outputs_30)
      mismatches++;
    else
      return;
    if (first_mismatch_edge < 0)
      first_mismatch_edge = tx_edge;

    // A difference that stands over several edges is listed once.
    if (reported >= REPORT_LIMIT)
      return;
    text = {port_difference("pa_code", pa_code_21, pa_code_30, 12),
            port_difference("pa_valid", pa_valid_21, pa_valid_30, 1),
            port_difference("dco_fword", dco_fword_21, dco_fword_30, 24),
            port_difference("dco_valid", dco_valid_21, dco_valid_30, 1),
            port_difference("s_axi_awready", awready_21, awready_30, 1),
            port_difference("s_axi_wready", wready_21, wready_30, 1),
            port_difference("s_axi_bresp", bresp_21, bresp_30, 2),
            port_difference("s_axi_bvalid", bvalid_21, bvalid_30, 1),
            port_difference("s_axi_arready", arready_21, arready_30, 1),
            port_difference("s_axi_rdata", rdata_21, rdata_30, 32),
            port_difference("s_axi_rresp", rresp_21, rresp_30, 2),
            port_difference("s_axi_rvalid", rvalid_21, rvalid_30, 1),
            port_difference("scan_out", scan_out_21, scan_out_30, 8)};
    if (text == reported_text)
      return;
    reported++;
    reported_text = text;
    $display("MISMATCH %0d at %0.3f ns, %s, clk_tx edge %0d, delays amp %0d phase %0d, bus %s:%s",
             reported, $realtime, edge_name, tx_edge, amp_line_delay[0], phase_line_delay[0], bus_activity, text);
  endtask

  // Every output is sampled just after each edge of both clocks, once the
  // edge has settled in both designs.
  always @(posedge clk_tx) begin
    #(COMPARE_NS);
    compare_ports("clk_tx rise");
    if (pa_valid_21 === 1'b1)
      pa_valid_compared++;
    if (dco_valid_21 === 1'b1 && dut_21.clk_half === 1'b1)
      dco_valid_compared++;
  end

  always @(negedge clk_tx) begin
    #(COMPARE_NS);
    compare_ports("clk_tx fall");
  end

  always @(posedge aclk) begin
    #(COMPARE_NS);
    compare_ports("aclk rise");
  end

  always @(negedge aclk) begin
    #(COMPARE_NS);
    compare_ports("aclk fall");
  end

  // line delays and valid samples of release 2.1
  // Stage 0 follows the delay register of each line, and stage 2 is the
  // delay under which the sample now leaving the line was taken.
  int unsigned amp_samples [0:127];
  int unsigned phase_samples [0:127];
  int unsigned amp_run = 0;
  int unsigned phase_run = 0;
  int unsigned amp_changes [0:3];
  int unsigned phase_changes [0:3];

  function automatic int change_kind(input int from_delay, input int to_delay, input int lanes);
    return ((from_delay >= lanes) ? 2 : 0) + ((to_delay >= lanes) ? 1 : 0);
  endfunction

  always @(posedge dut_21.clk_half_dp) begin
    if (dut_21.al_amp_valid === 1'b1) begin
      amp_samples[amp_line_delay[2]]++;
      amp_run++;
    end
    if (dut_21.al_phase_valid === 1'b1) begin
      phase_samples[phase_line_delay[2]]++;
      phase_run++;
    end
    if (amp_line_delay[1] !== amp_line_delay[2])
      amp_run = 0;
    if (phase_line_delay[1] !== phase_line_delay[2])
      phase_run = 0;
    if (!$isunknown(amp_line_delay[0]) && dut_21.cfg_amp_delay != amp_line_delay[0])
      amp_changes[change_kind(amp_line_delay[0], dut_21.cfg_amp_delay, AMP_LANES)]++;
    if (!$isunknown(phase_line_delay[0]) && dut_21.cfg_phase_delay != phase_line_delay[0])
      phase_changes[change_kind(phase_line_delay[0], dut_21.cfg_phase_delay, PHASE_LANES)]++;
    amp_line_delay[0] <= dut_21.cfg_amp_delay;
    amp_line_delay[1] <= amp_line_delay[0];
    amp_line_delay[2] <= amp_line_delay[1];
    phase_line_delay[0] <= dut_21.cfg_phase_delay;
    phase_line_delay[1] <= phase_line_delay[0];
    phase_line_delay[2] <= phase_line_delay[1];
  end

  // words of the release 3.0 memories
  // Each word of both rings and of the four capture memories must be
  // written and read at least once, or an address bit of the new wrappers
  // may never have been used.
  bit amp_word_written [0:63];
  bit amp_word_read [0:63];
  bit phase_word_written [0:63];
  bit phase_word_read [0:63];
  bit pair_written [0:PAIRS-1];
  bit pair_fetched [0:PAIRS-1];

  always @(posedge dut_30.u_align.u_amp.u_memory.u_macro.wclk)
    if (dut_30.u_align.u_amp.u_memory.u_macro.wen_in === 1'b1)
      amp_word_written[dut_30.u_align.u_amp.u_memory.u_macro.waddr_in] = 1'b1;

  always @(posedge dut_30.u_align.u_amp.u_memory.u_macro.rclk)
    if (dut_30.u_align.u_amp.u_memory.u_macro.ren_in === 1'b1)
      amp_word_read[dut_30.u_align.u_amp.u_memory.u_macro.raddr_in] = 1'b1;

  always @(posedge dut_30.u_align.u_phase.u_memory.u_macro.wclk)
    if (dut_30.u_align.u_phase.u_memory.u_macro.wen_in === 1'b1)
      phase_word_written[dut_30.u_align.u_phase.u_memory.u_macro.waddr_in] = 1'b1;

  always @(posedge dut_30.u_align.u_phase.u_memory.u_macro.rclk)
    if (dut_30.u_align.u_phase.u_memory.u_macro.ren_in === 1'b1)
      phase_word_read[dut_30.u_align.u_phase.u_memory.u_macro.raddr_in] = 1'b1;

  task automatic capture_access(input int memory, input logic enable, input logic write, input logic [7:0] address);
    if (enable !== 1'b1 || $isunknown(address))
      return;
    if (write === 1'b1)
      pair_written[256 * memory + address] = 1'b1;
    else
      pair_fetched[256 * memory + address] = 1'b1;
  endtask

  always @(posedge dut_30.u_cap.u_mem0.u_macro.clk)
    capture_access(0, dut_30.u_cap.u_mem0.u_macro.ce_in, dut_30.u_cap.u_mem0.u_macro.we_in,
                   dut_30.u_cap.u_mem0.u_macro.addr_in);

  always @(posedge dut_30.u_cap.u_mem1.u_macro.clk)
    capture_access(1, dut_30.u_cap.u_mem1.u_macro.ce_in, dut_30.u_cap.u_mem1.u_macro.we_in,
                   dut_30.u_cap.u_mem1.u_macro.addr_in);

  always @(posedge dut_30.u_cap.u_mem2.u_macro.clk)
    capture_access(2, dut_30.u_cap.u_mem2.u_macro.ce_in, dut_30.u_cap.u_mem2.u_macro.we_in,
                   dut_30.u_cap.u_mem2.u_macro.addr_in);

  always @(posedge dut_30.u_cap.u_mem3.u_macro.clk)
    capture_access(3, dut_30.u_cap.u_mem3.u_macro.ce_in, dut_30.u_cap.u_mem3.u_macro.we_in,
                   dut_30.u_cap.u_mem3.u_macro.addr_in);

  function automatic int count_set(input bit flags [0:63], input int words);
    int count = 0;
    for (int i = 0; i < words; i++)
      count += flags[i];
    return count;
  endfunction

  function automatic int count_beyond(input bit flags [0:63], input int words);
    int count = 0;
    for (int i = words; i < 64; i++)
      count += flags[i];
    return count;
  endfunction

  function automatic int count_pairs(input bit flags [0:PAIRS-1]);
    int count = 0;
    foreach (flags[i])
      count += flags[i];
    return count;
  endfunction

  // store flags of release 2.1
  int unsigned overflows = 0;
  int unsigned underflows = 0;

  always @(posedge dut_21.in_overflow)
    overflows++;

  always @(posedge dut_21.in_underflow)
    underflows++;

  // front end
  // Words are launched on the clk_qtr phase, every fourth clk_tx edge from
  // R+1. The steady source runs at 4 words in 9 clk_qtr cycles and tops the
  // store of release 2.1 up to a few words, so that the reader never starves
  // while the rates match.
  source_mode_t source_mode = SOURCE_IDLE;
  int           rate_count = 0;
  int           amplitude_shift = 0;
  int unsigned  words_sent = 0;
  int unsigned  valid_gaps = 0;

  // Loud words hold the signs of I and Q for a run of words and draw each
  // magnitude from the top quarter of the range, so the amplitude goes above
  // 32767 and sets the highest capture bit that a pair can set. Amplitude
  // bit 16 (pair bit 32) needs more than the 46341 of a full-scale I and Q,
  // so no stimulus can set it.
  bit          loud = 1'b0;
  int unsigned loud_run = 0;
  logic [3:0]  loud_signs = 4'd0;

  function automatic logic [63:0] front_end_word();
    logic signed [15:0] value [0:3];
    if (loud) begin
      if (loud_run == 0) begin
        loud_run = 4 + pick_source(12);
        loud_signs = 4'(pick_source(4)) * 4'd5;
      end
      loud_run--;
      for (int i = 0; i < 4; i++) begin
        value[i] = 16'(24576 + pick_source(8192));
        if (loud_signs[i])
          value[i] = -value[i];
      end
    end else begin
      for (int i = 0; i < 4; i++)
        value[i] = $signed(16'(pick_source(65536))) >>> amplitude_shift;
    end
    return {value[3], value[2], value[1], value[0]};
  endfunction

  always @(posedge clk_tx) begin
    if (release_edge >= 0 && tx_edge > release_edge && (tx_edge - release_edge) % 4 == 1) begin
      bit send;
      #(DRIVE_NS);
      send = 1'b0;
      rate_count += 4;
      if (rate_count >= 9) begin
        rate_count -= 9;
        send = 1'b1;
      end
      case (source_mode)
        SOURCE_IDLE:
          send = 1'b0;
        SOURCE_STEADY:
          if (dut_21.u_in.stored < 7'd4)
            send = 1'b1;
        SOURCE_GAPS:
          if (send && pick_source(3) == 0) begin
            send = 1'b0;
            valid_gaps++;
          end
        SOURCE_BURST:
          send = 1'b1;
      endcase
      fe_valid = send;
      fe_data = front_end_word();
      if (send)
        words_sent++;
    end
  end

  // settings as firmware means them
  logic        setting_tx_en = 1'b0;
  logic [6:0]  setting_amp_delay = 7'd0;
  logic [6:0]  setting_phase_delay = 7'd0;
  logic [15:0] setting_env_gain = 16'h7A00;
  logic [15:0] setting_phase_gain = 16'h4000;
  logic [15:0] setting_freq_offset = 16'd0;

  // bus
  // bus_blocked stands from the fall of aresetn until the bus may be used
  // again, and a transfer that meets it is dropped.
  bit          bus_blocked = 1'b1;
  int unsigned bus_writes = 0;
  int unsigned bus_reads = 0;
  int unsigned bus_errors = 0;
  int unsigned bus_aborts = 0;

  task automatic bus_timeout(input string what);
    run_error($sformatf("bus: no %s from release 2.1 within %0d aclk cycles at %0.3f ns", what, BUS_TIMEOUT, $realtime));
  endtask

  task automatic bus_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit done, output logic [1:0] response);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int cycles = 0;
    done = 1'b0;
    response = 2'bxx;
    if (bus_blocked)
      return;
    @(posedge aclk);
    #(BUS_DRIVE_NS);
    if (bus_blocked)
      return;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = pick_bus(2);
    while (!(address_taken && data_taken)) begin
      @(posedge aclk);
      if (bus_blocked) begin
        #(BUS_DRIVE_NS);
        bus_idle();
        bus_aborts++;
        return;
      end
      if (s_axi_awvalid && awready_21 === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid && wready_21 === 1'b1)
        data_taken = 1'b1;
      if (++cycles > BUS_TIMEOUT)
        bus_timeout("write ready");
      #(BUS_DRIVE_NS);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 12'(pick_bus(4096));
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata = pick_bus(32'hFFFFFFFF);
      end
    end
    cycles = 0;
    forever begin
      s_axi_bready = pick_bus(4) != 0;
      @(posedge aclk);
      if (bus_blocked) begin
        #(BUS_DRIVE_NS);
        bus_idle();
        bus_aborts++;
        return;
      end
      if (s_axi_bready && bvalid_21 === 1'b1) begin
        response = bresp_21;
        #(BUS_DRIVE_NS);
        s_axi_bready = 1'b0;
        break;
      end
      if (++cycles > BUS_TIMEOUT)
        bus_timeout("write response");
      #(BUS_DRIVE_NS);
    end
    done = 1'b1;
    bus_writes++;
    bus_responses_compared++;
    if (response != 2'b00)
      bus_errors++;
  endtask

  task automatic axi_read(input logic [11:0] address, output bit done, output logic [31:0] data,
                          output logic [1:0] response);
    int cycles = 0;
    done = 1'b0;
    data = 32'hx;
    response = 2'bxx;
    if (bus_blocked)
      return;
    @(posedge aclk);
    #(BUS_DRIVE_NS);
    if (bus_blocked)
      return;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    forever begin
      @(posedge aclk);
      if (bus_blocked) begin
        #(BUS_DRIVE_NS);
        bus_idle();
        bus_aborts++;
        return;
      end
      if (arready_21 === 1'b1)
        break;
      if (++cycles > BUS_TIMEOUT)
        bus_timeout("read ready");
    end
    #(BUS_DRIVE_NS);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(pick_bus(4096));
    cycles = 0;
    forever begin
      s_axi_rready = pick_bus(4) != 0;
      @(posedge aclk);
      if (bus_blocked) begin
        #(BUS_DRIVE_NS);
        bus_idle();
        bus_aborts++;
        return;
      end
      if (s_axi_rready && rvalid_21 === 1'b1) begin
        data = rdata_21;
        response = rresp_21;
        #(BUS_DRIVE_NS);
        s_axi_rready = 1'b0;
        break;
      end
      if (++cycles > BUS_TIMEOUT)
        bus_timeout("read response");
      #(BUS_DRIVE_NS);
    end
    done = 1'b1;
    bus_reads++;
    bus_responses_compared++;
    if (response != 2'b00)
      bus_errors++;
  endtask

  function automatic logic [15:0] merge_bytes(input logic [15:0] value, input logic [15:0] data,
                                              input logic [1:0] strobe);
    return {strobe[1] ? data[15:8] : value[15:8], strobe[0] ? data[7:0] : value[7:0]};
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    bit         done;
    logic [1:0] response;
    axi_write(address, data, strobe, done, response);
    if (!done)
      return;
    case (address)
      ADDRESS_CTRL:        if (strobe[0]) setting_tx_en = data[0];
      ADDRESS_AMP_DELAY:   if (strobe[0]) setting_amp_delay = data[6:0];
      ADDRESS_PHASE_DELAY: if (strobe[0]) setting_phase_delay = data[6:0];
      ADDRESS_ENV_GAIN:    setting_env_gain = merge_bytes(setting_env_gain, data[15:0], strobe[1:0]);
      ADDRESS_PHASE_GAIN:  setting_phase_gain = merge_bytes(setting_phase_gain, data[15:0], strobe[1:0]);
      ADDRESS_FREQ_OFFSET: setting_freq_offset = merge_bytes(setting_freq_offset, data[15:0], strobe[1:0]);
      default: ;
    endcase
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit         done;
    logic [1:0] response;
    axi_read(address, done, data, response);
  endtask

  // every setting again, after a bus reset
  task automatic restore_settings();
    write_register(ADDRESS_ENV_GAIN, setting_env_gain);
    write_register(ADDRESS_PHASE_GAIN, setting_phase_gain);
    write_register(ADDRESS_FREQ_OFFSET, setting_freq_offset);
    write_register(ADDRESS_AMP_DELAY, setting_amp_delay);
    write_register(ADDRESS_PHASE_DELAY, setting_phase_delay);
    write_register(ADDRESS_CTRL, {31'd0, setting_tx_en});
  endtask

  task automatic set_tx_enable(input bit enable);
    write_register(ADDRESS_CTRL, {31'd0, enable});
  endtask

  // Both delays go either under SYNC_HOLD, so that both lines restart on one
  // edge, or in two transfers of their own in either order.
  task automatic set_delays(input int amp_delay, input int phase_delay);
    case (pick(3))
      0: begin
        write_register(ADDRESS_CTRL, {30'd0, 1'b1, setting_tx_en});
        write_register(ADDRESS_AMP_DELAY, amp_delay);
        write_register(ADDRESS_PHASE_DELAY, phase_delay);
        write_register(ADDRESS_CTRL, {31'd0, setting_tx_en});
      end
      1: begin
        write_register(ADDRESS_AMP_DELAY, amp_delay);
        write_register(ADDRESS_PHASE_DELAY, phase_delay);
      end
      default: begin
        write_register(ADDRESS_PHASE_DELAY, phase_delay);
        write_register(ADDRESS_AMP_DELAY, amp_delay);
      end
    endcase
  endtask

  task automatic wait_half_cycles(input int cycles);
    repeat (cycles) @(posedge dut_21.clk_half);
  endtask

  task automatic wait_bus_cycles(input int cycles);
    repeat (cycles) @(posedge aclk);
  endtask

  // Waits until each line has put out the given count of valid samples
  // under its new delay.
  task automatic wait_for_delays(input int amp_delay, input int phase_delay, input int count);
    int limit = 600 + 2 * (amp_delay > phase_delay ? amp_delay : phase_delay) + 2 * count;
    for (int cycle = 0; cycle < limit; cycle++) begin
      if (amp_line_delay[2] == amp_delay && phase_line_delay[2] == phase_delay
          && amp_run >= count && phase_run >= count)
        return;
      @(posedge dut_21.clk_half);
    end
    run_error($sformatf("delays amp %0d phase %0d gave no %0d valid samples each within %0d clk_half cycles (%0d and %0d)",
                        amp_delay, phase_delay, count, limit, amp_run, phase_run));
  endtask

  // resets
  int unsigned tx_resets = 0;
  int unsigned bus_resets = 0;
  int unsigned both_resets = 0;
  int unsigned tx_toggles = 0;

  // tx_rst_n is driven after a clk_tx edge and sampled low from the next
  // one. Its release keeps the shared phase, a multiple of four cycles from
  // the first release.
  task automatic tx_reset(input int cycles);
    @(posedge clk_tx);
    #(DRIVE_NS);
    tx_rst_n = 1'b0;
    repeat (cycles) @(posedge clk_tx);
    while ((tx_edge + 1 - release_edge) % 4 != 0)
      @(posedge clk_tx);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
    tx_resets++;
  endtask

  // aresetn is asynchronous, so it falls and rises anywhere in the cycle.
  // The bus stays blocked until the slave takes transfers again.
  task automatic bus_reset(input int cycles);
    #(0.001 * pick_bus(1800));
    aresetn = 1'b0;
    bus_blocked = 1'b1;
    repeat (cycles) @(posedge aclk);
    #(0.001 * pick_bus(1800));
    aresetn = 1'b1;
    wait_bus_cycles(2 + 15 + pick_bus(4));
    bus_idle();
    bus_blocked = 1'b0;
    bus_resets++;
  endtask

  // capture and read-back
  // A capture is started at a random point of the traffic, and its pairs
  // are read only once it has completed, because a pair that no capture
  // wrote reads as undefined data. A capture still running is read once for
  // its SLVERR. A whole read-back runs from a random index around to the
  // same index.
  int unsigned captures_started = 0;
  int unsigned captures_completed = 0;
  int unsigned captures_cut = 0;
  int unsigned readbacks = 0;
  int unsigned pairs_read = 0;
  int unsigned refused_reads = 0;
  bit          capture_pending = 1'b0;
  bit          capture_completed = 1'b0;
  int unsigned pair_bit_ones [0:PAIR_BITS-1];
  int unsigned pair_bit_zeros [0:PAIR_BITS-1];

  task automatic read_while_running();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    axi_read(ADDRESS_CAP_AMP, done, data, response);
    if (done && response === 2'b10)
      refused_reads++;
  endtask

  task automatic start_capture();
    write_register(ADDRESS_CAP_CTRL, 32'd1);
    captures_started++;
    capture_pending = 1'b1;
  endtask

  task automatic note_pair_bits(input int low, input int width, input logic [31:0] data);
    for (int i = 0; i < width; i++) begin
      if (data[i] === 1'b1)
        pair_bit_ones[low + i]++;
      else if (data[i] === 1'b0)
        pair_bit_zeros[low + i]++;
    end
  endtask

  task automatic read_all_pairs();
    logic [31:0] data;
    logic [1:0]  response;
    bit          done;
    int          first = pick(PAIRS);
    bus_activity = "read-back";
    write_register(ADDRESS_CAP_INDEX, first);
    for (int i = 0; i < PAIRS; i++) begin
      axi_read(ADDRESS_CAP_AMP, done, data, response);
      if (!done)
        break;
      note_pair_bits(16, 17, data);
      axi_read(ADDRESS_CAP_PHASE, done, data, response);
      if (!done)
        break;
      note_pair_bits(0, 16, data);
      pairs_read++;
      if (i == PAIRS - 1)
        readbacks++;
    end
    read_register(ADDRESS_CAP_INDEX, data);
    bus_activity = "idle";
  endtask

  // A few pairs from a random index, where a whole read-back would only
  // repeat one already made.
  task automatic read_some_pairs(input int pairs);
    logic [31:0] data;
    bus_activity = "pair reads";
    write_register(ADDRESS_CAP_INDEX, pick(PAIRS));
    for (int i = 0; i < pairs; i++) begin
      read_register(ADDRESS_CAP_AMP, data);
      read_register(ADDRESS_CAP_PHASE, data);
      pairs_read++;
    end
    bus_activity = "idle";
  endtask

  task automatic finish_capture(input bit all_pairs);
    logic [31:0] status;
    int          polls = 0;
    if (!capture_pending)
      return;
    capture_pending = 1'b0;
    do begin
      wait_bus_cycles(64);
      read_register(ADDRESS_STATUS, status);
      polls++;
    end while (!bus_blocked && status[2] === 1'b1 && polls < CAPTURE_POLLS);
    if (status[3] === 1'b1) begin
      captures_completed++;
      capture_completed = 1'b1;
      if (all_pairs)
        read_all_pairs();
      else
        read_some_pairs(1 + pick(8));
    end else begin
      captures_cut++;
      if (status[2] === 1'b1)
        read_while_running();
    end
  endtask

  task automatic capture_and_read();
    wait_half_cycles(pick(400));
    start_capture();
    finish_capture(1'b1);
  endtask

  // A capture cut by a transmit reset, TX_EN off or a bus reset, or one
  // that runs on through a delay change. The event comes before the 1,024
  // pairs can have been written.
  task automatic capture_with_event(input int kind);
    start_capture();
    wait_half_cycles(100 + pick(800));
    read_while_running();
    case (kind % 4)
      0: tx_reset(TX_RESET_MIN + pick(20));
      1: begin
        set_tx_enable(1'b0);
        tx_toggles++;
        wait_half_cycles(pick(100));
        set_tx_enable(1'b1);
      end
      2: begin
        bus_reset(BUS_RESET_MIN + pick(10));
        restore_settings();
      end
      default: set_delays(boundary_delay(), boundary_delay());
    endcase
    finish_capture(1'b1);
  endtask

  // miscellaneous bus traffic
  task automatic random_access();
    logic [31:0] data;
    bit          done;
    logic [1:0]  response;
    logic [1:0]  write_response;
    logic [11:0] address;
    case (pick(6))
      0: read_register(ADDRESS_STATUS, data);
      1: begin
        address = 12'(4 * pick(16));
        read_register((address == ADDRESS_CAP_AMP && !capture_completed) ? ADDRESS_STATUS : address, data);
      end
      2: write_register(12'(4 * (12 + pick(1012))), pick(32'hFFFFFFFF));
      3: write_register(ADDRESS_ID, 32'h12345678);
      4: fork
           axi_write(ADDRESS_CAP_INDEX, pick(1024), 4'h3, done, write_response);
           axi_read(ADDRESS_CAP_INDEX, done, data, response);
         join
      default: read_register(ADDRESS_CAP_PHASE, data);
    endcase
  endtask

  task automatic random_gains();
    case (pick(4))
      0: write_register(ADDRESS_ENV_GAIN, pick(65536));
      1: write_register(ADDRESS_PHASE_GAIN, pick(65536), 4'(1 + pick(3)));
      2: write_register(ADDRESS_FREQ_OFFSET, pick(65536));
      default: begin
        write_register(ADDRESS_CTRL, {30'd0, 1'b1, setting_tx_en});
        write_register(ADDRESS_PHASE_GAIN, pick(65536));
        write_register(ADDRESS_FREQ_OFFSET, pick(65536));
        write_register(ADDRESS_ENV_GAIN, 16'h4000 + pick(16'h4000));
        write_register(ADDRESS_CTRL, {31'd0, setting_tx_en});
      end
    endcase
  endtask

  // A delay near the lane boundaries, or near the ring words where address
  // bits 4 and 5 first change (words 16 and 32), more often than elsewhere.
  function automatic int boundary_delay();
    case (pick(5))
      0: return pick(10);
      1: return 127 - pick(3);
      2: return 3 * pick(43) + pick(2);
      3: return (pick(2) ? 48 : 96) + int'(pick(5)) - 2;
      default: return pick(128);
    endcase
  endfunction

  // sweep
  // Every delay goes to the amplitude line with its partner d ^ 5 on the
  // phase line, so both lines see each delay and the two differ at once. The
  // short form takes the lane boundaries, the words where the ring address
  // bits change, and 127 on both lines.
  int sweep_delays [$];

  task automatic plan_sweep();
    int others [$] = '{16, 31, 42, 43, 44, 47, 48, 49, 63, 64, 65, 85, 86, 96, 97, 122, 126, 127};
    sweep_delays.delete();
    if (full_form) begin
      for (int d = 0; d < 128; d++)
        sweep_delays.push_back(d);
    end else begin
      for (int d = 0; d < 8; d++)
        sweep_delays.push_back(d);
      foreach (others[i])
        sweep_delays.push_back(others[i]);
    end
    for (int i = sweep_delays.size() - 1; i > 0; i--) begin
      int j = pick(i + 1);
      int keep = sweep_delays[i];
      sweep_delays[i] = sweep_delays[j];
      sweep_delays[j] = keep;
    end
  endtask

  task automatic run_sweep();
    foreach (sweep_delays[i]) begin
      set_delays(sweep_delays[i], sweep_delays[i] ^ 5);
      wait_for_delays(sweep_delays[i], sweep_delays[i] ^ 5, samples_per_delay);
    end
  endtask

  // A fixed walk across the register and memory boundary of both lines and
  // across the ring words where the address bits change, each step until a
  // few samples have left the line.
  task automatic run_boundary_walk();
    int walk [$] = '{0, 0,  2, 3,  3, 4,  2, 3,  127, 127,  0, 0,  47, 63,  48, 64,  49, 65,
                     95, 127,  96, 126,  97, 125,  126, 3,  3, 126,  43, 32,  1, 2};
    for (int i = 0; i < walk.size(); i += 2) begin
      set_delays(walk[i], walk[i + 1]);
      wait_for_delays(walk[i], walk[i + 1], 8);
    end
  endtask

  // delay changes in traffic, many before the line has filled
  task automatic run_changes(input int steps);
    for (int i = 0; i < steps; i++) begin
      case (pick(3))
        0: write_register(ADDRESS_AMP_DELAY, boundary_delay());
        1: write_register(ADDRESS_PHASE_DELAY, boundary_delay());
        default: set_delays(boundary_delay(), boundary_delay());
      endcase
      wait_half_cycles(pick(2) ? pick(12) : pick(200));
    end
  endtask

  task automatic run_gaps(input int steps);
    for (int i = 0; i < steps; i++) begin
      source_mode = SOURCE_GAPS;
      if (pick(2))
        set_delays(boundary_delay(), boundary_delay());
      wait_half_cycles(100 + pick(400));
      source_mode = pick(4) == 0 ? SOURCE_IDLE : SOURCE_STEADY;
      wait_half_cycles(50 + pick(200));
    end
    source_mode = SOURCE_BURST;
    wait_half_cycles(400);
    source_mode = SOURCE_STEADY;
    wait_half_cycles(200);
  endtask

  task automatic run_tx_toggles(input int steps);
    for (int i = 0; i < steps; i++) begin
      set_tx_enable(1'b0);
      tx_toggles++;
      if (pick(2))
        set_delays(boundary_delay(), boundary_delay());
      wait_half_cycles(pick(300));
      set_tx_enable(1'b1);
      wait_half_cycles(100 + pick(300));
    end
  endtask

  task automatic run_tx_resets(input int steps);
    for (int i = 0; i < steps; i++) begin
      wait_half_cycles(pick(200));
      tx_reset(pick(2) ? TX_RESET_MIN : TX_RESET_MIN + pick(40));
      wait_half_cycles(200 + pick(300));
    end
  endtask

  task automatic run_bus_resets(input int steps);
    for (int i = 0; i < steps; i++) begin
      fork
        begin
          wait_bus_cycles(pick(40));
          bus_reset(pick(2) ? BUS_RESET_MIN : BUS_RESET_MIN + pick(30));
        end
        begin
          repeat (8) random_access();
        end
      join
      restore_settings();
      wait_half_cycles(200 + pick(300));
    end
  endtask

  task automatic run_both_resets(input int steps);
    for (int i = 0; i < steps; i++) begin
      fork
        tx_reset(TX_RESET_MIN + pick(20));
        begin
          #(0.001 * pick(20000));
          bus_reset(BUS_RESET_MIN + pick(10));
        end
      join
      both_resets++;
      restore_settings();
      wait_half_cycles(200 + pick(300));
    end
  endtask

  // Captures start at random steps and are finished some steps later, so
  // resets, TX_EN changes and delay changes fall inside them.
  task automatic run_random(input int steps);
    for (int i = 0; i < steps; i++) begin
      case (pick(16))
        0, 1, 2: set_delays(boundary_delay(), boundary_delay());
        3: write_register(pick(2) ? ADDRESS_AMP_DELAY : ADDRESS_PHASE_DELAY, boundary_delay());
        4: random_gains();
        5: random_access();
        6: run_tx_toggles(1);
        7: run_tx_resets(1);
        8: run_bus_resets(1);
        9: run_both_resets(1);
        10: begin
          source_mode = source_mode_t'(pick(4));
          amplitude_shift = pick(5);
          loud = pick(4) == 0;
        end
        11, 12: begin
          if (capture_pending)
            finish_capture(pick(3) == 0);
          else
            start_capture();
        end
        13: begin
          // a delay written under a hold that a transmit reset cuts
          write_register(ADDRESS_CTRL, {30'd0, 1'b1, setting_tx_en});
          write_register(ADDRESS_AMP_DELAY, boundary_delay());
          fork
            tx_reset(TX_RESET_MIN);
            write_register(ADDRESS_PHASE_DELAY, boundary_delay());
          join
          write_register(ADDRESS_CTRL, {31'd0, setting_tx_en});
        end
        14: begin
          // a transmit reset shorter than the minimum, or one soon after
          // the release of another
          tx_reset(TX_RESET_MIN);
          repeat (pick(24)) @(posedge clk_tx);
          tx_reset(1 + pick(TX_RESET_MIN));
        end
        default: ;
      endcase
      if (pick(2))
        random_access();
      if (source_mode == SOURCE_IDLE && pick(2))
        source_mode = SOURCE_STEADY;
      wait_half_cycles(pick(4) == 0 ? pick(600) : pick(60));
    end
    source_mode = SOURCE_STEADY;
    finish_capture(1'b1);
  endtask

  // summary
  bit    finished = 1'b0;
  bit    aborted = 1'b0;
  string run_errors [$];

  // An error of the run itself ends it at once and fails it.
  task automatic run_error(input string message);
    run_errors.push_back(message);
    aborted = 1'b1;
    finish_run();
  endtask

  function automatic string delay_table(input string name, input int unsigned samples [0:127]);
    string text = "";
    for (int row = 0; row < 16; row++) begin
      text = {text, $sformatf("    %9s", row == 0 ? name : "")};
      for (int column = 0; column < 8; column++)
        text = {text, $sformatf(" %3d:%6d", 8 * row + column, samples[8 * row + column])};
      text = {text, "\n"};
    end
    return text;
  endfunction

  function automatic int delays_hit(input int unsigned samples [0:127], input int unsigned count);
    int hit = 0;
    foreach (samples[d])
      if (samples[d] >= count)
        hit++;
    return hit;
  endfunction

  function automatic string bits_missing();
    string text = "";
    for (int i = 0; i < PAIR_BITS; i++)
      if (pair_bit_ones[i] == 0 || pair_bit_zeros[i] == 0)
        text = {text, $sformatf(" %0d", i)};
    return text == "" ? " none" : text;
  endfunction

  task automatic finish_run();
    string failures [$];
    int    amp_written;
    int    amp_read;
    int    phase_written;
    int    phase_read;
    int    words_beyond;
    if (finished)
      return;
    finished = 1'b1;

    amp_written = count_set(amp_word_written, AMP_WORDS);
    amp_read = count_set(amp_word_read, AMP_WORDS);
    phase_written = count_set(phase_word_written, PHASE_WORDS);
    phase_read = count_set(phase_word_read, PHASE_WORDS);
    words_beyond = count_beyond(amp_word_written, AMP_WORDS) + count_beyond(amp_word_read, AMP_WORDS)
                   + count_beyond(phase_word_written, PHASE_WORDS) + count_beyond(phase_word_read, PHASE_WORDS);

    $display("");
    $display("DIFF SUMMARY seed %0d, %s form, aclk half period %0.3f ns, aclk start %0.3f ns",
             seed, form, aclk_half_ns, aclk_start_ns);
    $display("  compared: %0d edges, %0d cycles with pa_valid, %0d clk_half cycles with dco_valid, %0d bus responses",
             compared_edges, pa_valid_compared, dco_valid_compared, bus_responses_compared);
    $display("  valid samples put out by each line, by delay (delay:count)");
    $write("%s", delay_table("amplitude", amp_samples));
    $write("%s", delay_table("phase", phase_samples));
    $display("  delays hit with at least %0d samples: amplitude %0d of 128, phase %0d of 128 (delay 127: amplitude %0d, phase %0d samples)",
             samples_per_delay, delays_hit(amp_samples, samples_per_delay), delays_hit(phase_samples, samples_per_delay),
             amp_samples[127], phase_samples[127]);
    $display("  delay changes seen by the lines (register to register, register to memory, memory to register, memory to memory)");
    $display("    amplitude %0d %0d %0d %0d, phase %0d %0d %0d %0d",
             amp_changes[0], amp_changes[1], amp_changes[2], amp_changes[3],
             phase_changes[0], phase_changes[1], phase_changes[2], phase_changes[3]);
    $display("  front end: %0d words, %0d valid gaps, %0d overflows, %0d underflows",
             words_sent, valid_gaps, overflows, underflows);
    $display("  transmit resets %0d, bus resets %0d, both together %0d, TX_EN off and on %0d",
             tx_resets, bus_resets, both_resets, tx_toggles);
    $display("  bus: %0d writes, %0d reads, %0d error responses, %0d transfers cut by a bus reset",
             bus_writes, bus_reads, bus_errors, bus_aborts);
    $display("  captures: %0d started, %0d completed, %0d cut or unfinished, %0d reads refused while running",
             captures_started, captures_completed, captures_cut, refused_reads);
    $display("  read-back: %0d pairs read, %0d complete read-backs of %0d pairs, pair bits not seen at both 0 and 1:%s",
             pairs_read, readbacks, PAIRS, bits_missing());
    $display("  3.0 amplitude ring: %0d of %0d words written, %0d read; phase ring: %0d of %0d written, %0d read; words beyond the rings: %0d",
             amp_written, AMP_WORDS, amp_read, phase_written, PHASE_WORDS, phase_read, words_beyond);
    $display("  3.0 capture memories: %0d of %0d pairs written, %0d fetched",
             count_pairs(pair_written), PAIRS, count_pairs(pair_fetched));
    $display("  edges with an unknown output bit in release 2.1 after the first reset: %0d", unknown_edges);
    $display("  port mismatches: %0d", mismatches);

    foreach (run_errors[i])
      failures.push_back(run_errors[i]);
    if (mismatches != 0)
      failures.push_back($sformatf("%0d port mismatches, the first at clk_tx edge %0d", mismatches, first_mismatch_edge));
    if (unknown_edges != 0)
      failures.push_back($sformatf("%0d edges with an unknown output bit, where the comparison proves nothing", unknown_edges));

    // coverage
    if (!aborted) begin
      foreach (sweep_delays[i]) begin
        if (amp_samples[sweep_delays[i]] < samples_per_delay)
          failures.push_back($sformatf("amplitude delay %0d: %0d valid samples", sweep_delays[i], amp_samples[sweep_delays[i]]));
        if (phase_samples[sweep_delays[i] ^ 5] < samples_per_delay)
          failures.push_back($sformatf("phase delay %0d: %0d valid samples", sweep_delays[i] ^ 5, phase_samples[sweep_delays[i] ^ 5]));
      end
      if (amp_samples[127] < samples_per_delay || phase_samples[127] < samples_per_delay)
        failures.push_back("delay 127 not run on both lines");
      if (amp_changes[1] == 0 || amp_changes[2] == 0 || phase_changes[1] == 0 || phase_changes[2] == 0)
        failures.push_back("no delay change between the register and memory range in one direction");
      if (valid_gaps == 0 || underflows == 0 || overflows == 0)
        failures.push_back("no valid gap, underflow or overflow");
      if (tx_resets == 0 || bus_resets == 0 || both_resets == 0 || tx_toggles == 0)
        failures.push_back("a reset or TX_EN change never ran");
      if (readbacks < readbacks_needed)
        failures.push_back($sformatf("%0d complete read-backs, %0d needed", readbacks, readbacks_needed));
      if (captures_cut == 0 || refused_reads == 0)
        failures.push_back("no capture was cut or refused a read");
      // pair bit 32 is amplitude bit 16, which no input can set
      for (int i = 0; i < PAIR_BITS - 1; i++)
        if (pair_bit_ones[i] == 0 || pair_bit_zeros[i] == 0)
          failures.push_back($sformatf("pair bit %0d never read back as both 0 and 1", i));
      if (amp_written != AMP_WORDS || amp_read != AMP_WORDS || phase_written != PHASE_WORDS || phase_read != PHASE_WORDS)
        failures.push_back("a word of a 3.0 ring was never written or read");
      if (words_beyond != 0)
        failures.push_back("a 3.0 ring used a word beyond its length");
      if (count_pairs(pair_written) != PAIRS || count_pairs(pair_fetched) != PAIRS)
        failures.push_back("a word of the 3.0 capture memories was never written or fetched");
    end

    if (failures.size() == 0) begin
      $display("DIFF PASS");
    end else begin
      foreach (failures[i])
        $display("  failed: %s", failures[i]);
      $error("DIFF FAIL: %s", failures[0]);
    end
    $finish;
  endtask

  // A mismatch ends the run a little later, so the first few are listed.
  always @(posedge clk_tx) begin
    if (first_mismatch_edge >= 0 && tx_edge > first_mismatch_edge + DRAIN_EDGES) begin
      aborted = 1'b1;
      finish_run();
    end
  end

  // scenario
  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("form=%s", form))
      form = "short";
    full_form = form == "full";
    if (!full_form && form != "short")
      run_error({"unknown form ", form});
    // The form goes into the streams, so a seed's full run does not repeat
    // the opening of its short run.
    stimulus_state = scramble(seed ^ (full_form ? 32'h6A09E667 : 32'h9E3779B1));
    source_state = scramble(seed ^ (full_form ? 32'hBB67AE85 : 32'h2545F491));
    bus_state = scramble(seed ^ (full_form ? 32'hA54FF53A : 32'h3C6EF372));
    samples_per_delay = full_form ? 128 : 40;
    readbacks_needed = full_form ? 4 : 1;

    // aclk runs at its own phase and, for two seeds in three, drifts by 1 ps
    // a half period against clk_tx, so the crossings see every phase.
    aclk_half_ns = ACLK_HALF_NS + 0.001 * (int'(pick(3)) - 1);
    aclk_start_ns = 0.001 * (100 + pick(1700));
    configured = 1'b1;
    $display("DIFF START seed %0d, %s form", seed, form);

    // power-up
    repeat (20) @(posedge clk_tx);
    #(DRIVE_NS);
    tx_rst_n = 1'b1;
    release_edge = tx_edge + 1;
    wait_bus_cycles(2);
    #(0.001 * pick(1800));
    aresetn = 1'b1;
    wait_bus_cycles(2 + 16);
    bus_blocked = 1'b0;

    write_register(ADDRESS_ENV_GAIN, 16'h6000 + pick(16'h2000));
    write_register(ADDRESS_PHASE_GAIN, 16'h3000 + pick(16'h2000));
    write_register(ADDRESS_FREQ_OFFSET, pick(65536));
    source_mode = SOURCE_STEADY;
    set_tx_enable(1'b1);

    // The first capture runs on loud words, so the read-back sets every pair
    // bit that can be set, and a later one on ordinary words.
    loud = 1'b1;
    set_delays(pick(128), pick(128));
    capture_and_read();
    loud = 1'b0;

    plan_sweep();
    run_sweep();
    run_boundary_walk();
    run_changes(full_form ? 300 : 40);
    run_gaps(full_form ? 6 : 2);
    run_tx_toggles(full_form ? 6 : 2);
    run_tx_resets(full_form ? 6 : 2);
    run_bus_resets(full_form ? 6 : 2);
    run_both_resets(full_form ? 4 : 1);
    for (int kind = 0; kind < (full_form ? 8 : 4); kind++)
      capture_with_event(kind);
    repeat (full_form ? 3 : 1)
      capture_and_read();
    run_random(full_form ? 1000 : 100);
    set_delays(20, 30);
    wait_half_cycles(300);
    finish_run();
  end

  // run time limit, far above the longest form
  initial begin
    #(40_000_000);
    run_error("the run did not finish within 40 ms of simulated time");
  end

endmodule
