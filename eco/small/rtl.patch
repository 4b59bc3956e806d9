--- a/rtl/mem_capture.v
+++ b/rtl/mem_capture.v
@@ -1,4 +1,6 @@
-// Capture memory wrapper: 256 x 64 single-port SRAM, 33 bits used
+// Capture memory wrapper: 256 x 34 single-port SRAM, one 33-bit pair in
+// bits 32 to 0 of each word. Bit 33 is written 0 and its read bit is left
+// open.
 module mem_capture (
   input         clk,
   input         enable,
@@ -8,14 +10,14 @@
   output [32:0] read_data
 );
 
-  wire [63:0] macro_read_data;
+  wire [33:0] macro_read_data;
 
-  fakeram_256x64 u_macro (
+  fakeram7_256x34 u_macro (
     .clk     (clk),
     .ce_in   (enable),
     .we_in   (write_enable),
     .addr_in (address),
-    .wd_in   ({31'b0, write_data}),
+    .wd_in   ({1'b0, write_data}),
     .rd_out  (macro_read_data)
   );
 
--- a/rtl/mem_delay_line.v
+++ b/rtl/mem_delay_line.v
@@ -1,4 +1,8 @@
-// Delay line wrapper: 128 x 64 register file, whole 64-bit words
+// Delay line wrapper: 64 x 64 register file, whole 64-bit words
+//
+// The rings are 43 and 32 words long, so their word addresses stay below 64
+// and bit 6 of each address port is always 0. The register file takes bits
+// 5 to 0.
 //
 // Each clock pin has a clock gate of its own, enabled only in the cycles
 // that access its port, so the macro's clock pins toggle only on accesses.
@@ -32,15 +36,15 @@
     .gated_clk   (read_clk)
   );
 
-  fakeregfile_128x64 u_macro (
+  fakeregfile_64x64 u_macro (
     .wclk      (write_clk),
     .wen_in    (write_enable),
-    .waddr_in  (write_address),
+    .waddr_in  (write_address[5:0]),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
     .rclk      (read_clk),
     .ren_in    (read_enable),
-    .raddr_in  (read_address),
+    .raddr_in  (read_address[5:0]),
     .rdata_out (read_data)
   );
 
