// Segment buffer

module segment_buffer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       wr_req,
  input  logic [LANES-1:0]       wr_slot,
  input  logic [LANES-1:0][8:0]  wr_addr,
  input  logic [LANES-1:0][31:0] wr_data,
  output logic [LANES-1:0]       wr_grant,

  input  logic                   rd_valid,
  input  logic                   rd_slot,
  input  logic [8:0]             rd_addr,

  output logic [1:0]             segment_cs,
  output logic [1:0]             segment_we,
  output logic [1:0][8:0]        segment_addr,
  output logic [31:0]            segment_wdata
);

  localparam int INDEX_BITS = $clog2(LANES);

  logic [INDEX_BITS-1:0] last_granted;
  logic [INDEX_BITS-1:0] candidate;
  logic [INDEX_BITS-1:0] granted_index;
  logic                  any_grant;

  logic                  word_valid;
  logic                  word_slot;
  logic [8:0]            word_addr;
  logic [31:0]           word_data;

  // Round-robin grant, starting after the lane granted last
  always_comb begin
    wr_grant      = '0;
    any_grant     = 1'b0;
    granted_index = last_granted;
    for (int k = 1; k <= LANES; k++) begin
      candidate = last_granted + INDEX_BITS'(k);
      if (!any_grant && wr_req[candidate]) begin
        wr_grant[candidate] = 1'b1;
        any_grant           = 1'b1;
        granted_index       = candidate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_granted <= '0;
      word_valid   <= 1'b0;
    end else begin
      last_granted <= granted_index;
      word_valid   <= any_grant;
    end
  end

  // Register the granted word before the macro
  always_ff @(posedge clk) begin
    word_slot <= wr_slot[granted_index];
    word_addr <= wr_addr[granted_index];
    word_data <= wr_data[granted_index];
  end

  // Lane writes and packer reads never meet on one macro
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      segment_cs[m]   = (word_valid & (word_slot == 1'(m))) | (rd_valid & (rd_slot == 1'(m)));
      segment_we[m]   = word_valid & (word_slot == 1'(m));
      segment_addr[m] = (word_valid & (word_slot == 1'(m))) ? word_addr : rd_addr;
    end
  end

  assign segment_wdata = word_data;

  slots_apart : assert property (@(posedge clk) disable iff (!rst_n) !(word_valid && rd_valid && word_slot == rd_slot));

endmodule
