diff --git a/model/photon_model.py b/model/photon_model.py
index e5fd3ac..6b291f4 100644
--- a/model/photon_model.py
+++ b/model/photon_model.py
@@ -6,7 +6,8 @@ STRIPE_ROWS = 4
 SAMPLES = STRIPE_ROWS * TILE_COLUMNS
 PLANES = 8
 SEGMENT_BYTES = 256
-KEEP_DECISION = 256
+KEEP_DECISION = 512
+BUDGET_RESERVE = 6
 HEADER_WORDS = 9
 DEFAULT_ROUND = 0x00800222
 
@@ -356,11 +357,10 @@ class MQEncoder:
 
 # Budget rule
 
-def budget_allows(decision, shifts_before):
-    """Keep test for decision i >= 256, given S(i - 1)."""
-    coded = (shifts_before + 30) // 7 + 2
+def budget_allows(decision, bytes_before):
+    """Keep test for decision j >= KEEP_DECISION, given the bytes of decisions 0 to j - 2."""
     raw = ceil_div(SAMPLES - 1 - decision, 8)
-    return coded + raw <= SEGMENT_BYTES
+    return bytes_before + BUDGET_RESERVE + raw <= SEGMENT_BYTES
 
 
 def raw_bytes(bits, first):
@@ -385,13 +385,13 @@ class Segment:
 
 def code_plane(bits, labels):
     encoder = MQEncoder()
-    shifts_before = 0
+    bytes_before = 0
     for i in range(SAMPLES):
-        if i >= KEEP_DECISION and not budget_allows(i, shifts_before):
+        if i >= KEEP_DECISION and not budget_allows(i, bytes_before):
             if i == KEEP_DECISION:
                 return Segment(b"", 0, False, raw_bytes(bits, 0))
             return Segment(encoder.flush(), i, False, raw_bytes(bits, i))
-        shifts_before = encoder.shifts
+        bytes_before = encoder.emitted()
         encoder.encode(bits[i], labels[i])
     return Segment(encoder.flush(), SAMPLES, False, b"")
 
diff --git a/rtl/coder_lane.sv b/rtl/coder_lane.sv
index 6638309..f84da8a 100644
--- a/rtl/coder_lane.sv
+++ b/rtl/coder_lane.sv
@@ -150,6 +150,7 @@ module coder_lane (
   logic        coded_drop;
   logic [3:0]  coded_shift;
   logic [1:0]  bytes_bound;
+  logic [1:0]  byte_step;
   logic [1:0]  decision_count;
   logic [15:0] decision_data;
   logic        flush_valid;
@@ -170,6 +171,7 @@ module coder_lane (
     .code_drop   (coded_drop),
     .coded_shift (coded_shift),
     .bytes_bound (bytes_bound),
+    .byte_step   (byte_step),
     .byte_count  (decision_count),
     .byte_data   (decision_data),
     .flush_valid (flush_valid),
@@ -178,18 +180,16 @@ module coder_lane (
     .busy        (coder_busy)
   );
 
-  // Budget rule. The score holds floor((S + 30) / 7) and its remainder for the
-  // shifts that have left the register stage, so adding the shift now there gives
-  // S(i - 1) for the decision after the one being coded.
+  // Budget rule. The count holds the codeword bytes of the decisions that have
+  // left the register stage, so adding the step of the one there gives the bytes
+  // of decisions 0 to j - 2 when decision j - 1 is coded, whatever the gaps.
+  localparam logic [9:0] BUDGET_LIMIT = 10'd250;
+
   logic        next_coded;
   logic        prev_coded;
-  logic [8:0]  quotient;
-  logic [2:0]  remainder;
-  logic [4:0]  remainder_sum;
-  logic [1:0]  quotient_step;
-  logic [2:0]  remainder_next;
-  logic [9:0]  quotient_sum;
-  logic [8:0]  quotient_next;
+  logic [8:0]  coded_bytes;
+  logic [9:0]  bytes_sum;
+  logic [8:0]  bytes_next;
   logic [9:0]  budget;
   logic        budget_ok;
   logic        continue_next;
@@ -200,67 +200,47 @@ module coder_lane (
 
   assign coded = code_valid & (code_first | next_coded);
 
-  assign remainder_sum = {2'd0, remainder} + {1'b0, coded_shift};
-
-  always_comb begin
-    if (remainder_sum >= 5'd21) begin
-      quotient_step = 2'd3;
-    end else if (remainder_sum >= 5'd14) begin
-      quotient_step = 2'd2;
-    end else if (remainder_sum >= 5'd7) begin
-      quotient_step = 2'd1;
-    end else begin
-      quotient_step = 2'd0;
-    end
-  end
-
-  // subtracting 7 quotient_step is adding quotient_step modulo 8
-  assign remainder_next = remainder_sum[2:0] + {1'b0, quotient_step};
-  assign quotient_sum = {1'b0, quotient} + {8'd0, quotient_step};
-  assign quotient_next = quotient_sum[9] ? 9'd511 : quotient_sum[8:0];
+  assign bytes_sum = {1'b0, coded_bytes} + {8'd0, byte_step};
+  assign bytes_next = bytes_sum[9] ? 9'd511 : bytes_sum[8:0];
 
-  // score + step + tail <= 254, with the step known late
-  assign budget = {1'b0, quotient} + {1'b0, code_tail};
+  // count + step + reserve + tail <= 256, with the step known late
+  assign budget = {1'b0, coded_bytes} + {1'b0, code_tail};
 
   always_comb begin
-    case (quotient_step)
-      2'd0: budget_ok = budget <= 10'd254;
-      2'd1: budget_ok = budget <= 10'd253;
-      2'd2: budget_ok = budget <= 10'd252;
-      default: budget_ok = budget <= 10'd251;
+    case (byte_step)
+      2'd0: budget_ok = budget <= BUDGET_LIMIT;
+      2'd1: budget_ok = budget <= BUDGET_LIMIT - 10'd1;
+      default: budget_ok = budget <= BUDGET_LIMIT - 10'd2;
     endcase
   end
 
-  assign continue_next = (code_index < 11'd255) | budget_ok;
+  assign continue_next = (code_index < 11'd511) | budget_ok;
   assign coded_last = coded & ((code_index == 11'd2047) | ~continue_next);
-  assign coded_drop = coded_last & (code_index == 11'd255);
+  assign coded_drop = coded_last & (code_index == 11'd511);
   assign raw = code_valid & ~coded;
   assign raw_first = raw & prev_coded;
-  assign restart = raw_first & (code_index == 11'd256);
+  assign restart = raw_first & (code_index == 11'd512);
   assign pass_end = code_index == 11'd2047;
 
   always_ff @(posedge coder_clk or negedge rst_n) begin
     if (!rst_n) begin
       next_coded <= 1'b0;
       prev_coded <= 1'b0;
-      quotient <= 9'd4;
-      remainder <= 3'd2;
+      coded_bytes <= 9'd0;
     end else begin
       if (code_valid) begin
         next_coded <= coded & ~coded_last;
         prev_coded <= coded;
       end
       if (code_valid && code_first) begin
-        quotient <= 9'd4;
-        remainder <= 3'd2;
+        coded_bytes <= 9'd0;
       end else begin
-        quotient <= quotient_next;
-        remainder <= remainder_next;
+        coded_bytes <= bytes_next;
       end
     end
   end
 
-  // Raw store of samples 0 to 255, one word per 32 samples into words 56 to 63.
+  // Raw store of samples 0 to 511, one word per 32 samples into words 48 to 63.
   // Sample 32w + k goes to bit 7 - k % 8 of byte k / 8.
   logic [30:0] store_bits;
   logic [31:0] store_word;
@@ -268,12 +248,12 @@ module coder_lane (
   logic [42:0] store_entry;
 
   assign store_word = {store_bits, code_bit};
-  assign store_done = code_valid & (code_index < 11'd256) & (code_index[4:0] == 5'd31);
-  assign store_entry = {1'b0, front_slot, front_plane, 3'b111, code_index[7:5],
+  assign store_done = code_valid & (code_index < 11'd512) & (code_index[4:0] == 5'd31);
+  assign store_entry = {1'b0, front_slot, front_plane, 2'b11, code_index[8:5],
                         store_word[7:0], store_word[15:8], store_word[23:16], store_word[31:24]};
 
   always_ff @(posedge packer_clk) begin
-    if (code_valid && code_index < 11'd256) begin
+    if (code_valid && code_index < 11'd512) begin
       store_bits <= store_word[30:0];
     end
   end
@@ -457,9 +437,9 @@ module coder_lane (
   assign merged = {32'd0, keep_bytes} | ({32'd0, in_data} << {keep_position, 3'd0});
   assign spill = total > 4'd4;
 
-  // A codeword word at 56 or above before the decision at 256 belongs to a
+  // A codeword word at 48 or above before the decision at 512 belongs to a
   // codeword that will be dropped, and would overwrite the raw store.
-  assign block = pack_valid & (slot_index < 11'd256) & (keep_word >= 6'd56);
+  assign block = pack_valid & (slot_index < 11'd512) & (keep_word >= 6'd48);
   assign push_packer = spill & ~block;
   assign word_after = keep_word + {5'd0, push_packer};
   assign bytes_after = spill ? merged[63:32] : merged[31:0];
@@ -515,7 +495,7 @@ module coder_lane (
 
   // Spare word, written the cycle after it is formed: the word that closes a pass,
   // or a packer word that meets a raw-store word. Raw-store words fall in decisions
-  // 31 to 255, where the packer gets two bytes at most per cycle and cannot write
+  // 31 to 511, where the packer gets two bytes at most per cycle and cannot write
   // in two cycles running, and a close comes within a few cycles of a pass start.
   logic        spare_valid;
   logic [42:0] spare_entry;
@@ -636,9 +616,9 @@ module coder_lane (
   end
 
   assign byte_stage_count = !byte_valid ? 2'd0 : byte_coded ? decision_count : {1'b0, byte_raw};
-  assign raw_soon = (code_valid & (code_index < 11'd256) & (code_index[4:0] == 5'd31))
-                  | (in_live & (in_index < 11'd256) & (in_index[4:0] == 5'd31))
-                  | ((input_count < 12'd256) & (input_count[4:0] >= 5'd27));
+  assign raw_soon = (code_valid & (code_index < 11'd512) & (code_index[4:0] == 5'd31))
+                  | (in_live & (in_index < 11'd512) & (in_index[4:0] == 5'd31))
+                  | ((input_count < 12'd512) & (input_count[4:0] >= 5'd27));
   assign close_soon = closing | (in_live & (in_index >= 11'd2040)) | (pass_live & (input_count >= 12'd2043));
   assign hold_bytes = {1'b0, fifo_count, 2'b00}
                     + {4'd0, spare_valid, 2'b00}
diff --git a/rtl/mq_coder.sv b/rtl/mq_coder.sv
index 5cc0a6f..098ae6e 100644
--- a/rtl/mq_coder.sv
+++ b/rtl/mq_coder.sv
@@ -19,6 +19,7 @@ module mq_coder (
   // register stage
   output logic [3:0]  coded_shift,
   output logic [1:0]  bytes_bound,
+  output logic [1:0]  byte_step,
 
   // byte stage, two cycles after the coding stage
   output logic [1:0]  byte_count,
@@ -452,6 +453,10 @@ module mq_coder (
 
   assign bytes_bound = {1'b0, one_byte} + {1'b0, two_if_stuffed};
 
+  // Bytes out of the decision in the register stage, the pending byte counted
+  // from its first byte out, as the flush will send it
+  assign byte_step = {1'b0, one_byte} + {1'b0, two_bytes};
+
   // Align the next addend to the CT it will meet. Qe is shifted once by CT - n + 16,
   // which is at least 2, and each outcome of the decision now in the loop takes a
   // fixed slice. The first decision of a pass meets CT = 12.
diff --git a/rtl/stripe_packer.sv b/rtl/stripe_packer.sv
index 4c0548b..d90be3b 100644
--- a/rtl/stripe_packer.sv
+++ b/rtl/stripe_packer.sv
@@ -173,8 +173,8 @@ module stripe_packer #(
   assign following_plane = lowest_plane(planes_above);
   assign plane_end       = (word_count == last_word[plane]);
 
-  // A fully raw plane starts with the words that held its first 256 samples
-  assign word_offset = (result_raw[pack_slot][plane] == 12'd0) ? 6'd56 : 6'd0;
+  // A fully raw plane starts with the words that held its first 512 samples
+  assign word_offset = (result_raw[pack_slot][plane] == 12'd0) ? 6'd48 : 6'd0;
 
   assign packet_ready = stored_valid[pack_slot]
                       & ((result_seen[pack_slot] & stored_coded[pack_slot]) == stored_coded[pack_slot]);
diff --git a/tests/cases/gaps.exp b/tests/cases/gaps.exp
index b3ff586..e486f9a 100644
--- a/tests/cases/gaps.exp
+++ b/tests/cases/gaps.exp
@@ -623,7 +623,7 @@
 080800000
 180800000
 000000004
-000000000
+0008000c8
 000800039
 000800005
 000800004
@@ -631,70 +631,56 @@
 000800003
 080800000
 080800000
-024101291
-020120a9c
-024808204
-090040080
-052000c80
-081200194
-0a2481810
-0900c006a
-095200a82
-002000388
-001100450
-000880123
-000d40134
-020a14010
-001400022
-00201a000
-000114c9a
-02ac01d12
-0000810ca
-000100a24
-08cd00200
-0a00a0044
-002540209
-000010024
-000353042
-00052b508
-010200000
-000000032
-081103894
-008f40050
-002880004
-019052200
-0c40090b0
-026825900
-000880108
-00040c000
-000081064
-044000450
-000048880
-020122800
-04a942080
-0400c42d4
-004001600
-000c01410
-04470610b
-0c082028a
-080818008
-014000400
-000284000
-02135174b
-002404816
-094000100
-05d122000
-022448008
-015840080
-002810401
-0460c3895
-008211001
-088441014
-003241400
-00b000408
-000c0062a
-040820246
-00c844200
+08c7aaeb5
+0fdfc3e5b
+019808fec
+0e941efdf
+0fcc9c9e8
+05b6cb210
+00bf1a93e
+044f3b5d5
+0b8828624
+0492d241b
+0f796abf9
+04faf9ee6
+0b33f5d4a
+05a651fa3
+0cb6b2b6d
+061c56c84
+0a6347400
+0906c2adb
+04a62adae
+0ca36749b
+01a6cdc01
+0253f1482
+041c3078f
+09b9a408c
+083a72a6f
+0a1aea7d7
+0001bf8ba
+0fdac4a61
+06f3ab9c4
+0ae24b228
+0c71d2a21
+03ca80cbb
+05be77da5
+002f4c5df
+09d4de7da
+06fc05cb4
+03f33a7d5
+0773be06b
+042454f9e
+06b40f677
+0c3492c4e
+0c7b34ab9
+004c6853f
+061b25e99
+06a94ef64
+02cd69769
+0c8ded185
+03295fbe1
+09e01965f
+02fdca3d2
 0520dc39c
 0057413d8
 0ff46fa05
diff --git a/tests/cases/gaps.len b/tests/cases/gaps.len
index 60d2df9..4391b0b 100644
--- a/tests/cases/gaps.len
+++ b/tests/cases/gaps.len
@@ -1,3 +1,3 @@
 // generated by python3 model/gen_cases.py; do not edit
 00003000
-000002f6
+000002e8
diff --git a/tests/cases/malformed.exp b/tests/cases/malformed.exp
index eb40c19..3175695 100644
--- a/tests/cases/malformed.exp
+++ b/tests/cases/malformed.exp
@@ -77,7 +77,7 @@
 03d864a70
 100005fe7
 0000100c0
-000000000
+00080009a
 000800020
 000800005
 000800004
@@ -85,70 +85,45 @@
 080800000
 080800000
 080800000
-080000002
-008308024
-009000044
-0000a081a
-08200a003
-001031823
-0000408c2
-06082da08
-052240100
-00000a021
-080500428
-000208601
-0008d0094
-000100000
-000140000
-000149000
-010010108
-040144400
-05005088c
-010004040
-000094004
-000080100
-000400000
-000001054
-041090804
-0908c0010
-0401490cc
-010100000
-080008410
-008810004
-000801000
-080048400
-048051000
-001000800
-008004800
-01c180001
-000d05c15
-001000044
-080044410
-00c880080
-040180104
-001000914
-008140008
-001090015
-010880080
-044048000
-00100001c
-010000080
-001440000
-004004400
-010000190
-005c00000
-000000040
-008000000
-0c0000400
-004811008
-000004044
-040040810
-000400001
-000000000
-018050000
-004884008
-018010800
-051000000
+0a305c96d
+05001472c
+0bfbfa259
+06709cee3
+0458b27c7
+0b4dac159
+017bfb582
+0d638c23d
+0a566416f
+01eae4945
+0fcdab87a
+0bfc9592f
+045b26afb
+0cd5e870d
+0253b7adb
+0a3488c47
+069d3fd2e
+09e8d728c
+02ee15a93
+088965dc2
+09cc16414
+0c68e0118
+0786d1d8f
+04bf48300
+013f878ab
+012a63f78
+064ffd3a6
+05020400b
+0b04af3ad
+0d0dc681b
+0b01fae82
+0dba3da60
+0060d708a
+03ef57018
+0643a842e
+074c86dc7
+075f266f4
+0346c09e4
+000008b29
 0ae01d1a4
 02f65ed18
 0a91e01f2
@@ -226,7 +201,7 @@
 044652edf
 100007f29
 000020040
-000000000
+0008000b0
 000800022
 000800004
 000800004
@@ -234,70 +209,50 @@
 080800000
 080800000
 080800000
-00c08ecf3
-000220880
-08015014c
-000020000
-000008480
-000d00470
-010400100
-019b84261
-040048020
-000002080
-00a420300
-080290002
-085423000
-009000880
-0000000a0
-04c140001
-044300108
-008229020
-040302242
-020404000
-001088080
-0a2840080
-090000083
-010402183
-000080032
-00b100340
-020000222
-000000010
-004008256
-000000004
-000a1c002
-000020b14
-084000801
-000124020
-00a0a0620
-011c09401
-041010062
-000010880
-000800122
-09c408200
-00050f002
-004202030
-011034044
-000202000
-084008183
-05240a020
-002008005
-002004020
-010800001
-00008080d
-014a12298
-055050060
-0180006af
-000408101
-008000000
-000090320
-020003000
-040806060
-000600019
-00089a000
-010051081
-08300c060
-004801004
-000440000
+0f91d0eff
+014b457f7
+0494a4af0
+039b1cd44
+0b875a013
+0eb442f9f
+03fd850a8
+093d8b173
+0e36feed6
+0f1a3d81c
+061019d17
+0e9c32c5c
+0e47166ae
+00d628b51
+07bc30012
+026f7221b
+0ae21418e
+0027af1f0
+07e23f29d
+036e6f582
+05518a399
+05c8ad9ed
+0ad7c1ff1
+0961d8baf
+0a95ec4c2
+0857f0cd5
+0ad231aa0
+0c0dad63c
+0d76d00bf
+05958aaeb
+0efcc3497
+036776e6a
+0ac99a0b3
+06600e0f2
+0d957afea
+073a546d7
+0c94e2eda
+0202412d6
+07e9d0ba7
+0e6a8efe2
+0a0ed927a
+04f5920fa
+0c603dac2
+0eb7890d8
 07fe4fd5d
 07062c8d9
 067eb2cf8
diff --git a/tests/cases/malformed.len b/tests/cases/malformed.len
index 1afa2e9..d9e3a85 100644
--- a/tests/cases/malformed.len
+++ b/tests/cases/malformed.len
@@ -1,3 +1,3 @@
 // generated by python3 model/gen_cases.py; do not edit
 00002c7d
-000001c8
+0000019b
diff --git a/tests/cases/workload.exp b/tests/cases/workload.exp
index 55a87f3..cbe8988 100644
--- a/tests/cases/workload.exp
+++ b/tests/cases/workload.exp
@@ -212,7 +212,7 @@
 000001f07
 17fee7aab
 000000004
-000000000
+00080009a
 000800014
 000800005
 000800002
@@ -220,70 +220,45 @@
 080800000
 080800000
 080800000
-004182300
-020018800
-048000081
-003000080
-0808006a0
-00a019085
-000300204
-010080084
-010010208
-010000040
-000028080
-000800001
-000000080
-000400812
-010000000
-050050200
-0a5008000
-000208000
-08c000000
-040104180
-003000000
-001080000
-00b061008
-015200000
-002010010
-006048000
-0a0040000
-0100000c8
-084a01114
-00c080000
-000100810
-00c280008
-00018e4c0
-087031020
-080008400
-000041800
-060006000
-000008000
-000202200
-004000040
-044050209
-001090110
-026080000
-000008100
-000803200
-0d0000002
-0088010a8
-040022850
-080c04090
-000400704
-041090080
-00000210c
-060020000
-000060202
-000000802
-08402c000
-00c000004
-00a015085
-060014202
-010104000
-04402000c
-000020002
-008100400
-000a00000
+03fa9578d
+0920b9c31
+02a909126
+06d5fa186
+09e4b5b0c
+02144dc6e
+00e360889
+01a5d998a
+0c6c365b2
+099c3f88a
+0489440c5
+0f4197895
+0a15facad
+0d1956618
+0b0ba5a07
+0f1d1cbaa
+03bd85a3f
+0a6e03206
+0e84fe7b7
+0613594b7
+036bdb36b
+07b35eef8
+099684bb8
+0fd7b75be
+0d4fed4c6
+074cee348
+0c197a289
+0f30bee5d
+0f1fd93ca
+062c8f6c6
+013359d50
+012a53b4e
+00054c259
+06f75c98b
+0aa439dcd
+0d8cc032d
+034b12b9f
+08965cf82
+000003724
 0bdefc0a2
 09c92459d
 066596af1
@@ -355,7 +330,7 @@
 0823e5cab
 10000bfc0
 000000006
-000000000
+0008000b1
 000800024
 000800006
 080800000
@@ -363,70 +338,51 @@
 080800000
 080800000
 080800000
-038000010
-000440001
-053101000
-000000401
-08c840000
-090c2b3f6
-000020013
-000822ce0
-004101400
-000080804
-002808010
-010001004
-016054400
-000100000
-0a04500a0
-000484400
-000520088
-046010898
-000004812
-008080010
-060000082
-008801468
-044060608
-0a0000000
-0044080c0
-0884a0084
-000200002
-0a2040c00
-010000802
-001182208
-080700220
-000084880
-020101080
-000040208
-001000014
-011001d00
-0a020a008
-085428404
-020808011
-000804144
-040286006
-004024000
-000842000
-082242001
-020110030
-009005201
-048628804
-020805000
-040046404
-004301400
-0c0000881
-0182010c1
-020000100
-0c0400010
-006854042
-01224840a
-001408000
-0a0103000
-000601490
-040000018
-000080c21
-002940404
-004220291
-0a1100804
+0101eaa49
+0e5d9ac2f
+0aa37b376
+0d2dda43c
+033bc96e6
+0778e7f08
+0cdd8b48a
+0b80103fc
+01627d1cb
+0dedb823e
+07e325e32
+0b0cc1b41
+078dbf0f1
+0817a0046
+06e273e46
+07a98cc7d
+08cf36c84
+01303d0b9
+0ee2e1ddb
+0e2c8e7bb
+0dd363a70
+055e14edf
+0a0593ed7
+021ee6bdf
+0d3f4e14d
+0c6e816b9
+0a91b6941
+04aeafec8
+06e94c0ad
+094fa10b2
+00b4dcebb
+0b962cf30
+0aff71571
+0b2109cae
+078c69ee5
+0846c4667
+0c43b252c
+021b5115a
+07e732b5c
+0e56d825d
+05070b880
+096e81e46
+0abc284b4
+0f3edd55c
+00000007f
 0de5eb18e
 096450714
 08a7a60b2
@@ -503,7 +459,7 @@
 0ffac34f1
 10000007f
 000000008
-000000000
+0008000b0
 000800024
 080800000
 080800000
@@ -511,70 +467,50 @@
 080800000
 080800000
 080800000
-0800106c0
-085012200
-040940120
-088042220
-004010065
-000008021
-002010020
-000460020
-080000448
-000009445
-02800a010
-0171440a4
-082006100
-00942c802
-080104045
-088400a80
-020040084
-0cd000080
-014100084
-010000011
-089026000
-0000a8a90
-081000434
-001301304
-081400400
-02080810a
-02c004110
-060908800
-020660082
-000080000
-004030011
-000040000
-020800422
-08a204005
-040100200
-000004000
-021000080
-0000a0220
-010027250
-082048080
-040304012
-088002001
-004223800
-058202041
-080000348
-05c680096
-0c4000140
-000004402
-028020888
-041002280
-002a61802
-0081a0000
-0b2801021
-080910000
-008200000
-008204084
-000010a06
-040480504
-000000000
-002180002
-004000480
-000442281
-0c0001042
-044432c00
+074ad54d9
+078ec3ce8
+02e3ec9a6
+09bab6f88
+0cf990959
+05924378f
+0d156067d
+0fae2eb64
+0ea16a217
+0e84a060f
+0a27bbefa
+0897bab2a
+07a6a5133
+0691580aa
+01bd534d4
+05d604d87
+074d52691
+0d9878984
+0c7402eab
+04e446fff
+02ebebb05
+0a2e30623
+091afc26f
+02b4c36bb
+0eb34c661
+0087718b3
+06f53c956
+0eb2def99
+0c71d2b41
+0baa69eb0
+034c7ebc4
+0fea61c99
+07e87a63b
+053be5db3
+0d62d3dfb
+0c5e8b3f9
+01d357b38
+0844d448c
+033488961
+04a21e951
+056440ad9
+0d2ebd8b9
+05d46f2cd
+08b354775
 0ebc4f9ab
 087125bc7
 0dbb2af86
@@ -585,7 +521,7 @@
 0e2679061
 17f92ad7f
 000000009
-000000000
+0008000bc
 00080002a
 000800005
 000800005
@@ -593,70 +529,53 @@
 000800004
 000800005
 000800005
-000c885c0
-00208a800
-020c10040
-00224020c
-006080008
-0001a6008
-020845110
-001044010
-08180048e
-072000000
-012010002
-008009029
-02a0c0880
-000000006
-024212041
-001080080
-054908000
-011000911
-0c0010000
-00e04049a
-06098b915
-09602a802
-0000a1010
-0eb580081
-004122c42
-000690000
-022100100
-000004210
-00304401c
-004055808
-0400000c8
-028800080
-000002028
-000018852
-0195a0120
-000041401
-000c29108
-0e0210006
-00c010208
-000083a00
-000807290
-000000016
-010960070
-046012040
-0c02a40c4
-042412221
-082604480
-080930123
-0034800c0
-040008088
-001900140
-0286c0124
-0080000c0
-00000460e
-005062108
-0a8a2d0c8
-002000020
-010010040
-080000408
-04110d122
-00c230c00
-08150a084
-086000000
-0b608060a
+0f9a619d9
+0814e593f
+09fa01f20
+05d602a2b
+0560be09e
+023da00d6
+01db1031a
+03c62fe08
+026743e52
+05d0df8dd
+05fb2d4f6
+0a49c9400
+02128a700
+0c69bf86b
+038e4fbde
+011607e04
+0ec2d50fd
+0cee44252
+045039853
+03d82712d
+0f57dca3f
+0aa6a7301
+04e7717b3
+0070438d5
+02cad06e3
+0f4903f24
+006ddc132
+01d01a957
+011ca78b3
+00b1c2a5c
+0901b082c
+0eec64f3f
+0c8ea9837
+047681904
+055d8fdf9
+02170bde4
+0db0add64
+017f9a2c2
+0c83d76fe
+07db82d31
+0cd3dc975
+0793c09e7
+092af66f8
+04ef80bb2
+0f027544f
+03beb8a36
+0bcbec708
 039480258
 05f70efae
 03754e2bd
@@ -680,7 +599,7 @@
 0f12268aa
 1000000c7
 00000000a
-000000000
+0008000c4
 00080002b
 080800000
 080800000
@@ -688,70 +607,55 @@
 080800000
 080800000
 080800000
-004114120
-000000000
-0f00e4000
-004082420
-004e04493
-002020141
-080510511
-001000000
-000548000
-059840404
-014009484
-080c40080
-000820109
-080000050
-024880485
-010001202
-0c0010614
-0f8820000
-000884009
-000c20644
-000020500
-081000882
-040e80910
-003000080
-000108b00
-0018026a0
-030902418
-080320100
-000608802
-009400024
-0a001c891
-000001890
-01020b444
-04d009900
-021100080
-000284848
-01ccc1c94
-098009000
-050010024
-0d90a00c0
-0c0000898
-006290114
-01120210a
-040081c01
-004200040
-001b01402
-0000c8c40
-020080e10
-038602a0a
-00c144816
-029c080c1
-053a80080
-0d0384005
-020080081
-0c08a0000
-010000e04
-004030405
-000000941
-0b0020800
-000004351
-05008c414
-011311801
-0044c0402
-002340850
+070da8c55
+039e19382
+0387e51af
+062bcb3a5
+0957276dd
+01f0cc907
+064c4163e
+0d4c16a44
+0e6841832
+01ba3d239
+0a0af471e
+0edc468b3
+0f23a9dab
+09db6963c
+06b6ba01c
+0b6dc53b1
+0947fa3fb
+03b261324
+0ca4ec782
+064859fa3
+0eda4f187
+02f5f6329
+0c182c964
+0ab76f6db
+0a4ca195b
+0ec9d0550
+00231d094
+0a151e650
+022965077
+093a0a547
+0d06dd5a5
+036cd7b86
+0eab72f71
+0990d3f6a
+057554a38
+073de0021
+0d9026323
+065fc3515
+0a23fa40e
+01b80f9de
+02efb2621
+0d108c0cc
+069dbfa5c
+030bf5724
+0278455e8
+0f3c742c7
+0f6a0cf46
+0b1ed0d81
+07f8a07c5
 0e5f1ce3d
 099fa728b
 0405153ee
@@ -764,7 +668,7 @@
 0b67d37e6
 100ba497e
 00000000b
-000000000
+0008000b9
 000800032
 080800000
 080800000
@@ -772,70 +676,53 @@
 080800000
 080800000
 080800000
-080400040
-004800003
-0002bb00c
-08040a004
-080502016
-000b00800
-018000000
-000988042
-000034041
-0c8802020
-000008020
-010400140
-0840e3010
-000400008
-000051800
-0040810b4
-080202014
-084810000
-0a8100000
-000008020
-00501c281
-01080c002
-000000209
-00300c088
-007040188
-006008412
-001001018
-0e896401d
-00a000080
-008000000
-060184002
-001100120
-0240cb021
-008420900
-040020400
-010118810
-040021252
-000340420
-0022a0004
-021c00040
-036009080
-080680002
-0654c4290
-0a4200400
-01058403a
-0005020f0
-0020c8210
-0080820c0
-006422924
-004800082
-0a8320008
-048a00300
-002043024
-040080b20
-0400000a2
-03004c888
-08280b000
-0a0041000
-0a2445020
-000022410
-000dd0054
-000280002
-0da10c080
-010202400
+03303fa2a
+0a3621e5a
+03c017bb3
+0e605ff2a
+074ff6a2d
+09dbd0051
+0b71fa944
+04a9fd6db
+01f14404e
+05b8b5a39
+03111c11d
+0b6b590f2
+01e7f07ab
+020ebe4f6
+026dd8343
+04c11ebb9
+08fa96822
+0618498f1
+08cbbbc78
+0ddc329e7
+01133ca01
+07ed488ca
+04624c52e
+0bccc7957
+02e38aa58
+0406ec14f
+0221aa655
+06207c0d7
+03788ec2c
+0fe296d08
+0d6fa7b5e
+072a9e8d9
+072b726d9
+09c6e5f3e
+0e8af939a
+04de0f230
+0ba6bc84d
+0f16812a9
+0a4666b9f
+0219e36f7
+0a14b4e22
+0b38f2050
+02caefb7d
+048741bd6
+0e4b0ded1
+09bbe57f3
+000000053
 058dec78d
 09accfc44
 0a2194631
@@ -850,7 +737,7 @@
 0fad4d799
 100004f52
 00000000c
-000000000
+0008000cc
 00080003b
 000800006
 080800000
@@ -858,70 +745,57 @@
 080800000
 080800000
 080800000
-0005440a1
-050040cc4
-018088000
-00983845a
-004210200
-042140124
-000404091
-0140252c0
-021481204
-046760040
-0418470bf
-011446212
-0608c8000
-00a008004
-005024240
-0c1008001
-026e47500
-050005008
-006188100
-0000f6224
-0b1828900
-014462520
-080003028
-08000629a
-035004004
-010000000
-0a8014c66
-080001000
-000000000
-098400028
-0800001c0
-000908001
-044802800
-0c0470885
-0002c0059
-021410a80
-042822852
-000002411
-002248111
-048098202
-004508a09
-001040001
-001020001
-084920185
-000420023
-072540b11
-02c092010
-0651003a0
-0109141a6
-01042010c
-012022320
-007031202
-0106000a8
-020310009
-002880488
-00e086908
-0cc000140
-0dc000230
-00c816042
-010091654
-009104400
-0080614b0
-044124012
-099e8a201
+053bc6cd1
+0af92ea11
+0c65f755a
+0eac53511
+021165ec6
+0f651c26d
+0ab1e0c72
+0cbaaf818
+063fd867a
+0aba5fc12
+0ab2879af
+0ad81c8f9
+0e9bb2c92
+0cf4cc635
+061854a5e
+097c446b4
+03fba5002
+0b4e27f7a
+06d9c928c
+0a14775af
+01dff4f64
+0f55f34da
+04fee05ed
+01eed9840
+026cffac0
+0ab3f45e5
+0c97c5ee6
+01cbf3e8e
+00649f736
+030c0ac2f
+0c8c1c588
+031a7b2ee
+0adbcacaf
+0f5c5c139
+0015c6eea
+095f58514
+0876369bc
+0ec2c9012
+08432b09d
+0aff3f43c
+0a4da449f
+07569439c
+090ac1b32
+04512e367
+07c271e52
+0b481d2ca
+0d4e6888d
+08a90ba14
+0fd80e170
+086dfc609
+01f621c79
 08f25999a
 059d2c232
 047f1d3c4
@@ -940,7 +814,7 @@
 0565cbfa8
 100008d05
 00000000d
-000000000
+0008000c9
 00080003d
 000800003
 080800000
@@ -948,70 +822,57 @@
 080800000
 080800000
 080800000
-020830040
-000122184
-01c108044
-008000012
-010240064
-0016420c0
-013040080
-000822030
-04002207c
-004480440
-0c4004404
-0e4048005
-003400400
-0800a1002
-088a02310
-01b481014
-08060a020
-000e18e00
-08054050e
-02800500b
-000400118
-000442000
-008510540
-020812cc1
-0c2c6c420
-000942036
-036080008
-006020010
-010104232
-000310040
-0001040a0
-00088a400
-005080800
-042040401
-00a449010
-0ca11b110
-034c52280
-02a046a40
-0b0094482
-001100011
-014950004
-000280000
-00100891a
-03094118c
-0209189a8
-021000092
-000061881
-0234190af
-0c4a010a0
-0000c4000
-08a2146a0
-080010408
-012110104
-03c18840d
-024002007
-002c0060a
-01840a230
-011048220
-000193020
-024815004
-010431000
-002c00001
-008202006
-0e3430000
+07475fd31
+0b2e7b71b
+0f0bc63ce
+0887addf1
+0e7892bc2
+0c21689d4
+0a2dfd728
+007675449
+0e632f727
+0266123d7
+0c396c647
+0f8fea96e
+04d0578a9
+07dab28ac
+01c5facd8
+05bffd9a6
+07a967185
+0ec0818ca
+057d149c7
+02afe6896
+0bd85fc5d
+0ca98f06f
+019dd572f
+06d13dfb4
+016ff6569
+0f42cb320
+07f343946
+03ef0ace7
+0cac17c60
+0552e099e
+097179017
+018692d33
+04e5a4a4e
+004069c8c
+058681f78
+00ae9b9e0
+081632443
+0567e1074
+0bd33d792
+0f8c022be
+0449892cb
+0f9374817
+0c24aec31
+0bbf66d73
+0d7e61bf1
+0aa8c4d93
+033c9a3cf
+008fe6619
+0d77ec2a4
+07f98b6f5
+0000000bb
 0df6617a2
 07e1cd5c5
 084f43914
@@ -1030,7 +891,7 @@
 00000007f
 100e15aab
 00000000e
-000000000
+0008000cd
 00080003b
 000800006
 000800004
@@ -1038,70 +899,58 @@
 080800000
 080800000
 080800000
-006422244
-000020884
-020983414
-0c0200f86
-000044685
-040010800
-040290800
-008122005
-00400407a
-01228006d
-050240512
-04c202c80
-003800070
-0002d6000
-0a01e0480
-0a4000118
-080920004
-0490e0040
-004c00048
-0108d50b0
-06fa41300
-020400001
-0c7085486
-083010ccc
-09030c000
-042880380
-022400020
-00ad80500
-010211c00
-01204040e
-013510000
-004000200
-0e84290c1
-04089083f
-0020640f0
-055000034
-00014280a
-010010110
-001820094
-001110410
-044a04184
-001422010
-010141100
-041140401
-000025900
-011c2c100
-013200081
-040660000
-079111191
-00d120a22
-008400248
-07c0a5198
-0c400d040
-0c502104c
-0425900a0
-008002880
-010000051
-002201108
-031500807
-020b3ab21
-000008400
-0e2c89444
-004100409
-0c0441031
+08149b244
+050aea2e1
+0f35a8416
+06fd2fb90
+07e4e6468
+035c4a884
+0ba153413
+0dbce6e6e
+0e2db9ef7
+0cf903aca
+0e01256dc
+066831493
+019186a3e
+0ebd0a3b6
+0df807701
+0e15c0495
+080afeec7
+0e788158d
+0ded96885
+05a21f301
+0e541587e
+0550fa4d2
+04a072900
+00a14cd03
+03b244bd2
+097950649
+04e433061
+08f7833c5
+0366af937
+0e57904bb
+0d2ccf7f0
+018258800
+0b50efbe4
+0bfad5e07
+0e2ca317b
+0bfe0dc5d
+0b2066c66
+0bc2bd05c
+04c7355d1
+051eb69fa
+00947d8c3
+0205bee22
+0296a612a
+00d19bc76
+03ab519ee
+0b79f8fd0
+0cde3645a
+02399d6ae
+09a314173
+03a54656f
+0f01d0c92
+00000002b
 09051ff2a
 0f817b043
 0851756aa
@@ -1121,7 +970,7 @@
 000004f7e
 17f9586ab
 00000000f
-000000000
+0008000d3
 000800046
 000800004
 080800000
@@ -1129,70 +978,59 @@
 080800000
 080800000
 080800000
-000628080
-0091a0492
-00400c020
-024684220
-009102101
-00084022c
-0852001d4
-080007000
-024208100
-020006120
-00451f010
-00400e280
-00004c410
-000201400
-088452200
-0a801280a
-011020214
-030048004
-025032410
-00208c805
-066249160
-086060927
-005010042
-000416004
-014000800
-0482008c8
-040580004
-060025810
-041d91442
-004810600
-003807000
-004500191
-000401962
-030691158
-0a4850014
-004082940
-04a010781
-0347962c1
-0c5000004
-0c200284e
-010000004
-0a1221051
-081609122
-000881280
-003214808
-004884050
-068404000
-011cbf91b
-0a06015c8
-010120900
-0802d0100
-0cc244080
-001419200
-00c040c22
-069290902
-002164114
-008809168
-088008a50
-0329354d2
-023204010
-008812164
-0a0400a94
-000c2940c
-009e42040
+0c5362cb1
+0b93eed7a
+0d2b60621
+0a9bd5f46
+06d4b15db
+0d5cad1d5
+09451f486
+075715a05
+00674770e
+019d3b1d3
+0f231d2c6
+084332f74
+00d153d0a
+019dcad02
+012653f25
+0b7aeb7a1
+073b50473
+0ba811727
+0448f217f
+0653549ad
+089a19318
+06a17c89d
+0663b0a8d
+0c13fdce8
+0ecb96939
+09a627fcd
+0c700d597
+0f371c81c
+0be7cda80
+0dda2a434
+02d3c24d3
+02f936148
+09f1ae3fe
+072e6e2d6
+0c22f154d
+08807f3b8
+02f93fc8e
+03be0161f
+0ca6d176e
+0c10ee50b
+0050c2e10
+06eace050
+0f84c1ec0
+026747020
+031d234ab
+065b9034e
+06bb0a96a
+0bfb31247
+057f3e934
+0d4429700
+038512b21
+047dc60bb
+000dddcd5
 084f7ba8d
 0f638cddd
 05cc9cf11
diff --git a/tests/cases/workload.len b/tests/cases/workload.len
index 08c4d24..d7f42a5 100644
--- a/tests/cases/workload.len
+++ b/tests/cases/workload.len
@@ -1,3 +1,3 @@
 // generated by python3 model/gen_cases.py; do not edit
 00008000
-000004bd
+0000041b
