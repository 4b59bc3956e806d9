diff -ru a/rtl/polar_tx_regs.v b/rtl/polar_tx_regs.v
--- a/rtl/polar_tx_regs.v	2026-12-24 14:44:27.635588095 +0000
+++ b/rtl/polar_tx_regs.v	2026-12-24 14:44:36.860001125 +0000
@@ -56,7 +56,7 @@
   localparam RESPONSE_OKAY   = 2'b00;
   localparam RESPONSE_SLVERR = 2'b10;
 
-  localparam ID_VALUE = 32'h50540002;
+  localparam ID_VALUE = 32'h50540003;
 
   // word addresses
   localparam ADDRESS_ID          = 10'h000;
@@ -223,20 +223,50 @@
     end
   end
 
+  // transfer hold
+  // SYNC_HOLD sits on the ungated aclk and is cleared by the bus reset only,
+  // so that a held sequence survives a transmit reset.
+  reg sync_hold;
+
+  always @(posedge aclk) begin
+    if (rst_aclk) begin
+      sync_hold <= 1'b0;
+    end else if (write_fire && write_word == ADDRESS_CTRL && s_axi_wstrb[0]) begin
+      sync_hold <= s_axi_wdata[1];
+    end
+  end
+
   // capture start and flag clear
+  // An event sets its toggle to the opposite of the value that the clk_half
+  // side has or is about to get, so a second event of a kind merges with one
+  // that still waits for its transfer. The held copies have no reset, so
+  // until the first transfer after a link clear the clk_half side is taken
+  // to hold the cleared value 0.
   wire start_write = write_fire & (write_word == ADDRESS_CAP_CTRL) & s_axi_wstrb[0] & s_axi_wdata[0];
   wire status_write = write_fire & (write_word == ADDRESS_STATUS) & s_axi_wstrb[0];
   wire [1:0] flag_clear_write = {2{status_write}} & s_axi_wdata[5:4];
   reg  cap_start_toggle;
   reg  [1:0] flag_clear_toggle;
+  reg  held_stale;
+  reg  held_cap_start_toggle;
+  reg  [1:0] held_flag_clear_toggle;
+  wire sent_start_toggle = held_cap_start_toggle & !held_stale;
+  wire [1:0] sent_flag_clear_toggle = held_flag_clear_toggle & {2{!held_stale}};
 
   always @(posedge aclk) begin
     if (link_clear) begin
       cap_start_toggle <= 1'b0;
       flag_clear_toggle <= 2'b0;
     end else begin
-      cap_start_toggle <= cap_start_toggle ^ start_write;
-      flag_clear_toggle <= flag_clear_toggle ^ flag_clear_write;
+      if (start_write) begin
+        cap_start_toggle <= !sent_start_toggle;
+      end
+      if (flag_clear_write[0]) begin
+        flag_clear_toggle[0] <= !sent_flag_clear_toggle[0];
+      end
+      if (flag_clear_write[1]) begin
+        flag_clear_toggle[1] <= !sent_flag_clear_toggle[1];
+      end
     end
   end
 
@@ -250,7 +280,7 @@
   reg  set_pending;
   reg  set_in_flight;
   reg  delivered_start_toggle;
-  wire set_start = set_pending & !set_in_flight & !link_clear;
+  wire set_start = set_pending & !set_in_flight & !link_clear & !sync_hold;
   wire set_done = set_in_flight & (set_ack_sync == set_req_toggle);
 
   reg        held_tx_en;
@@ -259,8 +289,6 @@
   reg [15:0] held_env_gain;
   reg [15:0] held_phase_gain;
   reg [15:0] held_freq_offset;
-  reg        held_cap_start_toggle;
-  reg [1:0]  held_flag_clear_toggle;
 
   sync_2ff u_sync_set_ack (
     .clk (aclk),
@@ -289,6 +317,14 @@
     end
   end
 
+  always @(posedge aclk) begin
+    if (link_clear) begin
+      held_stale <= 1'b1;
+    end else if (set_start) begin
+      held_stale <= 1'b0;
+    end
+  end
+
   // The held set changes only when a transfer starts, so the clk_half end
   // always loads settled values.
   always @(posedge aclk) begin
@@ -402,7 +438,7 @@
     read_error = 1'b0;
     case (read_word)
       ADDRESS_ID:          read_value = ID_VALUE;
-      ADDRESS_CTRL:        read_value = {31'd0, tx_en};
+      ADDRESS_CTRL:        read_value = {30'd0, sync_hold, tx_en};
       ADDRESS_AMP_DELAY:   read_value = {25'd0, amp_delay};
       ADDRESS_PHASE_DELAY: read_value = {25'd0, phase_delay};
       ADDRESS_ENV_GAIN:    read_value = {16'd0, env_gain};
