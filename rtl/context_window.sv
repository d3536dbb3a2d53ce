// Context window

module context_window #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            slot_claimed,
  input  logic [1:0][7:0]       slot_row3_words,
  input  logic [1:0][5:0]       slot_index,
  input  logic [1:0][15:0]      slot_frame,
  input  logic [1:0]            slot_padded,
  input  logic [1:0][7:0]       slot_occupancy,
  output logic                  release_valid,
  output logic                  release_slot,

  output logic                  row_read,
  output logic                  row_read_slot,
  output logic [6:0]            row_read_word,
  output logic                  north_read,
  output logic                  north_write,
  output logic [6:0]            north_word,
  output logic [31:0]           north_wdata,
  input  logic [3:0][31:0]      row_rdata,
  input  logic [31:0]           north_rdata,

  input  logic                  packet_done,
  input  logic                  packet_done_slot,

  input  logic                  hold,
  output logic                  dec_valid,
  output logic                  dec_first,
  output logic                  pass_slot,
  output logic [LANES-1:0]      dec_bit,
  output logic [LANES-1:0][5:0] dec_label,
  output logic [LANES-1:0][2:0] pass_plane,
  output logic [LANES-1:0]      pass_empty,

  output logic                  desc_valid,
  output logic                  desc_slot,
  output logic [5:0]            desc_index,
  output logic [15:0]           desc_frame,
  output logic                  desc_padded,
  output logic [7:0]            desc_occupancy,
  output logic [7:0]            desc_coded
);

  localparam int PASSES = 8 / LANES;
  localparam logic LAST_PASS = 1'(PASSES - 1);

  // Next block to load
  logic [6:0]      next_word;
  logic            next_pass;
  logic            next_slot;
  logic            next_first;
  logic [7:0]      next_empty;
  logic [1:0]      rows_state;
  logic [1:0]      north_state;
  logic [1:0]      segment_busy;
  logic [7:0]      stripe_coded;

  // Block being issued
  logic            cur_valid;
  logic [6:0]      cur_word;
  logic [1:0]      cur_col;
  logic [1:0]      cur_row;
  logic            cur_pass;
  logic            cur_slot;
  logic            cur_first;
  logic [7:0]      cur_empty;
  logic            copy_pending;
  logic [3:0][31:0] block;
  logic [3:0][7:0] west;
  logic [31:0]     north_cur;
  logic [7:0]      north_prev_last;

  // Control decisions
  logic            rows_available;
  logic            pass_may_start;
  logic            fetch_rows;
  logic            fetch_north;
  logic            copy_now;
  logic            new_pass;
  logic            next_complete;
  logic [7:0]      pass_planes;
  logic [7:0]      commit_empty;
  logic            hold_q;
  logic            issue;
  logic            issue_last;
  logic            load;

  // Neighbour selection
  logic [1:0]      col_west;
  logic [1:0]      col_east;
  logic [1:0]      row_north;
  logic [1:0]      row_south;
  logic [7:0]      north_east;
  logic [7:0]      sel_s;
  logic [7:0]      sel_w;
  logic [7:0]      sel_n;
  logic [7:0]      sel_nw;
  logic [7:0]      sel_x;

  // Decision stage 1
  logic            s1_valid;
  logic            s1_first;
  logic            s1_pass;
  logic            s1_slot;
  logic [7:0]      s1_empty;
  logic [7:0]      s1_s;
  logic [7:0]      s1_w;
  logic [7:0]      s1_n;
  logic [7:0]      s1_nw;
  logic [7:0]      s1_x;

  // Labels of all planes
  logic [7:0]      high_s;
  logic [7:0]      high_w;
  logic [7:0]      high_n;
  logic [7:0][5:0] plane_label;

  // Lane l codes plane l in the first pass and plane l + LANES in the second
  function automatic logic [2:0] lane_plane(input int lane, input logic pass);
    return 3'(lane + (pass ? LANES : 0));
  endfunction

  // Fetch rules
  assign new_pass       = (next_word == 7'd0);
  assign rows_available = (slot_row3_words[next_slot] > {1'b0, next_word});
  assign pass_may_start = (next_pass != 1'b0) | (slot_claimed[next_slot] & ~segment_busy[next_slot]);
  assign fetch_rows     = (rows_state == 2'd0) & rows_available & (~new_pass | pass_may_start);
  assign fetch_north    = (north_state == 2'd0);
  assign copy_now       = copy_pending & (north_state != 2'd0);

  // Planes of the starting pass, and those known to be empty. Emptiness is known
  // only once the stripe is complete, so a pass that starts earlier codes every
  // plane, and the packer marks the empty ones from the occupancy flags.
  assign next_complete = slot_row3_words[next_slot][7];
  assign pass_planes   = 8'((1 << LANES) - 1) << (next_pass ? LANES : 0);
  assign commit_empty  = next_complete ? ~slot_occupancy[next_slot] : 8'h00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_read    <= 1'b0;
      north_read  <= 1'b0;
      north_write <= 1'b0;
    end else begin
      row_read    <= fetch_rows;
      north_read  <= fetch_north;
      north_write <= copy_now;
    end
  end

  always_ff @(posedge clk) begin
    row_read_slot <= next_slot;
    row_read_word <= next_word;
    north_word    <= fetch_north ? next_word : cur_word;
    north_wdata   <= block[3];
  end

  // Track both reads of the next block through the macro and its register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_state  <= 2'd0;
      north_state <= 2'd0;
    end else begin
      if (load) begin
        rows_state <= 2'd0;
      end else if (fetch_rows || rows_state != 2'd0 && rows_state != 2'd3) begin
        rows_state <= rows_state + 2'd1;
      end
      if (load) begin
        north_state <= 2'd0;
      end else if (fetch_north || north_state != 2'd0 && north_state != 2'd3) begin
        north_state <= north_state + 2'd1;
      end
    end
  end

  // Commit a pass when its first block is read. Release the slot as soon as the
  // last block of the last pass is read, because the block registers keep the data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_busy  <= 2'b00;
      release_valid <= 1'b0;
      desc_valid    <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fetch_rows && new_pass && next_pass == 1'b0 && next_slot == 1'(s)) begin
          segment_busy[s] <= 1'b1;
        end else if (packet_done && packet_done_slot == 1'(s)) begin
          segment_busy[s] <= 1'b0;
        end
      end
      release_valid <= fetch_rows & (next_word == 7'd127) & (next_pass == LAST_PASS);
      desc_valid    <= fetch_rows & (next_word == 7'd127) & (next_pass == LAST_PASS);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_rows && new_pass) begin
      next_first <= (slot_index[next_slot] == 6'd0);
      next_empty <= commit_empty;
      if (next_pass == 1'b0) begin
        stripe_coded <= ~commit_empty & pass_planes;
      end else begin
        stripe_coded <= stripe_coded | (~commit_empty & pass_planes);
      end
    end
  end

  always_ff @(posedge clk) begin
    release_slot   <= next_slot;
    desc_slot      <= next_slot;
    desc_index     <= slot_index[next_slot];
    desc_frame     <= slot_frame[next_slot];
    desc_padded    <= slot_padded[next_slot];
    desc_occupancy <= slot_occupancy[next_slot];
    desc_coded     <= stripe_coded;
  end

  // Step to the following block on each load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= 7'd0;
      next_pass <= 1'b0;
      next_slot <= 1'b0;
    end else if (load) begin
      next_word <= next_word + 7'd1;
      if (next_word == 7'd127) begin
        if (next_pass == LAST_PASS) begin
          next_pass <= 1'b0;
          next_slot <= ~next_slot;
        end else begin
          next_pass <= 1'b1;
        end
      end
    end
  end

  // Issue one decision per cycle, column by column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold;
    end
  end

  assign issue      = cur_valid & ~hold_q & ((cur_col != 2'd3) | (cur_word == 7'd127) | (north_state == 2'd3));
  assign issue_last = issue & (cur_col == 2'd3) & (cur_row == 2'd3);
  assign load       = (rows_state == 2'd3) & (north_state == 2'd3) & ~copy_pending & (~cur_valid | issue_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid    <= 1'b0;
      cur_col      <= 2'd0;
      cur_row      <= 2'd0;
      copy_pending <= 1'b0;
    end else begin
      if (load) begin
        cur_valid <= 1'b1;
      end else if (issue_last) begin
        cur_valid <= 1'b0;
      end
      if (issue) begin
        cur_row <= cur_row + 2'd1;
        if (cur_row == 2'd3) begin
          cur_col <= cur_col + 2'd1;
        end
      end
      if (load) begin
        copy_pending <= (next_pass == LAST_PASS);
      end else if (copy_now) begin
        copy_pending <= 1'b0;
      end
    end
  end

  // Load the block, its west column and the north row words
  always_ff @(posedge clk) begin
    if (load) begin
      cur_word  <= next_word;
      cur_pass  <= next_pass;
      cur_slot  <= next_slot;
      cur_first <= next_first;
      cur_empty <= next_empty;
      block     <= row_rdata;
      north_cur <= next_first ? 32'h0 : north_rdata;
      for (int r = 0; r < 4; r++) begin
        west[r] <= new_pass ? 8'h00 : block[r][31:24];
      end
      north_prev_last <= new_pass ? 8'h00 : north_cur[31:24];
    end
  end

  // Select the sample and its neighbours
  assign north_east = (cur_word == 7'd127 || cur_first) ? 8'h00 : north_rdata[7:0];

  assign col_west  = cur_col - 2'd1;
  assign col_east  = cur_col + 2'd1;
  assign row_north = cur_row - 2'd1;
  assign row_south = cur_row + 2'd1;

  always_comb begin
    sel_s = block[cur_row][8*cur_col +: 8];

    if (cur_col != 2'd0) begin
      sel_w = block[cur_row][8*col_west +: 8];
    end else begin
      sel_w = west[cur_row];
    end

    if (cur_row == 2'd0) begin
      sel_n = north_cur[8*cur_col +: 8];
      if (cur_col != 2'd0) begin
        sel_nw = north_cur[8*col_west +: 8];
      end else begin
        sel_nw = north_prev_last;
      end
      if (cur_col != 2'd3) begin
        sel_x = north_cur[8*col_east +: 8];
      end else begin
        sel_x = north_east;
      end
    end else begin
      sel_n = block[row_north][8*cur_col +: 8];
      if (cur_col != 2'd0) begin
        sel_nw = block[row_north][8*col_west +: 8];
      end else begin
        sel_nw = west[row_north];
      end
      if (cur_row == 2'd3) begin
        sel_x = 8'h00;
      end else if (cur_col != 2'd0) begin
        sel_x = block[row_south][8*col_west +: 8];
      end else begin
        sel_x = west[row_south];
      end
    end
  end

  // Stage 1 holds its decision while the lanes hold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      dec_valid <= 1'b0;
    end else if (hold_q) begin
      dec_valid <= 1'b0;
    end else begin
      s1_valid  <= issue;
      dec_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q) begin
      s1_first <= (cur_word == 7'd0) & (cur_col == 2'd0) & (cur_row == 2'd0);
      s1_pass  <= cur_pass;
      s1_slot  <= cur_slot;
      s1_empty <= cur_empty;
      s1_s     <= sel_s;
      s1_w     <= sel_w;
      s1_n     <= sel_n;
      s1_nw    <= sel_nw;
      s1_x     <= sel_x;
    end
  end

  // Stage 2: labels of every plane, then one plane per lane
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      high_s[p] = |(s1_s >> (p + 1));
      high_w[p] = |(s1_w >> (p + 1));
      high_n[p] = |(s1_n >> (p + 1));
      plane_label[p] = {high_w[p] | high_n[p], high_s[p], s1_x[p], s1_nw[p], s1_n[p], s1_w[p]};
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_q) begin
      dec_first <= s1_first;
      pass_slot <= s1_slot;
      for (int l = 0; l < LANES; l++) begin
        dec_bit[l]    <= s1_s[lane_plane(l, s1_pass)];
        dec_label[l]  <= plane_label[lane_plane(l, s1_pass)];
        pass_plane[l] <= lane_plane(l, s1_pass);
        pass_empty[l] <= s1_empty[lane_plane(l, s1_pass)];
      end
    end
  end

endmodule
