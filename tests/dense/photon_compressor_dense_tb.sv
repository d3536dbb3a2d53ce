// Dense case testbench

module photon_compressor_dense_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef PHOTON_COMPRESSOR_LANES
  localparam int LANES = `PHOTON_COMPRESSOR_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int PIX_DEPTH = 1 << 16;
  localparam int EXP_DEPTH = 1 << 14;
  localparam int STRIPE_PIXELS = 4 * 512;

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_ROUND  = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_BYTES  = 8'h10;
  localparam logic [7:0] ADDR_COUNTS = 8'h14;

  localparam logic [31:0] BLOCK_ID = 32'h5043_0100;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [7:0]  ctl_addr = 8'h00;
  logic [31:0] ctl_wdata = 32'h0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [15:0] pix_data = 16'h0;
  logic        pix_sof = 1'b0;
  logic        pix_eor = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_last;
  logic [31:0] out_data;

  photon_compressor dut (
    .ctl_req   (ctl_req),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (ctl_wdata),
    .ctl_ack   (ctl_ack),
    .ctl_rdata (ctl_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eor   (pix_eor),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // Clocks
  real clk_period = 13.333;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    if (clk_period <= 1.0) clk_period = 13.333;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    #3.7;
    forever begin
      ctl_clk = 1'b1;
      #20.0;
      ctl_clk = 1'b0;
      #20.0;
    end
  end

  // Verdict
  int errors = 0;
  longint cycle = 0;

  task automatic finish_fail(string message);
    $display("ERROR dense: core cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $fatal(1, "dense: %s", message);
  endtask

  function automatic void mismatch(string message);
    errors++;
    $display("ERROR dense: core cycle %0d: %s", cycle, message);
  endfunction

  // Case files, found from this file's folder, so that the run does not
  // depend on the working folder
  logic [17:0] pixels [PIX_DEPTH];
  logic [32:0] expected [EXP_DEPTH];
  logic [31:0] lengths [2];
  logic [31:0] settings [3];
  int pixel_count = 0;
  int word_count = 0;
  int stripes = 16;

  function automatic string case_base();
    string path = `__FILE__;
    for (int i = path.len() - 1; i >= 0; i--)
      if (path[i] == "/") return {path.substr(0, i), "../cases/dense"};
    return "tests/cases/dense";
  endfunction

  task automatic load_case();
    string base = case_base();
    int handle;
    foreach (lengths[i]) lengths[i] = 32'h0;
    foreach (settings[i]) settings[i] = 32'h0;
    handle = $fopen({base, ".len"}, "r");
    if (handle == 0) finish_fail({"case file ", base, ".len is missing"});
    $fclose(handle);
    $readmemh({base, ".len"}, lengths);
    $readmemh({base, ".cfg"}, settings);
    pixel_count = int'(lengths[0]);
    word_count = int'(lengths[1]);
    if (pixel_count <= 0 || pixel_count > PIX_DEPTH || word_count <= 0 || word_count > EXP_DEPTH)
      finish_fail($sformatf("%s.len gives %0d pixels and %0d words", base, pixel_count, word_count));
    $readmemh({base, ".pix"}, pixels, 0, pixel_count - 1);
    $readmemh({base, ".exp"}, expected, 0, word_count - 1);
    if (!expected[word_count - 1][32]) finish_fail("expected stream does not end on a packet end");

    // Cut the case after the given number of stripes
    if (stripes < 1 || stripes * STRIPE_PIXELS > pixel_count)
      finish_fail($sformatf("+stripes=%0d is outside the case", stripes));
    pixel_count = stripes * STRIPE_PIXELS;
    for (int i = 0, ends = 0; i < word_count; i++) begin
      ends += int'(expected[i][32]);
      if (ends == stripes) begin
        word_count = i + 1;
        break;
      end
    end
    $display("dense: case %s: %0d pixels, %0d words, ROUND %08h, %0d lanes",
             base, pixel_count, word_count, settings[0], LANES);
  endtask

  // Register port, driven on the falling edge and sampled on the rising one
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] value, output logic [31:0] data);
    int waited = 0;
    @(negedge ctl_clk);
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = value;
    ctl_req = 1'b1;
    do begin
      @(posedge ctl_clk);
      waited++;
      if (waited > 40) finish_fail($sformatf("no ctl_ack for address %02h", address));
    end while (ctl_ack !== 1'b1);
    data = ctl_rdata;
    @(negedge ctl_clk);
    ctl_req = 1'b0;
    waited = 0;
    do begin
      @(posedge ctl_clk);
      waited++;
      if (waited > 40) finish_fail($sformatf("ctl_ack stays high after address %02h", address));
    end while (ctl_ack !== 1'b0);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1'b1, address, value, ignored);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    register_access(1'b0, address, 32'h0, data);
    if (data !== value) mismatch($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // Gaps
  // Idle cycles on pix_valid and low cycles on out_ready, drawn every cycle at
  // the given percentages. The expected stream is the same whatever the gaps.
  int unsigned seed = 1;
  int pix_gap_pct = 0;
  int out_gap_pct = 0;
  int unsigned gap_rng = 32'h1;
  bit out_on = 1'b0;

  function automatic int unsigned gap_rand(int unsigned below);
    gap_rng ^= gap_rng << 13;
    gap_rng ^= gap_rng >> 17;
    gap_rng ^= gap_rng << 5;
    return gap_rng % below;
  endfunction

  // Pixel input: one pixel per cycle whenever pix_ready allows, unless a gap
  // falls on a cycle with no pixel waiting
  bit feeding = 1'b0;
  bit pixel_waiting = 1'b0;
  int pixel_next = 0;
  longint first_accept = -1;
  longint last_accept = -1;
  longint stall_cycles = 0;
  int stall_runs = 0;
  int stall_run = 0;
  int longest_stall = 0;

  always @(negedge clk) begin
    bit pix_gap;
    bit out_gap;
    pix_gap = pix_gap_pct > 0 && gap_rand(100) < pix_gap_pct;
    out_gap = out_gap_pct > 0 && gap_rand(100) < out_gap_pct;
    pix_valid <= feeding && pixel_next < pixel_count && (pixel_waiting || !pix_gap);
    {pix_eor, pix_sof, pix_data} <= (pixel_next < pixel_count) ? pixels[pixel_next] : 18'h0;
    if (out_gap_pct > 0) out_ready <= out_on && !out_gap;
  end

  // Output stream: out_ready stays high unless gaps are asked, and every word is compared
  int word_next = 0;
  int packet_words = 0;
  int packets = 0;
  int fewest_words = EXP_DEPTH;
  int most_words = 0;
  longint last_activity = 0;

  always @(posedge clk) begin
    cycle++;
    pixel_waiting = rst_n && pix_valid && !pix_ready;
    if (rst_n && pix_valid && pix_ready) begin
      if (first_accept < 0) first_accept = cycle;
      last_accept = cycle;
      last_activity = cycle;
      pixel_next++;
      if (stall_run > 0) begin
        stall_runs++;
        if (stall_run > longest_stall) longest_stall = stall_run;
      end
      stall_run = 0;
    end else if (rst_n && pix_valid) begin
      stall_cycles++;
      stall_run++;
    end

    if (rst_n && out_valid && out_ready) begin
      last_activity = cycle;
      if (word_next >= word_count) begin
        mismatch($sformatf("extra word %08h after the expected %0d", out_data, word_count));
      end else if ({out_last, out_data} !== expected[word_next]) begin
        mismatch($sformatf("word %0d (packet %0d) is %0b/%08h, expected %0b/%08h", word_next, packets,
                           out_last, out_data, expected[word_next][32], expected[word_next][31:0]));
      end
      word_next++;
      packet_words++;
      if (out_last) begin
        packets++;
        if (packet_words < fewest_words) fewest_words = packet_words;
        if (packet_words > most_words) most_words = packet_words;
        $display("dense: packet %0d of %0d words at core cycle %0d", packets, packet_words, cycle);
        packet_words = 0;
      end
      if (errors >= 10) finish_fail("too many wrong words");
    end
  end

  // Watchdog
  longint max_cycles = 200_000;

  always @(posedge clk) begin
    if (cycle > max_cycles) finish_fail($sformatf("still running after %0d core cycles", max_cycles));
    if (feeding && cycle - last_activity > 20_000) finish_fail("no pixel or word for 20000 core cycles");
  end

  // Run
  string test_name = "dense";
  string figure = "dense";

  initial begin
    real rate;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stripes=%d", stripes));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_gap=%d", pix_gap_pct));
    void'($value$plusargs("out_gap=%d", out_gap_pct));
    if (test_name != "dense") finish_fail({"unknown test ", test_name});
    if (pix_gap_pct < 0 || pix_gap_pct > 95 || out_gap_pct < 0 || out_gap_pct > 95)
      finish_fail($sformatf("gaps of %0d%% and %0d%% are outside 0 to 95", pix_gap_pct, out_gap_pct));

    // Scale the watchdog to the pixel rate, and name the figures of a gap run
    // apart, since its throughput is not the full rate
    max_cycles = max_cycles * 100 / (100 - pix_gap_pct);
    void'($value$plusargs("max_cycles=%d", max_cycles));
    gap_rng = seed ^ 32'h9e37_79b9;
    if (gap_rng == 0) gap_rng = 1;
    if (pix_gap_pct > 0 || out_gap_pct > 0) begin
      figure = "dense_gaps";
      $display("dense: seed %0d, %0d%% idle cycles on pix_valid, %0d%% low cycles on out_ready",
               seed, pix_gap_pct, out_gap_pct);
    end
    load_case();

    // Reset both domains for 200 ns, beyond the four ctl_clk cycles needed
    #200.0;
    @(negedge ctl_clk) ctl_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;

    // Pulse the core reset once more, as the main testbench does before every
    // case. The first reset is low from time zero, so a two-state simulator sees
    // no falling edge of the synchronized reset, and the lane registers behind
    // closed clock gates would keep their start values.
    repeat (8) @(negedge clk);
    rst_n = 1'b0;
    #200.0;
    @(negedge clk) rst_n = 1'b1;
    out_on = 1'b1;
    out_ready = 1'b1;
    $display("dense: resets released at %0t", $realtime);

    // Program the rounding and wait until the core has it
    register_expect(ADDR_ID, BLOCK_ID, "ID");
    register_write(ADDR_ROUND, settings[0]);
    register_write(ADDR_CTRL, 32'h1);
    register_expect(ADDR_ROUND, settings[0], "ROUND");
    for (int polls = 0; ; polls++) begin
      logic [31:0] status;
      register_access(1'b0, ADDR_STATUS, 32'h0, status);
      if (!status[8]) break;
      if (polls > 20) finish_fail("CONFIG_PENDING stays set");
    end
    $display("dense: ROUND %08h reached the core, feeding %0d pixels", settings[0], pixel_count);
    last_activity = cycle;
    feeding = 1'b1;

    wait (word_next >= word_count);
    repeat (500) @(posedge clk);
    feeding = 1'b0;
    if (pixel_next != pixel_count) mismatch($sformatf("%0d of %0d pixels accepted", pixel_next, pixel_count));
    if (packets != stripes) mismatch($sformatf("%0d packets, expected %0d", packets, stripes));

    // Counters reach the register port within 64 core cycles
    repeat (100) @(posedge clk);
    register_expect(ADDR_COUNTS, {16'd1, 16'(stripes)}, "COUNTS");
    register_expect(ADDR_BYTES, 32'(4 * word_count), "BYTES");

    rate = real'(pixel_next) / real'(last_accept - first_accept + 1);
    $display("FIGURE %s_pixels_per_cycle %0.6f", figure, rate);
    $display("FIGURE %s_lanes %0d", figure, LANES);
    $display("FIGURE %s_stall_cycles %0d", figure, stall_cycles);
    $display("FIGURE %s_stall_runs %0d", figure, stall_runs);
    $display("FIGURE %s_longest_stall %0d", figure, longest_stall);
    $display("FIGURE %s_words %0d", figure, word_next);
    $display("FIGURE %s_packet_words_min %0d", figure, fewest_words);
    $display("FIGURE %s_packet_words_max %0d", figure, most_words);
    $display("dense: %0d pixels in %0d cycles from first to last accept, %0d words compared",
             pixel_next, last_accept - first_accept + 1, word_next);
    if (errors != 0) finish_fail($sformatf("%0d errors", errors));
    $display("BENCH PASS");
    $finish;
  end

endmodule
