// Photon compressor testbench

module photon_compressor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The lane count follows the design's own define, which the RTL sets
  // ahead of this file unless the build gives it.
`ifdef PHOTON_COMPRESSOR_LANES
  localparam int LANES = `PHOTON_COMPRESSOR_LANES;
`else
  localparam int LANES = 4;
`endif

  localparam int PIX_DEPTH = 1 << 18;
  localparam int EXP_DEPTH = 1 << 17;
  localparam string CASE_DIR = "tests/cases/";

  localparam logic [7:0] ADDR_ID     = 8'h00;
  localparam logic [7:0] ADDR_CTRL   = 8'h04;
  localparam logic [7:0] ADDR_ROUND  = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_BYTES  = 8'h10;
  localparam logic [7:0] ADDR_COUNTS = 8'h14;
  localparam logic [7:0] ADDR_ERRORS = 8'h18;

  localparam logic [31:0] RESET_ID    = 32'h5043_0100;
  localparam logic [31:0] RESET_CTRL  = 32'h0000_0001;
  localparam logic [31:0] RESET_ROUND = 32'h0080_0222;

  // Configuration reaches the core within 64 core cycles, and the pending
  // flag needs a few more register-port cycles to come back.
  localparam int CONFIG_CORE_CYCLES = 64;
  localparam int HELD_PIXELS = 4;

  // Sustained rate of the workload, once both stripe slots are full and past
  // the input queue: from pixel 16 of stripe 2 to pixel 16 of stripe 15
  localparam int STRIPE_PIXELS = 2048;
  localparam int SUSTAIN_FIRST_PIXEL = 2 * STRIPE_PIXELS + 16;
  localparam int SUSTAIN_LAST_PIXEL = 15 * STRIPE_PIXELS + 16;
  localparam int CONFIG_SLACK_CTL_CYCLES = 8;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [7:0]  ctl_addr = 8'h00;
  logic [31:0] ctl_wdata = 32'h0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        pix_valid = 1'b0;
  logic        pix_ready;
  logic [15:0] pix_data = 16'h0;
  logic        pix_sof = 1'b0;
  logic        pix_eor = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic        out_last;
  logic [31:0] out_data;

  photon_compressor dut (
    .ctl_req   (ctl_req),
    .ctl_write (ctl_write),
    .ctl_addr  (ctl_addr),
    .ctl_wdata (ctl_wdata),
    .ctl_ack   (ctl_ack),
    .ctl_rdata (ctl_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ctl_clk   (ctl_clk),
    .ctl_rst_n (ctl_rst_n),
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_valid (pix_valid),
    .pix_ready (pix_ready),
    .pix_data  (pix_data),
    .pix_sof   (pix_sof),
    .pix_eor   (pix_eor),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_last  (out_last),
    .out_data  (out_data)
  );

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  int pix_gap_pct = 0;
  int out_gap_pct = 0;
  bit print_figures = 1'b1;
  longint max_cycles = 600_000;
  int progress_limit = 10_000;

  // Output held low for the first cycles of a case, and one idle cycle before
  // each pixel whose index leaves pix_idle_offset over a multiple of
  // pix_idle_period; both off unless a plusarg or the stop test sets them
  int out_hold_cycles = 0;
  int pix_idle_period = 0;
  int pix_idle_offset = 0;
  longint feed_start_cycle = 0;
  int pix_idled = -1;

  // Clocks
  // Both clocks have a sampling strobe a quarter period before each rising
  // edge. The bench drives on the falling edge and samples at the strobe, so
  // a transfer seen at the strobe is the one that the next rising edge makes.
  real clk_period = 13.333;
  real ctl_period = 40.0;
  logic core_strobe = 1'b0;
  logic ctl_strobe = 1'b0;
  realtime core_rise_time = 0.0;
  realtime ctl_rise_time = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      if (clk_period <= 1.0) clk_period = 13.333;
    end
    forever begin
      clk = 1'b1;
      core_rise_time = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 4.0);
      core_strobe = 1'b1;
      #(clk_period / 8.0);
      core_strobe = 1'b0;
      #(clk_period / 8.0);
    end
  end

  initial begin
    if ($value$plusargs("ctl_period_ns=%f", ctl_period)) begin
      if (ctl_period <= 1.0) ctl_period = 40.0;
    end
    #(3.7);
    forever begin
      ctl_clk = 1'b1;
      ctl_rise_time = $realtime;
      #(ctl_period / 2.0);
      ctl_clk = 1'b0;
      #(ctl_period / 4.0);
      ctl_strobe = 1'b1;
      #(ctl_period / 8.0);
      ctl_strobe = 1'b0;
      #(ctl_period / 8.0);
    end
  end

  // Random numbers
  // Own generators keep the stimulus of a seed equal in every simulator.
  int unsigned core_rng = 32'h1;
  int unsigned ctl_rng = 32'h2;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned core_rand(int unsigned below);
    core_rng = xorshift(core_rng);
    return (below == 0) ? core_rng : core_rng % below;
  endfunction

  function automatic int unsigned ctl_rand(int unsigned below);
    ctl_rng = xorshift(ctl_rng);
    return (below == 0) ? ctl_rng : ctl_rng % below;
  endfunction

  // Errors
  int error_count = 0;
  longint core_cycle = 0;
  longint ctl_cycle = 0;

  function automatic void fail(string msg);
    error_count++;
    $display("ERROR [%s] core cycle %0d: %s", test_name, core_cycle, msg);
    if (error_count >= 25) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string msg);
    error_count++;
    $display("ERROR [%s] core cycle %0d: %s", test_name, core_cycle, msg);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s: %s", core_cycle, test_name, msg);
  endfunction

  // Case files
  logic [17:0] pix_mem [PIX_DEPTH];
  logic [32:0] exp_a [EXP_DEPTH];
  logic [32:0] exp_b [EXP_DEPTH];
  logic [31:0] len_words [4];
  logic [31:0] cfg_words [3];
  string case_name = "";
  int pix_count = 0;
  int exp_count_a = 0;
  int exp_count_b = 0;
  logic [31:0] case_round = 32'h0;
  logic [31:0] case_round2 = 32'h0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void need_file(string path);
    if (!file_exists(path)) abort($sformatf("case file %s is missing", path));
  endfunction

  function automatic int packets_in(bit second, int count);
    int packets = 0;
    for (int i = 0; i < count; i++) begin
      if (second ? exp_b[i][32] : exp_a[i][32]) packets++;
    end
    return packets;
  endfunction

  // Load NAME.pix, NAME.cfg and NAME.exp, or NAME_old.exp and NAME_new.exp
  // into the second stream as well when both settings are wanted.
  task automatic load_case(string name, bit two_settings = 1'b0);
    string base;
    base = {CASE_DIR, name};
    need_file({base, ".pix"});
    need_file({base, ".len"});
    need_file({base, ".cfg"});
    len_words = '{default: 32'h0};
    cfg_words = '{default: 32'h0};
    $readmemh({base, ".len"}, len_words);
    $readmemh({base, ".cfg"}, cfg_words);
    pix_count = int'(len_words[0]);
    exp_count_a = int'(len_words[1]);
    exp_count_b = two_settings ? int'(len_words[2]) : 0;
    if (pix_count <= 0 || pix_count > PIX_DEPTH)
      abort($sformatf("%s.len gives %0d pixels", name, pix_count));
    if (exp_count_a < 0 || exp_count_a > EXP_DEPTH || exp_count_b < 0 || exp_count_b > EXP_DEPTH)
      abort($sformatf("%s.len gives %0d/%0d words", name, exp_count_a, exp_count_b));
    $readmemh({base, ".pix"}, pix_mem, 0, pix_count - 1);
    if (two_settings) begin
      need_file({base, "_old.exp"});
      need_file({base, "_new.exp"});
      if (exp_count_a > 0) $readmemh({base, "_old.exp"}, exp_a, 0, exp_count_a - 1);
      if (exp_count_b > 0) $readmemh({base, "_new.exp"}, exp_b, 0, exp_count_b - 1);
    end else begin
      need_file({base, ".exp"});
      if (exp_count_a > 0) $readmemh({base, ".exp"}, exp_a, 0, exp_count_a - 1);
    end
    case_name = name;
    case_round = cfg_words[0];
    case_round2 = cfg_words[1];
    if (exp_count_a > 0 && !exp_a[exp_count_a - 1][32])
      abort($sformatf("%s: expected stream does not end on a packet end", name));
    note($sformatf("case %s: %0d pixels, %0d words (%0d packets), ROUND %08h",
                   name, pix_count, exp_count_a, packets_in(1'b0, exp_count_a), case_round));
  endtask

  // Ingest counter model
  // Follows the irregular-input rules for ROW_ERRORS, FRAME_ERRORS, DROPPED
  // and the frame count, over every pixel accepted since the core reset.
  bit ing_in_frame = 1'b0;
  bit ing_dropping = 1'b0;
  int ing_row = 0;
  int ing_col = 0;
  int ing_row_errors = 0;
  int ing_frame_errors = 0;
  int ing_dropped = 0;
  int ing_frames = 0;

  function automatic void ingest_clear();
    ing_in_frame = 1'b0;
    ing_dropping = 1'b0;
    ing_row = 0;
    ing_col = 0;
    ing_row_errors = 0;
    ing_frame_errors = 0;
    ing_dropped = 0;
    ing_frames = 0;
  endfunction

  function automatic void ingest_end_row();
    ing_col = 0;
    ing_row++;
    if (ing_row == 256) ing_in_frame = 1'b0;
  endfunction

  function automatic void ingest_pixel(bit sof, bit eor);
    if (sof) begin
      if (ing_in_frame) ing_frame_errors++;
      ing_in_frame = 1'b1;
      ing_dropping = 1'b0;
      ing_row = 0;
      ing_col = 0;
      ing_frames++;
    end else if (!ing_in_frame) begin
      ing_dropped++;
      return;
    end else if (ing_dropping) begin
      ing_dropped++;
      if (eor) ing_dropping = 1'b0;
      return;
    end
    if (eor) begin
      if (ing_col < 511) ing_row_errors++;
      ingest_end_row();
    end else if (ing_col == 511) begin
      ing_row_errors++;
      ing_dropping = 1'b1;
      ingest_end_row();
    end else begin
      ing_col++;
    end
  endfunction

  // Pixel source
  bit feed_on = 1'b0;
  bit feed_fresh = 1'b0;
  int feed_next = 0;
  int feed_stop = 0;
  bit pix_taken = 1'b0;
  int feed_accepted = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint sustain_start_cycle = -1;
  longint sustain_end_cycle = -1;
  longint last_progress_cycle = 0;

  // Gap bursts for the gaps run: the pattern changes every few hundred cycles
  bit gap_bursts = 1'b0;
  int burst_left = 0;
  int burst_pix_pct = 0;
  int burst_out_pct = 0;
  bit out_hold = 1'b0;
  int pix_ready_low_run = 0;

  // Counters since the last core reset, from the bench's own view
  int words_since_reset = 0;
  int packets_since_reset = 0;

  // Output monitor against the model's streams
  bit mon_on = 1'b0;
  bit mon_dual = 1'b0;
  bit mon_format_only = 1'b0;
  int mon_ptr [2];
  int mon_pkt_start [2];
  bit mon_pkt_ok [2];
  int mon_words = 0;
  int mon_packets = 0;
  int mon_total_packets = 0;
  int mon_reports = 0;
  int mon_pkt_word = 0;
  logic [32:0] mon_pkt_buf [$];
  int mon_choice [$];

  function automatic logic [32:0] exp_word(int stream, int index);
    if (stream == 0) return (index < exp_count_a) ? exp_a[index] : 33'h0;
    return (index < exp_count_b) ? exp_b[index] : 33'h0;
  endfunction

  function automatic int exp_count(int stream);
    return (stream == 0) ? exp_count_a : exp_count_b;
  endfunction

  function automatic void monitor_start(bit dual);
    mon_on = 1'b1;
    mon_dual = dual;
    mon_format_only = 1'b0;
    mon_ptr = '{0, 0};
    mon_pkt_start = '{0, 0};
    mon_pkt_ok = '{1'b1, 1'b1};
    mon_words = 0;
    mon_packets = 0;
    mon_reports = 0;
    mon_pkt_word = 0;
    mon_pkt_buf.delete();
    mon_choice.delete();
    mon_total_packets = packets_in(1'b0, exp_count_a);
    if (dual && packets_in(1'b1, exp_count_b) != mon_total_packets)
      abort($sformatf("%s: the two expected streams have %0d and %0d packets", case_name,
                      mon_total_packets, packets_in(1'b1, exp_count_b)));
  endfunction

  function automatic bit monitor_done();
    if (!mon_on) return 1'b1;
    if (mon_dual || mon_format_only) return mon_packets == mon_total_packets;
    return mon_ptr[0] >= exp_count_a;
  endfunction

  function automatic string word_text(logic [32:0] word);
    return $sformatf("%0d_%08h", word[32], word[31:0]);
  endfunction

  function automatic int next_packet(int stream, int from);
    int i = from;
    while (i < exp_count(stream) && !exp_word(stream, i)[32]) i++;
    return i + 1;
  endfunction

  function automatic void monitor_word(logic [32:0] word);
    if (!mon_on) begin
      fail($sformatf("unexpected output word %s with no stream expected", word_text(word)));
      return;
    end
    if (mon_format_only) begin
      if (mon_packets >= mon_total_packets)
        fail($sformatf("extra word %s after %0d packets", word_text(word), mon_total_packets));
    end else if (!mon_dual) begin
      if (mon_ptr[0] >= exp_count_a) begin
        fail($sformatf("case %s: extra word %s after the %0d expected words",
                       case_name, word_text(word), exp_count_a));
      end else if (exp_a[mon_ptr[0]] !== word) begin
        mon_reports++;
        fail($sformatf("MISMATCH case %s word %0d (packet %0d word %0d): expected %s seen %s",
                       case_name, mon_ptr[0], mon_packets, mon_pkt_word,
                       word_text(exp_a[mon_ptr[0]]), word_text(word)));
        if (mon_reports >= 8) abort("stopping after 8 mismatching words");
      end
      mon_ptr[0]++;
    end else begin
      mon_pkt_buf.push_back(word);
      for (int s = 0; s < 2; s++) begin
        if (mon_ptr[s] >= exp_count(s) || exp_word(s, mon_ptr[s]) !== word) mon_pkt_ok[s] = 1'b0;
        mon_ptr[s]++;
      end
      if (word[32]) begin
        mon_choice.push_back({mon_pkt_ok[1], mon_pkt_ok[0]});
        if (!mon_pkt_ok[0] && !mon_pkt_ok[1]) begin
          for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < mon_pkt_buf.size(); k++) begin
              if (exp_word(s, mon_pkt_start[s] + k) !== mon_pkt_buf[k]) begin
                fail($sformatf("MISMATCH case %s packet %0d word %0d against the %s setting: expected %s seen %s",
                               case_name, mon_packets, k, (s == 0) ? "old" : "new",
                               word_text(exp_word(s, mon_pkt_start[s] + k)), word_text(mon_pkt_buf[k])));
                break;
              end
            end
          end
          fail($sformatf("case %s packet %0d matches neither setting", case_name, mon_packets));
        end
        for (int s = 0; s < 2; s++) begin
          mon_ptr[s] = next_packet(s, mon_pkt_start[s]);
          mon_pkt_start[s] = mon_ptr[s];
          mon_pkt_ok[s] = 1'b1;
        end
        mon_pkt_buf.delete();
      end
    end
    mon_words++;
    mon_pkt_word++;
    if (word[32]) begin
      mon_packets++;
      mon_pkt_word = 0;
    end
  endfunction

  // Packet format checks, independent of the model
  int pc_pos = 0;
  int pc_total = 0;
  int pc_seg_bytes [8];
  int pc_plane = 0;
  int pc_plane_word = 0;
  bit pc_have_prev = 1'b0;
  int cut_planes = 0;
  int pc_prev_frame = 0;
  int pc_prev_stripe = 0;

  function automatic void packet_reset();
    pc_pos = 0;
    pc_total = 0;
    pc_have_prev = 1'b0;
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 3) / 4;
  endfunction

  // Move to the next plane that has a segment word to send
  function automatic void packet_next_plane();
    while (pc_plane < 8 && pc_plane_word >= words_of(pc_seg_bytes[pc_plane])) begin
      pc_plane++;
      pc_plane_word = 0;
    end
  endfunction

  function automatic void packet_word(logic [32:0] word);
    logic [31:0] data;
    bit last_due;
    data = word[31:0];
    last_due = 1'b0;
    if (pc_pos == 0) begin
      int stripe;
      int frame;
      stripe = int'(data[5:0]);
      frame = int'(data[31:16]);
      if (data[15:8] != 8'h00) fail($sformatf("header word 0 %08h: bits 15:8 not zero", data));
      if (data[6] != (stripe == 0)) fail($sformatf("header word 0 %08h: first-stripe flag disagrees with stripe %0d", data, stripe));
      if (!pc_have_prev) begin
        if (frame != 0 || stripe != 0)
          fail($sformatf("first packet after the core reset is frame %0d stripe %0d, not frame 0 stripe 0", frame, stripe));
      end else if (!((frame == pc_prev_frame && stripe == pc_prev_stripe + 1) ||
                     (frame == ((pc_prev_frame + 1) % 65536) && stripe == 0))) begin
        fail($sformatf("packet frame %0d stripe %0d follows frame %0d stripe %0d", frame, stripe,
                       pc_prev_frame, pc_prev_stripe));
      end
      pc_have_prev = 1'b1;
      pc_prev_frame = frame;
      pc_prev_stripe = stripe;
    end else if (pc_pos <= 8) begin
      int plane;
      int length;
      int raw;
      bit empty;
      plane = pc_pos - 1;
      length = int'(data[8:0]);
      raw = int'(data[23:12]);
      empty = data[31];
      if (data[11:9] != 3'b000 || data[30:24] != 7'h00)
        fail($sformatf("header word %0d %08h: reserved bits not zero", pc_pos, data));
      if (length > 256 || raw > 2048)
        fail($sformatf("header word %0d %08h: length %0d or first raw sample %0d out of range", pc_pos, data, length, raw));
      if (empty && (length != 0 || raw != 2048))
        fail($sformatf("header word %0d %08h: empty plane with a segment", pc_pos, data));
      if (raw != 2048 && !(raw == 0 && length == 0) && raw <= 256)
        fail($sformatf("header word %0d %08h: raw bits start at sample %0d", pc_pos, data, raw));
      if (raw > 256 && raw < 2048 && length > 0) cut_planes++;
      pc_seg_bytes[plane] = length + (2048 - raw + 7) / 8;
      if (pc_seg_bytes[plane] > 256)
        fail($sformatf("header word %0d %08h: segment of %0d bytes", pc_pos, data, pc_seg_bytes[plane]));
      if (pc_pos == 8) begin
        pc_total = 9;
        for (int p = 0; p < 8; p++) pc_total += words_of(pc_seg_bytes[p]);
        pc_plane = 0;
        pc_plane_word = 0;
        packet_next_plane();
        last_due = (pc_total == 9);
      end
    end else begin
      int bytes;
      bytes = pc_seg_bytes[pc_plane];
      if (pc_plane_word == words_of(bytes) - 1 && (bytes % 4) != 0) begin
        logic [31:0] unused;
        unused = data >> (8 * (bytes % 4));
        if (unused != 32'h0)
          fail($sformatf("plane %0d last segment word %08h: bytes past the segment length not zero", pc_plane, data));
      end
      pc_plane_word++;
      packet_next_plane();
      last_due = (pc_pos == pc_total - 1);
    end
    if (word[32] != last_due)
      fail($sformatf("out_last is %0d at packet word %0d of %0d", word[32], pc_pos,
                     (pc_pos >= 8) ? pc_total : -1));
    if (word[32] || last_due) pc_pos = 0;
    else pc_pos++;
  endfunction

  // Core-side loop: sample at the strobe, drive on the falling edge
  bit core_stalled = 1'b0;
  logic [32:0] core_stalled_word = 33'h0;

  function automatic void take_pixel();
    logic [17:0] pixel;
    pixel = {pix_eor, pix_sof, pix_data};
    pix_taken = 1'b1;
    if (feed_on && pixel !== pix_mem[feed_next])
      fail($sformatf("bench presented pixel %05h, not %05h", pixel, pix_mem[feed_next]));
    ingest_pixel(pix_sof, pix_eor);
    feed_next++;
    feed_accepted++;
    if (first_accept_cycle < 0) first_accept_cycle = core_cycle;
    last_accept_cycle = core_cycle;
    if (feed_accepted == SUSTAIN_FIRST_PIXEL + 1) sustain_start_cycle = core_cycle;
    if (feed_accepted == SUSTAIN_LAST_PIXEL + 1) sustain_end_cycle = core_cycle;
    last_progress_cycle = core_cycle;
  endfunction

  function automatic void take_word();
    logic [32:0] word;
    word = {out_last, out_data};
    words_since_reset++;
    if (out_last) packets_since_reset++;
    packet_word(word);
    monitor_word(word);
    if (out_last && (mon_dual || mon_packets % 8 == 0 || mon_packets == mon_total_packets))
      note($sformatf("%0d packets received, %0d words", mon_packets, mon_words));
    last_progress_cycle = core_cycle;
  endfunction

  function automatic void core_checks();
    if (!rst_n) begin
      core_stalled = 1'b0;
      return;
    end
    assert (!$isunknown({pix_ready, out_valid}))
      else fail($sformatf("pix_ready %b out_valid %b unknown after reset", pix_ready, out_valid));
    if (core_stalled) begin
      assert (out_valid === 1'b1)
        else fail("out_valid fell before its word was taken");
      assert (out_valid !== 1'b1 || {out_last, out_data} === core_stalled_word)
        else fail($sformatf("output word changed from %s to %s while stalled", word_text(core_stalled_word),
                            word_text({out_last, out_data})));
    end
    core_stalled = (out_valid === 1'b1) && !out_ready;
    core_stalled_word = {out_last, out_data};
    assert (out_valid !== 1'b1 || !$isunknown({out_last, out_data}))
      else fail($sformatf("output word %s has unknown bits", word_text({out_last, out_data})));
  endfunction

  function automatic void core_watchdog();
    if (core_cycle > max_cycles)
      abort($sformatf("watchdog: run took more than %0d core cycles", max_cycles));
    if (core_cycle - last_progress_cycle > progress_limit)
      abort($sformatf("watchdog: nothing moved for %0d cycles (case %s, pixel %0d of %0d, word %0d of %0d, pix_ready %b out_valid %b out_ready %b)",
                      progress_limit, case_name, feed_next, pix_count, mon_ptr[0], exp_count_a,
                      pix_ready, out_valid, out_ready));
  endfunction

  function automatic void drive_core();
    bit pix_gap;
    bit out_gap;
    bit pix_idle;
    bit start_hold;
    if (gap_bursts) begin
      if (burst_left == 0) begin
        int pattern;
        pattern = int'(core_rand(8));
        burst_left = 64 + int'(core_rand(1024));
        case (pattern)
          0: begin burst_pix_pct = 0;   burst_out_pct = 0;   end
          1: begin burst_pix_pct = 50;  burst_out_pct = 50;  end
          2: begin burst_pix_pct = 90;  burst_out_pct = 10;  end
          3: begin burst_pix_pct = 10;  burst_out_pct = 90;  end
          4: begin burst_pix_pct = 0;   burst_out_pct = 100; burst_left += 2000; end
          5: begin burst_pix_pct = 100; burst_out_pct = 0;   end
          6: begin burst_pix_pct = 30;  burst_out_pct = 70;  end
          default: begin burst_pix_pct = 75; burst_out_pct = 25; end
        endcase
      end
      burst_left--;
      pix_gap = core_rand(100) < burst_pix_pct;
      out_gap = core_rand(100) < burst_out_pct;
    end else begin
      pix_gap = core_rand(100) < pix_gap_pct;
      out_gap = core_rand(100) < out_gap_pct;
    end

    // Hold an offered pixel until it is taken
    if (!(pix_valid && !pix_taken && feed_on && !feed_fresh)) begin
      pix_idle = pix_idle_period > 0 && feed_next % pix_idle_period == pix_idle_offset && pix_idled != feed_next;
      if (pix_idle) pix_idled = feed_next;
      if (feed_on && feed_next < feed_stop && feed_next < pix_count && !pix_gap && !pix_idle) begin
        pix_valid = 1'b1;
        {pix_eor, pix_sof, pix_data} = pix_mem[feed_next];
      end else begin
        pix_valid = 1'b0;
        {pix_eor, pix_sof, pix_data} = 18'(core_rand(0));
      end
    end
    pix_taken = 1'b0;
    feed_fresh = 1'b0;

    // Count the start hold as progress, since the ingest stops behind it
    start_hold = feed_on && core_cycle < feed_start_cycle + out_hold_cycles;
    if (start_hold) last_progress_cycle = core_cycle;
    out_ready = !(out_hold || out_gap || start_hold);
  endfunction

  initial begin
    forever begin
      @(posedge core_strobe);
      core_cycle++;
      core_checks();
      if (pix_valid && pix_ready !== 1'b1 && feed_on) pix_ready_low_run++;
      else pix_ready_low_run = 0;
      if (rst_n) begin
        if (pix_valid && pix_ready === 1'b1) take_pixel();
        if (out_valid === 1'b1 && out_ready) take_word();
      end
      core_watchdog();
      @(negedge clk);
      drive_core();
    end
  end

  initial begin
    forever begin
      @(posedge ctl_strobe);
      ctl_cycle++;
    end
  end

  // Interface rules
  // The strobes sample between edges, so these see settled values.
  no_transfer_in_core_reset: assert property (
    @(posedge core_strobe) (!rst_n && core_cycle > 2) |-> (pix_ready === 1'b0 && out_valid === 1'b0))
    else fail($sformatf("pix_ready %b out_valid %b during the core reset", pix_ready, out_valid));

  no_ack_in_ctl_reset: assert property (
    @(posedge ctl_strobe) (!ctl_rst_n && ctl_cycle > 2) |-> ctl_ack === 1'b0)
    else fail("ctl_ack high during ctl_rst_n");

  output_held_while_stalled: assert property (
    @(posedge core_strobe) disable iff (!rst_n)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_data) && $stable(out_last)))
    else fail("output word not held while out_ready was low");

  ack_rises_on_request: assert property (
    @(posedge ctl_strobe) disable iff (!ctl_rst_n) $rose(ctl_ack) |-> ctl_req)
    else fail("ctl_ack rose with ctl_req low");

  ack_falls_after_request: assert property (
    @(posedge ctl_strobe) disable iff (!ctl_rst_n) $fell(ctl_ack) |-> !ctl_req)
    else fail("ctl_ack fell with ctl_req high");

  ack_known: assert property (
    @(posedge ctl_strobe) disable iff (!ctl_rst_n) !$isunknown(ctl_ack))
    else fail("ctl_ack unknown after reset");

  // Register host
  // The host lowers ctl_req a random 0 to 2 cycles after ctl_ack, scrambles
  // the request fields once it has, and starts the next access at once.
  int reg_accesses = 0;
  longint last_ack_core_cycle = 0;
  event access_acked;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int ack_limit = 3);
    int waited;
    int hold;
    @(negedge ctl_clk);
    ctl_write = write;
    ctl_addr = addr;
    ctl_wdata = wdata;
    ctl_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_strobe);
      if (ctl_ack === 1'b1) break;
      waited++;
      if (waited > 40)
        abort($sformatf("no ctl_ack for %s of %02h after 40 cycles", write ? "write" : "read", addr));
    end
    last_ack_core_cycle = core_cycle;
    -> access_acked;
    if (waited > ack_limit)
      fail($sformatf("ctl_ack for %s of %02h took %0d cycles", write ? "write" : "read", addr, waited));
    rdata = ctl_rdata;
    if (write && ctl_rdata !== 32'h0)
      fail($sformatf("ctl_rdata %08h after a write of %02h", ctl_rdata, addr));
    hold = int'(ctl_rand(3));
    repeat (hold) begin
      @(posedge ctl_strobe);
      if (ctl_ack !== 1'b1) fail($sformatf("ctl_ack fell before ctl_req (%02h)", addr));
      if (ctl_rdata !== rdata) fail($sformatf("ctl_rdata of %02h changed while acknowledged", addr));
    end
    @(negedge ctl_clk);
    ctl_req = 1'b0;
    ctl_write = ctl_rand(2) != 0;
    ctl_addr = 8'(ctl_rand(0));
    ctl_wdata = ctl_rand(0);
    waited = 0;
    forever begin
      @(posedge ctl_strobe);
      if (ctl_ack === 1'b0) break;
      waited++;
      if (waited > 40) abort($sformatf("ctl_ack stays high after the access of %02h", addr));
    end
    if (waited > 3) fail($sformatf("ctl_ack fell %0d cycles after ctl_req", waited));
    reg_accesses++;
    last_progress_cycle = core_cycle;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] value,
                            input logic [31:0] mask = 32'hffff_ffff, input string what = "");
    logic [31:0] seen;
    reg_read(addr, seen);
    if ((seen & mask) !== (value & mask))
      fail($sformatf("register %02h %s reads %08h, expected %08h (mask %08h)", addr, what, seen, value, mask));
  endtask

  // Wait until CONFIG_PENDING is clear and return the core cycles taken
  task automatic wait_config_taken(output longint cycles);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    for (int i = 0; i < 60; i++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[8]) begin
        cycles = core_cycle - start;
        return;
      end
    end
    abort("CONFIG_PENDING stays set");
  endtask

  task automatic program_round(input logic [31:0] value);
    longint cycles;
    reg_write(ADDR_ROUND, value);
    wait_config_taken(cycles);
  endtask

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_strobe);
  endtask

  task automatic ctl_cycles(input int count);
    repeat (count) @(posedge ctl_strobe);
  endtask

  // Reset edges are placed between a rising edge and the strobe of their
  // own domain, so a transfer seen at a strobe is never cut by a reset.
  task automatic core_window(input real fraction);
    @(posedge clk);
    #(clk_period * fraction);
  endtask

  function automatic void core_reset_begin();
    feed_on = 1'b0;
    mon_on = 1'b0;
    out_hold = 1'b0;
    words_since_reset = 0;
    packets_since_reset = 0;
    ingest_clear();
    packet_reset();
  endfunction

  task automatic core_reset_assert();
    core_window(0.1 + 0.4 * real'(core_rand(100)) / 100.0);
    rst_n = 1'b0;
    core_reset_begin();
  endtask

  task automatic core_reset_release();
    realtime phase;
    phase = $realtime - core_rise_time;
    if (phase < clk_period * 0.05 || phase > clk_period * 0.6) core_window(0.3);
    rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real width_ns = 160.0);
    core_reset_assert();
    #(width_ns);
    core_reset_release();
  endtask

  task automatic ctl_reset_assert();
    @(posedge ctl_clk);
    #(ctl_period * (0.1 + 0.4 * real'(ctl_rand(100)) / 100.0));
    ctl_rst_n = 1'b0;
  endtask

  task automatic ctl_reset_release();
    realtime phase;
    phase = $realtime - ctl_rise_time;
    if (phase < ctl_period * 0.05 || phase > ctl_period * 0.6) begin
      @(posedge ctl_clk);
      #(ctl_period * 0.3);
    end
    ctl_rst_n = 1'b1;
  endtask

  // Feeding cases
  function automatic void feed_start(int stop = -1);
    feed_next = 0;
    feed_stop = (stop < 0) ? pix_count : stop;
    feed_accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    sustain_start_cycle = -1;
    sustain_end_cycle = -1;
    pix_taken = 1'b0;
    feed_fresh = 1'b1;
    feed_on = 1'b1;
    last_progress_cycle = core_cycle;
    feed_start_cycle = core_cycle;
    pix_idled = -1;
  endfunction

  task automatic wait_case_done();
    while (!(feed_next >= pix_count && monitor_done())) @(posedge core_strobe);
    // Nothing more may come out
    core_cycles(300);
    feed_on = 1'b0;
    note($sformatf("case %s done: %0d pixels in %0d cycles, %0d words, %0d packets",
                   case_name, feed_accepted, last_accept_cycle - first_accept_cycle + 1,
                   mon_words, mon_packets));
  endtask

  // Compare BYTES, COUNTS and ERRORS with the bench's own counts
  task automatic check_counters();
    logic [31:0] counts;
    logic [31:0] errors;
    core_cycles(2 * CONFIG_CORE_CYCLES);
    ctl_cycles(CONFIG_SLACK_CTL_CYCLES);
    counts = {16'(ing_frames), 16'(packets_since_reset)};
    errors = {16'(ing_dropped), 8'(ing_frame_errors), 8'(ing_row_errors)};
    reg_expect(ADDR_BYTES, 32'(4 * words_since_reset), 32'hffff_ffff, "BYTES");
    reg_expect(ADDR_COUNTS, counts, 32'hffff_ffff, "COUNTS");
    reg_expect(ADDR_ERRORS, errors, 32'hffff_ffff, "ERRORS");
    note($sformatf("counters: BYTES %0d, COUNTS %08h, ERRORS %08h", 4 * words_since_reset, counts, errors));
  endtask

  // Start a case from a core reset with its ROUND value, and clear the
  // sticky STATUS bits once the cleared counters have crossed.
  task automatic start_case(input string name, input bit two_settings = 1'b0, input int stop = -1);
    load_case(name, two_settings);
    core_reset_pulse(160.0);
    program_round(case_round);
    core_cycles(2 * CONFIG_CORE_CYCLES);
    ctl_cycles(CONFIG_SLACK_CTL_CYCLES);
    reg_write(ADDR_STATUS, 32'h7);
    monitor_start(two_settings);
    feed_start(stop);
  endtask

  task automatic run_case(input string name);
    start_case(name);
    wait_case_done();
    check_counters();
  endtask

  // Tests

  task automatic test_workload();
    real rate;
    longint span;
    start_case("workload");
    wait_case_done();
    if (sustain_start_cycle < 0 || sustain_end_cycle <= sustain_start_cycle)
      fail("the workload did not reach pixel 16 of stripe 15");
    span = sustain_end_cycle - sustain_start_cycle;
    rate = real'(SUSTAIN_LAST_PIXEL - SUSTAIN_FIRST_PIXEL) / real'(span);
    note($sformatf("%0d pixels over %0d cycles, stripes 2 to 15 with both slots full",
                   SUSTAIN_LAST_PIXEL - SUSTAIN_FIRST_PIXEL, span));
    if (print_figures) begin
      $display("FIGURE pixels_per_cycle %0.6f", rate);
      $display("FIGURE lanes %0d", LANES);
    end
    if (rate * 8.0 < real'(LANES) * (1.0 - 1e-9))
      fail($sformatf("throughput %0.6f pixels per cycle is below %0d/8", rate, LANES));
    check_counters();
  endtask

  // Random gaps on both streams, then long pauses inside row 3 of two
  // stripes, where the coder reads each block as soon as it is written.
  task automatic test_gaps();
    int pauses [$];
    int idle_stripes [$];
    int idle_stop;
    gap_bursts = 1'b1;
    run_case("gaps");
    gap_bursts = 1'b0;

    note("pixels paused inside row 3");
    pauses = '{2048 + 3 * 512 + 40, 3 * 2048 + 3 * 512 + 300};
    start_case("gaps", 1'b0, pauses[0]);
    foreach (pauses[k]) begin
      while (feed_next < pauses[k]) @(posedge core_strobe);
      core_cycles(1500);
      feed_stop = (k + 1 < pauses.size()) ? pauses[k + 1] : pix_count;
    end
    wait_case_done();
    check_counters();

    // Let the coder finish every earlier stripe before row 3 of stripes 2
    // and 5 starts, then stop again after four row-3 words. The coder now
    // waits on each row-3 word, and each slot still holds the stripe before,
    // so a block read before its word is written shows in the output.
    note("row 3 paused with the coder idle");
    idle_stripes = '{2, 5};
    start_case("gaps", 1'b0, idle_stripes[0] * 2048 + 3 * 512);
    foreach (idle_stripes[k]) begin
      idle_stop = idle_stripes[k] * 2048 + 3 * 512;
      while (feed_next < idle_stop || mon_packets < idle_stripes[k]) @(posedge core_strobe);
      core_cycles(200);
      feed_stop = idle_stop + 16;
      while (feed_next < feed_stop) @(posedge core_strobe);
      core_cycles(400);
      feed_stop = (k + 1 < idle_stripes.size()) ? idle_stripes[k + 1] * 2048 + 3 * 512 : pix_count;
    end
    wait_case_done();
    check_counters();
  endtask

  // Planes cut in mid-stripe in every lane. The counts are zero up to
  // column 80 and random after it, so each plane keeps its codeword at
  // sample 256 and ends it later with raw bits behind the flush.
  task automatic test_cut_planes();
    note("planes cut in every lane");
    cut_planes = 0;
    run_case("cut");
    note($sformatf("%0d of 16 planes cut in mid-stripe", cut_planes));
    if (cut_planes < 16) fail($sformatf("only %0d of 16 planes were cut in mid-stripe", cut_planes));
  endtask

  task automatic test_registers();
    logic [31:0] status;
    longint cycles;
    longint since;
    int frame_length;
    int packet_length;
    logic [7:0] unmapped [$];
    logic [31:0] patterns [$];

    // Reset values
    note("reset values");
    reg_expect(ADDR_ID, RESET_ID, 32'hffff_ffff, "ID");
    reg_expect(ADDR_CTRL, RESET_CTRL, 32'hffff_ffff, "CTRL");
    reg_expect(ADDR_ROUND, RESET_ROUND, 32'hffff_ffff, "ROUND");
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS");
    reg_expect(ADDR_BYTES, 32'h0, 32'hffff_ffff, "BYTES");
    reg_expect(ADDR_COUNTS, 32'h0, 32'hffff_ffff, "COUNTS");
    reg_expect(ADDR_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS");

    // Unmapped addresses read zero and write nothing
    note("unmapped addresses");
    unmapped = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h06, 8'h07, 8'h09, 8'h0A, 8'h0B, 8'h0D,
                 8'h0E, 8'h0F, 8'h11, 8'h15, 8'h19, 8'h1C, 8'h20, 8'h24, 8'h40, 8'h44,
                 8'h48, 8'h80, 8'h84, 8'h88, 8'h8C, 8'hC4, 8'hFC, 8'hFF};
    program_round(32'h1234_5678);
    foreach (unmapped[i]) reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hffff_ffff);
      reg_write(unmapped[i], 32'h0);
    end
    reg_expect(ADDR_CTRL, RESET_CTRL, 32'hffff_ffff, "CTRL after unmapped writes");
    reg_expect(ADDR_ROUND, 32'h1234_5678, 32'hffff_ffff, "ROUND after unmapped writes");
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_00ff, "STATUS after unmapped writes");
    foreach (unmapped[i]) if (i % 4 == 0) reg_expect(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped");

    // Read-only registers ignore writes
    note("read-only registers");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_BYTES, 32'hffff_ffff);
    reg_write(ADDR_COUNTS, 32'hffff_ffff);
    reg_write(ADDR_ERRORS, 32'hffff_ffff);
    reg_expect(ADDR_ID, RESET_ID, 32'hffff_ffff, "ID after a write");
    core_cycles(2 * CONFIG_CORE_CYCLES);
    reg_expect(ADDR_BYTES, 32'h0, 32'hffff_ffff, "BYTES after a write");
    reg_expect(ADDR_COUNTS, 32'h0, 32'hffff_ffff, "COUNTS after a write");
    reg_expect(ADDR_ERRORS, 32'h0, 32'hffff_ffff, "ERRORS after a write");

    // CTRL keeps bit 0 only
    note("CTRL");
    reg_write(ADDR_CTRL, 32'hffff_fffe);
    reg_expect(ADDR_CTRL, 32'h0, 32'hffff_ffff, "CTRL");
    wait_config_taken(cycles);
    reg_write(ADDR_CTRL, 32'hffff_ffff);
    reg_expect(ADDR_CTRL, 32'h1, 32'hffff_ffff, "CTRL");
    wait_config_taken(cycles);

    // ROUND keeps all 32 bits
    note("ROUND");
    patterns = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5};
    for (int b = 0; b < 32; b++) patterns.push_back(32'h1 << b);
    foreach (patterns[i]) begin
      reg_write(ADDR_ROUND, patterns[i]);
      reg_expect(ADDR_ROUND, patterns[i], 32'hffff_ffff, "ROUND");
    end
    wait_config_taken(cycles);

    // CONFIG_PENDING stays set while the core is in reset
    note("CONFIG_PENDING");
    core_reset_assert();
    reg_write(ADDR_ROUND, RESET_ROUND);
    reg_expect(ADDR_STATUS, 32'h100, 32'h0000_0100, "CONFIG_PENDING with the core in reset");
    core_cycles(3 * CONFIG_CORE_CYCLES);
    reg_expect(ADDR_STATUS, 32'h100, 32'h0000_0100, "CONFIG_PENDING with the core in reset");
    reg_expect(ADDR_ROUND, RESET_ROUND, 32'hffff_ffff, "ROUND written in core reset");
    core_reset_release();
    wait_config_taken(cycles);
    note($sformatf("configuration taken %0d core cycles after the core reset", cycles));
    if (cycles > CONFIG_CORE_CYCLES + int'((CONFIG_SLACK_CTL_CYCLES + 12) * ctl_period / clk_period))
      fail($sformatf("CONFIG_PENDING cleared %0d core cycles after the core reset", cycles));
    reg_write(ADDR_CTRL, 32'h1);
    wait_config_taken(cycles);
    if (cycles > CONFIG_CORE_CYCLES + int'((CONFIG_SLACK_CTL_CYCLES + 12) * ctl_period / clk_period))
      fail($sformatf("CONFIG_PENDING cleared %0d core cycles after a CTRL write", cycles));
    reg_write(ADDR_STATUS, 32'h0000_0100);
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after a write to CONFIG_PENDING");

    // Traffic with errors, then the counters and the sticky bits
    note("counters after malformed traffic");
    pix_gap_pct = 20;
    out_gap_pct = 20;
    run_case("malformed");
    pix_gap_pct = 0;
    out_gap_pct = 0;
    status = {29'h0, ing_dropped != 0, ing_frame_errors != 0, ing_row_errors != 0};
    reg_expect(ADDR_STATUS, status, 32'hffff_ffff, "STATUS after malformed traffic");
    if (status != 32'h7) note($sformatf("malformed traffic sets STATUS %08h only", status));

    // STATUS W1C
    note("STATUS write-one-to-clear");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, status, 32'hffff_ffff, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, status & 32'h6, 32'hffff_ffff, "STATUS after clearing bit 0");
    reg_write(ADDR_STATUS, 32'h4);
    reg_expect(ADDR_STATUS, status & 32'h2, 32'hffff_ffff, "STATUS after clearing bit 2");
    reg_write(ADDR_STATUS, 32'hffff_fffa);
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS after clearing bit 1");
    core_cycles(4 * CONFIG_CORE_CYCLES);
    reg_expect(ADDR_STATUS, 32'h0, 32'hffff_ffff, "STATUS with unchanged counters");

    // Pixels between frames are dropped and set DROP alone
    note("dropped pixels");
    core_reset_pulse(200.0);
    core_cycles(2 * CONFIG_CORE_CYCLES);
    ctl_cycles(CONFIG_SLACK_CTL_CYCLES);
    reg_write(ADDR_STATUS, 32'h7);
    pix_mem[0] = 18'h0_1234;
    pix_mem[1] = 18'h2_0077;
    pix_mem[2] = 18'h0_0001;
    pix_count = 3;
    exp_count_a = 0;
    case_name = "dropped";
    monitor_start(1'b0);
    feed_start();
    wait_case_done();
    check_counters();
    reg_expect(ADDR_STATUS, 32'h4, 32'hffff_ffff, "STATUS after dropped pixels");

    // ENABLE blocks a start of frame between frames, and a frame in progress
    // completes. The short case is sent twice, and the second copy differs
    // from the model's stream only in the frame number of its header.
    note("CTRL.ENABLE");
    load_case("short");
    frame_length = pix_count;
    packet_length = exp_count_a;
    for (int i = 0; i < frame_length; i++) pix_mem[frame_length + i] = pix_mem[i];
    for (int i = 0; i < packet_length; i++) exp_a[packet_length + i] = exp_a[i];
    exp_a[packet_length][31:16] = 16'd1;
    pix_count = 2 * frame_length;
    exp_count_a = 2 * packet_length;
    reg_write(ADDR_CTRL, 32'h0);
    wait_config_taken(cycles);
    monitor_start(1'b0);
    feed_start(frame_length + 1);
    core_cycles(300);
    if (feed_accepted != 0)
      fail($sformatf("a start of frame was taken at cycle %0d with ENABLE clear between frames", first_accept_cycle));
    if (pix_ready !== 1'b0) fail("pix_ready high with ENABLE clear between frames");
    reg_write(ADDR_CTRL, 32'h1);
    since = core_cycle;
    while (feed_accepted == 0 && core_cycle < since + 400) @(posedge core_strobe);
    if (feed_accepted == 0) fail("no start of frame taken after ENABLE was set");
    while (feed_accepted < frame_length / 2) @(posedge core_strobe);
    reg_write(ADDR_CTRL, 32'h0);

    // A start of frame inside the frame is taken, ends it and waits for
    // ENABLE. The port may take the few pixels behind it that its input
    // queue holds, but no more, while frame 0 drains.
    since = core_cycle;
    while (feed_next <= frame_length && core_cycle < since + 4000) @(posedge core_strobe);
    if (feed_next <= frame_length) fail("the start of frame inside frame 0 was not taken with ENABLE clear");
    feed_stop = pix_count;
    since = core_cycle;
    while (mon_packets < 1 || core_cycle < since + 300) begin
      @(posedge core_strobe);
      if (core_cycle > since + 8000) begin
        fail("frame 0 was not sent while the next start of frame waited for ENABLE");
        break;
      end
    end
    if (feed_next > frame_length + 1 + HELD_PIXELS)
      fail($sformatf("%0d pixels after a held start of frame were taken with ENABLE clear",
                     feed_next - frame_length - 1));
    note($sformatf("frame 0 sent, %0d pixels taken behind the held start of frame", feed_next - frame_length - 1));
    reg_write(ADDR_CTRL, 32'h1);
    since = core_cycle;
    while (feed_next <= frame_length + 1 && core_cycle < since + 400) @(posedge core_strobe);
    if (feed_next <= frame_length + 1) fail("the held frame did not start after ENABLE was set");
    wait_case_done();
    check_counters();
  endtask

  task automatic test_resets();
    logic [31:0] counts_before;
    int bytes_before;
    int packets_before;
    logic [31:0] gaps_round;
    logic [31:0] held;
    int waited;

    // rst_n cuts a packet while pixels still flow
    note("rst_n in mid-traffic");
    start_case("gaps");
    gaps_round = case_round;
    while (!(mon_packets >= 2 && mon_pkt_word >= 4)) @(posedge core_strobe);
    note($sformatf("core reset at pixel %0d of %0d, packet %0d word %0d", feed_next, pix_count,
                   mon_packets, mon_pkt_word));
    core_reset_assert();
    load_case("short");
    monitor_start(1'b0);
    if (case_round == gaps_round) feed_start();
    #(160.0);
    core_reset_release();
    @(negedge ctl_clk);
    reg_expect(ADDR_ROUND, gaps_round, 32'hffff_ffff, "ROUND just after the core reset");
    if (case_round != gaps_round) begin
      program_round(case_round);
      feed_start();
    end
    wait_case_done();
    check_counters();

    // rst_n while the output is stalled, with register accesses in it
    note("rst_n during back-pressure, with register accesses");
    start_case("gaps");
    out_hold = 1'b1;
    while (pix_ready_low_run < 200) @(posedge core_strobe);
    note($sformatf("ingest stopped at pixel %0d with the output held", feed_next));
    reg_read(ADDR_COUNTS, counts_before);
    core_reset_assert();
    load_case("r8", 1'b1);
    reg_expect(ADDR_ROUND, gaps_round, 32'hffff_ffff, "ROUND during the core reset");
    reg_expect(ADDR_COUNTS, counts_before, 32'hffff_ffff, "COUNTS during the core reset");
    reg_write(ADDR_ROUND, case_round2);
    reg_expect(ADDR_STATUS, 32'h100, 32'h0000_0100, "CONFIG_PENDING during the core reset");
    monitor_start(1'b1);
    feed_start();
    core_reset_release();
    @(negedge ctl_clk);
    reg_expect(ADDR_ROUND, case_round2, 32'hffff_ffff, "ROUND just after the core reset");
    wait_case_done();
    foreach (mon_choice[k]) begin
      if (mon_choice[k] != 2)
        fail($sformatf("frame %0d after the core reset is rounded with %s, not with ROUND %08h written during the reset",
                       k, (mon_choice[k] == 1) ? $sformatf("the earlier ROUND %08h", case_round) : "neither setting",
                       case_round2));
    end
    check_counters();

    // ctl_rst_n alone while the core streams
    note("ctl_rst_n in mid-traffic");
    pix_gap_pct = 10;
    out_gap_pct = 10;
    start_case("gaps");
    while (mon_packets < 2) @(posedge core_strobe);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_ROUND, 32'h0100_0400);
    note("ctl reset with a request held across it");
    ctl_reset_assert();
    bytes_before = 4 * words_since_reset;
    packets_before = packets_since_reset;
    @(negedge ctl_clk);
    ctl_write = 1'b0;
    ctl_addr = ADDR_BYTES;
    ctl_req = 1'b1;
    #(160.0);
    ctl_reset_release();
    waited = 0;
    forever begin
      @(posedge ctl_strobe);
      if (ctl_ack === 1'b1) break;
      waited++;
      if (waited > 40) abort("request held across ctl_rst_n is never acknowledged");
    end
    held = ctl_rdata;
    if (waited > 6) fail($sformatf("request held across ctl_rst_n acknowledged after %0d cycles", waited));

    // BYTES reads its reset value until the first copy, then a recent count
    if (held != 32'h0 && (held < bytes_before || held > 4 * words_since_reset))
      fail($sformatf("BYTES read across ctl_rst_n gives %0d, not 0 or %0d to %0d", held, bytes_before,
                     4 * words_since_reset));
    note($sformatf("BYTES read across ctl_rst_n gives %0d", held));
    @(negedge ctl_clk);
    ctl_req = 1'b0;
    while (ctl_ack !== 1'b0) @(posedge ctl_strobe);

    // Read the other counters before their first copy too
    reg_read(ADDR_COUNTS, held);
    if (held != 32'h0 && (held[31:16] != 16'(ing_frames) || int'(held[15:0]) < packets_before ||
                          int'(held[15:0]) > packets_since_reset))
      fail($sformatf("COUNTS read after ctl_rst_n gives %08h", held));
    reg_read(ADDR_ERRORS, held);
    if (held != 32'h0 && held != {16'(ing_dropped), 8'(ing_frame_errors), 8'(ing_row_errors)})
      fail($sformatf("ERRORS read after ctl_rst_n gives %08h", held));
    reg_expect(ADDR_CTRL, RESET_CTRL, 32'hffff_ffff, "CTRL after ctl_rst_n");
    reg_expect(ADDR_ROUND, RESET_ROUND, 32'hffff_ffff, "ROUND after ctl_rst_n");
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_00ff, "STATUS after ctl_rst_n");
    reg_expect(ADDR_ID, RESET_ID, 32'hffff_ffff, "ID after ctl_rst_n");
    wait_case_done();
    check_counters();

    // The next frame takes the reset values, whatever the words that crossed
    // around the reset. It is the short case again, as frame 1.
    note("next frame after ctl_rst_n");
    load_case("short");
    if (case_round != RESET_ROUND) abort("the short case needs the reset ROUND value");
    exp_a[0][31:16] = 16'd1;
    monitor_start(1'b0);
    feed_start();
    wait_case_done();
    check_counters();
    pix_gap_pct = 0;
    out_gap_pct = 0;
  endtask

  task automatic test_r2();
    longint stall_start;
    bit ingest_stopped;
    start_case("workload");
    while (!(mon_packets >= 4 && mon_pkt_word >= 3)) @(posedge core_strobe);
    note($sformatf("output held for 5000 cycles at packet %0d word %0d, pixel %0d",
                   mon_packets, mon_pkt_word, feed_next));
    out_hold = 1'b1;
    stall_start = core_cycle;
    ingest_stopped = 1'b0;
    while (core_cycle < stall_start + 5000) begin
      @(posedge core_strobe);
      if (pix_ready_low_run >= 100) ingest_stopped = 1'b1;
    end
    out_hold = 1'b0;
    note($sformatf("output released at pixel %0d", feed_next));
    if (!ingest_stopped) fail("pix_ready never fell while the output was held for 5000 cycles");
    wait_case_done();
    check_counters();

    // Seven lanes code the same decisions and burst together just before their
    // flush, so each lane's words wait behind the others' for the arbiter. At
    // eight lanes the queue raises the window hold. Hold the output while the
    // stripe is coded, so that its packet leaves only afterwards.
    note("lanes bursting in step before the flush, output held");
    start_case("fifo");
    out_hold = 1'b1;
    while (feed_next < pix_count) @(posedge core_strobe);
    core_cycles(4000);
    if (mon_words != 0) fail($sformatf("%0d words sent while the output was held", mon_words));
    out_hold = 1'b0;
    note("output released");
    wait_case_done();
    check_counters();
  endtask

  // A pause longer than two whole stripes of coding is a stopped stream
  localparam int STOP_STALL_CYCLES = 2 * STRIPE_PIXELS * 8 / LANES;

  // Stripes K and F in turn, F with planes 1, 3 and 5 empty. The output is
  // held at the start, so the ingest then restarts as the window frees a slot,
  // with each stripe complete well before the window's pass over it starts. An
  // idle cycle before the last pixel of every stripe makes a stripe take 2049
  // cycles against the 2048 of a pass, so the end of each F moves two cycles
  // later against the pass over it than the end of the F before, across the
  // cycles in which lanes 1, 3 and 5 close the segment of the K before it. That
  // hazard is two cycles wide or more, so no F steps over it.
  task automatic test_stop();
    longint released;
    longint moved;
    longint longest;
    int seen;
    if (!$test$plusargs("out_hold_cycles=")) out_hold_cycles = 12_000;
    if (!$test$plusargs("pix_idle_period=")) pix_idle_period = STRIPE_PIXELS;
    if (!$test$plusargs("pix_idle_offset=")) pix_idle_offset = STRIPE_PIXELS - 1;
    note($sformatf("output held for %0d cycles, one idle cycle before pixel %0d of every %0d",
                   out_hold_cycles, pix_idle_offset, pix_idle_period));
    start_case("stop");
    released = feed_start_cycle + out_hold_cycles;
    while (core_cycle < released) @(posedge core_strobe);
    note($sformatf("output released at pixel %0d, %0d words sent", feed_next, mon_words));

    // Pixels or words must keep moving until the whole stream is out
    moved = core_cycle;
    longest = 0;
    seen = feed_accepted + mon_words;
    while (!(feed_next >= pix_count && monitor_done())) begin
      @(posedge core_strobe);
      if (feed_accepted + mon_words != seen) begin
        seen = feed_accepted + mon_words;
        if (core_cycle - moved > longest) longest = core_cycle - moved;
        moved = core_cycle;
      end else if (core_cycle - moved > STOP_STALL_CYCLES) begin
        abort($sformatf("stream stopped at cycle %0d after %0d of %0d packets (word %0d of %0d, pixel %0d of %0d): no pixel or word for %0d cycles, pix_ready %b out_valid %b",
                        moved, mon_packets, mon_total_packets, mon_ptr[0], exp_count_a, feed_next, pix_count,
                        STOP_STALL_CYCLES, pix_ready, out_valid));
      end
    end
    note($sformatf("longest pause of pixels and words after the release: %0d cycles", longest));
    wait_case_done();
    check_counters();
  endtask

  // Rounding at both clamps, on the pixels of the short case. With the
  // lowest offset every count is zero, so the packet is known without the
  // model. With the highest offset and reciprocal most counts clamp at 255,
  // and only the packet format and the counters are checked.
  task automatic test_round_extremes();
    note("rounding clamped at 0");
    load_case("short");
    core_reset_pulse(160.0);
    program_round(32'h8000_0000);
    for (int i = 1; i <= 8; i++) exp_a[i] = {i == 8, 32'h8080_0000};
    exp_count_a = 9;
    monitor_start(1'b0);
    feed_start();
    wait_case_done();
    check_counters();

    note("rounding clamped at 255");
    core_reset_pulse(160.0);
    program_round(32'h7fff_ffff);
    monitor_start(1'b0);
    mon_format_only = 1'b1;
    mon_total_packets = 1;
    feed_start();
    wait_case_done();
    check_counters();
  endtask

  // Time a ROUND write so that a start of frame is taken while it crosses
  task automatic test_r8();
    int sof_index [$];
    int new_waits [$];
    int back_waits [$];
    string log_text;
    longint ack_cycle;
    longint delay;
    load_case("r8", 1'b1);
    for (int i = 0; i < pix_count; i++) if (pix_mem[i][16]) sof_index.push_back(i);
    if (sof_index.size() < 3) abort("r8 case has fewer than three frames");
    // The register changes as ctl_ack rises and reaches the core some ten
    // cycles later, so the short waits start a frame while it crosses.
    new_waits = '{0, 3, 6, 90};
    back_waits = '{2, 5, 9, 90};
    for (int round_trip = 0; round_trip < 4; round_trip++) begin
      int wait_new;
      int wait_back;
      wait_new = new_waits[round_trip] + int'(core_rand(2));
      wait_back = back_waits[round_trip] + int'(core_rand(2));
      note($sformatf("pass %0d: start of frame 1 at +%0d cycles, frame 2 at +%0d cycles after the write",
                     round_trip, wait_new, wait_back));
      start_case("r8", 1'b1, sof_index[1]);

      // Frame 1 after a write of the second setting
      while (feed_next < sof_index[1]) @(posedge core_strobe);
      fork
        reg_write(ADDR_ROUND, case_round2);
        begin
          @(access_acked);
          ack_cycle = core_cycle;
          core_cycles(wait_new);
          feed_stop = sof_index[2];
        end
      join
      while (feed_next <= sof_index[1]) @(posedge core_strobe);
      delay = last_accept_cycle - ack_cycle;

      // Frame 2 after writing the first setting back, or after two quick writes
      while (feed_next < sof_index[2]) @(posedge core_strobe);
      if (round_trip == 3) reg_write(ADDR_ROUND, case_round);
      fork
        reg_write(ADDR_ROUND, (round_trip == 3) ? case_round2 : case_round);
        begin
          @(access_acked);
          core_cycles(wait_back);
          feed_stop = pix_count;
        end
      join
      wait_case_done();

      log_text = "";
      foreach (mon_choice[k]) log_text = {log_text, (mon_choice[k] == 1) ? " old" :
                                                    (mon_choice[k] == 2) ? " new" :
                                                    (mon_choice[k] == 3) ? " both" : " neither"};
      note($sformatf("frames rounded with:%s (frame 1 started %0d cycles after the write)", log_text, delay));
      if (mon_choice.size() != 3) begin
        fail($sformatf("%0d packets instead of 3", mon_choice.size()));
      end else begin
        if (mon_choice[0] != 1) fail("frame 0 did not use the setting written before it");
        if (delay > CONFIG_CORE_CYCLES + 8 && mon_choice[1] != 2)
          fail("frame 1 did not use the setting written before it");
        if (round_trip == 3 && mon_choice[2] != 2)
          fail("frame 2 did not end with the last of two quick writes");
      end
      check_counters();
    end
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pix_gap=%d", pix_gap_pct));
    void'($value$plusargs("out_gap=%d", out_gap_pct));
    void'($value$plusargs("out_hold_cycles=%d", out_hold_cycles));
    void'($value$plusargs("pix_idle_period=%d", pix_idle_period));
    void'($value$plusargs("pix_idle_offset=%d", pix_idle_offset));
    void'($value$plusargs("figures=%d", print_figures));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("test_mode=%d", test_mode));
    core_rng = xorshift(seed ^ 32'h9e37_79b9);
    ctl_rng = xorshift(seed ^ 32'h7f4a_7c15);
    if (core_rng == 0) core_rng = 1;
    if (ctl_rng == 0) ctl_rng = 1;
    $display("photon_compressor_tb: test %s, seed %0d, LANES %0d, clk %0.3f ns, ctl_clk %0.3f ns, test_mode %b",
             test_name, seed, LANES, clk_period, ctl_period, test_mode);

    // Both resets from time zero, released apart
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #(200.0);
    ctl_reset_release();
    #(97.0);
    core_reset_release();
    core_cycles(2 * CONFIG_CORE_CYCLES);
    ctl_cycles(4);

    case (test_name)
      "workload":  test_workload();
      "gaps":      test_gaps();
      "registers": test_registers();
      "resets":    test_resets();
      "malformed": run_case("malformed");
      "noisy":     begin run_case("noisy"); run_case("r3"); test_round_extremes(); test_cut_planes(); end
      "empty":     run_case("empty");
      "frame":     run_case("frame");
      "r1":        run_case("r1");
      "r2":        test_r2();
      "stop":      test_stop();
      "r3":        run_case("r3");
      "r4":        run_case("r4");
      "r8":        test_r8();
      default:     abort($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("%0d register accesses, %0d errors", reg_accesses, error_count));
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
