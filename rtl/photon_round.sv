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
  logic signed [25:0] product_low;
  logic        [23:0] product_high;

  logic               sum_valid;
  logic               sum_zero;
  logic signed [33:0] sum;

  logic        [23:0] low_product;
  logic signed [25:0] low_term;
  logic signed [33:0] high_term;

  // Stage 1: two 16x8 partial products, the offset added to the low one
  assign low_product = in_pixel * reciprocal[7:0];
  assign low_term    = $signed({2'b00, low_product}) + $signed({{2{offset[15]}}, offset, 8'h00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_zero <= in_zero;
    product_low  <= low_term;
    product_high <= in_pixel * reciprocal[15:8];
  end

  // Stage 2: full sum, P * R + O * 256
  assign high_term = $signed({2'b00, product_high, 8'h00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_zero <= product_zero;
    sum      <= high_term + 34'(product_low);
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
    if (sum_zero || sum[33]) begin
      out_count <= 8'h00;
    end else if (|sum[32:24]) begin
      out_count <= 8'hff;
    end else begin
      out_count <= sum[23:16];
    end
  end

endmodule
