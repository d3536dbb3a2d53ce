// Byte register mutant of the MQ coder

module coder_byte_reset_check (
  input logic       clk,
  input logic       rst_n,
  input logic       reg_valid,
  input logic       reg_last,
  input logic [7:0] b_reg,
  input logic [7:0] b_next,
  input logic [3:0] ct_reg
);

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

  // The mutant loads b_reg in every cycle, with 0 when reg_last is set and b_next
  // otherwise. Where reg_valid is low the coder holds b_reg, so both values must
  // equal b_reg in every state that reset leads to.
  always_comb begin
    if (started && rst_n && !reg_valid) begin
      assert (reg_last ? b_reg == 8'd0 : b_next == b_reg);
    end
  end

  // Keep CT in 1 to 12, so that no byte is due without a decision
  always_comb begin
    if (started && rst_n) begin
      assert (ct_reg != 4'd0 && ct_reg <= 4'd12);
    end
  end

endmodule

bind mq_coder coder_byte_reset_check u_byte_reset_check (.*);
