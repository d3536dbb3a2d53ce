// Stripe buffer control

module stripe_buffer (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             write_valid,
  input  logic [1:0]       write_row,
  input  logic             write_slot,
  input  logic [6:0]       write_word,
  input  logic [31:0]      write_data,

  input  logic             claim_valid,
  input  logic             claim_slot,
  input  logic [5:0]       claim_index,
  input  logic [15:0]      claim_frame,

  input  logic             end_valid,
  input  logic             end_slot,
  input  logic             end_padded,
  input  logic [7:0]       end_occupancy,

  input  logic             release_valid,
  input  logic             release_slot,

  output logic [1:0]       slot_claimed,
  output logic [1:0][7:0]  slot_row3_words,
  output logic [1:0][5:0]  slot_index,
  output logic [1:0][15:0] slot_frame,
  output logic [1:0]       slot_padded,
  output logic [1:0][7:0]  slot_occupancy,

  input  logic             row_read,
  input  logic             row_read_slot,
  input  logic [6:0]       row_read_word,
  input  logic             north_read,
  input  logic             north_write,
  input  logic [6:0]       north_word,
  input  logic [31:0]      north_wdata,

  output logic [3:0]       row_cs,
  output logic [3:0]       row_we,
  output logic [3:0][7:0]  row_addr,
  output logic [31:0]      row_wdata,
  output logic             north_cs,
  output logic             north_we,
  output logic [7:0]       north_addr,
  output logic [31:0]      north_data
);

  logic        hold_valid;
  logic [1:0]  hold_row;
  logic [7:0]  hold_addr;
  logic [31:0] hold_data;
  logic        hold_issue;

  // Hold each ingest write until its macro is not being read
  assign hold_issue = hold_valid & ~row_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= write_valid | (hold_valid & ~hold_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      hold_row  <= write_row;
      hold_addr <= {write_slot, write_word};
      hold_data <= write_data;
    end
  end

  // Row macro ports, the block read first
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_cs[r]   = row_read | (hold_issue & (hold_row == 2'(r)));
      row_we[r]   = ~row_read & hold_issue & (hold_row == 2'(r));
      row_addr[r] = row_read ? {row_read_slot, row_read_word} : hold_addr;
    end
  end

  assign row_wdata = hold_data;

  // North macro port, driven by the context window alone
  assign north_cs   = north_read | north_write;
  assign north_we   = north_write;
  assign north_addr = {1'b0, north_word};
  assign north_data = north_wdata;

  // Slot ownership and the count of row 3 words in the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_claimed    <= 2'b00;
      slot_row3_words <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (claim_valid && claim_slot == 1'(s)) begin
          slot_claimed[s]    <= 1'b1;
          slot_row3_words[s] <= 8'd0;
        end else begin
          if (release_valid && release_slot == 1'(s)) begin
            slot_claimed[s] <= 1'b0;
          end
          if (hold_issue && hold_row == 2'd3 && hold_addr[7] == 1'(s)) begin
            slot_row3_words[s] <= slot_row3_words[s] + 8'd1;
          end
        end
      end
    end
  end

  // Stripe metadata for the window and the packer
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (claim_valid && claim_slot == 1'(s)) begin
        slot_index[s] <= claim_index;
        slot_frame[s] <= claim_frame;
      end
      if (end_valid && end_slot == 1'(s)) begin
        slot_padded[s]    <= end_padded;
        slot_occupancy[s] <= end_occupancy;
      end
    end
  end

  // A new write must never find the holding register still waiting
  hold_free : assert property (@(posedge clk) disable iff (!rst_n) !(write_valid && hold_valid && !hold_issue));

endmodule
