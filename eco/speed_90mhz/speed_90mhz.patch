Speed grade photon_compressor_90mhz (release 1.4), on release 1.3.1's sources

The block ID reads 0x5043_0200: major byte 02 names the 90 MHz grade and the
revision byte 00 comes from the revision cells, every bit on LO. The main,
dense and four-state reset benches expect that ID, and nothing else in them
changes. The placement of release 1.3.1's sources at 11.111 ns left no
endpoint with negative setup slack at the slow corner (worst +0.348 ns, the
segment arbiter), so this patch holds no timing change; the grade's timing
record in runs/ gives the endpoints by unit.

--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -31,7 +31,8 @@
   localparam logic [7:0]  ADDR_BYTES  = 8'h10;
   localparam logic [7:0]  ADDR_COUNTS = 8'h14;
   localparam logic [7:0]  ADDR_ERRORS = 8'h18;
-  localparam logic [31:0] BLOCK_ID    = 32'h5043_0101;
+  // Major byte 02: the 90 MHz speed grade, so firmware tells it from the 75 MHz part
+  localparam logic [31:0] BLOCK_ID    = 32'h5043_0200;
   // Minor revision: tie cells that a metal revision can set one by one
   localparam logic [7:0]  REVISION    = BLOCK_ID[7:0];
 
--- a/tb/photon_compressor_tb.sv
+++ b/tb/photon_compressor_tb.sv
@@ -26,7 +26,8 @@
   localparam logic [7:0] ADDR_COUNTS = 8'h14;
   localparam logic [7:0] ADDR_ERRORS = 8'h18;
 
-  localparam logic [31:0] RESET_ID    = 32'h5043_0101;
+  // The 90 MHz speed grade reads major byte 02 and revision 00
+  localparam logic [31:0] RESET_ID    = 32'h5043_0200;
   localparam logic [31:0] RESET_CTRL  = 32'h0000_0001;
   localparam logic [31:0] RESET_ROUND = 32'h0080_0222;
 
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -11,7 +11,8 @@
   localparam int  CORE_CYCLES = 400;
   localparam int  READY_LOW_CYCLES = 150;
   localparam int  ACK_TIMEOUT = 8;
-  localparam logic [31:0] BLOCK_ID = 32'h5043_0101;
+  // The 90 MHz speed grade reads major byte 02 and revision 00
+  localparam logic [31:0] BLOCK_ID = 32'h5043_0200;
 
   logic clk = 1'b0;
   logic ctl_clk = 1'b0;
--- a/tests/dense/photon_compressor_dense_tb.sv
+++ b/tests/dense/photon_compressor_dense_tb.sv
@@ -22,7 +22,8 @@
   localparam logic [7:0] ADDR_BYTES  = 8'h10;
   localparam logic [7:0] ADDR_COUNTS = 8'h14;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5043_0101;
+  // The 90 MHz speed grade reads major byte 02 and revision 00
+  localparam logic [31:0] BLOCK_ID = 32'h5043_0200;
 
   // Ports
   logic        clk = 1'b0;
