Power recovery of the 90 MHz grade (release 1.5), on release 1.4's sources

The stream is release 1.3.1's for every input, word for word, and the block ID
stays 0x5043_0200. The power recovery's record in runs/ gives the breakdown
that each change answers and its measured gain.

- mq_coder: each of the 64 context words has a clock gate of its own below the
  lane's context gate, enabled by the clear at a pass's first decision or a
  write to that word, decoded from the registered write label and write valid;
  the words lose their hold multiplexers. The coding register returns to
  INITENC when a pass's first decision enters the coding stage with no decision
  behind it, for a pass that its lane stopped early.
- coder_lane: a lane whose plane turns out empty when its stripe completes
  stops taking decisions for the rest of the pass, reports its pass result
  (no codeword, no raw samples; the packer never reads an empty plane's
  segment) as soon as every earlier result of the lane is reported, and then
  lets its gates close. The decision registers take only the
  lane's own decisions, so an idle lane's coder inputs hold still. The FIFO
  gate opens only for a push and clocks only the FIFO storage; the FIFO's other
  registers move to the packer gate. The word gates take scan_en as their test
  enable.
- photon_compressor: the planes of each slot that are empty once its stripe is
  complete, registered, to every lane.

diff -ruN a/rtl/coder_lane.sv b/rtl/coder_lane.sv
--- a/rtl/coder_lane.sv
+++ b/rtl/coder_lane.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        dec_valid,
   input  logic        dec_first,
@@ -12,6 +13,8 @@
   input  logic [2:0]  pass_plane,
   input  logic        pass_slot,
   input  logic        pass_empty,
+  // Planes of each stripe buffer slot found empty once the stripe is complete
+  input  logic [1:0][7:0] slot_empty,
 
   output logic        hold,
 
@@ -42,18 +45,30 @@
   logic [10:0] input_index;
   logic        input_live;
 
+  // A pass that starts before its stripe is complete codes every plane. Once the
+  // stripe completes and the lane's plane turns out empty, the lane stops taking
+  // decisions for the rest of the pass and lets its clocks close once it has
+  // reported the pass result: the packer never reads an empty plane's segment.
+  logic        plane_empty;
+  logic        empty_stop;
+  logic        stopped;
+
   assign input_index = dec_first ? 11'd0 : input_count[10:0];
-  assign input_live = dec_valid & (dec_first ? ~pass_empty : pass_live);
+  assign input_live = dec_valid & (dec_first ? ~pass_empty : pass_live & ~empty_stop);
+  assign plane_empty = slot_empty[front_slot][front_plane];
+  assign empty_stop = pass_live & plane_empty;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_live <= 1'b0;
       input_count <= 12'd2048;
       pass_live <= 1'b0;
+      stopped <= 1'b0;
       front_plane <= 3'd0;
       front_slot <= 1'b0;
     end else begin
       in_live <= input_live;
+      stopped <= empty_stop & ~(dec_valid & dec_first);
       if (dec_valid) begin
         input_count <= {1'b0, input_index} + 12'd1;
       end
@@ -61,14 +76,16 @@
         pass_live <= ~pass_empty;
         front_plane <= pass_plane;
         front_slot <= pass_slot;
-      end else if (input_live && input_index == 11'd2047) begin
+      end else if (empty_stop || input_live && input_index == 11'd2047) begin
         pass_live <= 1'b0;
       end
     end
   end
 
+  // Decision registers take only the lane's own decisions, so a lane that is not
+  // coding holds its inputs still
   always_ff @(posedge clk) begin
-    if (dec_valid) begin
+    if (input_live) begin
       in_first <= dec_first;
       in_bit <= dec_bit;
       in_label <= dec_label;
@@ -77,16 +94,20 @@
   end
 
   // lane clocks
-  // Each register group has a gate of its own with the same enable, so that the
-  // tree below a gate stays small and close to its registers.
+  logic empty_waiting;
+
+  // Each register group has a gate of its own, so that the tree below a gate
+  // stays small and close to its registers. The context, coder and packer gates
+  // open while the lane is busy; the FIFO gate opens for a push.
   logic context_clk;
   logic coder_clk;
   logic packer_clk;
   logic fifo_clk;
   logic lane_busy;
   logic gate_enable;
+  logic push;
 
-  assign gate_enable = in_live | lane_busy;
+  assign gate_enable = in_live | lane_busy | stopped | empty_waiting;
 
   clock_gate u_context_gate (
     .clk         (clk),
@@ -111,7 +132,7 @@
 
   clock_gate u_fifo_gate (
     .clk         (clk),
-    .enable      (gate_enable),
+    .enable      (push),
     .test_enable (test_mode),
     .gated_clk   (fifo_clk)
   );
@@ -162,6 +183,7 @@
     .clk         (coder_clk),
     .context_clk (context_clk),
     .rst_n       (rst_n),
+    .scan_en     (scan_en),
     .next_valid  (in_live),
     .next_first  (in_first),
     .next_label  (in_label),
@@ -505,7 +527,7 @@
 
   assign displaced = push_packer & store_done;
 
-  always_ff @(posedge fifo_clk or negedge rst_n) begin
+  always_ff @(posedge packer_clk or negedge rst_n) begin
     if (!rst_n) begin
       spare_valid <= 1'b0;
     end else begin
@@ -513,7 +535,7 @@
     end
   end
 
-  always_ff @(posedge fifo_clk) begin
+  always_ff @(posedge packer_clk) begin
     if (close) begin
       spare_entry <= {1'b1, packer_slot, packer_plane, word_after, bytes_after};
     end else if (displaced) begin
@@ -526,7 +548,6 @@
   logic [2:0]  fifo_write;
   logic [2:0]  fifo_read;
   logic [3:0]  fifo_count;
-  logic        push;
   logic        pop;
   logic [42:0] push_entry;
   logic [42:0] head;
@@ -550,13 +571,17 @@
   assign wr_data = head[31:0];
   assign pop = wr_req & wr_grant;
 
+  // The FIFO storage is the FIFO gate's only load, and that gate opens only for
+  // a push, so the 344 storage flops are clocked only when an entry is written.
+  // The FIFO's pointers, spare word and result registers take the packer gate's
+  // clock, which opens whenever the lane is busy.
   always_ff @(posedge fifo_clk) begin
     if (push) begin
       fifo_entry[fifo_write] <= push_entry;
     end
   end
 
-  always_ff @(posedge fifo_clk or negedge rst_n) begin
+  always_ff @(posedge packer_clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_write <= 3'd0;
       fifo_read <= 3'd0;
@@ -575,7 +600,35 @@
   // result of the pass, reported once its closing word is granted
   logic result_waiting;
 
-  always_ff @(posedge fifo_clk or negedge rst_n) begin
+  // An empty plane's result waits until every earlier result of the lane is
+  // reported, since the previous pass can still be closing when the lane stops.
+  // The count holds the passes that the lane has started and not yet reported.
+  logic [1:0] results_owed;
+  logic       empty_report;
+  logic       empty_slot;
+  logic [2:0] empty_plane;
+
+  assign empty_report = empty_waiting & (results_owed == 2'd1);
+
+  always_ff @(posedge packer_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      results_owed <= 2'd0;
+      empty_waiting <= 1'b0;
+      empty_slot <= 1'b0;
+      empty_plane <= 3'd0;
+    end else begin
+      results_owed <= results_owed + {1'b0, in_live & in_first} - {1'b0, res_valid};
+      if (stopped) begin
+        empty_waiting <= 1'b1;
+        empty_slot <= front_slot;
+        empty_plane <= front_plane;
+      end else if (empty_report) begin
+        empty_waiting <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge packer_clk or negedge rst_n) begin
     if (!rst_n) begin
       res_valid <= 1'b0;
       result_waiting <= 1'b0;
@@ -584,13 +637,19 @@
       res_length <= 9'd0;
       res_raw_start <= 12'd0;
     end else begin
-      res_valid <= pop & head[42];
+      res_valid <= (pop & head[42]) | empty_report;
       if (close) begin
         result_waiting <= 1'b1;
         res_slot <= packer_slot;
         res_plane <= packer_plane;
         res_length <= length_now;
         res_raw_start <= raw_start_now;
+      end else if (empty_report) begin
+        // an empty plane's result: no codeword and no raw samples
+        res_slot <= empty_slot;
+        res_plane <= empty_plane;
+        res_length <= 9'd0;
+        res_raw_start <= 12'd2048;
       end else if (pop && head[42]) begin
         result_waiting <= 1'b0;
       end
@@ -647,7 +706,7 @@
 
   // Checks: no word is lost, no segment exceeds 256 bytes, and passes do not overlap
   // in the packer.
-  always @(posedge fifo_clk) begin
+  always @(posedge packer_clk) begin
     if (rst_n) begin
       assert (!(push && fifo_count == 4'd8 && !pop));
       assert (!(spare_valid && (push_packer || store_done)));
@@ -655,6 +714,11 @@
       assert (!(flush_valid && pack_valid && pack_coded && pack_count != 2'd0));
       assert (!(open && pack_count != 2'd0));
       assert (in_count <= 3'd4);
+      assert (!(empty_report && (close || result_waiting || packer_close_pending || pop && head[42])));
+      assert (!(stopped && empty_waiting));
+      assert (!(empty_waiting && in_live && in_first));
+      assert (!(results_owed == 2'd3 && in_live && in_first));
+      assert (!(results_owed == 2'd0 && res_valid));
       if (close) begin
         assert (!result_waiting);
         assert ({1'b0, word_after, 2'b00} + {6'd0, position_after} <= 9'd256);
diff -ruN a/rtl/mq_coder.sv b/rtl/mq_coder.sv
--- a/rtl/mq_coder.sv
+++ b/rtl/mq_coder.sv
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        context_clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   // decision for the coding stage, one cycle ahead
   input  logic        next_valid,
@@ -281,16 +282,42 @@
     end
   end
 
-  always_ff @(posedge context_clk) begin
-    if (next_valid && next_first) begin
-      for (int k = 0; k < 64; k++) begin
-        context_state[k] <= 6'd0;
-      end
-      context_mps <= '0;
-    end else if (write_valid) begin
-      context_state[write_label] <= write_state;
-      context_mps[write_label] <= write_mps;
+  // Each context word has a clock gate of its own below the context gate, so a
+  // coding lane clocks one word a cycle instead of all 64. The gate opens for the
+  // clear at a pass's first decision and for a write to its word; its enable comes
+  // from the registered write label and write valid, never from the new state.
+  // The word takes the cleared or the written value without a hold multiplexer.
+  // In scan shift scan_en opens every gate; in capture the enable decides.
+  logic        context_clear;
+  logic [5:0]  context_state_d;
+  logic        context_mps_d;
+  logic [63:0] word_enable;
+  logic [63:0] word_clk;
+
+  assign context_clear = next_valid & next_first;
+  assign context_state_d = context_clear ? 6'd0 : write_state;
+  assign context_mps_d = context_clear ? 1'b0 : write_mps;
+
+  for (genvar k = 0; k < 64; k++) begin : g_context_word
+    assign word_enable[k] = context_clear | (write_valid & (write_label == 6'(k)));
+
+    clock_gate u_word_gate (
+      .clk         (context_clk),
+      .enable      (word_enable[k]),
+      .test_enable (scan_en),
+      .gated_clk   (word_clk[k])
+    );
+
+    logic [5:0] word_state;
+    logic       word_mps;
+
+    always_ff @(posedge word_clk[k]) begin
+      word_state <= context_state_d;
+      word_mps <= context_mps_d;
     end
+
+    assign context_state[k] = word_state;
+    assign context_mps[k] = word_mps;
   end
 
   // register stage inputs
@@ -429,7 +456,10 @@
   end
 
   // Return to INITENC after the last coded decision. The first byte out of a pass
-  // only discards the byte before the codeword.
+  // only discards the byte before the codeword. A pass that its lane stopped
+  // early never reaches its last decision, so the first decision of the next
+  // pass also returns the register to INITENC as it enters the coding stage;
+  // after a pass that ended normally that finds the register there already.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       c_reg <= '0;
@@ -448,6 +478,11 @@
         b_reg <= b_next;
         b_real <= real_next;
       end
+    end else if (next_valid && next_first) begin
+      c_reg <= '0;
+      ct_reg <= 4'd12;
+      b_reg <= 8'd0;
+      b_real <= 1'b0;
     end
   end
 
diff -ruN a/rtl/photon_compressor.sv b/rtl/photon_compressor.sv
--- a/rtl/photon_compressor.sv
+++ b/rtl/photon_compressor.sv
@@ -332,6 +332,20 @@
     .desc_coded       (desc_coded)
   );
 
+  // Planes of each slot that are empty once its stripe is complete, for the lanes
+  // that started a pass before then
+  logic [1:0][7:0] slot_empty;
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      slot_empty <= '0;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        slot_empty[s] <= slot_row3_words[s][7] ? ~slot_occupancy[s] : 8'h00;
+      end
+    end
+  end
+
   // Coder lanes, each behind its own copy of the decision registers
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic       lane_valid;
@@ -363,6 +377,7 @@
       .clk           (clk),
       .rst_n         (core_rst_n),
       .test_mode     (test_mode),
+      .scan_en       (scan_en),
       .dec_valid     (lane_valid),
       .dec_first     (lane_first),
       .dec_bit       (lane_bit),
@@ -370,6 +385,7 @@
       .pass_plane    (lane_plane),
       .pass_slot     (lane_slot),
       .pass_empty    (lane_empty),
+      .slot_empty    (slot_empty),
       .hold          (lane_hold[l]),
       .wr_req        (wr_req[l]),
       .wr_slot       (wr_slot[l]),
