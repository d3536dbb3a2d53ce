// Dense case probe of the window hold and the lane FIFOs

// The probe reaches inside the design, so it wraps the dense testbench for the
// make target only and is never a sign-off bench.
module photon_compressor_dense_probe;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef PHOTON_COMPRESSOR_LANES
  localparam int LANES = `PHOTON_COMPRESSOR_LANES;
`else
  localparam int LANES = 4;
`endif

  photon_compressor_dense_tb bench ();

  logic             hold;
  logic [LANES-1:0] lane_hold;
  logic [3:0]       occupancy [LANES];

  assign hold = bench.dut.u_window.hold_q;
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_hold[l] = bench.dut.g_lane[l].u_lane.hold;
    assign occupancy[l] = bench.dut.g_lane[l].u_lane.fifo_count;
  end

  // Count hold cycles and runs, and the deepest FIFO of each lane
  longint hold_cycles = 0;
  int hold_runs = 0;
  int hold_run = 0;
  int longest_hold = 0;
  longint first_hold = -1;
  int lane_holds [LANES];
  int deepest [LANES];
  int full_cycles = 0;

  initial begin
    foreach (deepest[l]) deepest[l] = 0;
    foreach (lane_holds[l]) lane_holds[l] = 0;
  end

  always @(posedge bench.clk) begin
    if (bench.rst_n) begin
      if (hold) begin
        hold_cycles++;
        hold_run++;
        if (first_hold < 0) first_hold = bench.cycle;
      end else if (hold_run > 0) begin
        hold_runs++;
        if (hold_run > longest_hold) longest_hold = hold_run;
        hold_run = 0;
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_hold[l]) lane_holds[l]++;
        if (int'(occupancy[l]) > deepest[l]) deepest[l] = int'(occupancy[l]);
        if (occupancy[l] == 4'd8) full_cycles++;
      end
    end
  end

  final begin
    string depths = "";
    string holds = "";
    foreach (deepest[l]) depths = {depths, $sformatf(" %0d", deepest[l])};
    foreach (lane_holds[l]) holds = {holds, $sformatf(" %0d", lane_holds[l])};
    $display("PROBE window_hold_cycles %0d", hold_cycles);
    $display("PROBE window_hold_runs %0d", hold_runs + (hold_run > 0));
    $display("PROBE longest_window_hold %0d", (hold_run > longest_hold) ? hold_run : longest_hold);
    $display("PROBE first_window_hold_cycle %0d", first_hold);
    $display("PROBE lane_hold_cycles%s", holds);
    $display("PROBE fifo_depth_max%s", depths);
    $display("PROBE fifo_full_cycles %0d", full_cycles);
  end

endmodule
