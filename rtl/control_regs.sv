// Register port and crossings

module control_regs (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  input  logic        clk,
  input  logic        rst_n,
  output logic        core_config_valid,
  output logic        core_enable,
  output logic [31:0] core_round,

  input  logic        row_error_event,
  input  logic        frame_error_event,
  input  logic        drop_event,
  input  logic [15:0] frames_started,
  input  logic        word_sent_event,
  input  logic        packet_sent_event
);

  localparam logic [7:0]  ADDR_ID     = 8'h00;
  localparam logic [7:0]  ADDR_CTRL   = 8'h04;
  localparam logic [7:0]  ADDR_ROUND  = 8'h08;
  localparam logic [7:0]  ADDR_STATUS = 8'h0c;
  localparam logic [7:0]  ADDR_BYTES  = 8'h10;
  localparam logic [7:0]  ADDR_COUNTS = 8'h14;
  localparam logic [7:0]  ADDR_ERRORS = 8'h18;
  localparam logic [31:0] BLOCK_ID    = 32'h5043_0100;

  // Register port pins
  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        access;
  logic        config_write;
  logic        status_write;

  // Registers
  logic        ctrl_enable;
  logic [31:0] round;
  logic [2:0]  status;
  logic [2:0]  status_set;
  logic        config_pending;
  logic        pending_loaded;
  logic        copy_valid;
  logic [31:0] errors_previous;
  logic [31:0] read_value;

  // Configuration crossing
  logic        config_load;
  logic        config_done;
  logic [32:0] config_word;
  logic        config_update;
  logic        config_first_seen;

  // Core counters and their crossing
  logic [31:0] bytes_sent;
  logic [15:0] packets_sent;
  logic [7:0]  row_errors;
  logic [7:0]  frame_errors;
  logic [15:0] dropped;
  logic [95:0] counter_word;
  logic        counter_update;
  logic [31:0] copy_bytes;
  logic [31:0] copy_counts;
  logic [31:0] copy_errors;

  // Capture the register port pins
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= ctl_req;
    end
  end

  always_ff @(posedge ctl_clk) begin
    write_q <= ctl_write;
    addr_q  <= ctl_addr;
    wdata_q <= ctl_wdata;
  end

  // Perform each access once, then acknowledge
  assign access       = req_q & ~ctl_ack;
  assign config_write = access & write_q & ((addr_q == ADDR_CTRL) | (addr_q == ADDR_ROUND));
  assign status_write = access & write_q & (addr_q == ADDR_STATUS);

  always_comb begin
    case (addr_q)
      ADDR_ID:     read_value = BLOCK_ID;
      ADDR_CTRL:   read_value = {31'h0, ctrl_enable};
      ADDR_ROUND:  read_value = round;
      ADDR_STATUS: read_value = {23'h0, config_pending, 5'h00, status};
      ADDR_BYTES:  read_value = copy_valid ? copy_bytes : 32'h0;
      ADDR_COUNTS: read_value = copy_valid ? copy_counts : 32'h0;
      ADDR_ERRORS: read_value = copy_valid ? copy_errors : 32'h0;
      default:     read_value = 32'h0;
    endcase
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctl_ack   <= 1'b0;
      ctl_rdata <= 32'h0;
    end else if (access) begin
      ctl_ack   <= 1'b1;
      ctl_rdata <= write_q ? 32'h0 : read_value;
    end else if (!req_q) begin
      ctl_ack <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      ctrl_enable <= 1'b1;
      round       <= 32'h0080_0222;
    end else if (access && write_q) begin
      if (addr_q == ADDR_CTRL) begin
        ctrl_enable <= wdata_q[0];
      end
      if (addr_q == ADDR_ROUND) begin
        round <= wdata_q;
      end
    end
  end

  // Pending from a configuration write until a crossing loaded after it completes
  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      config_pending <= 1'b0;
      pending_loaded <= 1'b0;
    end else if (config_write) begin
      config_pending <= 1'b1;
      pending_loaded <= 1'b0;
    end else begin
      if (config_load && config_pending) begin
        pending_loaded <= 1'b1;
      end
      if (config_done && pending_loaded) begin
        config_pending <= 1'b0;
        pending_loaded <= 1'b0;
      end
    end
  end

  cdc_handshake #(
    .WIDTH (33)
  ) u_config_crossing (
    .src_clk    (ctl_clk),
    .src_rst_n  (ctl_rst_n),
    .src_data   ({ctrl_enable, round}),
    .src_load   (config_load),
    .src_done   (config_done),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_data   (config_word),
    .dst_update (config_update)
  );

  // Skip the first word after a core reset, which the register port may have
  // loaded before a write made during the reset, and trust the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_first_seen <= 1'b0;
      core_config_valid <= 1'b0;
    end else if (config_update) begin
      config_first_seen <= 1'b1;
      core_config_valid <= config_first_seen;
    end
  end

  assign core_enable = core_config_valid & config_word[32];
  assign core_round  = config_word[31:0];

  // Core counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_sent     <= 32'h0;
      packets_sent   <= 16'h0;
      row_errors     <= 8'h0;
      frame_errors   <= 8'h0;
      dropped        <= 16'h0;
    end else begin
      if (word_sent_event) begin
        bytes_sent <= bytes_sent + 32'd4;
      end
      if (packet_sent_event) begin
        packets_sent <= packets_sent + 16'd1;
      end
      if (row_error_event) begin
        row_errors <= row_errors + 8'd1;
      end
      if (frame_error_event) begin
        frame_errors <= frame_errors + 8'd1;
      end
      if (drop_event) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

  cdc_handshake #(
    .WIDTH (96)
  ) u_counter_crossing (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_data   ({bytes_sent, frames_started, packets_sent, dropped, frame_errors, row_errors}),
    .src_load   (),
    .src_done   (),
    .dst_clk    (ctl_clk),
    .dst_rst_n  (ctl_rst_n),
    .dst_data   (counter_word),
    .dst_update (counter_update)
  );

  assign copy_bytes  = counter_word[95:64];
  assign copy_counts = counter_word[63:32];
  assign copy_errors = counter_word[31:0];

  // Set a status bit when a new copy shows its error field changed
  always_comb begin
    status_set[0] = counter_update & copy_valid & (copy_errors[7:0] != errors_previous[7:0]);
    status_set[1] = counter_update & copy_valid & (copy_errors[15:8] != errors_previous[15:8]);
    status_set[2] = counter_update & copy_valid & (copy_errors[31:16] != errors_previous[31:16]);
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      status     <= 3'b000;
      copy_valid <= 1'b0;
    end else begin
      if (status_write) begin
        status <= (status & ~wdata_q[2:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
      if (counter_update) begin
        copy_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (counter_update) begin
      errors_previous <= copy_errors;
    end
  end

endmodule
