// Photon frame compressor channel

`ifndef PHOTON_COMPRESSOR_LANES
`define PHOTON_COMPRESSOR_LANES 4
`endif

module photon_compressor #(
  parameter int LANES = `PHOTON_COMPRESSOR_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [15:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eor,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,

  input  logic        ctl_req,
  input  logic        ctl_write,
  input  logic [7:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic                   core_rst_n;
  logic                   port_rst_n;

  // Configuration and events
  logic                   config_valid;
  logic                   config_enable;
  logic [31:0]            config_round;
  logic                   row_error_event;
  logic                   frame_error_event;
  logic                   drop_event;
  logic [15:0]            frames_started;
  logic                   word_sent_event;
  logic                   packet_sent_event;

  // Ingest to stripe buffer
  logic                   claim_valid;
  logic                   claim_slot;
  logic [5:0]             claim_index;
  logic [15:0]            claim_frame;
  logic                   write_valid;
  logic [1:0]             write_row;
  logic                   write_slot;
  logic [6:0]             write_word;
  logic [31:0]            write_data;
  logic                   end_valid;
  logic                   end_slot;
  logic                   end_padded;
  logic [7:0]             end_occupancy;

  // Stripe buffer state and macro ports
  logic [1:0]             slot_claimed;
  logic [1:0][7:0]        slot_row3_words;
  logic [1:0][5:0]        slot_index;
  logic [1:0][15:0]       slot_frame;
  logic [1:0]             slot_padded;
  logic [1:0][7:0]        slot_occupancy;
  logic [3:0]             row_cs;
  logic [3:0]             row_we;
  logic [3:0][7:0]        row_addr;
  logic [31:0]            row_wdata;
  logic [3:0][31:0]       row_rdata;
  logic                   north_cs;
  logic                   north_we;
  logic [7:0]             north_addr;
  logic [31:0]            north_data;
  logic [31:0]            north_rdata;

  // Context window
  logic                   release_valid;
  logic                   release_slot;
  logic                   row_read;
  logic                   row_read_slot;
  logic [6:0]             row_read_word;
  logic                   north_read;
  logic                   north_write;
  logic [6:0]             north_word;
  logic [31:0]            north_wdata;
  logic                   dec_valid;
  logic                   dec_first;
  logic                   pass_slot;
  logic [LANES-1:0]       dec_bit;
  logic [LANES-1:0][5:0]  dec_label;
  logic [LANES-1:0][2:0]  pass_plane;
  logic [LANES-1:0]       pass_empty;
  logic                   desc_valid;
  logic                   desc_slot;
  logic [5:0]             desc_index;
  logic [15:0]            desc_frame;
  logic                   desc_padded;
  logic [7:0]             desc_occupancy;
  logic [7:0]             desc_coded;

  // Lanes
  logic [LANES-1:0]       lane_hold;
  logic [LANES-1:0]       wr_req;
  logic [LANES-1:0]       wr_slot;
  logic [LANES-1:0][8:0]  wr_addr;
  logic [LANES-1:0][31:0] wr_data;
  logic [LANES-1:0]       wr_grant;
  logic [LANES-1:0]       res_valid;
  logic [LANES-1:0]       res_slot;
  logic [LANES-1:0][2:0]  res_plane;
  logic [LANES-1:0][8:0]  res_length;
  logic [LANES-1:0][11:0] res_raw_start;

  // Segment buffer and packer
  logic                   rd_valid;
  logic                   rd_slot;
  logic [8:0]             rd_addr;
  logic [1:0]             segment_cs;
  logic [1:0]             segment_we;
  logic [1:0][8:0]        segment_addr;
  logic [31:0]            segment_wdata;
  logic [1:0][31:0]       segment_rdata;
  logic                   packet_done;
  logic                   packet_done_slot;

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_port_reset (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (port_rst_n)
  );

  control_regs u_control (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (port_rst_n),
    .ctl_req           (ctl_req),
    .ctl_write         (ctl_write),
    .ctl_addr          (ctl_addr),
    .ctl_wdata         (ctl_wdata),
    .ctl_ack           (ctl_ack),
    .ctl_rdata         (ctl_rdata),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_config_valid (config_valid),
    .core_enable       (config_enable),
    .core_round        (config_round),
    .row_error_event   (row_error_event),
    .frame_error_event (frame_error_event),
    .drop_event        (drop_event),
    .frames_started    (frames_started),
    .word_sent_event   (word_sent_event),
    .packet_sent_event (packet_sent_event)
  );

  pixel_ingest u_ingest (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .pix_valid         (pix_valid),
    .pix_data          (pix_data),
    .pix_sof           (pix_sof),
    .pix_eor           (pix_eor),
    .pix_ready         (pix_ready),
    .config_valid      (config_valid),
    .config_enable     (config_enable),
    .config_round      (config_round),
    .slot_claimed      (slot_claimed),
    .claim_valid       (claim_valid),
    .claim_slot        (claim_slot),
    .claim_index       (claim_index),
    .claim_frame       (claim_frame),
    .write_valid       (write_valid),
    .write_row         (write_row),
    .write_slot        (write_slot),
    .write_word        (write_word),
    .write_data        (write_data),
    .end_valid         (end_valid),
    .end_slot          (end_slot),
    .end_padded        (end_padded),
    .end_occupancy     (end_occupancy),
    .row_error_event   (row_error_event),
    .frame_error_event (frame_error_event),
    .drop_event        (drop_event),
    .frames_started    (frames_started)
  );

  stripe_buffer u_stripe_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .write_valid     (write_valid),
    .write_row       (write_row),
    .write_slot      (write_slot),
    .write_word      (write_word),
    .write_data      (write_data),
    .claim_valid     (claim_valid),
    .claim_slot      (claim_slot),
    .claim_index     (claim_index),
    .claim_frame     (claim_frame),
    .end_valid       (end_valid),
    .end_slot        (end_slot),
    .end_padded      (end_padded),
    .end_occupancy   (end_occupancy),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .slot_claimed    (slot_claimed),
    .slot_row3_words (slot_row3_words),
    .slot_index      (slot_index),
    .slot_frame      (slot_frame),
    .slot_padded     (slot_padded),
    .slot_occupancy  (slot_occupancy),
    .row_read        (row_read),
    .row_read_slot   (row_read_slot),
    .row_read_word   (row_read_word),
    .north_read      (north_read),
    .north_write     (north_write),
    .north_word      (north_word),
    .north_wdata     (north_wdata),
    .row_cs          (row_cs),
    .row_we          (row_we),
    .row_addr        (row_addr),
    .row_wdata       (row_wdata),
    .north_cs        (north_cs),
    .north_we        (north_we),
    .north_addr      (north_addr),
    .north_data      (north_data)
  );

  // Stripe macros
  sram_256x32 u_stripe_row0 (
    .clk   (clk),
    .cs    (row_cs[0]),
    .we    (row_we[0]),
    .addr  (row_addr[0]),
    .wdata (row_wdata),
    .rdata (row_rdata[0])
  );

  sram_256x32 u_stripe_row1 (
    .clk   (clk),
    .cs    (row_cs[1]),
    .we    (row_we[1]),
    .addr  (row_addr[1]),
    .wdata (row_wdata),
    .rdata (row_rdata[1])
  );

  sram_256x32 u_stripe_row2 (
    .clk   (clk),
    .cs    (row_cs[2]),
    .we    (row_we[2]),
    .addr  (row_addr[2]),
    .wdata (row_wdata),
    .rdata (row_rdata[2])
  );

  sram_256x32 u_stripe_row3 (
    .clk   (clk),
    .cs    (row_cs[3]),
    .we    (row_we[3]),
    .addr  (row_addr[3]),
    .wdata (row_wdata),
    .rdata (row_rdata[3])
  );

  sram_256x32 u_stripe_north (
    .clk   (clk),
    .cs    (north_cs),
    .we    (north_we),
    .addr  (north_addr),
    .wdata (north_data),
    .rdata (north_rdata)
  );

  context_window #(
    .LANES (LANES)
  ) u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .slot_claimed     (slot_claimed),
    .slot_row3_words  (slot_row3_words),
    .slot_index       (slot_index),
    .slot_frame       (slot_frame),
    .slot_padded      (slot_padded),
    .slot_occupancy   (slot_occupancy),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .row_read         (row_read),
    .row_read_slot    (row_read_slot),
    .row_read_word    (row_read_word),
    .north_read       (north_read),
    .north_write      (north_write),
    .north_word       (north_word),
    .north_wdata      (north_wdata),
    .row_rdata        (row_rdata),
    .north_rdata      (north_rdata),
    .packet_done      (packet_done),
    .packet_done_slot (packet_done_slot),
    .hold             (|lane_hold),
    .dec_valid        (dec_valid),
    .dec_first        (dec_first),
    .pass_slot        (pass_slot),
    .dec_bit          (dec_bit),
    .dec_label        (dec_label),
    .pass_plane       (pass_plane),
    .pass_empty       (pass_empty),
    .desc_valid       (desc_valid),
    .desc_slot        (desc_slot),
    .desc_index       (desc_index),
    .desc_frame       (desc_frame),
    .desc_padded      (desc_padded),
    .desc_occupancy   (desc_occupancy),
    .desc_coded       (desc_coded)
  );

  // Coder lanes, each behind its own copy of the decision registers
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       lane_valid;
    logic       lane_first;
    logic       lane_bit;
    logic [5:0] lane_label;
    logic [2:0] lane_plane;
    logic       lane_slot;
    logic       lane_empty;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= dec_valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_first <= dec_first;
      lane_bit   <= dec_bit[l];
      lane_label <= dec_label[l];
      lane_plane <= pass_plane[l];
      lane_slot  <= pass_slot;
      lane_empty <= pass_empty[l];
    end

    coder_lane u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .test_mode     (test_mode),
      .dec_valid     (lane_valid),
      .dec_first     (lane_first),
      .dec_bit       (lane_bit),
      .dec_label     (lane_label),
      .pass_plane    (lane_plane),
      .pass_slot     (lane_slot),
      .pass_empty    (lane_empty),
      .hold          (lane_hold[l]),
      .wr_req        (wr_req[l]),
      .wr_slot       (wr_slot[l]),
      .wr_addr       (wr_addr[l]),
      .wr_data       (wr_data[l]),
      .wr_grant      (wr_grant[l]),
      .res_valid     (res_valid[l]),
      .res_slot      (res_slot[l]),
      .res_plane     (res_plane[l]),
      .res_length    (res_length[l]),
      .res_raw_start (res_raw_start[l])
    );
  end

  segment_buffer #(
    .LANES (LANES)
  ) u_segment_buffer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .wr_req        (wr_req),
    .wr_slot       (wr_slot),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_grant      (wr_grant),
    .rd_valid      (rd_valid),
    .rd_slot       (rd_slot),
    .rd_addr       (rd_addr),
    .segment_cs    (segment_cs),
    .segment_we    (segment_we),
    .segment_addr  (segment_addr),
    .segment_wdata (segment_wdata)
  );

  // Segment macros
  sram_512x32 u_segment0 (
    .clk   (clk),
    .cs    (segment_cs[0]),
    .we    (segment_we[0]),
    .addr  (segment_addr[0]),
    .wdata (segment_wdata),
    .rdata (segment_rdata[0])
  );

  sram_512x32 u_segment1 (
    .clk   (clk),
    .cs    (segment_cs[1]),
    .we    (segment_we[1]),
    .addr  (segment_addr[1]),
    .wdata (segment_wdata),
    .rdata (segment_rdata[1])
  );

  stripe_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_valid        (desc_valid),
    .desc_slot         (desc_slot),
    .desc_index        (desc_index),
    .desc_frame        (desc_frame),
    .desc_padded       (desc_padded),
    .desc_occupancy    (desc_occupancy),
    .desc_coded        (desc_coded),
    .res_valid         (res_valid),
    .res_slot          (res_slot),
    .res_plane         (res_plane),
    .res_length        (res_length),
    .res_raw_start     (res_raw_start),
    .rd_valid          (rd_valid),
    .rd_slot           (rd_slot),
    .rd_addr           (rd_addr),
    .segment_rdata     (segment_rdata),
    .packet_done       (packet_done),
    .packet_done_slot  (packet_done_slot),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_ready         (out_ready),
    .word_sent_event   (word_sent_event),
    .packet_sent_event (packet_sent_event)
  );

endmodule
