diff -ru a/tb/polar_tx_tb.sv b/tb/polar_tx_tb.sv
--- a/tb/polar_tx_tb.sv	2026-12-24 03:16:18.653345632 +0000
+++ b/tb/polar_tx_tb.sv	2026-12-24 04:54:06.170831855 +0000
@@ -11,15 +11,21 @@
   localparam logic [11:0] ADDR_ENV_GAIN    = 12'h010;
   localparam logic [11:0] ADDR_PHASE_GAIN  = 12'h014;
   localparam logic [11:0] ADDR_STATUS      = 12'h018;
+  localparam logic [11:0] ADDR_FREQ_OFFSET = 12'h01C;
   localparam logic [11:0] ADDR_CAP_CTRL    = 12'h020;
   localparam logic [11:0] ADDR_CAP_INDEX   = 12'h024;
   localparam logic [11:0] ADDR_CAP_AMP     = 12'h028;
   localparam logic [11:0] ADDR_CAP_PHASE   = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_0001;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
   localparam logic [31:0] ENV_GAIN_RESET = 32'h0000_7A00;
   localparam logic [31:0] PHASE_GAIN_RESET = 32'h0000_4000;
 
+  // FREQ_OFFSET writes of the register tests: +1, -1, both ends, -256 and a
+  // positive value with both bytes set
+  localparam logic [31:0] OFFSET_VALUES [6] = '{32'h0000_0001, 32'h0000_FFFF, 32'h0000_7FFF, 32'h0000_8000,
+                                                 32'h0000_FF00, 32'h0000_1A2B};
+
   // STATUS bits
   localparam int SYNC_BUSY   = 0;
   localparam int TX_ACTIVE   = 1;
@@ -185,6 +191,7 @@
 
   task automatic finish_run();
     $display("FIGURE cycles %0d", tx_edge);
+    $display("latency of the first frequency word checked after %0d starts", lead_checks);
     if (error_count == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -245,11 +252,13 @@
   // Test vectors
   string case_name = "";
   logic [31:0] case_counts [0:3];
-  logic [31:0] case_settings [0:3];
+  logic [31:0] case_settings [0:4];
   logic [63:0] case_words [0:WORDS_MAX-1];
   logic [23:0] dco_expected [0:DCO_MAX-1];
   logic [11:0] pa_expected [0:PA_MAX-1];
   logic [32:0] aligned_expected [0:ALIGNED_MAX-1];
+  logic [23:0] dco_switched [0:DCO_MAX-1];
+  logic [31:0] switch_settings [0:1];
   int word_count = 0;
   int dco_count = 0;
   int pa_count = 0;
@@ -260,6 +269,7 @@
     folder = {"tests/cases/", name, "/"};
     case_name = name;
     case_counts[0] = 'x;
+    case_settings[4] = 32'h0;
     $readmemh({folder, "counts.hex"}, case_counts);
     $readmemh({folder, "settings.hex"}, case_settings);
     $readmemh({folder, "fe_words.hex"}, case_words);
@@ -282,6 +292,20 @@
              pa_count, aligned_count);
   endtask
 
+  // Second PHASE_GAIN and FREQ_OFFSET pair of a case that switches in traffic
+  task automatic load_switch();
+    string folder;
+    folder = {"tests/cases/", case_name, "/"};
+    switch_settings[0] = 'x;
+    dco_switched[dco_count - 1] = 'x;
+    $readmemh({folder, "switch.hex"}, switch_settings);
+    $readmemh({folder, "dco_switched.hex"}, dco_switched);
+    if ($isunknown({switch_settings[0], switch_settings[1], dco_switched[dco_count - 1]})) begin
+      fail($sformatf("no switched pair in %s", folder));
+      finish_run();
+    end
+  endtask
+
   // Front end
   // Words are launched on clk_qtr edges (R+1, R+5, ...) and held for four
   // clk_tx cycles, 4 words in every 9 clk_qtr periods. In the narrow mode a
@@ -378,11 +402,29 @@
   int pa_limit = 0;
   int dco_mismatches = 0;
   int pa_mismatches = 0;
+  int dco_rail_words = 0;
   int dco_valid_total = 0;
   int pa_valid_total = 0;
   int dco_transitions = 0;
   logic [24:0] dco_previous = '0;
 
+  // Settings switch in traffic
+  bit switch_compare = 1'b0;
+  bit switch_seen = 1'b0;
+  int switch_index = -1;
+  int switch_edge = -1;
+
+  // First outputs after a start from a cleared datapath. The phase path
+  // takes 5 clk_half cycles and the amplitude path 8 clk_tx cycles from
+  // their registered read data, so with equal delays the first frequency
+  // word follows the first PA pair by 2 clk_tx edges, and by 2 more for
+  // every sample that PHASE_DELAY exceeds AMP_DELAY.
+  bit lead_armed = 1'b0;
+  int lead_expected = 0;
+  int first_pa_edge = -1;
+  int first_dco_edge = -1;
+  int lead_checks = 0;
+
   // Throughput window
   bit measure_request = 1'b0;
   bit measuring = 1'b0;
@@ -555,7 +597,30 @@
     // Frequency words, once per clk_half cycle
     if (half_edge && dco_valid === 1'b1) begin
       dco_valid_total++;
-      if (compare_on) begin
+      if (compare_on && (dco_fword === 24'h7FFFFF || dco_fword === 24'h800000)) begin
+        dco_rail_words++;
+      end
+      if (compare_on && switch_compare) begin
+        // Old pair up to one word, the new pair from it on
+        if (dco_index < dco_limit) begin
+          if (!switch_seen && dco_fword !== dco_expected[dco_index] && dco_fword === dco_switched[dco_index]) begin
+            switch_seen = 1'b1;
+            switch_index = dco_index;
+            switch_edge = tx_edge;
+          end
+          if (dco_fword !== (switch_seen ? dco_switched[dco_index] : dco_expected[dco_index])) begin
+            dco_mismatches++;
+            if (dco_mismatches <= 5) begin
+              fail($sformatf("case %s dco_fword #%0d: got %h, expected %h with the old pair or %h with the new one%s",
+                             case_name, dco_index, dco_fword, dco_expected[dco_index], dco_switched[dco_index],
+                             switch_seen ? $sformatf(" (new pair since #%0d)", switch_index) : ""));
+            end else begin
+              error_count++;
+            end
+          end
+        end
+        dco_index++;
+      end else if (compare_on) begin
         if (dco_index < dco_limit && dco_fword !== dco_expected[dco_index]) begin
           dco_mismatches++;
           if (dco_mismatches <= 5) begin
@@ -607,6 +672,24 @@
       end
     end
 
+    // Phase path latency against the amplitude path
+    if (lead_armed) begin
+      if (pa_valid === 1'b1 && first_pa_edge < 0) begin
+        first_pa_edge = tx_edge;
+      end
+      if (dco_valid === 1'b1 && first_dco_edge < 0) begin
+        first_dco_edge = tx_edge;
+      end
+      if (first_pa_edge >= 0 && first_dco_edge >= 0) begin
+        lead_armed = 1'b0;
+        lead_checks++;
+        if (first_dco_edge - first_pa_edge != lead_expected) begin
+          fail($sformatf("case %s: first frequency word %0d clk_tx edges after the first PA pair, expected %0d",
+                         case_name, first_dco_edge - first_pa_edge, lead_expected));
+        end
+      end
+    end
+
     // Throughput, over whole frames from a clk_qtr edge
     if (measure_request && !measuring && !measure_done && qtr_edge) begin
       measuring = 1'b1;
@@ -635,6 +718,7 @@
     return (words - 2) * 9 / 2;
   endfunction
 
+  // Every compare starts from a cleared datapath with the case's delays
   task automatic start_compare(input int dco_total, input int pa_total);
     dco_index = 0;
     pa_index = 0;
@@ -642,6 +726,11 @@
     pa_limit = pa_total;
     dco_mismatches = 0;
     pa_mismatches = 0;
+    dco_rail_words = 0;
+    first_pa_edge = -1;
+    first_dco_edge = -1;
+    lead_expected = 2 + 2 * (int'(case_settings[1]) - int'(case_settings[0]));
+    lead_armed = 1'b1;
     compare_on = 1'b1;
   endtask
 
@@ -652,19 +741,24 @@
       waited++;
     end
     compare_on = 1'b0;
+    if (lead_armed && dco_limit > 0 && pa_limit > 0) begin
+      fail($sformatf("case %s: the latency of the first frequency word was not measured", case_name));
+    end
+    lead_armed = 1'b0;
     if (dco_index < dco_limit) begin
       fail($sformatf("case %s: only %0d of %0d frequency words arrived", case_name, dco_index, dco_limit));
     end
     if (pa_index < pa_limit) begin
       fail($sformatf("case %s: only %0d of %0d PA pairs arrived", case_name, pa_index, pa_limit));
     end
-    $display("case %s: %0d frequency words and %0d PA pairs compared, %0d and %0d mismatches", case_name, dco_limit,
-             pa_limit, dco_mismatches, pa_mismatches);
+    $display("case %s: %0d frequency words (%0d on a rail) and %0d PA pairs compared, %0d and %0d mismatches",
+             case_name, dco_limit, dco_rail_words, pa_limit, dco_mismatches, pa_mismatches);
   endtask
 
   // A compare cut short by a reset
   task automatic stop_compare(input int minimum, input string what);
     compare_on = 1'b0;
+    lead_armed = 1'b0;
     if (dco_index < minimum || pa_index < 2 * minimum) begin
       fail($sformatf("%s: only %0d frequency words and %0d PA pairs compared before the reset", what, dco_index,
                      pa_index));
@@ -744,6 +838,13 @@
     read_response_previous = {s_axi_rresp, s_axi_rdata};
   end
 
+  // aclk edges
+  int bus_edge = 0;
+
+  always @(posedge bus_clock) begin
+    bus_edge = bus_edge + 1;
+  end
+
   // clk_tx edge of the latest read answer
   int answer_edge = -1000;
 
@@ -947,6 +1048,63 @@
     write_expect(address, data, 4'hF, OKAY);
   endtask
 
+  // A write driven at once and answered with BREADY high, so that writes
+  // follow each other with no idle aclk cycle. write_accepted is the aclk
+  // edge that takes its address and data.
+  int write_accepted = 0;
+
+  task automatic write_now(input logic [11:0] address, input logic [31:0] data);
+    bit address_fire;
+    bit data_fire;
+    int cycle = 0;
+    s_axi_awaddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    while (s_axi_awvalid || s_axi_wvalid) begin
+      @(negedge bus_clock);
+      address_fire = s_axi_awvalid && s_axi_awready === 1'b1;
+      data_fire = s_axi_wvalid && s_axi_wready === 1'b1;
+      aclk_tick();
+      if (address_fire) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_fire) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (!(s_axi_awvalid || s_axi_wvalid)) begin
+        write_accepted = bus_edge;
+      end
+      cycle++;
+      if (cycle > AXI_TIMEOUT) begin
+        fail($sformatf("write of %h not accepted", address));
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        return;
+      end
+    end
+    forever begin
+      @(negedge bus_clock);
+      if (s_axi_bvalid === 1'b1) begin
+        if (s_axi_bresp !== OKAY) begin
+          fail($sformatf("write of %h to %h: response %0d", data, address, s_axi_bresp));
+        end
+        aclk_tick();
+        s_axi_bready = ready_held;
+        return;
+      end
+      aclk_tick();
+      cycle++;
+      if (cycle > AXI_TIMEOUT) begin
+        fail($sformatf("no write response for %h", address));
+        s_axi_bready = ready_held;
+        return;
+      end
+    end
+  endtask
+
   task automatic read_register(input logic [11:0] address, output logic [31:0] data);
     logic [1:0] response;
     bit completed;
@@ -1023,11 +1181,16 @@
     wait_status(TX_ACTIVE, enable, 20, "TX_ACTIVE");
   endtask
 
-  task automatic program_case();
+  // FREQ_OFFSET is written as well, 0 for a release 1.0 case, unless
+  // with_offset is cleared
+  task automatic program_case(input bit with_offset = 1'b1);
     write_register(ADDR_AMP_DELAY, case_settings[0]);
     write_register(ADDR_PHASE_DELAY, case_settings[1]);
     write_register(ADDR_ENV_GAIN, case_settings[2]);
     write_register(ADDR_PHASE_GAIN, case_settings[3]);
+    if (with_offset) begin
+      write_register(ADDR_FREQ_OFFSET, case_settings[4]);
+    end
   endtask
 
   task automatic check_case_settings();
@@ -1035,6 +1198,7 @@
     check_register(ADDR_PHASE_DELAY, case_settings[1]);
     check_register(ADDR_ENV_GAIN, case_settings[2]);
     check_register(ADDR_PHASE_GAIN, case_settings[3]);
+    check_register(ADDR_FREQ_OFFSET, case_settings[4]);
   endtask
 
   task automatic check_reset_values();
@@ -1044,6 +1208,7 @@
     check_register(ADDR_PHASE_DELAY, 32'h0);
     check_register(ADDR_ENV_GAIN, ENV_GAIN_RESET);
     check_register(ADDR_PHASE_GAIN, PHASE_GAIN_RESET);
+    check_register(ADDR_FREQ_OFFSET, 32'h0);
     check_register(ADDR_CAP_INDEX, 32'h0);
     check_register(ADDR_CAP_CTRL, 32'h0);
   endtask
@@ -1055,6 +1220,7 @@
     load_case(name);
     set_transmit(1'b0);
     program_case();
+    check_case_settings();
     set_transmit(1'b1);
     repeat (64) tx_tick();
     if (words == 0 || words >= word_count) begin
@@ -1415,6 +1581,71 @@
     start_stream(FRONT_STREAM, 0, SHORT_WORDS);
     wait_compare(SHORT_WORDS * 9 + 2000);
     wait_stream_done();
+
+    // Bus reset in each cycle of a FREQ_OFFSET write and its transfer
+    set_transmit(1'b0);
+    for (int lag = 0; lag <= 16; lag++) begin
+      bus_reset_in_offset_write(lag);
+    end
+  endtask
+
+  // Bus reset `lag` aclk cycles into a write of a new FREQ_OFFSET, in
+  // traffic with another offset in use. The register file and the shadows
+  // return to their reset values, so a restart that writes every setting
+  // but FREQ_OFFSET follows the model with offset 0.
+  localparam int OFFSET_WORDS = 40;
+
+  task automatic bus_reset_in_offset_write(input int lag);
+    string what;
+    logic [31:0] status;
+    logic [1:0] response;
+    bit completed;
+    what = $sformatf("bus reset %0d aclk cycles into a FREQ_OFFSET write", lag);
+    load_case("offset_positive");
+    program_case();
+    set_transmit(1'b1);
+    repeat (64) tx_tick();
+    start_compare(short_dco_count(OFFSET_WORDS), 2 * short_dco_count(OFFSET_WORDS));
+    start_stream(FRONT_STREAM, 0, OFFSET_WORDS);
+    while (dco_index < 80) begin
+      tx_tick();
+    end
+    stop_compare(80, what);
+    fork
+      axi_write_full(ADDR_FREQ_OFFSET, 32'h0000_8001, 4'hF, 0, 0, 0, response, completed);
+      begin
+        repeat (lag) aclk_tick();
+        hold_bus_reset(8);
+      end
+    join
+    if (completed && response !== OKAY) begin
+      fail($sformatf("%s: write answered with %0d", what, response));
+    end
+    $display("%s: the write %s", what, completed ? "completed" : "was dropped");
+
+    // Transmission stops, and the reset values are sent again
+    repeat (60) tx_tick();
+    idle_expected = 1'b1;
+    front_mode = FRONT_IDLE;
+    check_reset_values();
+    wait_settings();
+    wait_status(TX_ACTIVE, 1'b0, 20, what);
+    read_register(ADDR_STATUS, status);
+    if (status !== 32'h0) begin
+      fail($sformatf("%s: STATUS %h after the reset", what, status));
+    end
+
+    // Restart with FREQ_OFFSET left at its reset value
+    load_case("delay_1");
+    program_case(1'b0);
+    set_transmit(1'b1);
+    repeat (64) tx_tick();
+    idle_expected = 1'b0;
+    start_compare(short_dco_count(OFFSET_WORDS), 2 * short_dco_count(OFFSET_WORDS));
+    start_stream(FRONT_STREAM, 0, OFFSET_WORDS);
+    wait_compare(OFFSET_WORDS * 9 + 2000);
+    wait_stream_done();
+    set_transmit(1'b0);
   endtask
 
   // One reset placed `offset` cycles after a settings write starts:
@@ -1990,6 +2221,90 @@
     end else begin
       $display("after the delay change dco_fword continues at model word %0d", found);
     end
+
+    switch_in_traffic();
+  endtask
+
+  // PHASE_GAIN and FREQ_OFFSET changed in one settings transfer in traffic.
+  // A write of ENV_GAIN with its own value starts a transfer with the old
+  // pair, and the two writes right behind it must reach the register file
+  // before that transfer ends, so that the transfer after it carries both.
+  task automatic switch_in_traffic();
+    logic [31:0] status;
+    int started;
+    int busy_last = 0;
+    int written;
+    int written_edge;
+    int settled_edge;
+    load_case("offset_switch");
+    load_switch();
+    set_transmit(1'b0);
+    program_case();
+    check_case_settings();
+    set_transmit(1'b1);
+
+    // Busy time of a lone transfer from the write that starts it. A status
+    // read samples SYNC_BUSY up to two aclk cycles before it completes.
+    ready_held = 1'b1;
+    s_axi_rready = 1'b1;
+    aclk_tick();
+    write_now(ADDR_ENV_GAIN, case_settings[2]);
+    started = write_accepted;
+    forever begin
+      read_register(ADDR_STATUS, status);
+      if (status[SYNC_BUSY] !== 1'b1) begin
+        break;
+      end
+      busy_last = bus_edge - 2 - started;
+    end
+
+    // Stream with the old pair, then the switch
+    repeat (64) tx_tick();
+    switch_seen = 1'b0;
+    switch_compare = 1'b1;
+    start_compare(dco_count, pa_count);
+    start_stream(FRONT_STREAM, 0, word_count);
+    while (dco_index < 400) begin
+      tx_tick();
+    end
+    aclk_tick();
+    write_now(ADDR_ENV_GAIN, case_settings[2]);
+    started = write_accepted;
+    write_now(ADDR_PHASE_GAIN, switch_settings[0]);
+    write_now(ADDR_FREQ_OFFSET, switch_settings[1]);
+    written = write_accepted - started;
+    written_edge = tx_edge;
+    ready_held = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    $display("switch: pair written %0d aclk cycles into a transfer that stays busy for at least %0d", written,
+             busy_last);
+    if (written >= busy_last) begin
+      fail("switch: the pair was not written inside one transfer, so the test is void");
+    end
+    if (switch_seen) begin
+      fail("switch: new pair in use before it was written");
+    end
+    wait_settings();
+    settled_edge = tx_edge;
+    wait_compare(word_count * 9 + 2000);
+    wait_stream_done();
+    switch_compare = 1'b0;
+
+    if (!switch_seen) begin
+      fail("switch: no frequency word with the new pair");
+    end else begin
+      $display("switch: new pair from frequency word %0d on, %0d clk_tx edges after the writes", switch_index,
+               switch_edge - written_edge);
+      if (switch_edge > settled_edge) begin
+        fail("switch: new pair in use only after SYNC_BUSY fell");
+      end
+      if (switch_index < 100 || dco_count - switch_index < 100) begin
+        fail($sformatf("switch: at word %0d of %0d, too close to an end", switch_index, dco_count));
+      end
+    end
+    check_register(ADDR_PHASE_GAIN, switch_settings[0]);
+    check_register(ADDR_FREQ_OFFSET, switch_settings[1]);
   endtask
 
   task automatic run_envelope();
@@ -2012,6 +2327,14 @@
     if (pa_valid_total - valid_before < 200) begin
       fail($sformatf("only %0d PA pairs for the zero input", pa_valid_total - valid_before));
     end
+
+    // FREQ_OFFSET of both signs, both ends at full gain with the extreme
+    // deltas, and the 1.0 stream again with the offset written back to 0
+    run_case("offset_positive", 0);
+    run_case("offset_negative", 0);
+    run_case("offset_high", 0);
+    run_case("offset_low", 0);
+    run_case("phase_wrap", 0);
   endtask
 
   task automatic run_store_flow();
@@ -2097,16 +2420,26 @@
       fail("SYNC_BUSY not set right after a settings write");
     end
     wait_settings();
+    write_register(ADDR_FREQ_OFFSET, 32'h0000_0001);
+    read_register(ADDR_STATUS, data);
+    if (data[SYNC_BUSY] !== 1'b1) begin
+      fail("SYNC_BUSY not set right after a FREQ_OFFSET write");
+    end
+    wait_settings();
+    write_register(ADDR_FREQ_OFFSET, 32'h0);
 
-    // Unmapped addresses
-    read_expect(12'h01C, 32'h0, SLVERR);
+    // Unmapped addresses, some with the low bits of FREQ_OFFSET
     read_expect(12'h030, 32'h0, SLVERR);
+    read_expect(12'h03C, 32'h0, SLVERR);
+    read_expect(12'h81C, 32'h0, SLVERR);
     read_expect(12'h800, 32'h0, SLVERR);
     read_expect(12'hFFC, 32'h0, SLVERR);
-    write_expect(12'h01C, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_expect(12'h03C, 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_expect(12'h41C, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_expect(12'h404, 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_expect(12'hFFC, 32'hFFFF_FFFF, 4'hF, SLVERR);
     check_register(ADDR_CTRL, 32'h0);
+    check_register(ADDR_FREQ_OFFSET, 32'h0);
 
     // Read-only registers
     write_expect(ADDR_ID, 32'h0, 4'hF, SLVERR);
@@ -2143,6 +2476,18 @@
     check_register(ADDR_PHASE_DELAY, 32'h0);
     check_register(ADDR_ENV_GAIN, 32'hFFFF);
     check_register(ADDR_PHASE_GAIN, 32'hAAAA);
+    write_register(ADDR_FREQ_OFFSET, 32'hFFFF_FFFF);
+    check_register(ADDR_FREQ_OFFSET, 32'hFFFF);
+    write_register(ADDR_FREQ_OFFSET, 32'h5555_AAAA);
+    check_register(ADDR_FREQ_OFFSET, 32'hAAAA);
+    write_register(ADDR_FREQ_OFFSET, 32'hAAAA_5555);
+    check_register(ADDR_FREQ_OFFSET, 32'h5555);
+
+    // Offsets with the upper half of the data at 0, as firmware writes them
+    foreach (OFFSET_VALUES[index]) begin
+      write_register(ADDR_FREQ_OFFSET, OFFSET_VALUES[index]);
+      check_register(ADDR_FREQ_OFFSET, OFFSET_VALUES[index]);
+    end
 
     // Byte strobes
     write_register(ADDR_ENV_GAIN, ENV_GAIN_RESET);
@@ -2156,9 +2501,30 @@
     check_register(ADDR_ENV_GAIN, 32'h5634);
     write_expect(ADDR_CTRL, 32'h0000_0001, 4'b0010, OKAY);
     check_register(ADDR_CTRL, 32'h0);
+    write_register(ADDR_PHASE_GAIN, PHASE_GAIN_RESET);
+    write_expect(ADDR_PHASE_GAIN, 32'h0000_A5C3, 4'b0001, OKAY);
+    check_register(ADDR_PHASE_GAIN, 32'h40C3);
+    write_expect(ADDR_PHASE_GAIN, 32'h0000_5AFF, 4'b0010, OKAY);
+    check_register(ADDR_PHASE_GAIN, 32'h5AC3);
+    write_expect(ADDR_PHASE_GAIN, 32'hFFFF_FFFF, 4'b1100, OKAY);
+    check_register(ADDR_PHASE_GAIN, 32'h5AC3);
+    write_register(ADDR_FREQ_OFFSET, 32'h0);
+    write_expect(ADDR_FREQ_OFFSET, 32'hFFFF_1234, 4'b0001, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'h0034);
+    write_expect(ADDR_FREQ_OFFSET, 32'hFFFF_A5FF, 4'b0010, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'hA534);
+    write_expect(ADDR_FREQ_OFFSET, 32'hFFFF_FFFF, 4'b0000, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'hA534);
+    write_expect(ADDR_FREQ_OFFSET, 32'hFFFF_FFFF, 4'b1100, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'hA534);
+    write_expect(ADDR_FREQ_OFFSET, 32'h1234_5A0F, 4'b0011, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'h5A0F);
 
     // Low address bits are ignored
     read_expect(ADDR_ENV_GAIN | 12'h3, 32'h5634, OKAY);
+    read_expect(ADDR_FREQ_OFFSET | 12'h1, 32'h5A0F, OKAY);
+    write_expect(ADDR_FREQ_OFFSET | 12'h3, 32'h0000_0C3A, 4'hF, OKAY);
+    check_register(ADDR_FREQ_OFFSET, 32'h0C3A);
     write_expect(ADDR_AMP_DELAY | 12'h2, 32'h15, 4'hF, OKAY);
     check_register(ADDR_AMP_DELAY, 32'h15);
 
@@ -2177,6 +2543,13 @@
     if (read_data !== 32'h0F0F) begin
       fail($sformatf("write and read of PHASE_GAIN together: read %h", read_data));
     end
+    fork
+      axi_write_full(ADDR_FREQ_OFFSET, 32'h0000_F0F0, 4'hF, 0, 0, 0, write_response, write_done);
+      axi_read_full(ADDR_FREQ_OFFSET, 0, 1'b0, read_data, read_response, read_done);
+    join
+    if (read_data !== 32'hF0F0) begin
+      fail($sformatf("write and read of FREQ_OFFSET together: read %h", read_data));
+    end
 
     // Address and data on different cycles, and held responses
     axi_write_full(ADDR_PHASE_DELAY, 32'h11, 4'hF, 0, 3, 2, write_response, write_done);
@@ -2273,6 +2646,32 @@
     start_stream(FRONT_STREAM, 0, SHORT_WORDS);
     wait_compare(SHORT_WORDS * 9 + 2000);
     wait_stream_done();
+
+    // The same with an offset set, which the restart keeps
+    load_case("offset_negative");
+    set_transmit(1'b0);
+    program_case();
+    set_transmit(1'b1);
+    repeat (64) tx_tick();
+    start_compare(dco_count, pa_count);
+    start_stream(FRONT_STREAM, 0, word_count);
+    while (pa_index < 600) begin
+      tx_tick();
+    end
+    stop_compare(250, "offset_negative before transmission off");
+    set_transmit(1'b0);
+    repeat (40) tx_tick();
+    idle_expected = 1'b1;
+    repeat (200) tx_tick();
+    front_mode = FRONT_IDLE;
+    set_transmit(1'b1);
+    repeat (200) tx_tick();
+    idle_expected = 1'b0;
+    check_case_settings();
+    start_compare(dco_count, pa_count);
+    start_stream(FRONT_STREAM, 0, word_count);
+    wait_compare(word_count * 9 + 2000);
+    wait_stream_done();
   endtask
 
   // Test mode with the chains not shifting: scan_clk clocks both roots, so
