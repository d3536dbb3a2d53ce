// Word crossing handshake

module cdc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_load,
  output logic             src_done,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update
);

  logic             src_active;
  logic             src_req;
  logic             src_ack_sync;
  logic [WIDTH-1:0] src_hold;

  logic             dst_req_sync;
  logic             dst_req_seen;
  logic             dst_capture;
  logic             dst_ack;

  // Source side

  // Keep the holding register still while the source is in reset
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_active <= 1'b0;
    end else begin
      src_active <= 1'b1;
    end
  end

  assign src_load = src_active & ~src_req & ~src_ack_sync;
  assign src_done = src_req & src_ack_sync;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_req <= 1'b0;
    end else if (src_load) begin
      src_req <= 1'b1;
    end else if (src_done) begin
      src_req <= 1'b0;
    end
  end

  // Holding register has no reset, so a reset cannot change a word in flight
  always_ff @(posedge src_clk) begin
    if (src_load) begin
      src_hold <= src_data;
    end
  end

  sync_bit u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ack),
    .q     (src_ack_sync)
  );

  // Destination side

  sync_bit u_req_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_req),
    .q     (dst_req_sync)
  );

  // Capture one cycle after the synchronized request rises
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_req_seen <= 1'b0;
      dst_capture  <= 1'b0;
      dst_update   <= 1'b0;
    end else begin
      dst_req_seen <= dst_req_sync;
      dst_capture  <= dst_req_sync & ~dst_req_seen;
      dst_update   <= dst_capture;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_ack <= 1'b0;
    end else if (dst_capture) begin
      dst_ack <= 1'b1;
    end else if (!dst_req_sync) begin
      dst_ack <= 1'b0;
    end
  end

  // Capture register has no reset either
  always_ff @(posedge dst_clk) begin
    if (dst_capture) begin
      dst_data <= src_hold;
    end
  end

endmodule
