diff --git a/design.json b/design.json
index aaf867f..2d23e1e 100644
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
     "rtl/coder_lane.sv",
     "rtl/segment_buffer.sv",
     "rtl/stripe_packer.sv",
+    "rtl/revision_bit.sv",
     "rtl/control_regs.sv",
     "rtl/photon_compressor.sv"
   ],
diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index 584b392..da22bc2 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -32,6 +32,8 @@ module control_regs (
   localparam logic [7:0]  ADDR_COUNTS = 8'h14;
   localparam logic [7:0]  ADDR_ERRORS = 8'h18;
   localparam logic [31:0] BLOCK_ID    = 32'h5043_0100;
+  // Minor revision: tie cells that a metal revision can set one by one
+  localparam logic [7:0]  REVISION    = BLOCK_ID[7:0];
 
   // Register port pins
   logic        req_q;
@@ -52,6 +54,7 @@ module control_regs (
   logic        copy_valid;
   logic [31:0] errors_previous;
   logic [31:0] read_value;
+  logic [7:0]  revision;
 
   // Configuration crossing
   logic        config_load;
@@ -92,9 +95,18 @@ module control_regs (
   assign config_write = access & write_q & ((addr_q == ADDR_CTRL) | (addr_q == ADDR_ROUND));
   assign status_write = access & write_q & (addr_q == ADDR_STATUS);
 
+  // Read the minor revision from its tie cells
+  for (genvar i = 0; i < 8; i++) begin : g_revision
+    revision_bit #(
+      .VALUE (REVISION[i])
+    ) u_revision_bit (
+      .value (revision[i])
+    );
+  end
+
   always_comb begin
     case (addr_q)
-      ADDR_ID:     read_value = BLOCK_ID;
+      ADDR_ID:     read_value = {BLOCK_ID[31:8], revision};
       ADDR_CTRL:   read_value = {31'h0, ctrl_enable};
       ADDR_ROUND:  read_value = round;
       ADDR_STATUS: read_value = {23'h0, config_pending, 5'h00, status};
diff --git a/rtl/revision_bit.sv b/rtl/revision_bit.sv
new file mode 100644
index 0000000..7b2b69b
--- /dev/null
+++ b/rtl/revision_bit.sv
@@ -0,0 +1,22 @@
+// Revision bit
+
+module revision_bit #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic tie_hi;
+  logic tie_lo;
+
+  // Keep the tie cell and read it through the output of the bit's value. A
+  // metal revision moves that one connection to the other output.
+  (* dont_touch = "true" *)
+  sky130_fd_sc_hd__conb_1 u_tie (
+    .HI (tie_hi),
+    .LO (tie_lo)
+  );
+
+  assign value = VALUE ? tie_hi : tie_lo;
+
+endmodule
