// MQ coder of one lane

module mq_coder (
  input  logic        clk,
  input  logic        context_clk,
  input  logic        rst_n,

  // decision for the coding stage, one cycle ahead
  input  logic        next_valid,
  input  logic        next_first,
  input  logic [5:0]  next_label,
  input  logic        next_bit,

  // budget rule for the decision in the coding stage
  input  logic        code,
  input  logic        code_last,
  input  logic        code_drop,

  // register stage
  output logic [3:0]  coded_shift,
  output logic [1:0]  bytes_bound,

  // byte stage, two cycles after the coding stage
  output logic [1:0]  byte_count,
  output logic [15:0] byte_data,

  // flush bytes, four cycles after the last coded decision
  output logic        flush_valid,
  output logic [1:0]  flush_count,
  output logic [23:0] flush_data,

  output logic        busy
);

  // Byte output on a code register in aligned form (C shifted left by CT), so the
  // byte always sits at bits 27:19 and the remainder is realigned by a constant.
  // Returns {byte done, new pending byte, realigned remainder, stuffed}.
  function automatic logic [44:0] byte_out(input logic [27:0] c, input logic [7:0] b);
    logic        b_ff;
    logic        stuffed;
    logic [7:0]  done;
    logic [7:0]  pending;
    logic [27:0] rest;
    b_ff = (b == 8'hFF);
    stuffed = b_ff | (c[27] & (b == 8'hFE));
    done = b_ff ? 8'hFF : b + {7'd0, c[27]};
    if (b_ff) begin
      pending = c[27:20];
    end else if (stuffed) begin
      pending = {1'b0, c[26:20]};
    end else begin
      pending = c[26:19];
    end
    rest = stuffed ? {1'b0, c[19:0], 7'd0} : {1'b0, c[18:0], 8'd0};
    return {done, pending, rest, stuffed};
  endfunction

  // coding stage registers
  logic        code_valid;
  logic        code_first;
  logic [5:0]  code_label;
  logic        code_bit;
  logic [5:0]  code_state;
  logic        code_mps;
  logic [15:0] code_qe;

  // context states
  logic [5:0]  context_state [64];
  logic [63:0] context_mps;

  // interval register, and its value after the last coded decision for the flush
  logic [15:0] interval;
  logic [15:0] final_interval;

  // table rows of the coded state and of the pre-read state
  logic [15:0] row_qe_norm;
  logic [3:0]  row_shift;
  logic [5:0]  row_next_mps;
  logic [5:0]  row_next_lps;
  logic        row_switch;
  logic [15:0] row_qe_next_mps;
  logic [15:0] row_qe_next_lps;
  logic [5:0]  read_state;
  logic        read_mps;
  logic [15:0] read_qe;

  mq_state_table u_row (
    .state       (code_state),
    .qe          (),
    .qe_norm     (row_qe_norm),
    .qe_shift    (row_shift),
    .next_mps    (row_next_mps),
    .next_lps    (row_next_lps),
    .switch_mps  (row_switch),
    .qe_next_mps (row_qe_next_mps),
    .qe_next_lps (row_qe_next_lps)
  );

  mq_state_table u_read (
    .state       (read_state),
    .qe          (read_qe),
    .qe_norm     (),
    .qe_shift    (),
    .next_mps    (),
    .next_lps    (),
    .switch_mps  (),
    .qe_next_mps (),
    .qe_next_lps ()
  );

  // interval update
  logic [15:0] difference;
  logic        exchange;
  logic        lps;
  logic        take_qe;
  logic        renorm;
  logic [15:0] difference_norm;
  logic [3:0]  difference_shift;
  logic [15:0] a_next;
  logic [3:0]  shift;
  logic [5:0]  state_next;
  logic        mps_next;
  logic [15:0] qe_next;

  // A - Qe and A < 2 Qe in four-bit blocks with a carry select, so the loop does not
  // wait on a 16-bit ripple
  logic [15:0] qe_inverse;
  logic [15:0] twice_inverse;
  logic [4:0]  diff_plain [4];
  logic [4:0]  diff_carried [4];
  logic [4:0]  cmp_plain [4];
  logic [4:0]  cmp_carried [4];
  logic        diff_carry [5];
  logic        cmp_carry [5];

  assign qe_inverse = ~code_qe;
  assign twice_inverse = ~{code_qe[14:0], 1'b0};
  assign diff_carry[0] = 1'b1;
  assign cmp_carry[0] = 1'b1;

  for (genvar k = 0; k < 4; k++) begin : g_interval_block
    assign diff_plain[k] = {1'b0, interval[4*k +: 4]} + {1'b0, qe_inverse[4*k +: 4]};
    assign diff_carried[k] = {1'b0, interval[4*k +: 4]} + {1'b0, qe_inverse[4*k +: 4]} + 5'd1;
    assign cmp_plain[k] = {1'b0, interval[4*k +: 4]} + {1'b0, twice_inverse[4*k +: 4]};
    assign cmp_carried[k] = {1'b0, interval[4*k +: 4]} + {1'b0, twice_inverse[4*k +: 4]} + 5'd1;
    assign difference[4*k +: 4] = diff_carry[k] ? diff_carried[k][3:0] : diff_plain[k][3:0];
    assign diff_carry[k + 1] = diff_carry[k] ? diff_carried[k][4] : diff_plain[k][4];
    assign cmp_carry[k + 1] = cmp_carry[k] ? cmp_carried[k][4] : cmp_plain[k][4];
  end

  assign exchange = ~cmp_carry[4];
  assign lps = code_bit ^ code_mps;
  assign take_qe = exchange ^ lps;
  assign renorm = lps | ~difference[15];

  // A - Qe is at least 0x29FF, so it needs two shifts at most
  always_comb begin
    if (difference[15]) begin
      difference_norm = difference;
      difference_shift = 4'd0;
    end else if (difference[14]) begin
      difference_norm = {difference[14:0], 1'b0};
      difference_shift = 4'd1;
    end else begin
      difference_norm = {difference[13:0], 2'b0};
      difference_shift = 4'd2;
    end
  end

  assign a_next = take_qe ? row_qe_norm : difference_norm;
  assign shift = take_qe ? row_shift : difference_shift;

  // state transition
  always_comb begin
    if (lps) begin
      state_next = row_next_lps;
      qe_next = row_qe_next_lps;
    end else if (renorm) begin
      state_next = row_next_mps;
      qe_next = row_qe_next_mps;
    end else begin
      state_next = code_state;
      qe_next = code_qe;
    end
  end

  assign mps_next = code_mps ^ (lps & row_switch);

  // INITENC sets A when the first decision of a pass enters the coding stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h8000;
    end else if (next_valid && next_first) begin
      interval <= 16'h8000;
    end else if (code) begin
      interval <= a_next;
    end
  end

  always_ff @(posedge clk) begin
    if (code && code_last) begin
      final_interval <= a_next;
    end
  end

  // Pre-read the next context. The decision in the coding stage writes the same
  // context at this edge, and the one before it is still in the write register,
  // so take the newest state of the label. A pass starts from state 0 and never
  // takes the previous pass's state.
  logic        write_valid;
  logic [5:0]  write_label;
  logic [5:0]  write_state;
  logic        write_mps;
  logic        bypass;
  logic        bypass_write;
  logic [5:0]  stored_state;
  logic        stored_mps;
  logic [5:0]  pre_state;
  logic        pre_mps;
  logic [15:0] pre_qe;

  assign bypass = code & (next_label == code_label);
  assign bypass_write = write_valid & (next_label == write_label);
  assign stored_state = context_state[next_label];
  assign stored_mps = context_mps[next_label];
  assign read_state = bypass_write ? write_state : stored_state;
  assign read_mps = bypass_write ? write_mps : stored_mps;

  always_comb begin
    if (next_first) begin
      pre_state = 6'd0;
      pre_mps = 1'b0;
      pre_qe = 16'h5601;
    end else if (bypass) begin
      pre_state = state_next;
      pre_mps = mps_next;
      pre_qe = qe_next;
    end else begin
      pre_state = read_state;
      pre_mps = read_mps;
      pre_qe = read_qe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      code_first <= next_first;
      code_label <= next_label;
      code_bit <= next_bit;
      code_state <= pre_state;
      code_mps <= pre_mps;
      code_qe <= pre_qe;
    end
  end

  // Write back the context one cycle later, so the coding loop drives only the
  // write register. A new pass clears every context, and its clear also drops the
  // last write of the previous pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= code & ~(next_valid & next_first);
    end
  end

  always_ff @(posedge clk) begin
    if (code) begin
      write_label <= code_label;
      write_state <= state_next;
      write_mps <= mps_next;
    end
  end

  always_ff @(posedge context_clk) begin
    if (next_valid && next_first) begin
      for (int k = 0; k < 64; k++) begin
        context_state[k] <= 6'd0;
      end
      context_mps <= '0;
    end else if (write_valid) begin
      context_state[write_label] <= write_state;
      context_mps[write_label] <= write_mps;
    end
  end

  // register stage inputs
  logic        reg_valid;
  logic        reg_last;
  logic        reg_drop;
  logic        reg_add;
  logic [27:0] reg_addend;
  logic [3:0]  reg_shift;
  logic [3:0]  shift_now;
  logic [27:0] aligned_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= code;
    end
  end

  always_ff @(posedge clk) begin
    if (code) begin
      reg_last <= code_last;
      reg_drop <= code_drop;
      reg_add <= ~take_qe;
      reg_addend <= aligned_addend;
      reg_shift <= shift;
    end
  end

  assign shift_now = reg_valid ? reg_shift : 4'd0;
  assign coded_shift = shift_now;

  // Code register loop. The register holds C shifted left by CT, so a decision
  // adds Qe << CT and a byte is due once its shift reaches CT. The addend comes
  // already aligned, so the loop is the adder and a few selects.
  logic [27:0] c_reg;
  logic [3:0]  ct_reg;
  logic [7:0]  b_reg;
  logic        b_real;

  logic [27:0] sum;
  logic        carry;
  logic        b_ff;
  logic        stuff_first;
  logic        stuff_second;
  logic        one_byte;
  logic        two_if_stuffed;
  logic        two_if_plain;
  logic        two_bytes;
  logic [4:0]  ct_none;
  logic [4:0]  ct_stuffed;
  logic [4:0]  ct_plain;
  logic [4:0]  ct_two_short;
  logic [4:0]  ct_two_long;
  logic [7:0]  b_first;
  logic [7:0]  b_second;
  logic [7:0]  done_byte;
  logic [27:0] c_next;
  logic [4:0]  ct_next;
  logic [7:0]  b_next;
  logic        real_next;

  // the same carry select over seven blocks
  logic [27:0] addend;
  logic [4:0]  sum_plain [7];
  logic [4:0]  sum_carried [7];
  logic        sum_carry [8];

  assign addend = reg_add ? reg_addend : 28'd0;
  assign sum_carry[0] = 1'b0;

  for (genvar k = 0; k < 7; k++) begin : g_sum_block
    assign sum_plain[k] = {1'b0, c_reg[4*k +: 4]} + {1'b0, addend[4*k +: 4]};
    assign sum_carried[k] = {1'b0, c_reg[4*k +: 4]} + {1'b0, addend[4*k +: 4]} + 5'd1;
    assign sum[4*k +: 4] = sum_carry[k] ? sum_carried[k][3:0] : sum_plain[k][3:0];
    assign sum_carry[k + 1] = sum_carry[k] ? sum_carried[k][4] : sum_plain[k][4];
  end

  // Everything but the carry and the byte compare comes from registers, so the
  // loop ends in a few selects after the adder. A byte after a stuffed 0xFF is at
  // most 0x8F, so only an unstuffed first byte can make the second one stuffed.
  assign carry = sum[27];
  assign b_ff = b_reg == 8'hFF;
  assign stuff_first = b_ff | (carry & (b_reg == 8'hFE));
  assign stuff_second = ~stuff_first & (sum[26:19] == 8'hFF);
  assign one_byte = shift_now >= ct_reg;
  assign two_if_stuffed = {1'b0, shift_now} >= {1'b0, ct_reg} + 5'd7;
  assign two_if_plain = {1'b0, shift_now} >= {1'b0, ct_reg} + 5'd8;
  assign two_bytes = one_byte & (stuff_first ? two_if_stuffed : two_if_plain);

  // CT after no, one or two bytes out
  assign ct_none = {1'b0, ct_reg} - {1'b0, shift_now};
  assign ct_stuffed = ct_none + 5'd7;
  assign ct_plain = ct_none + 5'd8;
  assign ct_two_short = ct_none + 5'd15;
  assign ct_two_long = ct_none + 5'd16;

  // pending byte after the first and the second byte out
  always_comb begin
    if (b_ff) begin
      b_first = sum[27:20];
    end else if (stuff_first) begin
      b_first = {1'b0, sum[26:20]};
    end else begin
      b_first = sum[26:19];
    end
    if (stuff_first) begin
      b_second = sum[19:12];
    end else if (stuff_second) begin
      b_second = {1'b0, sum[18:12]};
    end else begin
      b_second = sum[18:11];
    end
  end

  assign done_byte = b_ff ? 8'hFF : b_reg + {7'd0, carry};

  always_comb begin
    if (!one_byte) begin
      c_next = sum;
      ct_next = ct_none;
      b_next = b_reg;
      real_next = b_real;
    end else if (!two_bytes) begin
      c_next = stuff_first ? {1'b0, sum[19:0], 7'd0} : {1'b0, sum[18:0], 8'd0};
      ct_next = stuff_first ? ct_stuffed : ct_plain;
      b_next = b_first;
      real_next = 1'b1;
    end else begin
      c_next = (stuff_first | stuff_second) ? {1'b0, sum[11:0], 15'd0} : {1'b0, sum[10:0], 16'd0};
      ct_next = (stuff_first | stuff_second) ? ct_two_short : ct_two_long;
      b_next = b_second;
      real_next = 1'b1;
    end
  end

  // Return to INITENC after the last coded decision. The first byte out of a pass
  // only discards the byte before the codeword.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_reg <= '0;
      ct_reg <= 4'd12;
      b_reg <= 8'd0;
      b_real <= 1'b0;
    end else if (reg_valid) begin
      if (reg_last) begin
        c_reg <= '0;
        ct_reg <= 4'd12;
        b_reg <= 8'd0;
        b_real <= 1'b0;
      end else begin
        c_reg <= c_next;
        ct_reg <= ct_next[3:0];
        b_reg <= b_next;
        b_real <= real_next;
      end
    end
  end

  assign bytes_bound = {1'b0, one_byte} + {1'b0, two_if_stuffed};

  // Align the next addend to the CT it will meet. Qe is shifted once by CT - n + 16,
  // which is at least 2, and each outcome of the decision now in the loop takes a
  // fixed slice. The first decision of a pass meets CT = 12.
  logic [43:0] addend_base;
  logic [4:0]  addend_shift;

  assign addend_shift = ct_none + 5'd16;
  assign addend_base = {28'd0, code_qe} << addend_shift;

  always_comb begin
    if (code_first) begin
      aligned_addend = {12'd0, code_qe} << 12;
    end else if (!one_byte) begin
      aligned_addend = addend_base[43:16];
    end else if (!two_bytes) begin
      aligned_addend = stuff_first ? addend_base[36:9] : addend_base[35:8];
    end else begin
      aligned_addend = (stuff_first | stuff_second) ? addend_base[28:1] : addend_base[27:0];
    end
  end

  // bytes of the decision
  logic        done_first;
  logic        done_second;
  logic [1:0]  count_next;
  logic [15:0] data_next;
  logic [7:0]  second_byte;

  assign done_first = reg_valid & one_byte & b_real;
  assign done_second = reg_valid & two_bytes;
  assign count_next = {1'b0, done_first} + {1'b0, done_second};
  assign second_byte = done_second ? b_first : 8'd0;
  assign data_next = done_first ? {second_byte, done_byte} : {8'd0, second_byte};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 2'd0;
    end else begin
      byte_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    byte_data <= data_next;
  end

  // Flush, first stage: SETBITS on the aligned register
  logic        set_valid;
  logic [27:0] set_c;
  logic [3:0]  set_ct;
  logic [7:0]  set_b;
  logic        set_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= reg_valid & reg_last & ~reg_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid && reg_last) begin
      set_c <= c_next;
      set_ct <= ct_next[3:0];
      set_b <= b_next;
      set_real <= real_next;
    end
  end

  // C | 0xFFFF reaches C + A exactly when the complement of the low 16 bits of C
  // reaches A, and taking 0x8000 off then only clears bit 15.
  logic [27:0] set_c_plain;
  logic        set_lower;
  logic [27:0] set_result;

  assign set_c_plain = set_c >> set_ct;
  assign set_lower = ~set_c_plain[15:0] >= final_interval;
  assign set_result = (set_c | ({12'd0, 16'hFFFF} << set_ct)) & ~({12'd0, set_lower, 15'd0} << set_ct);

  // Flush, second stage: two bytes out, then the last byte unless it is 0xFF. The
  // two bytes come from bits 27:11 only.
  logic        end_valid;
  logic [27:11] end_c;
  logic [7:0]  end_b;
  logic        end_real;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
    end else begin
      end_valid <= set_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (set_valid) begin
      end_c <= set_result[27:11];
      end_b <= set_b;
      end_real <= set_real;
    end
  end

  logic [44:0] end_first;
  logic [44:0] end_second;
  logic        end_keep_last;
  logic [1:0]  end_count;
  logic [23:0] end_data;
  logic [7:0]  end_last;

  assign end_first = byte_out({end_c, 11'd0}, end_b);
  assign end_second = byte_out(end_first[28:1], end_first[36:29]);
  assign end_keep_last = end_second[36:29] != 8'hFF;
  assign end_count = {1'b0, end_real} + 2'd1 + {1'b0, end_keep_last};
  assign end_last = end_keep_last ? end_second[36:29] : 8'd0;
  assign end_data = end_real ? {end_last, end_first[36:29], end_first[44:37]} : {8'd0, end_last, end_first[36:29]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (end_valid) begin
      flush_count <= end_count;
      flush_data <= end_data;
    end
  end

  assign busy = code_valid | reg_valid | set_valid | end_valid | flush_valid | (byte_count != 2'd0);

  // Checks: a pass starts at state 0 with every context cleared, and CT stays in 1..12
  logic contexts_clear;

  always_comb begin
    contexts_clear = (context_mps == '0);
    for (int k = 0; k < 64; k++) begin
      contexts_clear = contexts_clear & (context_state[k] == 6'd0);
    end
  end

  always @(posedge clk) begin
    if (rst_n && code_valid && code_first) begin
      assert (code_state == 6'd0 && !code_mps && code_qe == 16'h5601 && contexts_clear);
    end
    if (rst_n && reg_valid) begin
      assert (ct_next != 5'd0 && !ct_next[4]);
    end
  end

endmodule
