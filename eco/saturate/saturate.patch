diff --git a/rtl/control_regs.sv b/rtl/control_regs.sv
index ae1adef..58fa58a 100644
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -31,7 +31,7 @@ module control_regs (
   localparam logic [7:0]  ADDR_BYTES  = 8'h10;
   localparam logic [7:0]  ADDR_COUNTS = 8'h14;
   localparam logic [7:0]  ADDR_ERRORS = 8'h18;
-  localparam logic [31:0] BLOCK_ID    = 32'h5043_0100;
+  localparam logic [31:0] BLOCK_ID    = 32'h5043_0101;
   // Minor revision: tie cells that a metal revision can set one by one
   localparam logic [7:0]  REVISION    = BLOCK_ID[7:0];
 
@@ -207,13 +207,15 @@ module control_regs (
       if (packet_sent_event) begin
         packets_sent <= packets_sent + 16'd1;
       end
-      if (row_error_event) begin
+      // Hold each error count at all ones, so that a storm of errors never
+      // reads as a few
+      if (row_error_event && (row_errors != 8'hff)) begin
         row_errors <= row_errors + 8'd1;
       end
-      if (frame_error_event) begin
+      if (frame_error_event && (frame_errors != 8'hff)) begin
         frame_errors <= frame_errors + 8'd1;
       end
-      if (drop_event) begin
+      if (drop_event && (dropped != 16'hffff)) begin
         dropped <= dropped + 16'd1;
       end
     end
diff --git a/tb/photon_compressor_tb.sv b/tb/photon_compressor_tb.sv
index 32d3195..635da54 100644
--- a/tb/photon_compressor_tb.sv
+++ b/tb/photon_compressor_tb.sv
@@ -26,7 +26,7 @@ module photon_compressor_tb;
   localparam logic [7:0] ADDR_COUNTS = 8'h14;
   localparam logic [7:0] ADDR_ERRORS = 8'h18;
 
-  localparam logic [31:0] RESET_ID    = 32'h5043_0100;
+  localparam logic [31:0] RESET_ID    = 32'h5043_0101;
   localparam logic [31:0] RESET_CTRL  = 32'h0000_0001;
   localparam logic [31:0] RESET_ROUND = 32'h0080_0222;
 
@@ -274,7 +274,8 @@ module photon_compressor_tb;
 
   // Ingest counter model
   // Follows the irregular-input rules for ROW_ERRORS, FRAME_ERRORS, DROPPED
-  // and the frame count, over every pixel accepted since the core reset.
+  // and the frame count, over every pixel accepted since the core reset. The
+  // three error counts hold at all ones, the frame count wraps.
   bit ing_in_frame = 1'b0;
   bit ing_dropping = 1'b0;
   int ing_row = 0;
@@ -295,6 +296,10 @@ module photon_compressor_tb;
     ing_frames = 0;
   endfunction
 
+  function automatic int count_up(int value, int all_ones);
+    return (value < all_ones) ? value + 1 : value;
+  endfunction
+
   function automatic void ingest_end_row();
     ing_col = 0;
     ing_row++;
@@ -303,25 +308,25 @@ module photon_compressor_tb;
 
   function automatic void ingest_pixel(bit sof, bit eor);
     if (sof) begin
-      if (ing_in_frame) ing_frame_errors++;
+      if (ing_in_frame) ing_frame_errors = count_up(ing_frame_errors, 255);
       ing_in_frame = 1'b1;
       ing_dropping = 1'b0;
       ing_row = 0;
       ing_col = 0;
       ing_frames++;
     end else if (!ing_in_frame) begin
-      ing_dropped++;
+      ing_dropped = count_up(ing_dropped, 65535);
       return;
     end else if (ing_dropping) begin
-      ing_dropped++;
+      ing_dropped = count_up(ing_dropped, 65535);
       if (eor) ing_dropping = 1'b0;
       return;
     end
     if (eor) begin
-      if (ing_col < 511) ing_row_errors++;
+      if (ing_col < 511) ing_row_errors = count_up(ing_row_errors, 255);
       ingest_end_row();
     end else if (ing_col == 511) begin
-      ing_row_errors++;
+      ing_row_errors = count_up(ing_row_errors, 255);
       ing_dropping = 1'b1;
       ingest_end_row();
     end else begin
@@ -1577,6 +1582,135 @@ module photon_compressor_tb;
     end
   endtask
 
+  // Error counts held at all ones
+  // Each error comes from the cheapest pixels: a pixel outside a frame is
+  // dropped in one cycle, an end of row at column 0 costs a padded row, and a
+  // start of frame inside a frame costs a padded stripe. Every frame sends
+  // zero counts, so its packets are only checked for format.
+  localparam logic [17:0] PIXEL_PLAIN   = 18'h0_0000;
+  localparam logic [17:0] PIXEL_SOF     = 18'h1_0000;
+  localparam logic [17:0] PIXEL_EOR     = 18'h2_0000;
+  localparam logic [17:0] PIXEL_SOF_EOR = 18'h3_0000;
+  localparam int STRIPE_CYCLES = 4 * 512;
+
+  int planned_packets = 0;
+
+  function automatic void stream_start();
+    pix_count = 0;
+    exp_count_a = 0;
+    case_name = test_name;
+    monitor_start(1'b0);
+    mon_format_only = 1'b1;
+    planned_packets = 0;
+    mon_total_packets = 0;
+    feed_start();
+  endfunction
+
+  // Append pixels, with the packets of the stripes that they complete
+  function automatic void send_pixels(logic [17:0] pixel, int count, int packets = 0);
+    for (int i = 0; i < count; i++) pix_mem[pix_count + i] = pixel;
+    pix_count += count;
+    planned_packets += packets;
+    mon_total_packets = planned_packets;
+    feed_stop = pix_count;
+  endfunction
+
+  // Wait for the pixels and packets, then for a whole padded stripe, because
+  // an error event is counted only when its pixel leaves the input queue.
+  task automatic settle();
+    while (feed_next < feed_stop || mon_packets < planned_packets) @(posedge core_strobe);
+    core_cycles(STRIPE_CYCLES + 64);
+  endtask
+
+  // Check the counters and STATUS, then clear STATUS
+  task automatic expect_errors(input int dropped, input int frame_errors, input int row_errors,
+                               input logic [2:0] status, input string what);
+    settle();
+    if (mon_packets != planned_packets)
+      fail($sformatf("%0d packets %s, expected %0d", mon_packets, what, planned_packets));
+    check_counters();
+    reg_expect(ADDR_ERRORS, {16'(dropped), 8'(frame_errors), 8'(row_errors)}, 32'hffff_ffff, {"ERRORS ", what});
+    reg_expect(ADDR_STATUS, {29'h0, status}, 32'hffff_ffff, {"STATUS ", what});
+    reg_write(ADDR_STATUS, 32'h7);
+  endtask
+
+  // Reset the core while a start of frame pads a stripe
+  task automatic reset_in_stripe();
+    send_pixels(PIXEL_SOF, 1);
+    while (feed_next < feed_stop) @(posedge core_strobe);
+    core_cycles(STRIPE_CYCLES / 2);
+    note($sformatf("core reset with ERRORS at %04h_%02h_%02h in the model", 16'(ing_dropped),
+                   8'(ing_frame_errors), 8'(ing_row_errors)));
+    core_reset_pulse(160.0);
+    stream_start();
+  endtask
+
+  task automatic test_saturate();
+    note("ID");
+    reg_expect(ADDR_ID, RESET_ID, 32'hffff_ffff, "ID");
+    reg_expect(ADDR_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS at the start");
+    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS at the start");
+    stream_start();
+
+    note("DROPPED up to all ones and past it");
+    send_pixels(PIXEL_PLAIN, 65530);
+    expect_errors(65530, 0, 0, 3'b100, "after 65530 drops");
+    send_pixels(PIXEL_PLAIN, 5);
+    expect_errors(65535, 0, 0, 3'b100, "after 65535 drops");
+    send_pixels(PIXEL_PLAIN, 40);
+    expect_errors(65535, 0, 0, 3'b000, "after 40 more drops");
+
+    // Rows end at column 0 through frame 0, then frame 1 has four rows
+    note("ROW_ERRORS up to all ones and past it");
+    send_pixels(PIXEL_SOF_EOR, 1);
+    send_pixels(PIXEL_EOR, 251, 63);
+    expect_errors(65535, 0, 252, 3'b001, "after 252 row errors");
+    send_pixels(PIXEL_EOR, 3);
+    expect_errors(65535, 0, 255, 3'b001, "after 255 row errors");
+    send_pixels(PIXEL_EOR, 1, 1);
+    send_pixels(PIXEL_SOF_EOR, 1);
+    send_pixels(PIXEL_EOR, 3, 1);
+    expect_errors(65535, 0, 255, 3'b000, "after 5 more row errors");
+
+    // The first start of frame ends frame 1 at its second stripe
+    note("FRAME_ERRORS beside the held counts");
+    send_pixels(PIXEL_SOF, 3, 2);
+    expect_errors(65535, 3, 255, 3'b010, "after 3 frame errors");
+
+    note("core reset with every count non-zero");
+    reset_in_stripe();
+    expect_errors(0, 0, 0, 3'b111, "after the core reset");
+    send_pixels(PIXEL_PLAIN, 3);
+    send_pixels(PIXEL_SOF_EOR, 1);
+    send_pixels(PIXEL_EOR, 3, 1);
+    send_pixels(PIXEL_SOF, 2, 1);
+    expect_errors(3, 2, 4, 3'b111, "counting again after the core reset");
+  endtask
+
+  // Every start of frame after the first ends a frame of one padded stripe
+  task automatic test_saturate_frames();
+    if (!$test$plusargs("max_cycles=")) max_cycles = 1_000_000;
+    note("ID");
+    reg_expect(ADDR_ID, RESET_ID, 32'hffff_ffff, "ID");
+    stream_start();
+
+    note("FRAME_ERRORS up to all ones and past it");
+    send_pixels(PIXEL_SOF, 253, 252);
+    expect_errors(0, 252, 0, 3'b010, "after 252 frame errors");
+    send_pixels(PIXEL_SOF, 3, 3);
+    expect_errors(0, 255, 0, 3'b010, "after 255 frame errors");
+    send_pixels(PIXEL_SOF, 5, 5);
+    expect_errors(0, 255, 0, 3'b000, "after 5 more frame errors");
+    send_pixels(PIXEL_EOR, 1);
+    expect_errors(0, 255, 1, 3'b001, "after a row error");
+
+    note("core reset with FRAME_ERRORS at all ones");
+    reset_in_stripe();
+    expect_errors(0, 0, 0, 3'b011, "after the core reset");
+    send_pixels(PIXEL_SOF, 3, 2);
+    expect_errors(0, 2, 0, 3'b010, "counting again after the core reset");
+  endtask
+
   // Main
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1619,6 +1753,8 @@ module photon_compressor_tb;
       "r3":        run_case("r3");
       "r4":        run_case("r4");
       "r8":        test_r8();
+      "saturate":  test_saturate();
+      "saturate_frames": test_saturate_frames();
       default:     abort($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tb/reset_x_tb.sv b/tb/reset_x_tb.sv
index 1fea212..9748af8 100644
--- a/tb/reset_x_tb.sv
+++ b/tb/reset_x_tb.sv
@@ -11,7 +11,7 @@ module reset_x_tb;
   localparam int  CORE_CYCLES = 400;
   localparam int  READY_LOW_CYCLES = 150;
   localparam int  ACK_TIMEOUT = 8;
-  localparam logic [31:0] BLOCK_ID = 32'h5043_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_0101;
 
   logic clk = 1'b0;
   logic ctl_clk = 1'b0;
diff --git a/tests/dense/photon_compressor_dense_tb.sv b/tests/dense/photon_compressor_dense_tb.sv
index cac55a3..0e97a00 100644
--- a/tests/dense/photon_compressor_dense_tb.sv
+++ b/tests/dense/photon_compressor_dense_tb.sv
@@ -22,7 +22,7 @@ module photon_compressor_dense_tb;
   localparam logic [7:0] ADDR_BYTES  = 8'h10;
   localparam logic [7:0] ADDR_COUNTS = 8'h14;
 
-  localparam logic [31:0] BLOCK_ID = 32'h5043_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5043_0101;
 
   // Ports
   logic        clk = 1'b0;
