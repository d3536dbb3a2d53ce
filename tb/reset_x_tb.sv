// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;
  localparam time CORE_HALF = 6.667ns;
  localparam time PORT_HALF = 20ns;
  localparam time RESET_START = 5ns;
  localparam time RESET_LENGTH = 160ns;
  localparam int  SYNC_STAGES = 2;
  localparam int  CORE_CYCLES = 400;
  localparam int  READY_LOW_CYCLES = 150;
  localparam int  ACK_TIMEOUT = 8;
  localparam logic [31:0] BLOCK_ID = 32'h5043_0100;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'bx;
  logic ctl_rst_n = 1'bx;
  logic out_ready = 1'b0;
  logic ctl_req = 1'b0;
  logic [7:0] ctl_addr = 8'h00;
  wire  pix_ready, out_valid, out_last, ctl_ack;
  wire  [31:0] out_data, ctl_rdata;
  wire  [7:0] scan_out;

  photon_compressor dut (
    .clk(clk), .rst_n(rst_n), .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n),
    .pix_valid(1'b0), .pix_ready(pix_ready), .pix_data(16'h0), .pix_sof(1'b0), .pix_eor(1'b0),
    .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data), .out_last(out_last),
    .ctl_req(ctl_req), .ctl_write(1'b0), .ctl_addr(ctl_addr), .ctl_wdata(32'h0),
    .ctl_ack(ctl_ack), .ctl_rdata(ctl_rdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(PORT_HALF) ctl_clk = ~ctl_clk;

  // Unknown cycles and the first time seen, by output
  string names [8] = '{"pix_ready", "out_valid", "out_last", "scan_out", "out_data",
                       "ctl_ack", "ctl_rdata", "held low in reset"};
  int    unknown [8];
  time   first [8];
  bit    core_checked = 1'b0;
  bit    port_checked = 1'b0;
  bit    core_in_reset = 1'b0;
  bit    port_in_reset = 1'b0;
  int    core_cycle = 0;

  function automatic void note(int index, bit bad);
    if (!bad) return;
    if (unknown[index] == 0) first[index] = $time;
    unknown[index]++;
  endfunction

  // Check the core outputs in the middle of each core cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_cycle++;
      note(0, $isunknown(pix_ready));
      note(1, $isunknown(out_valid));
      note(2, $isunknown(out_last));
      note(3, $isunknown(scan_out));
      note(4, out_valid === 1'b1 && $isunknown(out_data));
    end
    if (core_in_reset) note(7, pix_ready !== 1'b0 || out_valid !== 1'b0);
  end

  // Check the register port in the middle of each port cycle
  always @(negedge ctl_clk) begin
    if (port_checked) begin
      note(5, $isunknown(ctl_ack));
      note(6, $isunknown(ctl_rdata));
    end
    if (port_in_reset) note(7, ctl_ack !== 1'b0);
  end

  // Read one register through the four-phase handshake
  task automatic read_register(logic [7:0] address);
    int waited = 0;
    @(negedge ctl_clk);
    ctl_addr = address;
    ctl_req = 1'b1;
    while (ctl_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (ctl_ack !== 1'b1) $error("reset-x: no acknowledge for a read of 0x%02h", address);
    $display("reset-x: read 0x%02h = 0x%08h", address, ctl_rdata);
    if (address == 8'h00 && ctl_rdata !== BLOCK_ID)
      $error("reset-x: ID reads 0x%08h, not 0x%08h", ctl_rdata, BLOCK_ID);
    ctl_req = 1'b0;
    waited = 0;
    while (ctl_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (ctl_ack !== 1'b0) $error("reset-x: acknowledge stays high after a read of 0x%02h", address);
  endtask

  initial begin
    automatic int failures = 0;
    $timeformat(-9, 1, " ns", 0);
    $display("reset-x: every register starts unknown, resets unknown until %0t", RESET_START);

    // Assert both resets for the minimum time with the clocks running
    #(RESET_START);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (2) @(posedge ctl_clk);
    core_in_reset = 1'b1;
    port_in_reset = 1'b1;
    #(RESET_START + RESET_LENGTH - $time);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_in_reset = 1'b0;
    port_in_reset = 1'b0;
    $display("reset-x: both resets released at %0t after %0t", $time, RESET_LENGTH);

    // Check from the edge after each synchronizer releases its reset
    fork
      begin
        repeat (SYNC_STAGES + 1) @(posedge clk);
        core_checked = 1'b1;
        $display("reset-x: core outputs checked from %0t", $time);
      end
      begin
        repeat (SYNC_STAGES + 1) @(posedge ctl_clk);
        port_checked = 1'b1;
        $display("reset-x: register port checked from %0t", $time);
      end
    join

    // Idle with the stream held, then with the stream free
    wait (core_cycle == READY_LOW_CYCLES);
    out_ready = 1'b1;
    $display("reset-x: out_ready raised after %0d core cycles", READY_LOW_CYCLES);

    // Read every register once the counters have crossed
    wait (core_cycle == CORE_CYCLES - 60);
    for (int address = 0; address <= 8'h18; address += 4) read_register(8'(address));
    wait (core_cycle >= CORE_CYCLES);
    $display("reset-x: at %0t pix_ready = %b, out_valid = %b, out_last = %b, ctl_ack = %b, scan_out = %b",
             $time, pix_ready, out_valid, out_last, ctl_ack, scan_out);

    foreach (names[index]) begin
      if (unknown[index] == 0) begin
        $display("reset-x: %s: PASS", names[index]);
      end else begin
        failures++;
        $display("reset-x: %s: FAIL, %0d samples %s, the first at %0t", names[index], unknown[index],
                 index == 7 ? "not low" : "unknown", first[index]);
      end
    end
    if (failures != 0) $error("reset-x: %0d outputs failed", failures);
    else $display("reset-x: PASS after %0d core cycles", core_cycle);
    $finish;
  end
endmodule
