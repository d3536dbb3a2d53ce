// Pixel ingest

module pixel_ingest (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pix_valid,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eor,
  output logic        pix_ready,

  input  logic        config_valid,
  input  logic        config_enable,
  input  logic [31:0] config_round,

  input  logic [1:0]  slot_claimed,
  output logic        claim_valid,
  output logic        claim_slot,
  output logic [5:0]  claim_index,
  output logic [15:0] claim_frame,

  output logic        write_valid,
  output logic [1:0]  write_row,
  output logic        write_slot,
  output logic [6:0]  write_word,
  output logic [31:0] write_data,

  output logic        end_valid,
  output logic        end_slot,
  output logic        end_padded,
  output logic [7:0]  end_occupancy,

  output logic        row_error_event,
  output logic        frame_error_event,
  output logic        drop_event,
  output logic [15:0] frames_started
);

  // Pin registers
  logic        pin_valid;
  logic [15:0] pin_data;
  logic        pin_sof;
  logic        pin_eor;
  logic        ready_shadow;
  logic        accepted;

  // Input queue
  logic [17:0] queue_entry [4];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;
  logic        head_valid;
  logic [15:0] head_data;
  logic        head_sof;
  logic        head_eor;
  logic        ready_next;

  // Frame position
  logic        in_frame;
  logic [7:0]  row;
  logic [8:0]  col;
  logic        dropping;
  logic        pad_row;
  logic        pad_stripe;
  logic        stripe_padded;
  logic        slot;
  logic [15:0] frame_number;
  logic [15:0] frame_reciprocal;
  logic [15:0] frame_offset;

  // Control decisions
  logic        stripe_start;
  logic        last_col;
  logic        slot_free;
  logic        pop;
  logic        emit;
  logic        emit_zero;
  logic        start_frame;
  logic        frame_error;
  logic        row_error;
  logic        drop;
  logic        end_frame_now;
  logic        set_dropping;
  logic        clear_dropping;
  logic        set_pad_row;
  logic        set_pad_stripe;
  logic        row_end;
  logic        stripe_end;
  logic        frame_done;

  // Rounding pipeline
  logic        sample_valid;
  logic        sample_zero;
  logic [15:0] sample_pixel;
  logic        sample_padded;
  logic [2:0]  padded_delay;
  logic        count_valid;
  logic [7:0]  count;

  // Word assembly
  logic [8:0]  asm_col;
  logic [1:0]  asm_row;
  logic        asm_slot;
  logic [23:0] asm_bytes;
  logic [7:0]  asm_occupancy;

  // Capture the pins with no logic in front
  always_ff @(posedge clk) begin
    pin_valid <= pix_valid;
    pin_data  <= pix_data;
    pin_sof   <= pix_sof;
    pin_eor   <= pix_eor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_shadow <= 1'b0;
    end else begin
      ready_shadow <= pix_ready;
    end
  end

  assign accepted = pin_valid & ready_shadow;

  // Queue accepted pixels, four deep
  always_ff @(posedge clk) begin
    if (accepted) begin
      queue_entry[queue_write_ptr] <= {pin_eor, pin_sof, pin_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr + 2'(accepted);
      queue_read_ptr  <= queue_read_ptr + 2'(pop);
      queue_count     <= queue_count + 3'(accepted) - 3'(pop);
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign head_data  = queue_entry[queue_read_ptr][15:0];
  assign head_sof   = queue_entry[queue_read_ptr][16];
  assign head_eor   = queue_entry[queue_read_ptr][17];

  // Offer a pixel only if the queue can take it two cycles later
  assign ready_next = config_valid
                    & (in_frame | config_enable)
                    & ~pad_row
                    & ~pad_stripe
                    & ((queue_count + 3'(accepted) + 3'(pix_ready)) <= 3'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

  // Frame and row checks
  assign stripe_start = (row[1:0] == 2'd0) && (col == 9'd0);
  assign last_col     = (col == 9'd511);
  assign slot_free    = ~slot_claimed[slot];

  always_comb begin
    pop            = 1'b0;
    emit           = 1'b0;
    emit_zero      = 1'b0;
    start_frame    = 1'b0;
    frame_error    = 1'b0;
    row_error      = 1'b0;
    drop           = 1'b0;
    end_frame_now  = 1'b0;
    set_dropping   = 1'b0;
    clear_dropping = 1'b0;
    set_pad_row    = 1'b0;
    set_pad_stripe = 1'b0;
    if (in_frame && (pad_row || pad_stripe)) begin
      emit      = 1'b1;
      emit_zero = 1'b1;
    end else if (head_valid) begin
      if (in_frame && head_sof) begin
        frame_error = 1'b1;
        if (stripe_start) begin
          end_frame_now = 1'b1;
        end else begin
          set_pad_stripe = 1'b1;
        end
      end else if (in_frame && dropping) begin
        pop  = 1'b1;
        drop = 1'b1;
        if (head_eor) begin
          clear_dropping = 1'b1;
        end
      end else if (in_frame) begin
        if (!stripe_start || slot_free) begin
          pop  = 1'b1;
          emit = 1'b1;
          if (!last_col && head_eor) begin
            row_error   = 1'b1;
            set_pad_row = 1'b1;
          end
          if (last_col && !head_eor) begin
            row_error    = 1'b1;
            set_dropping = 1'b1;
          end
        end
      end else if (head_sof) begin
        if (config_valid && config_enable && slot_free) begin
          pop         = 1'b1;
          emit        = 1'b1;
          start_frame = 1'b1;
          if (head_eor) begin
            row_error   = 1'b1;
            set_pad_row = 1'b1;
          end
        end
      end else begin
        pop  = 1'b1;
        drop = 1'b1;
      end
    end
  end

  assign row_end    = emit & last_col;
  assign stripe_end = row_end & (row[1:0] == 2'd3);
  assign frame_done = row_end & ((row == 8'd255) | (stripe_end & pad_stripe));

  // Position and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      row           <= 8'd0;
      col           <= 9'd0;
      dropping      <= 1'b0;
      pad_row       <= 1'b0;
      pad_stripe    <= 1'b0;
      stripe_padded <= 1'b0;
      slot          <= 1'b0;
    end else begin
      if (start_frame) begin
        in_frame <= 1'b1;
      end else if (frame_done || end_frame_now) begin
        in_frame <= 1'b0;
      end

      if (end_frame_now) begin
        col <= 9'd0;
      end else if (emit) begin
        col <= last_col ? 9'd0 : col + 9'd1;
      end

      if (end_frame_now || frame_done) begin
        row <= 8'd0;
      end else if (row_end) begin
        row <= row + 8'd1;
      end

      dropping <= (set_dropping & ~frame_done)
                | (dropping & ~clear_dropping & ~end_frame_now & ~set_pad_stripe);

      pad_row    <= set_pad_row | (pad_row & ~row_end);
      pad_stripe <= set_pad_stripe | (pad_stripe & ~stripe_end);

      if (stripe_end) begin
        stripe_padded <= 1'b0;
      end else if (emit_zero) begin
        stripe_padded <= 1'b1;
      end

      if (stripe_end) begin
        slot <= ~slot;
      end
    end
  end

  // Frame number and rounding setting, taken at the start of frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_started <= 16'd0;
      frame_number   <= 16'd0;
    end else if (start_frame) begin
      frames_started <= frames_started + 16'd1;
      frame_number   <= frames_started;
    end
  end

  always_ff @(posedge clk) begin
    if (start_frame) begin
      frame_reciprocal <= config_round[15:0];
      frame_offset     <= config_round[31:16];
    end
  end

  // Claim the slot with the first sample of a stripe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
    end else begin
      claim_valid <= emit & stripe_start;
    end
  end

  always_ff @(posedge clk) begin
    claim_slot  <= slot;
    claim_index <= row[7:2];
    claim_frame <= start_frame ? frames_started : frame_number;
  end

  // Report events to the counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error_event   <= 1'b0;
      frame_error_event <= 1'b0;
      drop_event        <= 1'b0;
    end else begin
      row_error_event   <= row_error;
      frame_error_event <= frame_error;
      drop_event        <= drop;
    end
  end

  // Samples to the rounding pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    sample_zero   <= emit_zero;
    sample_pixel  <= head_data;
    sample_padded <= stripe_padded | emit_zero;
  end

  photon_round u_round (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (sample_valid),
    .in_zero    (sample_zero),
    .in_pixel   (sample_pixel),
    .reciprocal (frame_reciprocal),
    .offset     (frame_offset),
    .out_valid  (count_valid),
    .out_count  (count)
  );

  always_ff @(posedge clk) begin
    padded_delay <= {padded_delay[1:0], sample_padded};
  end

  // Pack four counts per word and write them row by row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      asm_col       <= 9'd0;
      asm_row       <= 2'd0;
      asm_slot      <= 1'b0;
      asm_occupancy <= 8'h00;
    end else if (count_valid) begin
      asm_col <= asm_col + 9'd1;
      if (asm_col == 9'd511) begin
        asm_row <= asm_row + 2'd1;
      end
      if (asm_col == 9'd511 && asm_row == 2'd3) begin
        asm_slot      <= ~asm_slot;
        asm_occupancy <= 8'h00;
      end else begin
        asm_occupancy <= asm_occupancy | count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      asm_bytes <= {count, asm_bytes[23:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      end_valid   <= 1'b0;
    end else begin
      write_valid <= count_valid & (asm_col[1:0] == 2'd3);
      end_valid   <= count_valid & (asm_col == 9'd511) & (asm_row == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    write_row     <= asm_row;
    write_slot    <= asm_slot;
    write_word    <= asm_col[8:2];
    write_data    <= {count, asm_bytes};
    end_slot      <= asm_slot;
    end_padded    <= padded_delay[2];
    end_occupancy <= asm_occupancy | count;
  end

endmodule
