// Photon rounding

module photon_round (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_zero,
  input  logic [15:0] in_pixel,
  input  logic [15:0] reciprocal,
  input  logic [15:0] offset,
  output logic        out_valid,
  output logic [7:0]  out_count
);

  logic               product_valid;
  logic               product_zero;
  logic [3:0][19:0]   product;
  logic        [15:0] product_offset;

  logic signed [33:0] total;
  logic               sum_valid;
  logic               sum_zero;
  logic signed [17:0] sum;

  // Stage 1: four 16x4 partial products, with the frame's offset carried beside them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_zero   <= in_zero;
    for (int k = 0; k < 4; k++) begin
      product[k] <= in_pixel * reciprocal[4*k +: 4];
    end
    product_offset <= offset;
  end

  // Stage 2: P * R + O * 256, signed, of which only the integer part is kept
  assign total = $signed({14'h0000, product[0]})
               + $signed({10'h000, product[1], 4'h0})
               + $signed({6'h00, product[2], 8'h00})
               + $signed({2'b00, product[3], 12'h000})
               + $signed({{10{product_offset[15]}}, product_offset, 8'h00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_zero <= product_zero;
    sum      <= total[33:16];
  end

  // Stage 3: floor by 65536 and clamp to 0..255
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_zero || sum[17]) begin
      out_count <= 8'h00;
    end else if (|sum[16:8]) begin
      out_count <= 8'hff;
    end else begin
      out_count <= sum[7:0];
    end
  end

endmodule
