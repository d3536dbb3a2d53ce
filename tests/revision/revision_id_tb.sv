// Revision ID read

`timescale 1ns/1ps

module revision_id_tb;
  localparam time CORE_HALF = 6.667ns;
  localparam time PORT_HALF = 20ns;
  localparam time RESET_LENGTH = 160ns;
  localparam time TIMEOUT = 10us;
  localparam int  SYNC_STAGES = 2;
  localparam int  ACK_TIMEOUT = 8;
  localparam logic [7:0] ADDR_ID = 8'h00;

  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic ctl_req = 1'b0;
  logic [31:0] expected;
  wire  pix_ready, out_valid, out_last, ctl_ack;
  wire  [31:0] out_data, ctl_rdata;
  wire  [7:0] scan_out;

  photon_compressor dut (
    .clk(clk), .rst_n(rst_n), .ctl_clk(ctl_clk), .ctl_rst_n(ctl_rst_n),
    .pix_valid(1'b0), .pix_ready(pix_ready), .pix_data(16'h0), .pix_sof(1'b0), .pix_eor(1'b0),
    .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data), .out_last(out_last),
    .ctl_req(ctl_req), .ctl_write(1'b0), .ctl_addr(ADDR_ID), .ctl_wdata(32'h0),
    .ctl_ack(ctl_ack), .ctl_rdata(ctl_rdata),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  always #(CORE_HALF) clk = ~clk;
  always #(PORT_HALF) ctl_clk = ~ctl_clk;

  // Stop a run that hangs
  initial begin
    #(TIMEOUT);
    $fatal(1, "revision-id: no result after %0t", $time);
  end

  initial begin
    automatic int waited = 0;
    if (!$value$plusargs("expect=%h", expected)) $fatal(1, "revision-id: no +expect=ID given");
    $display("revision-id: expecting ID 0x%08h", expected);

    // Release both resets with the clocks running
    #(RESET_LENGTH);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (SYNC_STAGES + 1) @(negedge ctl_clk);

    // Read ID through the four-phase handshake
    ctl_req = 1'b1;
    while (ctl_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (ctl_ack !== 1'b1) $fatal(1, "revision-id: no acknowledge for the read of ID");
    if (ctl_rdata === expected) $display("revision-id: ID 0x%08h PASS", ctl_rdata);
    else $error("revision-id: ID 0x%08h FAIL, expected 0x%08h", ctl_rdata, expected);

    // Close the handshake
    ctl_req = 1'b0;
    waited = 0;
    while (ctl_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge ctl_clk);
      waited++;
    end
    if (ctl_ack !== 1'b0) $error("revision-id: acknowledge stays high after the read");
    $finish;
  end
endmodule
