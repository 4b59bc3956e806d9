diff -ru a/rtl/polar_tx.v b/rtl/polar_tx.v
--- a/rtl/polar_tx.v	2026-12-24 03:10:42.160337034 +0000
+++ b/rtl/polar_tx.v	2026-12-24 03:11:01.043196971 +0000
@@ -65,6 +65,7 @@
   wire [6:0]  cfg_phase_delay;
   wire [15:0] cfg_env_gain;
   wire [15:0] cfg_phase_gain;
+  wire [15:0] cfg_freq_offset;
   wire        cfg_cap_start_toggle;
   wire [1:0]  cfg_flag_clear_toggle;
 
@@ -176,6 +177,7 @@
     .clk           (clk_half_dp),
     .rst           (dp_rst_half),
     .gain          (cfg_phase_gain),
+    .offset        (cfg_freq_offset),
     .phase         (al_phase),
     .phase_valid   (al_phase_valid),
     .dco_fword     (dco_fword),
@@ -249,6 +251,7 @@
     .cfg_phase_delay (cfg_phase_delay),
     .cfg_env_gain    (cfg_env_gain),
     .cfg_phase_gain  (cfg_phase_gain),
+    .cfg_freq_offset (cfg_freq_offset),
     .cfg_cap_start_toggle   (cfg_cap_start_toggle),
     .cfg_flag_clear_toggle  (cfg_flag_clear_toggle),
     .tx_active       (tx_active),
diff -ru a/rtl/polar_tx_phase.v b/rtl/polar_tx_phase.v
--- a/rtl/polar_tx_phase.v	2026-12-24 03:10:42.160974437 +0000
+++ b/rtl/polar_tx_phase.v	2026-12-24 03:11:01.044309174 +0000
@@ -2,13 +2,14 @@
 //
 // Each phase sample is differenced with the previous one modulo one turn, then
 // scaled by the gain in two multiply stages (two byte products, then their sum),
-// rounded, saturated to 24 bits and registered at the port. The five stages
+// rounded, offset, saturated to 24 bits and registered at the port. The five stages
 // after the phase line's read data register are fixed, because the DCO's
 // two-point injection is matched to that latency.
 module polar_tx_phase (
   input             clk,
   input             rst,
   input      [15:0] gain,
+  input      [15:0] offset,
   input      [15:0] phase,
   input             phase_valid,
   output reg [23:0] dco_fword,
@@ -52,17 +53,20 @@
     scaled <= {high_part + {{8{low_part[18]}}, low_part[18:3]}, low_part[2:0]};
   end
 
-  // round and saturate
+  // round, offset and saturate
+  // The sum takes 27 bits, because at full gain the rounded product alone
+  // spans 26.
   wire [25:0] rounded = scaled[26:1] + {25'd0, scaled[0]};
-  wire        overflow = rounded[25:23] != 3'b000 && rounded[25:23] != 3'b111;
+  wire [26:0] offset_sum = {rounded[25], rounded} + {{11{offset[15]}}, offset};
+  wire        overflow = offset_sum[26:23] != 4'b0000 && offset_sum[26:23] != 4'b1111;
 
   reg  [23:0] fword;
   reg         fword_valid;
 
   always @(posedge clk) begin
     if (!overflow)
-      fword <= rounded[23:0];
-    else if (rounded[25])
+      fword <= offset_sum[23:0];
+    else if (offset_sum[26])
       fword <= 24'h800000;
     else
       fword <= 24'h7fffff;
diff -ru a/rtl/polar_tx_regs.v b/rtl/polar_tx_regs.v
--- a/rtl/polar_tx_regs.v	2026-12-24 03:10:42.161026665 +0000
+++ b/rtl/polar_tx_regs.v	2026-12-24 03:11:01.040881335 +0000
@@ -35,6 +35,7 @@
   output     [6:0]  cfg_phase_delay,
   output     [15:0] cfg_env_gain,
   output     [15:0] cfg_phase_gain,
+  output     [15:0] cfg_freq_offset,
   output            cfg_cap_start_toggle,
   output     [1:0]  cfg_flag_clear_toggle,
 
@@ -55,7 +56,7 @@
   localparam RESPONSE_OKAY   = 2'b00;
   localparam RESPONSE_SLVERR = 2'b10;
 
-  localparam ID_VALUE = 32'h50540001;
+  localparam ID_VALUE = 32'h50540002;
 
   // word addresses
   localparam ADDRESS_ID          = 10'h000;
@@ -65,6 +66,7 @@
   localparam ADDRESS_ENV_GAIN    = 10'h004;
   localparam ADDRESS_PHASE_GAIN  = 10'h005;
   localparam ADDRESS_STATUS      = 10'h006;
+  localparam ADDRESS_FREQ_OFFSET = 10'h007;
   localparam ADDRESS_CAP_CTRL    = 10'h008;
   localparam ADDRESS_CAP_INDEX   = 10'h009;
   localparam ADDRESS_CAP_AMP     = 10'h00A;
@@ -180,6 +182,7 @@
   reg [6:0]  phase_delay;
   reg [15:0] env_gain;
   reg [15:0] phase_gain;
+  reg [15:0] freq_offset;
 
   always @(posedge clk_regs) begin
     if (rst_aclk) begin
@@ -188,6 +191,7 @@
       phase_delay <= 7'd0;
       env_gain <= 16'h7A00;
       phase_gain <= 16'h4000;
+      freq_offset <= 16'd0;
     end else if (write_fire) begin
       if (write_word == ADDRESS_CTRL && s_axi_wstrb[0]) begin
         tx_en <= s_axi_wdata[0];
@@ -210,6 +214,12 @@
       if (write_word == ADDRESS_PHASE_GAIN && s_axi_wstrb[1]) begin
         phase_gain[15:8] <= s_axi_wdata[15:8];
       end
+      if (write_word == ADDRESS_FREQ_OFFSET && s_axi_wstrb[0]) begin
+        freq_offset[7:0] <= s_axi_wdata[7:0];
+      end
+      if (write_word == ADDRESS_FREQ_OFFSET && s_axi_wstrb[1]) begin
+        freq_offset[15:8] <= s_axi_wdata[15:8];
+      end
     end
   end
 
@@ -231,7 +241,8 @@
   end
 
   // settings transfer
-  wire setting_address = (write_word >= ADDRESS_CTRL) & (write_word <= ADDRESS_PHASE_GAIN);
+  wire setting_address = ((write_word >= ADDRESS_CTRL) & (write_word <= ADDRESS_PHASE_GAIN))
+                       | (write_word == ADDRESS_FREQ_OFFSET);
   wire settings_write = (write_fire & setting_address) | start_write | (|flag_clear_write);
   wire set_ack_toggle;
   wire set_ack_sync;
@@ -247,6 +258,7 @@
   reg [6:0]  held_phase_delay;
   reg [15:0] held_env_gain;
   reg [15:0] held_phase_gain;
+  reg [15:0] held_freq_offset;
   reg        held_cap_start_toggle;
   reg [1:0]  held_flag_clear_toggle;
 
@@ -286,6 +298,7 @@
       held_phase_delay <= phase_delay;
       held_env_gain <= env_gain;
       held_phase_gain <= phase_gain;
+      held_freq_offset <= freq_offset;
       held_cap_start_toggle <= cap_start_toggle;
       held_flag_clear_toggle <= flag_clear_toggle;
     end
@@ -304,6 +317,7 @@
     .held_phase_delay       (held_phase_delay),
     .held_env_gain          (held_env_gain),
     .held_phase_gain        (held_phase_gain),
+    .held_freq_offset       (held_freq_offset),
     .held_cap_start_toggle  (held_cap_start_toggle),
     .held_flag_clear_toggle (held_flag_clear_toggle),
     .ack_toggle             (set_ack_toggle),
@@ -312,6 +326,7 @@
     .cfg_phase_delay        (cfg_phase_delay),
     .cfg_env_gain           (cfg_env_gain),
     .cfg_phase_gain         (cfg_phase_gain),
+    .cfg_freq_offset        (cfg_freq_offset),
     .cfg_cap_start_toggle   (cfg_cap_start_toggle),
     .cfg_flag_clear_toggle  (cfg_flag_clear_toggle)
   );
@@ -393,6 +408,7 @@
       ADDRESS_ENV_GAIN:    read_value = {16'd0, env_gain};
       ADDRESS_PHASE_GAIN:  read_value = {16'd0, phase_gain};
       ADDRESS_STATUS:      read_value = status_value;
+      ADDRESS_FREQ_OFFSET: read_value = {16'd0, freq_offset};
       ADDRESS_CAP_CTRL:    read_value = 32'd0;
       ADDRESS_CAP_INDEX:   read_value = {22'd0, cap_index};
       ADDRESS_CAP_AMP:     read_value = 32'd0;
@@ -412,6 +428,7 @@
       ADDRESS_ENV_GAIN:    write_error = 1'b0;
       ADDRESS_PHASE_GAIN:  write_error = 1'b0;
       ADDRESS_STATUS:      write_error = 1'b0;
+      ADDRESS_FREQ_OFFSET: write_error = 1'b0;
       ADDRESS_CAP_CTRL:    write_error = 1'b0;
       ADDRESS_CAP_INDEX:   write_error = 1'b0;
       default:             write_error = 1'b1;
diff -ru a/rtl/polar_tx_regs_shadow.v b/rtl/polar_tx_regs_shadow.v
--- a/rtl/polar_tx_regs_shadow.v	2026-12-24 03:10:42.161095624 +0000
+++ b/rtl/polar_tx_regs_shadow.v	2026-12-24 03:11:01.042351297 +0000
@@ -4,7 +4,9 @@
 // The capture start and flag-clear toggles of the set are compared with the
 // last ones received, and a difference flips the matching output toggle. The
 // acknowledge follows two cycles after the load, so that the capture unit has
-// taken a new start before the aclk side sees the transfer end.
+// taken a new start before the aclk side sees the transfer end. The frequency
+// offset is loaded with the acknowledge, two cycles after the gain, because
+// the phase path uses it two stages after the gain.
 module polar_tx_regs_shadow (
   input             clk,
   input             rst,
@@ -15,6 +17,7 @@
   input      [6:0]  held_phase_delay,
   input      [15:0] held_env_gain,
   input      [15:0] held_phase_gain,
+  input      [15:0] held_freq_offset,
   input             held_cap_start_toggle,
   input      [1:0]  held_flag_clear_toggle,
   output reg        ack_toggle,
@@ -23,6 +26,7 @@
   output reg [6:0]  cfg_phase_delay,
   output reg [15:0] cfg_env_gain,
   output reg [15:0] cfg_phase_gain,
+  output reg [15:0] cfg_freq_offset,
   output reg        cfg_cap_start_toggle,
   output reg [1:0]  cfg_flag_clear_toggle
 );
@@ -63,6 +67,7 @@
       cfg_phase_delay <= 7'd0;
       cfg_env_gain <= 16'h7A00;
       cfg_phase_gain <= 16'h4000;
+      cfg_freq_offset <= 16'd0;
     end else if (load) begin
       settle <= 2'd1;
       start_seen <= held_cap_start_toggle;
@@ -77,6 +82,7 @@
     end else if (settle == 2'd2) begin
       settle <= 2'd0;
       ack_toggle <= !ack_toggle;
+      cfg_freq_offset <= held_freq_offset;
     end
   end
 
