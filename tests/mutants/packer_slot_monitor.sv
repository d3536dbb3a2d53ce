// Slot contract of the stripe packer

module packer_slot_monitor #(
  parameter int LANES = 8
) (
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            state,
  input logic                  pack_slot,
  input logic                  desc_valid,
  input logic                  desc_slot,
  input logic [LANES-1:0]      res_valid,
  input logic [LANES-1:0]      res_slot,
  input logic [LANES-1:0][2:0] res_plane
);

  int unsigned sending_cycles = 0;
  int unsigned violations = 0;

  // Flag any descriptor or result for the slot being sent
  always @(posedge clk) begin
    if (rst_n && state != 2'd0) begin
      sending_cycles <= sending_cycles + 1;
      if (desc_valid && desc_slot == pack_slot) begin
        violations <= violations + 1;
        $error("packer_slot_monitor: descriptor for slot %0d while it is sent", pack_slot);
      end
      for (int l = 0; l < LANES; l++) begin
        if (res_valid[l] && res_slot[l] == pack_slot) begin
          violations <= violations + 1;
          $error("packer_slot_monitor: lane %0d result of plane %0d for slot %0d while it is sent",
                 l, res_plane[l], pack_slot);
        end
      end
    end
  end

  final begin
    $display("packer_slot_monitor: %0d cycles of sending checked, %0d violations", sending_cycles, violations);
  end

endmodule

bind stripe_packer packer_slot_monitor #(.LANES(LANES)) u_slot_monitor (.state(state), .*);
