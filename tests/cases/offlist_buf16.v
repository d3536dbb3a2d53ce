// Off-list cell check: a strong buffer that the approved list removes
module offlist_buf16 (clk, d, q);
  input clk;
  input d;
  output q;
  wire d_buffered;

  sky130_fd_sc_hd__buf_16 u_strong (.A(d), .X(d_buffered));
  sky130_fd_sc_hd__dfxtp_1 u_flop (.CLK(clk), .D(d_buffered), .Q(q));
endmodule
