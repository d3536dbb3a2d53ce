// Coder lane

module coder_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        dec_valid,
  input  logic        dec_first,
  input  logic        dec_bit,
  input  logic [5:0]  dec_label,
  input  logic [2:0]  pass_plane,
  input  logic        pass_slot,
  input  logic        pass_empty,

  output logic        hold,

  output logic        wr_req,
  output logic        wr_slot,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  input  logic        wr_grant,

  output logic        res_valid,
  output logic        res_slot,
  output logic [2:0]  res_plane,
  output logic [8:0]  res_length,
  output logic [11:0] res_raw_start
);

  // Input stage on the free-running clock. It sees every decision, so it decides
  // whether the lane clock runs.
  logic        in_live;
  logic        in_first;
  logic        in_bit;
  logic [5:0]  in_label;
  logic [10:0] in_index;
  logic [11:0] input_count;
  logic        pass_live;
  logic [2:0]  front_plane;
  logic        front_slot;
  logic [10:0] input_index;
  logic        input_live;

  assign input_index = dec_first ? 11'd0 : input_count[10:0];
  assign input_live = dec_valid & (dec_first ? ~pass_empty : pass_live);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_live <= 1'b0;
      input_count <= 12'd2048;
      pass_live <= 1'b0;
      front_plane <= 3'd0;
      front_slot <= 1'b0;
    end else begin
      in_live <= input_live;
      if (dec_valid) begin
        input_count <= {1'b0, input_index} + 12'd1;
      end
      if (dec_valid && dec_first) begin
        pass_live <= ~pass_empty;
        front_plane <= pass_plane;
        front_slot <= pass_slot;
      end else if (input_live && input_index == 11'd2047) begin
        pass_live <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      in_first <= dec_first;
      in_bit <= dec_bit;
      in_label <= dec_label;
      in_index <= input_index;
    end
  end

  // lane clocks
  // Each register group has a gate of its own with the same enable, so that the
  // tree below a gate stays small and close to its registers.
  logic context_clk;
  logic coder_clk;
  logic packer_clk;
  logic fifo_clk;
  logic lane_busy;
  logic gate_enable;

  assign gate_enable = in_live | lane_busy;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  clock_gate u_coder_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (coder_clk)
  );

  clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (packer_clk)
  );

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (fifo_clk)
  );

  // coding stage tags
  logic        code_valid;
  logic        code_first;
  logic        code_bit;
  logic [10:0] code_index;
  logic [8:0]  code_tail;
  logic [11:0] input_tail;

  // ceil((2046 - i) / 8): raw bytes after decision i + 1 if that one ends the codeword
  assign input_tail = (12'd2053 - {1'b0, in_index}) >> 3;

  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= in_live;
    end
  end

  always_ff @(posedge coder_clk) begin
    if (in_live) begin
      code_first <= in_first;
      code_bit <= in_bit;
      code_index <= in_index;
      code_tail <= input_tail[8:0];
    end
  end

  // MQ coder
  logic        coded;
  logic        coded_last;
  logic        coded_drop;
  logic [3:0]  coded_shift;
  logic [1:0]  bytes_bound;
  logic [1:0]  decision_count;
  logic [15:0] decision_data;
  logic        flush_valid;
  logic [1:0]  flush_count;
  logic [23:0] flush_data;
  logic        coder_busy;

  mq_coder u_mq_coder (
    .clk         (coder_clk),
    .context_clk (context_clk),
    .rst_n       (rst_n),
    .next_valid  (in_live),
    .next_first  (in_first),
    .next_label  (in_label),
    .next_bit    (in_bit),
    .code        (coded),
    .code_last   (coded_last),
    .code_drop   (coded_drop),
    .coded_shift (coded_shift),
    .bytes_bound (bytes_bound),
    .byte_count  (decision_count),
    .byte_data   (decision_data),
    .flush_valid (flush_valid),
    .flush_count (flush_count),
    .flush_data  (flush_data),
    .busy        (coder_busy)
  );

  // Budget rule. The score holds floor((S + 30) / 7) and its remainder for the
  // shifts that have left the register stage, so adding the shift now there gives
  // S(i - 1) for the decision after the one being coded.
  logic        next_coded;
  logic        prev_coded;
  logic [8:0]  quotient;
  logic [2:0]  remainder;
  logic [4:0]  remainder_sum;
  logic [1:0]  quotient_step;
  logic [2:0]  remainder_next;
  logic [9:0]  quotient_sum;
  logic [8:0]  quotient_next;
  logic [9:0]  budget;
  logic        budget_ok;
  logic        continue_next;
  logic        raw;
  logic        raw_first;
  logic        restart;
  logic        pass_end;

  assign coded = code_valid & (code_first | next_coded);

  assign remainder_sum = {2'd0, remainder} + {1'b0, coded_shift};

  always_comb begin
    if (remainder_sum >= 5'd21) begin
      quotient_step = 2'd3;
    end else if (remainder_sum >= 5'd14) begin
      quotient_step = 2'd2;
    end else if (remainder_sum >= 5'd7) begin
      quotient_step = 2'd1;
    end else begin
      quotient_step = 2'd0;
    end
  end

  // subtracting 7 quotient_step is adding quotient_step modulo 8
  assign remainder_next = remainder_sum[2:0] + {1'b0, quotient_step};
  assign quotient_sum = {1'b0, quotient} + {8'd0, quotient_step};
  assign quotient_next = quotient_sum[9] ? 9'd511 : quotient_sum[8:0];

  // score + step + tail <= 254, with the step known late
  assign budget = {1'b0, quotient} + {1'b0, code_tail};

  always_comb begin
    case (quotient_step)
      2'd0: budget_ok = budget <= 10'd254;
      2'd1: budget_ok = budget <= 10'd253;
      2'd2: budget_ok = budget <= 10'd252;
      default: budget_ok = budget <= 10'd251;
    endcase
  end

  assign continue_next = (code_index < 11'd255) | budget_ok;
  assign coded_last = coded & ((code_index == 11'd2047) | ~continue_next);
  assign coded_drop = coded_last & (code_index == 11'd255);
  assign raw = code_valid & ~coded;
  assign raw_first = raw & prev_coded;
  assign restart = raw_first & (code_index == 11'd256);
  assign pass_end = code_index == 11'd2047;

  always_ff @(posedge coder_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_coded <= 1'b0;
      prev_coded <= 1'b0;
      quotient <= 9'd4;
      remainder <= 3'd2;
    end else begin
      if (code_valid) begin
        next_coded <= coded & ~coded_last;
        prev_coded <= coded;
      end
      if (code_valid && code_first) begin
        quotient <= 9'd4;
        remainder <= 3'd2;
      end else begin
        quotient <= quotient_next;
        remainder <= remainder_next;
      end
    end
  end

  // Raw store of samples 0 to 255, one word per 32 samples into words 56 to 63.
  // Sample 32w + k goes to bit 7 - k % 8 of byte k / 8.
  logic [30:0] store_bits;
  logic [31:0] store_word;
  logic        store_done;
  logic [42:0] store_entry;

  assign store_word = {store_bits, code_bit};
  assign store_done = code_valid & (code_index < 11'd256) & (code_index[4:0] == 5'd31);
  assign store_entry = {1'b0, front_slot, front_plane, 3'b111, code_index[7:5],
                        store_word[7:0], store_word[15:8], store_word[23:16], store_word[31:24]};

  always_ff @(posedge packer_clk) begin
    if (code_valid && code_index < 11'd256) begin
      store_bits <= store_word[30:0];
    end
  end

  // register stage tags
  logic reg_valid;
  logic reg_first;
  logic reg_coded;
  logic reg_raw;
  logic reg_raw_first;
  logic reg_restart;
  logic reg_end;
  logic reg_bit;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else begin
      reg_valid <= code_valid;
    end
  end

  always_ff @(posedge packer_clk) begin
    if (code_valid) begin
      reg_first <= code_first;
      reg_coded <= coded;
      reg_raw <= raw;
      reg_raw_first <= raw_first;
      reg_restart <= restart;
      reg_end <= pass_end;
      reg_bit <= code_bit;
    end
  end

  // byte stage tags
  logic byte_valid;
  logic byte_first;
  logic byte_coded;
  logic byte_raw;
  logic byte_raw_first;
  logic byte_restart;
  logic byte_end;
  logic byte_bit;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= reg_valid;
    end
  end

  always_ff @(posedge packer_clk) begin
    if (reg_valid) begin
      byte_first <= reg_first;
      byte_coded <= reg_coded;
      byte_raw <= reg_raw;
      byte_raw_first <= reg_raw_first;
      byte_restart <= reg_restart;
      byte_end <= reg_end;
      byte_bit <= reg_bit;
    end
  end

  // Raw bits after the codeword, MSB first from a byte boundary
  logic [7:0] raw_bits;
  logic [2:0] raw_count;
  logic [7:0] raw_base;
  logic [2:0] raw_position;
  logic [7:0] raw_byte;
  logic       raw_done;
  logic       raw_take;

  assign raw_take = byte_valid & byte_raw;
  assign raw_base = byte_raw_first ? 8'd0 : raw_bits;
  assign raw_position = byte_raw_first ? 3'd0 : raw_count;
  assign raw_byte = raw_base | ({byte_bit, 7'd0} >> raw_position);
  assign raw_done = raw_take & ((raw_position == 3'd7) | byte_end);

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_bits <= 8'd0;
      raw_count <= 3'd0;
    end else if (raw_take) begin
      raw_bits <= raw_done ? 8'd0 : raw_byte;
      raw_count <= raw_position + 3'd1;
    end
  end

  // packer stage
  logic        pack_valid;
  logic        pack_first;
  logic        pack_coded;
  logic        pack_raw;
  logic        pack_raw_first;
  logic        pack_restart;
  logic        pack_end;
  logic [1:0]  pack_count;
  logic [15:0] pack_data;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_valid <= 1'b0;
      pack_count <= 2'd0;
    end else begin
      pack_valid <= byte_valid;
      if (byte_valid && byte_coded) begin
        pack_count <= decision_count;
      end else begin
        pack_count <= {1'b0, raw_done};
      end
    end
  end

  always_ff @(posedge packer_clk) begin
    if (byte_valid) begin
      pack_first <= byte_first;
      pack_coded <= byte_coded;
      pack_raw <= byte_raw;
      pack_raw_first <= byte_raw_first;
      pack_restart <= byte_restart;
      pack_end <= byte_end;
    end
    if (byte_valid && byte_coded) begin
      pack_data <= decision_data;
    end else begin
      pack_data <= {8'd0, raw_byte};
    end
  end

  // Word packer. Up to four bytes stay in the accumulator, so the word that closes
  // a pass always carries its result.
  logic [2:0]  packer_position;
  logic [31:0] packer_bytes;
  logic [5:0]  packer_word;
  logic [10:0] packer_index;
  logic [8:0]  packer_length;
  logic [11:0] packer_raw_start;
  logic        packer_close_pending;
  logic [2:0]  packer_plane;
  logic        packer_slot;

  logic [10:0] slot_index;
  logic [1:0]  slot_count;
  logic [15:0] slot_data;
  logic [1:0]  flushed_count;
  logic [23:0] flushed_data;
  logic [2:0]  in_count;
  logic [31:0] in_data;
  logic        slot_restart;
  logic [2:0]  keep_position;
  logic [31:0] keep_bytes;
  logic [5:0]  keep_word;
  logic [3:0]  total;
  logic [63:0] merged;
  logic        spill;
  logic        block;
  logic        push_packer;
  logic [5:0]  word_after;
  logic [31:0] bytes_after;
  logic [2:0]  position_after;
  logic [8:0]  flush_length;
  logic [8:0]  length_now;
  logic [11:0] raw_start_now;
  logic        close;
  logic        open;

  assign slot_index = pack_first ? 11'd0 : packer_index;
  assign slot_count = pack_valid ? pack_count : 2'd0;
  assign slot_data = (slot_count == 2'd2) ? pack_data : (slot_count == 2'd1) ? {8'd0, pack_data[7:0]} : 16'd0;
  assign flushed_count = flush_valid ? flush_count : 2'd0;
  assign flushed_data = flush_valid ? flush_data : 24'd0;
  assign in_count = {1'b0, flushed_count} + {1'b0, slot_count};
  assign in_data = {8'd0, flushed_data} | ({16'd0, slot_data} << {flushed_count, 3'd0});

  assign slot_restart = pack_valid & pack_restart;
  assign keep_position = slot_restart ? 3'd0 : packer_position;
  assign keep_bytes = slot_restart ? 32'd0 : packer_bytes;
  assign keep_word = slot_restart ? 6'd0 : packer_word;
  assign total = {1'b0, keep_position} + {1'b0, in_count};
  assign merged = {32'd0, keep_bytes} | ({32'd0, in_data} << {keep_position, 3'd0});
  assign spill = total > 4'd4;

  // A codeword word at 56 or above before the decision at 256 belongs to a
  // codeword that will be dropped, and would overwrite the raw store.
  assign block = pack_valid & (slot_index < 11'd256) & (keep_word >= 6'd56);
  assign push_packer = spill & ~block;
  assign word_after = keep_word + {5'd0, push_packer};
  assign bytes_after = spill ? merged[63:32] : merged[31:0];
  assign position_after = spill ? total[2:0] - 3'd4 : total[2:0];

  assign flush_length = {1'b0, packer_word, 2'b00} + {6'd0, packer_position} + {7'd0, flushed_count};
  assign length_now = flush_valid ? flush_length : slot_restart ? 9'd0 : packer_length;
  assign raw_start_now = (pack_valid & pack_raw_first) ? (pack_restart ? 12'd0 : {1'b0, slot_index}) : packer_raw_start;
  assign close = (flush_valid & packer_close_pending) | (pack_valid & pack_raw & pack_end);
  assign open = pack_valid & pack_first;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_position <= 3'd0;
      packer_bytes <= 32'd0;
      packer_word <= 6'd0;
      packer_index <= 11'd0;
      packer_length <= 9'd0;
      packer_raw_start <= 12'd2048;
      packer_close_pending <= 1'b0;
      packer_plane <= 3'd0;
      packer_slot <= 1'b0;
    end else begin
      if (close || open) begin
        packer_position <= 3'd0;
        packer_bytes <= 32'd0;
        packer_word <= 6'd0;
      end else begin
        packer_position <= position_after;
        packer_bytes <= bytes_after;
        packer_word <= word_after;
      end
      if (open) begin
        packer_index <= 11'd1;
        packer_length <= 9'd0;
        packer_raw_start <= 12'd2048;
        packer_plane <= front_plane;
        packer_slot <= front_slot;
      end else begin
        if (pack_valid) begin
          packer_index <= slot_index + 11'd1;
        end
        packer_length <= length_now;
        packer_raw_start <= raw_start_now;
      end
      if (pack_valid && pack_coded && pack_end) begin
        packer_close_pending <= 1'b1;
      end else if (flush_valid) begin
        packer_close_pending <= 1'b0;
      end
    end
  end

  // Spare word, written the cycle after it is formed: the word that closes a pass,
  // or a packer word that meets a raw-store word. Raw-store words fall in decisions
  // 31 to 255, where the packer gets two bytes at most per cycle and cannot write
  // in two cycles running, and a close comes within a few cycles of a pass start.
  logic        spare_valid;
  logic [42:0] spare_entry;
  logic        displaced;

  assign displaced = push_packer & store_done;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= close | displaced;
    end
  end

  always_ff @(posedge fifo_clk) begin
    if (close) begin
      spare_entry <= {1'b1, packer_slot, packer_plane, word_after, bytes_after};
    end else if (displaced) begin
      spare_entry <= {1'b0, packer_slot, packer_plane, keep_word, merged[31:0]};
    end
  end

  // output FIFO: last, slot, address, data
  logic [42:0] fifo_entry [8];
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [3:0]  fifo_count;
  logic        push;
  logic        pop;
  logic [42:0] push_entry;
  logic [42:0] head;

  assign push = spare_valid | store_done | push_packer;

  always_comb begin
    if (spare_valid) begin
      push_entry = spare_entry;
    end else if (store_done) begin
      push_entry = store_entry;
    end else begin
      push_entry = {1'b0, packer_slot, packer_plane, keep_word, merged[31:0]};
    end
  end

  assign head = fifo_entry[fifo_read];
  assign wr_req = fifo_count != 4'd0;
  assign wr_slot = head[41];
  assign wr_addr = head[40:32];
  assign wr_data = head[31:0];
  assign pop = wr_req & wr_grant;

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      fifo_entry[fifo_write] <= push_entry;
    end
  end

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + {3'd0, push} - {3'd0, pop};
    end
  end

  // result of the pass, reported once its closing word is granted
  logic result_waiting;

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      result_waiting <= 1'b0;
      res_slot <= 1'b0;
      res_plane <= 3'd0;
      res_length <= 9'd0;
      res_raw_start <= 12'd0;
    end else begin
      res_valid <= pop & head[42];
      if (close) begin
        result_waiting <= 1'b1;
        res_slot <= packer_slot;
        res_plane <= packer_plane;
        res_length <= length_now;
        res_raw_start <= raw_start_now;
      end else if (pop && head[42]) begin
        result_waiting <= 1'b0;
      end
    end
  end

  // Hold, registered on the free-running clock. Count in bytes what can still reach
  // the FIFO if the window keeps issuing for five more cycles: exact bytes already
  // formed, two bytes for each decision not yet past the register stage, a flush,
  // a raw-store word, and the padding of the closing word near the end of a pass.
  logic       closing;
  logic [1:0] byte_stage_count;
  logic       raw_soon;
  logic       close_soon;
  logic [6:0] hold_bytes;

  always_ff @(posedge packer_clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (close) begin
      closing <= 1'b0;
    end else if (in_live && in_index >= 11'd2040) begin
      closing <= 1'b1;
    end
  end

  assign byte_stage_count = !byte_valid ? 2'd0 : byte_coded ? decision_count : {1'b0, byte_raw};
  assign raw_soon = (code_valid & (code_index < 11'd256) & (code_index[4:0] == 5'd31))
                  | (in_live & (in_index < 11'd256) & (in_index[4:0] == 5'd31))
                  | ((input_count < 12'd256) & (input_count[4:0] >= 5'd27));
  assign close_soon = closing | (in_live & (in_index >= 11'd2040)) | (pass_live & (input_count >= 12'd2043));
  assign hold_bytes = {1'b0, fifo_count, 2'b00}
                    + {4'd0, spare_valid, 2'b00}
                    + {4'd0, raw_soon, 2'b00}
                    + {5'd0, close_soon, close_soon}
                    + {4'd0, packer_position}
                    + {5'd0, pack_count}
                    + {5'd0, byte_stage_count}
                    + {5'd0, bytes_bound}
                    + {5'd0, code_valid, 1'b0}
                    + {5'd0, in_live, 1'b0}
                    + 7'd13;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_bytes > 7'd32;
    end
  end

  assign lane_busy = code_valid | reg_valid | byte_valid | pack_valid | coder_busy | wr_req
                   | spare_valid | res_valid | packer_close_pending;

  // Checks: no word is lost, no segment exceeds 256 bytes, and passes do not overlap
  // in the packer.
  always @(posedge fifo_clk) begin
    if (rst_n) begin
      assert (!(push && fifo_count == 4'd8 && !pop));
      assert (!(spare_valid && (push_packer || store_done)));
      assert (!(close && displaced));
      assert (!(flush_valid && pack_valid && pack_coded && pack_count != 2'd0));
      assert (!(open && pack_count != 2'd0));
      assert (in_count <= 3'd4);
      if (close) begin
        assert (!result_waiting);
        assert ({1'b0, word_after, 2'b00} + {6'd0, position_after} <= 9'd256);
        assert (position_after != 3'd0);
        assert (length_now <= 9'd256);
      end
    end
  end

endmodule
