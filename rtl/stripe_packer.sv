// Stripe packer

module stripe_packer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   desc_valid,
  input  logic                   desc_slot,
  input  logic [5:0]             desc_index,
  input  logic [15:0]            desc_frame,
  input  logic                   desc_padded,
  input  logic [7:0]             desc_occupancy,
  input  logic [7:0]             desc_coded,

  input  logic [LANES-1:0]       res_valid,
  input  logic [LANES-1:0]       res_slot,
  input  logic [LANES-1:0][2:0]  res_plane,
  input  logic [LANES-1:0][8:0]  res_length,
  input  logic [LANES-1:0][11:0] res_raw_start,

  output logic                   rd_valid,
  output logic                   rd_slot,
  output logic [8:0]             rd_addr,
  input  logic [1:0][31:0]       segment_rdata,

  output logic                   packet_done,
  output logic                   packet_done_slot,

  output logic                   out_valid,
  output logic [31:0]            out_data,
  output logic                   out_last,
  input  logic                   out_ready,

  output logic                   word_sent_event,
  output logic                   packet_sent_event
);

  typedef enum logic [1:0] {
    IDLE,
    HEAD,
    BODY,
    DRAIN
  } pack_state_t;

  // Stripe descriptors and lane results, one set per segment slot
  logic [1:0]             stored_valid;
  logic [1:0][5:0]        stored_index;
  logic [1:0][15:0]       stored_frame;
  logic [1:0]             stored_padded;
  logic [1:0][7:0]        stored_occupancy;
  logic [1:0][7:0]        stored_coded;
  logic [1:0][7:0]        result_seen;
  logic [1:0][7:0][8:0]   result_length;
  logic [1:0][7:0][11:0]  result_raw;

  // Sequencer
  pack_state_t            state;
  logic                   pack_slot;
  logic [3:0]             header_count;
  logic [2:0]             plane;
  logic [7:0]             word_count;
  logic [2:0]             setup_plane;
  logic [9:0]             segment_bytes;
  logic [7:0]             segment_words;
  logic [7:0]             nonzero;
  logic [7:0][7:0]        last_word;
  logic [7:0]             planes_above;
  logic [2:0]             first_plane;
  logic [2:0]             following_plane;
  logic                   plane_end;
  logic                   credit;
  logic                   issue_head;
  logic                   issue_body;
  logic                   issue_last;
  logic [5:0]             word_offset;
  logic                   packet_ready;

  // Read return
  logic                   t1_valid;
  logic                   t1_head;
  logic                   t1_last;
  logic [3:0]             t1_index;
  logic                   t2_valid;
  logic                   t2_head;
  logic                   t2_last;
  logic [3:0]             t2_index;
  logic [31:0]            header_word;
  logic [31:0]            return_data;

  // Output queue
  logic [32:0]            queue_entry [4];
  logic [1:0]             queue_write_ptr;
  logic [1:0]             queue_read_ptr;
  logic [2:0]             queue_count;
  logic                   queue_pop;

  // Lowest set bit of a plane mask
  function automatic logic [2:0] lowest_plane(input logic [7:0] mask);
    logic [2:0] result;
    result = 3'd0;
    for (int p = 7; p >= 0; p--) begin
      if (mask[p]) begin
        result = 3'(p);
      end
    end
    return result;
  endfunction

  // Store descriptors and results by slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_valid <= 2'b00;
      result_seen  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (packet_done && packet_done_slot == 1'(s)) begin
          stored_valid[s] <= 1'b0;
          result_seen[s]  <= 8'h00;
        end else begin
          if (desc_valid && desc_slot == 1'(s)) begin
            stored_valid[s] <= 1'b1;
          end
          for (int p = 0; p < 8; p++) begin
            if (res_valid[p % LANES] && res_slot[p % LANES] == 1'(s) && res_plane[p % LANES] == 3'(p)) begin
              result_seen[s][p] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (desc_valid && desc_slot == 1'(s)) begin
        stored_index[s]     <= desc_index;
        stored_frame[s]     <= desc_frame;
        stored_padded[s]    <= desc_padded;
        stored_occupancy[s] <= desc_occupancy;
        stored_coded[s]     <= desc_coded;
      end
      for (int p = 0; p < 8; p++) begin
        if (res_valid[p % LANES] && res_slot[p % LANES] == 1'(s) && res_plane[p % LANES] == 3'(p)) begin
          result_length[s][p] <= res_length[p % LANES];
          result_raw[s][p]    <= res_raw_start[p % LANES];
        end
      end
    end
  end

  // Size each plane's segment while header word p sends, L + ceil((2048 - r) / 8) bytes
  assign setup_plane   = header_count[2:0];
  assign segment_bytes = 10'(result_length[pack_slot][setup_plane])
                       + 10'((12'd2048 - result_raw[pack_slot][setup_plane] + 12'd7) >> 3);
  assign segment_words = stored_occupancy[pack_slot][setup_plane] ? 8'((segment_bytes + 10'd3) >> 2) : 8'd0;

  always_ff @(posedge clk) begin
    if (issue_head && !header_count[3]) begin
      nonzero[setup_plane]   <= (segment_words != 8'd0);
      last_word[setup_plane] <= segment_words - 8'd1;
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      planes_above[p] = nonzero[p] & (3'(p) > plane);
    end
  end

  assign first_plane     = lowest_plane(nonzero);
  assign following_plane = lowest_plane(planes_above);
  assign plane_end       = (word_count == last_word[plane]);

  // A fully raw plane starts with the words that held its first 256 samples
  assign word_offset = (result_raw[pack_slot][plane] == 12'd0) ? 6'd56 : 6'd0;

  assign packet_ready = stored_valid[pack_slot]
                      & ((result_seen[pack_slot] & stored_coded[pack_slot]) == stored_coded[pack_slot]);

  assign credit     = (queue_count + 3'(t1_valid) + 3'(t2_valid)) < 3'd4;
  assign issue_head = (state == HEAD) & credit;
  assign issue_body = (state == BODY) & credit;
  assign issue_last = (issue_head & (header_count == 4'd8) & (nonzero == 8'h00))
                    | (issue_body & plane_end & (planes_above == 8'h00));

  assign rd_valid = issue_body;
  assign rd_slot  = pack_slot;
  assign rd_addr  = {plane, word_count[5:0] + word_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      pack_slot    <= 1'b0;
      header_count <= 4'd0;
      plane        <= 3'd0;
      word_count   <= 8'd0;
      packet_done  <= 1'b0;
    end else begin
      packet_done <= 1'b0;
      case (state)
        IDLE: begin
          header_count <= 4'd0;
          if (packet_ready) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (issue_head) begin
            header_count <= header_count + 4'd1;
            if (header_count == 4'd8) begin
              plane      <= first_plane;
              word_count <= 8'd0;
              state      <= issue_last ? DRAIN : BODY;
            end
          end
        end
        BODY: begin
          if (issue_body) begin
            if (plane_end) begin
              plane      <= following_plane;
              word_count <= 8'd0;
              if (issue_last) begin
                state <= DRAIN;
              end
            end else begin
              word_count <= word_count + 8'd1;
            end
          end
        end
        DRAIN: begin
          if (!t1_valid && !t2_valid) begin
            packet_done <= 1'b1;
            pack_slot   <= ~pack_slot;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  assign packet_done_slot = ~pack_slot;

  // Follow each item through the macro read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end else begin
      t1_valid <= issue_head | issue_body;
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    t1_head  <= issue_head;
    t1_last  <= issue_last;
    t1_index <= header_count;
    t2_head  <= t1_head;
    t2_last  <= t1_last;
    t2_index <= t1_index;
  end

  // Header words
  always_comb begin
    if (t2_index == 4'd0) begin
      header_word = {stored_frame[pack_slot], 8'h00, stored_padded[pack_slot],
                     (stored_index[pack_slot] == 6'd0), stored_index[pack_slot]};
    end else if (!stored_occupancy[pack_slot][3'(t2_index - 4'd1)]) begin
      header_word = {1'b1, 7'h00, 12'd2048, 3'b000, 9'd0};
    end else begin
      header_word = {1'b0, 7'h00, result_raw[pack_slot][3'(t2_index - 4'd1)], 3'b000,
                     result_length[pack_slot][3'(t2_index - 4'd1)]};
    end
  end

  assign return_data = t2_head ? header_word : segment_rdata[pack_slot];

  // Queue words ahead of the pin registers
  always_ff @(posedge clk) begin
    if (t2_valid) begin
      queue_entry[queue_write_ptr] <= {t2_last, return_data};
    end
  end

  assign queue_pop = (queue_count != 3'd0) & (~out_valid | out_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(t2_valid);
      queue_read_ptr  <= queue_read_ptr + 2'(queue_pop);
      queue_count     <= queue_count + 3'(t2_valid) - 3'(queue_pop);
    end
  end

  // Output pin registers, advanced by out_ready directly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= (queue_count != 3'd0);
    end
  end

  // Reset out_last as well, because it is a control output even without out_valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_last <= 1'b0;
    end else if (queue_pop) begin
      out_last <= queue_entry[queue_read_ptr][32];
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_data <= queue_entry[queue_read_ptr][31:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sent_event   <= 1'b0;
      packet_sent_event <= 1'b0;
    end else begin
      word_sent_event   <= out_valid & out_ready;
      packet_sent_event <= out_valid & out_ready & out_last;
    end
  end

endmodule
