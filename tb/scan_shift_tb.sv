// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int CONTROL_CHAIN = 7;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire        pix_ready, out_valid, out_last, ctl_ack;
  wire [31:0] out_data, ctl_rdata;

  photon_compressor dut (
    .clk(clk), .rst_n(1'b1), .ctl_clk(ctl_clk), .ctl_rst_n(1'b1),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .pix_valid(1'b0), .pix_ready(pix_ready), .pix_data(16'h0), .pix_sof(1'b0), .pix_eor(1'b0),
    .out_valid(out_valid), .out_ready(1'b0), .out_data(out_data), .out_last(out_last),
    .ctl_req(1'b0), .ctl_write(1'b0), .ctl_addr(8'h0), .ctl_wdata(32'h0),
    .ctl_ack(ctl_ack), .ctl_rdata(ctl_rdata)
  );

  // Offset ctl_clk from clk, since the two are asynchronous
  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #7ns;
    forever #(PERIOD / 2) ctl_clk = ~ctl_clk;
  end

  int length [CHAINS];
  bit inverted [CHAINS];
  int pattern_bits;
  int cycles [CHAINS];
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];
  logic [30:0] lfsr [CHAINS];
  int unknown [CHAINS];

  // Take the next bit of a chain's own sequence, x^31 + x^28 + 1
  function automatic bit next_bit(int chain);
    bit feedback = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], feedback};
    return feedback;
  endfunction

  // Shift one chain on its own clock
  task automatic shift(int chain);
    bit value;
    value = next_bit(chain);
    sent[chain].push_back(value);
    scan_in[chain] = value;
    for (int t = 1; t <= cycles[chain]; t++) begin
      if (chain == CONTROL_CHAIN) @(negedge ctl_clk);
      else @(negedge clk);
      if ($isunknown(scan_out[chain])) unknown[chain]++;
      seen[chain].push_back(scan_out[chain] === 1'b1);
      value = next_bit(chain);
      sent[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  // Count the mismatches of the output against the input delayed by a number of cycles
  function automatic int errors(int chain, int delay, int first, int last);
    int count = 0;
    for (int t = first; t <= last; t++) begin
      if (t - delay < 0) continue;
      if (seen[chain][t - 1] != (sent[chain][t - delay] ^ inverted[chain])) count++;
    end
    return count;
  endfunction

  // Report a chain, with the delay that fits the output best when it fails
  function automatic bit report(int chain);
    int first = length[chain] > 0 ? length[chain] : 1;
    int last = cycles[chain];
    int count = errors(chain, length[chain], first, last);
    int best = -1;
    int fewest = last;
    if (count == 0 && unknown[chain] == 0 && length[chain] > 0) begin
      $display("scan-shift: chain %0d: %0d flops, %0d bits compared after %0d cycles of fill, PASS",
               chain, length[chain], last - first + 1, length[chain]);
      return 1'b1;
    end
    for (int delay = 1; delay < last - pattern_bits / 2; delay++) begin
      int found = errors(chain, delay, delay + 1, last);
      if (found < fewest) begin
        fewest = found;
        best = delay;
      end
    end
    $display("scan-shift: chain %0d: %0d flops, %0d of %0d bits differ, %0d unknown, %s, FAIL",
             chain, length[chain], count, last - first + 1, unknown[chain],
             fewest == 0 ? $sformatf("the output follows scan_in[%0d] %0d cycles late", chain, best)
                         : "the output follows scan_in at no delay");
    return 1'b0;
  endfunction

  initial begin
    int passed = 0;
    if (!$value$plusargs("pattern=%d", pattern_bits)) pattern_bits = 1024;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "scan-shift: no length given for chain %0d", chain);
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), flag));
      inverted[chain] = flag != 0;
      cycles[chain] = length[chain] + pattern_bits - 1;
      lfsr[chain] = 31'h1234_5678 ^ (31'(chain + 1) * 31'h0101_0101);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int k = chain;
      fork
        shift(k);
      join_none
    end
    wait fork;

    for (int chain = 0; chain < CHAINS; chain++) passed += report(chain);
    if (passed != CHAINS) $error("scan-shift: %0d of %0d chains failed", CHAINS - passed, CHAINS);
    $finish;
  end
endmodule
