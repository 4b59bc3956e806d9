diff -ru a/tb/polar_tx_tb.sv b/tb/polar_tx_tb.sv
--- a/tb/polar_tx_tb.sv	2026-12-24 15:00:25.736107879 +0000
+++ b/tb/polar_tx_tb.sv	2026-12-24 15:54:39.657822237 +0000
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_CAP_AMP     = 12'h028;
   localparam logic [11:0] ADDR_CAP_PHASE   = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5054_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5054_0003;
   localparam logic [31:0] ENV_GAIN_RESET = 32'h0000_7A00;
   localparam logic [31:0] PHASE_GAIN_RESET = 32'h0000_4000;
 
@@ -35,6 +35,11 @@
   localparam int UNDERFLOW   = 5;
   localparam int TX_IN_RESET = 6;
 
+  // CTRL values
+  localparam logic [31:0] CTRL_ON        = 32'h1;
+  localparam logic [31:0] CTRL_HOLD      = 32'h2;
+  localparam logic [31:0] CTRL_HOLD_ON   = 32'h3;
+
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
@@ -156,13 +161,20 @@
     forever #(period_ns / 2.0) clk_tx = ~clk_tx;
   end
 
+  // aclk_stretch_ns lengthens the next low phase once, to move aclk to
+  // another phase against clk_tx
+  real aclk_stretch_ns = 0.0;
+  real aclk_rise_ns = 0.0;
+
   initial begin
     #(ACLK_START_NS);
     while (!test_mode) begin
       aclk = 1'b1;
+      aclk_rise_ns = $realtime;
       #(ACLK_HIGH_NS);
       aclk = 1'b0;
-      #(ACLK_LOW_NS);
+      #(ACLK_LOW_NS + aclk_stretch_ns);
+      aclk_stretch_ns = 0.0;
     end
   end
 
@@ -259,6 +271,8 @@
   logic [32:0] aligned_expected [0:ALIGNED_MAX-1];
   logic [23:0] dco_switched [0:DCO_MAX-1];
   logic [31:0] switch_settings [0:1];
+  logic [43:0] held_writes [0:15];
+  int held_count = 0;
   int word_count = 0;
   int dco_count = 0;
   int pa_count = 0;
@@ -306,6 +320,21 @@
     end
   endtask
 
+  // Writes of a case made under SYNC_HOLD, {address, data}. Entries past
+  // the end stay 0, an address that no held write uses.
+  task automatic load_held();
+    held_writes = '{default: '0};
+    $readmemh({"tests/cases/", case_name, "/held.hex"}, held_writes);
+    held_count = 0;
+    while (held_count < 16 && held_writes[held_count][43:32] != 12'h0) begin
+      held_count++;
+    end
+    if (held_count == 0) begin
+      fail($sformatf("no held writes in case %s", case_name));
+      finish_run();
+    end
+  endtask
+
   // Front end
   // Words are launched on clk_qtr edges (R+1, R+5, ...) and held for four
   // clk_tx cycles, 4 words in every 9 clk_qtr periods. In the narrow mode a
@@ -1771,6 +1800,8 @@
       bus_release_near(offset);
     end
 
+    held_resets();
+
     // Working afterwards
     run_case("delay_1", SHORT_WORDS);
   endtask
@@ -2165,6 +2196,7 @@
     set_transmit(1'b1);
     repeat (64) tx_tick();
     full_capture("capture after transmission off");
+    held_starts();
   endtask
 
   task automatic run_delays();
@@ -2223,6 +2255,11 @@
     end
 
     switch_in_traffic();
+
+    // Held switches at five phases of aclk, a fifth of a clk_half period apart
+    for (int step = 0; step < 5; step++) begin
+      held_switch(0.3617);
+    end
   endtask
 
   // PHASE_GAIN and FREQ_OFFSET changed in one settings transfer in traffic.
@@ -2401,6 +2438,7 @@
     wait_settings();
     wait_status(OVERFLOW, 1'b0, 10, "second OVERFLOW clear");
     check_flags(2'b00, "after clearing OVERFLOW again");
+    held_clears();
   endtask
 
   task automatic run_axi_errors();
@@ -2616,6 +2654,7 @@
     s_axi_bready = 1'b0;
     s_axi_rready = 1'b0;
     wait_settings();
+    hold_registers();
   endtask
 
   task automatic run_tx_toggle();
@@ -2696,6 +2735,414 @@
     idle_expected = 1'b0;
   endtask
 
+  // Transfer hold
+  // SYNC_HOLD keeps every settings write waiting with SYNC_BUSY at 1, and the
+  // write that clears it sends them all in one transfer.
+
+  task automatic expect_held(input bit active, input int reads, input string what);
+    logic [31:0] status;
+    repeat (reads) begin
+      read_register(ADDR_STATUS, status);
+      if (status[SYNC_BUSY] !== 1'b1 || status[TX_ACTIVE] !== active) begin
+        fail($sformatf("%s: STATUS %h under the hold, expected SYNC_BUSY 1 and TX_ACTIVE %b", what, status, active));
+      end
+    end
+  endtask
+
+  // aclk cycles that a lone transfer stays busy after the write that starts it
+  int busy_span = 0;
+
+  task automatic measure_transfer();
+    logic [31:0] status;
+    logic [31:0] gain;
+    int started;
+    wait_settings();
+    read_register(ADDR_ENV_GAIN, gain);
+    ready_held = 1'b1;
+    s_axi_rready = 1'b1;
+    aclk_tick();
+    write_now(ADDR_ENV_GAIN, gain);
+    started = write_accepted;
+    busy_span = 0;
+    forever begin
+      read_register(ADDR_STATUS, status);
+      if (status[SYNC_BUSY] !== 1'b1) begin
+        break;
+      end
+      busy_span = bus_edge - 2 - started;
+    end
+    ready_held = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+  endtask
+
+  // Two writes of one event behind a transfer in flight, with no hold
+  task automatic events_in_flight(input logic [11:0] address, input logic [31:0] data, input string what);
+    logic [31:0] gain;
+    int started;
+    measure_transfer();
+    read_register(ADDR_ENV_GAIN, gain);
+    ready_held = 1'b1;
+    s_axi_rready = 1'b1;
+    aclk_tick();
+    write_now(ADDR_ENV_GAIN, gain);
+    started = write_accepted;
+    write_now(address, data);
+    write_now(address, data);
+    ready_held = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    if (write_accepted - started >= busy_span) begin
+      fail($sformatf("%s: written %0d aclk cycles into a transfer busy for %0d, so the test is void", what,
+                     write_accepted - started, busy_span));
+    end
+  endtask
+
+  // PHASE_GAIN and FREQ_OFFSET written under the hold in traffic, with aclk
+  // moved `shift` ns further against clk_tx. Every word up to the release uses
+  // the old pair, the last written pair takes over on one word, and no word
+  // mixes them.
+  task automatic held_switch(input real shift);
+    string what;
+    int released_edge;
+    int settled_edge;
+    real phase;
+    what = "held switch";
+    load_case("hold_switch");
+    load_switch();
+    load_held();
+    set_transmit(1'b0);
+    program_case();
+    check_case_settings();
+    set_transmit(1'b1);
+    @(posedge bus_clock);
+    aclk_stretch_ns = shift;
+    aclk_tick();
+    repeat (64) tx_tick();
+    switch_seen = 1'b0;
+    switch_compare = 1'b1;
+    start_compare(dco_count, pa_count);
+    start_stream(FRONT_STREAM, 0, word_count);
+    while (dco_index < 100) begin
+      tx_tick();
+    end
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    for (int index = 0; index < held_count; index++) begin
+      write_register(held_writes[index][43:32], held_writes[index][31:0]);
+      expect_held(1'b1, 2, what);
+    end
+    repeat (100) tx_tick();
+    expect_held(1'b1, 1, what);
+    check_register(ADDR_CTRL, CTRL_HOLD_ON);
+    check_register(ADDR_PHASE_GAIN, switch_settings[0]);
+    check_register(ADDR_FREQ_OFFSET, switch_settings[1]);
+    if (switch_seen) begin
+      fail($sformatf("%s: new pair in use before the release", what));
+    end
+    phase = aclk_rise_ns - period_ns / 2.0;
+    phase = phase - period_ns * $floor(phase / period_ns);
+    what = $sformatf("held switch with aclk rising %0.3f ns after clk_tx", phase);
+    released_edge = tx_edge;
+    write_register(ADDR_CTRL, CTRL_ON);
+    wait_settings();
+    settled_edge = tx_edge;
+    wait_compare(word_count * 9 + 2000);
+    wait_stream_done();
+    switch_compare = 1'b0;
+    if (!switch_seen) begin
+      fail($sformatf("%s: no frequency word with the new pair", what));
+    end else begin
+      $display("%s: new pair from frequency word %0d, %0d clk_tx edges after the release", what, switch_index,
+               switch_edge - released_edge);
+      if (switch_edge < released_edge || switch_edge > settled_edge) begin
+        fail($sformatf("%s: new pair on edge %0d, outside the release %0d to SYNC_BUSY low %0d", what, switch_edge,
+                       released_edge, settled_edge));
+      end
+    end
+  endtask
+
+  task automatic hold_registers();
+    check_register(ADDR_ID, ID_VALUE);
+
+    // CTRL read-back and its strobe
+    write_register(ADDR_CTRL, CTRL_HOLD);
+    check_register(ADDR_CTRL, CTRL_HOLD);
+    write_expect(ADDR_CTRL, 32'h0, 4'b1110, OKAY);
+    check_register(ADDR_CTRL, CTRL_HOLD);
+    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
+    check_register(ADDR_CTRL, CTRL_HOLD_ON);
+    expect_held(1'b0, 2, "TX_EN written under the hold");
+
+    // Every kind of settings write waits
+    write_register(ADDR_AMP_DELAY, 32'h12);
+    expect_held(1'b0, 2, "AMP_DELAY under the hold");
+    write_register(ADDR_PHASE_DELAY, 32'h34);
+    expect_held(1'b0, 2, "PHASE_DELAY under the hold");
+    write_register(ADDR_ENV_GAIN, 32'h5A5A);
+    expect_held(1'b0, 2, "ENV_GAIN under the hold");
+    write_register(ADDR_PHASE_GAIN, 32'h3C3C);
+    expect_held(1'b0, 2, "PHASE_GAIN under the hold");
+    write_register(ADDR_FREQ_OFFSET, 32'hFF80);
+    expect_held(1'b0, 2, "FREQ_OFFSET under the hold");
+    write_register(ADDR_STATUS, 32'h30);
+    expect_held(1'b0, 2, "flag clears under the hold");
+    repeat (200) aclk_tick();
+    expect_held(1'b0, 2, "a long hold");
+    check_register(ADDR_CTRL, CTRL_HOLD_ON);
+
+    // The release carries TX_EN with the rest
+    write_register(ADDR_CTRL, CTRL_ON);
+    check_register(ADDR_CTRL, CTRL_ON);
+    wait_settings();
+    wait_status(TX_ACTIVE, 1'b1, 20, "TX_EN after the release");
+    check_register(ADDR_AMP_DELAY, 32'h12);
+    check_register(ADDR_PHASE_DELAY, 32'h34);
+    check_register(ADDR_ENV_GAIN, 32'h5A5A);
+    check_register(ADDR_PHASE_GAIN, 32'h3C3C);
+    check_register(ADDR_FREQ_OFFSET, 32'hFF80);
+
+    // TX_EN off under the hold, and a hold that changes nothing
+    write_register(ADDR_CTRL, CTRL_HOLD);
+    expect_held(1'b1, 4, "TX_EN cleared under the hold");
+    write_register(ADDR_CTRL, 32'h0);
+    wait_settings();
+    wait_status(TX_ACTIVE, 1'b0, 20, "TX_EN off after the release");
+    write_register(ADDR_CTRL, CTRL_HOLD);
+    expect_held(1'b0, 2, "an empty hold");
+    write_register(ADDR_CTRL, 32'h0);
+    wait_settings();
+
+    // A transfer in flight completes under the hold
+    ready_held = 1'b1;
+    s_axi_rready = 1'b1;
+    aclk_tick();
+    write_now(ADDR_CTRL, CTRL_ON);
+    write_now(ADDR_CTRL, CTRL_HOLD);
+    ready_held = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+    wait_status(TX_ACTIVE, 1'b1, 20, "transfer in flight under the hold");
+    expect_held(1'b1, 4, "transfer in flight under the hold");
+    write_register(ADDR_CTRL, 32'h0);
+    wait_settings();
+    wait_status(TX_ACTIVE, 1'b0, 20, "TX_EN off after the hold");
+  endtask
+
+  // The first pairs of a capture are consecutive aligned pairs of the model
+  task automatic check_capture_head(input string what);
+    logic [31:0] data;
+    int matched;
+    bit found = 1'b0;
+    write_register(ADDR_CAP_INDEX, 32'd0);
+    for (int index = 0; index < 32; index++) begin
+      read_register(ADDR_CAP_AMP, data);
+      captured[index][32:16] = data[16:0];
+      read_register(ADDR_CAP_PHASE, data);
+      captured[index][15:0] = data[15:0];
+    end
+    for (int offset = 0; offset + 32 <= aligned_count && !found; offset++) begin
+      matched = 0;
+      while (matched < 32 && captured[matched] === aligned_expected[offset + matched]) begin
+        matched++;
+      end
+      found = matched == 32;
+    end
+    if (!found) begin
+      fail($sformatf("%s: the first 32 pairs are not consecutive aligned pairs", what));
+    end
+  endtask
+
+  // A capture really runs once SYNC_BUSY has fallen
+  task automatic expect_capture(input string what);
+    logic [31:0] status;
+    wait_settings();
+    read_register(ADDR_STATUS, status);
+    if (status[CAP_BUSY] !== 1'b1 || status[CAP_DONE] !== 1'b0) begin
+      fail($sformatf("%s: STATUS %h after the transfer, expected a running capture", what, status));
+    end
+    wait_status(CAP_DONE, 1'b1, 1000, {what, ": capture end"});
+    wait_stream_done();
+    check_capture_head(what);
+  endtask
+
+  task automatic held_starts();
+    logic [31:0] status;
+
+    // Two starts under the hold, with capture reads refused while they wait
+    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
+    repeat (64) tx_tick();
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    write_register(ADDR_CAP_INDEX, 32'd5);
+    write_register(ADDR_CAP_CTRL, 32'h1);
+    write_register(ADDR_CAP_CTRL, 32'h1);
+    repeat (2) begin
+      read_register(ADDR_STATUS, status);
+      if (status[SYNC_BUSY] !== 1'b1 || status[CAP_BUSY] !== 1'b1 || status[CAP_DONE] !== 1'b0) begin
+        fail($sformatf("held starts: STATUS %h, expected SYNC_BUSY 1, CAP_BUSY 1 and CAP_DONE 0", status));
+      end
+      read_expect(ADDR_CAP_AMP, 32'h0, SLVERR);
+      check_register(ADDR_CAP_INDEX, 32'd5);
+      repeat (100) tx_tick();
+    end
+    write_register(ADDR_CTRL, CTRL_ON);
+    expect_capture("two starts under the hold");
+
+    // Two starts behind one transfer in flight
+    start_stream(FRONT_STREAM, 0, CAPTURE_WORDS);
+    repeat (64) tx_tick();
+    events_in_flight(ADDR_CAP_CTRL, 32'h1, "two starts in flight");
+    expect_capture("two starts in flight");
+  endtask
+
+  task automatic held_clears();
+    start_stream(FRONT_FAST, 0, 200);
+    wait_stream_done();
+    repeat (1000) tx_tick();
+    check_flags(2'b11, "before the held clears");
+
+    // Two clears of OVERFLOW under the hold act once, at the release
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    write_register(ADDR_STATUS, 32'h1 << OVERFLOW);
+    write_register(ADDR_STATUS, 32'h1 << OVERFLOW);
+    repeat (100) tx_tick();
+    check_flags(2'b11, "two OVERFLOW clears under the hold");
+    expect_held(1'b1, 1, "two OVERFLOW clears");
+    write_register(ADDR_CTRL, CTRL_ON);
+    wait_settings();
+    wait_status(OVERFLOW, 1'b0, 10, "OVERFLOW after the release");
+    check_flags(2'b10, "two OVERFLOW clears after the release");
+
+    // A flag set between a held clear and its release is cleared too
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    write_register(ADDR_STATUS, 32'h1 << OVERFLOW);
+    start_stream(FRONT_FAST, 0, 200);
+    wait_stream_done();
+    check_flags(2'b11, "OVERFLOW set after a held clear");
+    write_register(ADDR_CTRL, CTRL_ON);
+    wait_settings();
+    wait_status(OVERFLOW, 1'b0, 10, "OVERFLOW set under the hold, after the release");
+    repeat (1000) tx_tick();
+    check_flags(2'b10, "a flag set under the hold, after the release");
+
+    // Two clears of UNDERFLOW behind one transfer in flight
+    events_in_flight(ADDR_STATUS, 32'h1 << UNDERFLOW, "two UNDERFLOW clears in flight");
+    wait_settings();
+    wait_status(UNDERFLOW, 1'b0, 10, "UNDERFLOW after two clears in flight");
+    check_flags(2'b00, "two UNDERFLOW clears in flight");
+  endtask
+
+  // A reset in the middle of a held sequence: 0 transmit reset alone, 1 bus
+  // reset alone, 2 both. The transmit reset keeps the hold, and CTRL written
+  // during it is answered and kept. The bus reset clears the hold.
+  task automatic reset_in_hold(input int kind);
+    string what;
+    logic [1:0] response;
+    bit completed = 1'b1;
+    what = $sformatf("reset kind %0d in a held sequence", kind);
+    load_case("hold_switch");
+    load_switch();
+    set_transmit(1'b0);
+    program_case();
+    set_transmit(1'b1);
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    write_register(ADDR_PHASE_GAIN, switch_settings[0]);
+    response = OKAY;
+    fork
+      if (kind != 1) begin
+        hold_tx_reset(8);
+      end
+      if (kind != 0) begin
+        hold_bus_reset(8);
+      end
+      if (kind == 0) begin
+        repeat (3) tx_tick();
+        axi_write_full(ADDR_CTRL, CTRL_HOLD_ON, 4'hF, 0, 0, 0, response, completed);
+      end
+    join
+    if (!completed || response !== OKAY) begin
+      fail($sformatf("%s: CTRL write in the reset completed %b response %0d", what, completed, response));
+    end
+
+    // Access in the first cycle after the reset
+    if (kind == 0) begin
+      tx_tick();
+      read_expect_now(ADDR_CTRL, CTRL_HOLD_ON);
+    end else begin
+      read_expect_now(ADDR_CTRL, 32'h0);
+    end
+    write_register(ADDR_FREQ_OFFSET, switch_settings[1]);
+    if (kind == 0) begin
+      wait_status(TX_IN_RESET, 1'b0, 40, what);
+      expect_held(1'b0, 4, what);
+      check_register(ADDR_PHASE_GAIN, switch_settings[0]);
+      write_register(ADDR_CTRL, CTRL_ON);
+      wait_settings();
+      wait_status(TX_ACTIVE, 1'b1, 20, what);
+
+      // The stream from its start with both new settings
+      for (int index = 0; index < dco_count; index++) begin
+        dco_expected[index] = dco_switched[index];
+      end
+      repeat (64) tx_tick();
+      start_compare(short_dco_count(40), 2 * short_dco_count(40));
+      start_stream(FRONT_STREAM, 0, 40);
+      wait_compare(40 * 9 + 2000);
+      wait_stream_done();
+    end else begin
+      wait_ready();
+      wait_status(TX_ACTIVE, 1'b0, 20, what);
+      check_register(ADDR_CTRL, 32'h0);
+      check_register(ADDR_PHASE_GAIN, PHASE_GAIN_RESET);
+      check_register(ADDR_FREQ_OFFSET, switch_settings[1]);
+    end
+  endtask
+
+  // A start written `lag` aclk cycles after tx_rst_n rises, under a hold
+  // across the reset. One written once STATUS shows TX_IN_RESET at 0 must
+  // wait (CAP_BUSY 1) and reach the capture unit at the release.
+  task automatic start_after_reset(input int lag, inout int kept);
+    logic [31:0] polled;
+    logic [31:0] waiting;
+    logic [31:0] released;
+    write_register(ADDR_CTRL, CTRL_HOLD_ON);
+    hold_tx_reset(8);
+    repeat (lag) aclk_tick();
+    read_register(ADDR_STATUS, polled);
+    write_register(ADDR_CAP_CTRL, 32'h1);
+    wait_status(TX_IN_RESET, 1'b0, 40, "start after a transmit reset");
+    read_register(ADDR_STATUS, waiting);
+    write_register(ADDR_CTRL, CTRL_ON);
+    wait_settings();
+    read_register(ADDR_STATUS, released);
+    if (polled[TX_IN_RESET] === 1'b0 && waiting[CAP_BUSY] !== 1'b1) begin
+      fail($sformatf("start %0d aclk cycles after a transmit reset, after TX_IN_RESET fell: not waiting", lag));
+    end
+    if (released[CAP_BUSY] !== waiting[CAP_BUSY]) begin
+      fail($sformatf("start %0d aclk cycles after a transmit reset: CAP_BUSY %b under the hold, %b after the release",
+                     lag, waiting[CAP_BUSY], released[CAP_BUSY]));
+    end
+    kept += waiting[CAP_BUSY];
+    set_transmit(1'b0);
+    check_capture_stopped("start after a transmit reset");
+  endtask
+
+  task automatic held_resets();
+    int kept = 0;
+    for (int kind = 0; kind < 3; kind++) begin
+      reset_in_hold(kind);
+    end
+    set_transmit(1'b0);
+    for (int lag = 0; lag < 16; lag++) begin
+      start_after_reset(lag, kept);
+    end
+    $display("%0d of 16 starts after a transmit reset were kept", kept);
+    if (kept == 0) begin
+      fail("no start written after a transmit reset was kept");
+    end
+    write_register(ADDR_CTRL, 32'h0);
+    wait_settings();
+  endtask
+
   initial begin
     #0;
     $display("run %s, %s period %0.4f ns", test_name, test_mode ? "scan_clk" : "clk_tx",
