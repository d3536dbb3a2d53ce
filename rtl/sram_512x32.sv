// Segment memory wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_issued;

  // Port 1 faces the die edge and stays idle
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs),
    .web0   (~we),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'h000),
    .dout1  ()
  );

  // Mark the cycle in which the macro presents read data
  always_ff @(posedge clk) begin
    read_issued <= cs & ~we;
  end

  // Register read data next to the macro and hold it until the next read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      rdata <= macro_dout;
    end
  end

endmodule
