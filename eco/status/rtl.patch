--- a/rtl/polar_tx.v
+++ b/rtl/polar_tx.v
@@ -99,7 +99,7 @@
   wire        cap_rd_ack_toggle;
   wire [32:0] cap_rd_data;
   wire        cap_rd_err;
-  wire        cap_busy;
+  wire        cap_busy_or_done;
   wire        cap_done;
 
   polar_tx_clkrst u_clkrst (
@@ -219,7 +219,7 @@
     .rd_ack_toggle (cap_rd_ack_toggle),
     .rd_data       (cap_rd_data),
     .rd_err        (cap_rd_err),
-    .busy          (cap_busy),
+    .busy_or_done  (cap_busy_or_done),
     .done          (cap_done)
   );
 
@@ -263,7 +263,7 @@
     .cap_rd_ack_toggle      (cap_rd_ack_toggle),
     .cap_rd_data     (cap_rd_data),
     .cap_rd_err      (cap_rd_err),
-    .cap_busy        (cap_busy),
+    .cap_busy_or_done (cap_busy_or_done),
     .cap_done        (cap_done)
   );
 
--- a/rtl/polar_tx_cap.v
+++ b/rtl/polar_tx_cap.v
@@ -5,7 +5,13 @@
 // and address i[7:0]. Firmware reads come in as a request toggle from aclk.
 // We fetch the indexed pair, hold the data and error flag, and then toggle the
 // acknowledge. A read is refused while a capture runs or is starting. A
-// capture that runs when the datapath clear is applied ends there, undone.
+// capture that runs when the datapath clear is applied, or that waits under
+// the clear when the aclk side clears the link, ends there, undone.
+//
+// The capture state crosses to aclk as two bits, busy_or_done and done, so
+// that every change of state changes one bit: idle 00, running 10, complete
+// 11. A reset that clears a complete capture clears busy_or_done first and
+// done one cycle later, through 01, which reads as complete.
 module polar_tx_cap (
   input             clk,
   input             rst,
@@ -22,10 +28,12 @@
   output reg        rd_ack_toggle,
   output reg [32:0] rd_data,
   output reg        rd_err,
-  output reg        busy,
+  output reg        busy_or_done,
   output reg        done
 );
 
+  reg busy;
+
   // request and clear synchronizers on the ungated clock
   wire request_sync;
   wire clear_sync;
@@ -61,10 +69,13 @@
   );
 
   // stop on the datapath clear
-  // Only the clear's rising edge ends a capture, so a start taken while
-  // transmission is off still waits for the first aligned pairs.
+  // Only the clear's rising edge ends a running capture, so a start taken
+  // while transmission is off still waits for the first aligned pairs. A
+  // link clear that arrives under the clear ends a waiting capture as well,
+  // because a bus reset drops a start that waits.
   reg  stop_seen;
   wire stopping = stop & !stop_seen;
+  wire link_stop = stop & clear_sync;
 
   always @(posedge clk) begin
     if (rst) begin
@@ -76,32 +87,56 @@
 
   // capture control
   reg  [9:0] pair_count;
+  reg        busy_next;
+  reg        done_next;
   wire       pair_write = busy & amp_valid & phase_valid;
 
+  always @(*) begin
+    busy_next = busy;
+    done_next = done;
+    if (starting && !busy) begin
+      busy_next = 1'b1;
+      done_next = 1'b0;
+    end else if (busy && stopping) begin
+      busy_next = 1'b0;
+    end else if (pair_write && pair_count == 10'd1023) begin
+      busy_next = 1'b0;
+      done_next = 1'b1;
+    end
+    if (busy && link_stop) begin
+      busy_next = 1'b0;
+    end
+  end
+
   always @(posedge clk_capture) begin
     if (rst) begin
       start_seen <= 1'b0;
       busy <= 1'b0;
-      done <= 1'b0;
+      done <= done & busy_or_done;
       pair_count <= 10'd0;
     end else begin
       start_seen <= start_toggle;
+      busy <= busy_next;
+      done <= done_next;
       if (starting && !busy) begin
-        busy <= 1'b1;
-        done <= 1'b0;
         pair_count <= 10'd0;
-      end else if (busy && stopping) begin
-        busy <= 1'b0;
-      end else if (pair_write) begin
+      end else if (pair_write && !(busy && stopping)) begin
         pair_count <= pair_count + 10'd1;
-        if (pair_count == 10'd1023) begin
-          busy <= 1'b0;
-          done <= 1'b1;
-        end
       end
     end
   end
 
+  // capture state code
+  // busy_or_done takes the next states of busy and done on the ungated
+  // clock, which is safe because neither changes while the gate is closed.
+  always @(posedge clk) begin
+    if (rst) begin
+      busy_or_done <= 1'b0;
+    end else begin
+      busy_or_done <= busy_next | done_next;
+    end
+  end
+
   // read handshake
   localparam READ_IDLE  = 2'd0;
   localparam READ_ISSUE = 2'd1;
--- a/rtl/polar_tx_clkrst.v
+++ b/rtl/polar_tx_clkrst.v
@@ -174,8 +174,10 @@
     dp_rst_qtr <= !datapath_run;
   end
 
+  // tx_active falls one clk_half edge after rst_half rises when a reset
+  // stops transmission, so the two status bits never change on one edge.
   always @(posedge clk_half) begin
-    tx_active <= datapath_run;
+    tx_active <= datapath_run | (tx_active & !reset_release & !rst_half);
   end
 
   // datapath clock gates
--- a/rtl/polar_tx_regs.v
+++ b/rtl/polar_tx_regs.v
@@ -49,7 +49,7 @@
   input             cap_rd_ack_toggle,
   input      [32:0] cap_rd_data,
   input             cap_rd_err,
-  input             cap_busy,
+  input             cap_busy_or_done,
   input             cap_done
 );
 
@@ -96,9 +96,13 @@
   wire rst_aclk = !aresetn_sync | (reset_count != 4'd15);
 
   // status synchronizers
+  // Each pair that forms one state, rst_half with tx_active and
+  // busy_or_done with done, is sent so that one bit changes at a time, one
+  // clk_half cycle apart. Each bit arrives within an aclk period, so they
+  // arrive in order, and the decode below reads every code as a state.
   wire tx_reset_sync;
   wire tx_active_sync;
-  wire cap_busy_sync;
+  wire cap_busy_or_done_sync;
   wire cap_done_sync;
   wire overflow_sync;
   wire underflow_sync;
@@ -117,8 +121,8 @@
 
   sync_2ff u_sync_cap_busy (
     .clk (aclk),
-    .d   (cap_busy),
-    .q   (cap_busy_sync)
+    .d   (cap_busy_or_done),
+    .q   (cap_busy_or_done_sync)
   );
 
   sync_2ff u_sync_cap_done (
@@ -420,6 +424,9 @@
   // read decode
   // A start still on its way already reads as a running capture, so that
   // firmware polling CAP_BUSY or CAP_DONE never sees the previous state.
+  // The capture code 01, on its way from complete to idle, reads as complete,
+  // and TX_ACTIVE reads 0 once TX_IN_RESET reads 1.
+  wire cap_busy_sync = cap_busy_or_done_sync & !cap_done_sync;
   wire [31:0] status_value = {
     25'd0,
     tx_reset_sync,
@@ -427,7 +434,7 @@
     overflow_sync,
     cap_done_sync & !start_pending,
     cap_busy_sync | start_pending,
-    tx_active_sync,
+    tx_active_sync & !tx_reset_sync,
     sync_busy
   };
   reg  [31:0] read_value;
