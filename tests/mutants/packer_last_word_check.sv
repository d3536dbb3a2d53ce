// Segment end mutant of the stripe packer

module packer_last_word_check #(
  parameter int LANES = 8
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic [1:0]             state,
  input logic [3:0]             header_count,
  input logic                   pack_slot,
  input logic [2:0]             setup_plane,
  input logic [7:0]             segment_words,
  input logic [7:0][7:0]        last_word,
  input logic [1:0][7:0]        stored_occupancy,
  input logic [1:0][7:0][8:0]   result_length,
  input logic [1:0][7:0][11:0]  result_raw,
  input logic                   desc_valid,
  input logic                   desc_slot,
  input logic [LANES-1:0]       res_valid,
  input logic [LANES-1:0]       res_slot,
  input logic [LANES-1:0][2:0]  res_plane
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] HEAD = 2'd1;
  localparam logic [1:0] BODY = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Words of a plane's segment, as the packer sizes it
  function automatic logic [7:0] plane_words(input logic [2:0] p);
    logic [9:0] bytes;
    bytes = 10'(result_length[pack_slot][p])
          + 10'((12'd2048 - result_raw[pack_slot][p] + 12'd7) >> 3);
    return stored_occupancy[pack_slot][p] ? 8'((bytes + 10'd3) >> 2) : 8'd0;
  endfunction

  // Start in reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Take no descriptor, and no result of plane 0 or 1, for the slot that is
  // being sent. The window and the lanes keep to this, but nothing here proves it.
  // The self-test leaves these inputs free and keeps only the last check, which
  // must then fail.
`ifndef FREE_INPUTS
  always_comb begin
    if (started && rst_n && state != IDLE) begin
      assume (!(desc_valid && desc_slot == pack_slot));
      for (int p = 0; p < 2; p++) begin
        assume (!(res_valid[p % LANES] && res_slot[p % LANES] == pack_slot
                  && res_plane[p % LANES] == 3'(p)));
      end
    end
  end

  // Count header words to 8 in HEAD and 9 in BODY and DRAIN
  always_comb begin
    if (started && rst_n) begin
      assert (state != HEAD || header_count <= 4'd8);
      assert (state != BODY && state != DRAIN || header_count == 4'd9);
    end
  end

  // Hold the end words of planes 0 and 1 from their header words on
  always_comb begin
    if (started && rst_n) begin
      for (int p = 0; p < 2; p++) begin
        if (state == HEAD && header_count > 4'(p) || state == BODY || state == DRAIN) begin
          assert (last_word[p] == plane_words(3'(p)) - 8'd1);
        end
      end
    end
  end
`endif

  // The mutant writes last_word[setup_plane] in every cycle. A write in IDLE, in
  // DRAIN or before its header word is sent is rewritten before the body reads
  // it, so only those at header word 8 (plane 0) and in the body (plane 1) must
  // match what the packer holds.
  always_comb begin
    if (started && rst_n && (state == HEAD && header_count[3] || state == BODY)) begin
      assert (last_word[setup_plane] == segment_words - 8'd1);
    end
  end

endmodule

bind stripe_packer packer_last_word_check #(.LANES(LANES)) u_last_word_check (.state(state), .*);
