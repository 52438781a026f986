// frl_bridge testbench

module frl_bridge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import frl_model_pkg::*;

  localparam logic [7:0] NODE_ID = 8'h05;

  // Register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_PKT_COUNT = 8'h03;
  localparam logic [7:0] REG_LINE_WORDS_LO = 8'h04;
  localparam logic [7:0] REG_LINE_WORDS_HI = 8'h05;
  localparam logic [7:0] REG_SLOT_INDEX = 8'h06;
  localparam logic [7:0] REG_CMD = 8'h07;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_STATE = 8'h09;
  localparam logic [7:0] REG_RING_STATUS = 8'h0a;
  localparam logic [7:0] REG_SLOT_DATA = 8'h20;

  // STATUS and STATE bits
  localparam logic [7:0] LINE_ERROR = 8'h10;
  localparam logic [7:0] UNDERFLOW = 8'h20;
  localparam logic [7:0] WRITE_REFUSED = 8'h40;
  localparam logic [7:0] LANE_OVERFLOW = 8'h80;
  localparam logic [7:0] COMMIT_PENDING = 8'h01;
  localparam logic [7:0] ACTIVE_BANK = 8'h02;
  localparam logic [7:0] PKT_VALID = 8'h04;
  localparam logic [7:0] VIDEO_ACTIVE = 8'h08;
  localparam logic [7:0] CMD_BUSY = 8'h10;

  // Line pair classes
  localparam int MUST = 0;
  localparam int MAY = 1;
  localparam int MUST_NOT = 2;

  // Ring byte kinds
  localparam int BYTE_PASS = 0;
  localparam int BYTE_ACK = 1;
  localparam int BYTE_CAPTURE = 2;
  localparam int BYTE_SILENT = 3;

  // Minimum reset lengths in ns
  localparam real SDI_RESET_NS = 21.0;
  localparam real CORE_RESET_NS = 60.0;
  localparam real FRL_RESET_NS = 11.0;
  localparam real RING_RESET_NS = 60.0;

  // Run settings
  string test_name;
  int unsigned seed;
  longint unsigned random_state;
  int errors = 0;
  real watchdog_ns;

  // Clocks and resets
  logic core_clk;
  logic sdi_clk;
  logic frl_clk;
  logic ring_clk;
  logic core_rst_n;
  logic sdi_rst_n;
  logic frl_rst_n;
  logic ring_rst_n;
  real core_period;
  real sdi_period;
  real frl_period;
  real ring_period;
  real core_phase;
  real sdi_phase;
  real frl_phase;
  real ring_phase;
  bit clocks_on = 1'b0;

  // DUT ports
  logic [91:0] sdi_data [4];
  logic sdi_valid [4];
  logic [35:0] frl_data [4];
  logic [7:0] ring_rx_data;
  logic ring_rx_valid;
  logic [7:0] ring_tx_data;
  logic ring_tx_valid;
  logic [15:0] scan_out;

  frl_bridge dut (
    .core_clk(core_clk),
    .sdi_clk(sdi_clk),
    .frl_clk(frl_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .sdi_rst_n(sdi_rst_n),
    .frl_rst_n(frl_rst_n),
    .ring_rst_n(ring_rst_n),
    .sdi_rx0_data(sdi_data[0]),
    .sdi_rx1_data(sdi_data[1]),
    .sdi_rx2_data(sdi_data[2]),
    .sdi_rx3_data(sdi_data[3]),
    .sdi_rx0_valid(sdi_valid[0]),
    .sdi_rx1_valid(sdi_valid[1]),
    .sdi_rx2_valid(sdi_valid[2]),
    .sdi_rx3_valid(sdi_valid[3]),
    .frl_tx0_data(frl_data[0]),
    .frl_tx1_data(frl_data[1]),
    .frl_tx2_data(frl_data[2]),
    .frl_tx3_data(frl_data[3]),
    .ring_rx_data(ring_rx_data),
    .ring_rx_valid(ring_rx_valid),
    .ring_tx_data(ring_tx_data),
    .ring_tx_valid(ring_tx_valid),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%10.3f us] ERROR %s", $realtime / 1000.0, message);
    if (errors == 41) $display("[%10.3f us] further errors are counted only", $realtime / 1000.0);
  endfunction

  function automatic void progress(string message);
    $display("[%10.3f us] %s", $realtime / 1000.0, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    watchdog_ns = 2.0e6;
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired at %0.0f ns", watchdog_ns));
        finish_bench();
      end
    end
  end

  // Random numbers

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic real random_fraction();
    return real'(random_word() % 1000000) / 1000000.0;
  endfunction

  // Clocks

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    #(core_phase);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    sdi_clk = 1'b0;
    wait (clocks_on);
    #(sdi_phase);
    forever #(sdi_period / 2.0) sdi_clk = ~sdi_clk;
  end

  initial begin
    frl_clk = 1'b0;
    wait (clocks_on);
    #(frl_phase);
    forever #(frl_period / 2.0) frl_clk = ~frl_clk;
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_on);
    #(ring_phase);
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // Staging and configuration model

  logic [7:0] registers [256];
  int malformed_state;
  int dropped_state;
  logic [255:0] bank [2][64];
  bit bank_known [2][64];
  int active_bank;
  bit pkt_valid;
  bit commit_pending;
  real commit_time;
  real last_marker_time;
  real video_reset_time;
  int last_command_t;

  function automatic int config_line_words();
    return {registers[REG_LINE_WORDS_HI][1:0], registers[REG_LINE_WORDS_LO]};
  endfunction

  function automatic int config_pkt_count();
    return (registers[REG_PKT_COUNT] > 64) ? 64 : int'(registers[REG_PKT_COUNT]);
  endfunction

  function automatic void reset_register_model();
    for (int a = 0; a < 256; a++) registers[a] = 8'h00;
    registers[REG_ID] = 8'hb1;
    registers[REG_THRESHOLD] = 8'h14;
    registers[REG_LINE_WORDS_LO] = 8'hc0;
    registers[REG_LINE_WORDS_HI] = 8'h03;
    malformed_state = 0;
    dropped_state = 0;
  endfunction

  function automatic bit video_active_model();
    if (last_marker_time <= video_reset_time) return 1'b0;
    return ($realtime - last_marker_time) < (65536.0 * core_period - 2000.0);
  endfunction

  function automatic void swap_banks(string reason);
    active_bank = 1 - active_bank;
    for (int s = 0; s < 64; s++) begin
      bank[1 - active_bank][s] = bank[active_bank][s];
      bank_known[1 - active_bank][s] = bank_known[active_bank][s];
    end
    commit_pending = 1'b0;
    pkt_valid = 1'b1;
    progress($sformatf("model: bank %0d active (%s)", active_bank, reason));
  endfunction

  function automatic void model_slot_write();
    logic [255:0] slot;
    for (int i = 0; i < 32; i++) slot[8 * i +: 8] = registers[REG_SLOT_DATA + i];
    if (commit_pending) return;
    bank[1 - active_bank][registers[REG_SLOT_INDEX][5:0]] = slot;
    bank_known[1 - active_bank][registers[REG_SLOT_INDEX][5:0]] = 1'b1;
  endfunction

  function automatic void model_commit();
    if (commit_pending) return;
    if (!video_active_model()) begin
      swap_banks("commit without video");
    end else begin
      commit_pending = 1'b1;
      commit_time = $realtime;
    end
  endfunction

  // SDI source

  typedef struct {
    int seq;
    int line;
    int kind;
    real pushed;
  } expected_t;

  int source_line_words;
  int source_line_total;
  int source_first_line;
  int source_frame_lines;
  int source_num_lines;
  bit source_running = 1'b0;
  bit source_done;
  int source_pos [4];
  int source_stall [4];
  int source_delay_max;
  int source_pushed;
  int source_cycle;
  int line_override [int];
  int line_renumber [int];
  bit line_lost [int];
  int line_short [int];
  int short_groups [int];
  int seq_class [int];
  real may_until;
  real kind_loose_until;
  real input_time [int];
  real first_input_time [int];
  real output_time [int];
  expected_t expected_lines [$];

  function automatic int true_line(int seq);
    if (line_renumber.exists(seq)) return line_renumber[seq];
    return (source_first_line + seq) % source_frame_lines;
  endfunction

  function automatic int link_line(int seq, int link);
    if (line_override.exists(seq * 4 + link)) return line_override[seq * 4 + link];
    return true_line(seq);
  endfunction

  function automatic void push_expected(int seq);
    expected_t entry;
    entry.seq = seq;
    entry.line = true_line(seq);
    entry.kind = ($realtime < may_until) ? MAY : MUST;
    entry.pushed = $realtime;
    if (seq_class.exists(seq)) entry.kind = seq_class[seq];
    expected_lines.push_back(entry);
  endfunction

  function automatic void source_step();
    real t_sample;
    bit done;
    t_sample = $realtime + sdi_period / 2.0;
    done = 1'b1;
    for (int l = 0; l < 4; l++) begin
      int p;
      int seq;
      int word;
      bit blank;
      bit valid;
      logic [91:0] data;
      logic [11:0] number;
      p = source_pos[l];
      seq = (p >= 0) ? p / source_line_total : -1;
      word = (p >= 0) ? p % source_line_total : 0;
      blank = (p < 0) || (word >= source_line_words) || (seq >= source_num_lines);
      valid = 1'b0;
      data = {random_word(), random_word(), random_word()};
      if (!(p >= 0 && seq >= source_num_lines)) done = 1'b0;
      if (source_stall[l] > 0 && blank) begin
        source_stall[l]--;
      end else begin
        if (p >= 0 && seq < source_num_lines && word == 0) begin
          if (seq > source_pushed) begin
            push_expected(seq);
            source_pushed = seq;
            first_input_time[seq] = t_sample;
          end
          if (!input_time.exists(seq) || input_time[seq] < t_sample) input_time[seq] = t_sample;
        end
        if (p >= 0 && seq < source_num_lines && word < source_line_words && !line_lost.exists(seq * 4 + l) &&
            !(line_short.exists(seq * 4 + l) && word >= line_short[seq * 4 + l])) begin
          valid = 1'b1;
          number = 12'(link_line(seq, l));
          data = {number, source_pixels(seed, seq, l, word)};
        end
        source_pos[l] = p + 1;
      end
      sdi_valid[l] = valid;
      sdi_data[l] = data;
    end
    if (done) source_done = 1'b1;
  endfunction

  // Wake the wait tasks on these events
  // A wait on an expression costs Verilator a check at every call site in
  // every delta cycle, which took most of the run time.
  event source_stepped;
  event sink_stepped;
  event ring_stepped;

  always @(negedge sdi_clk) begin
    if (source_running) source_step();
    source_cycle++;
    -> source_stepped;
  end

  // FRL sink

  bit sink_on = 1'b0;
  bit sink_streaming;
  bit flush_pending;
  real flush_time;
  real flush_grace_until;
  bit restart_fs;
  bit restart_marker;
  bit strict_packets;
  int position;
  logic [15:0] scrambler [4];
  logic [31:0] remainder_a [4];
  logic [31:0] remainder_b [4];
  int group_index;
  bit current_active;
  bit current_done;
  bit current_unknown;
  expected_t current;
  int current_quads;
  int current_words;
  int prev_line;
  int lines_done;
  int must_done;
  int frames_seen;
  int streams_seen;
  int packets_seen;
  int packets_checked;
  int packet_chars;
  logic [255:0] packet_data;
  logic [255:0] packet_expected;
  bit packet_check;
  logic [255:0] due_data [$];
  bit due_known [$];
  bit packets_loose;
  bit underflow_allowed;
  int idle_words;
  int stream_words;
  int mismatches;
  bit quiet_lines;

  // A link disable reaches the core late, so a stream that starts shortly after it still belongs to it
  function automatic void sink_flush(bit frame_start_next, bit late);
    if (sink_streaming && !flush_pending) begin
      flush_pending = 1'b1;
      flush_time = $realtime;
    end
    if (!sink_streaming && late) flush_grace_until = $realtime + 1000.0;
    restart_fs = restart_fs | frame_start_next;
  endfunction

  function automatic void tolerate_pending();
    foreach (expected_lines[i]) if (expected_lines[i].kind == MUST) expected_lines[i].kind = MAY;
    if (current.kind == MUST) current.kind = MAY;
  endfunction

  function automatic void start_stream();
    sink_streaming = 1'b1;
    flush_pending = $realtime < flush_grace_until;
    flush_time = $realtime;
    position = 0;
    for (int l = 0; l < 4; l++) begin
      scrambler[l] = scrambler_seed(l);
      remainder_a[l] = 32'h0;
      remainder_b[l] = 32'h0;
    end
    group_index = 0;
    packet_chars = 0;
    due_data.delete();
    due_known.delete();
    current_active = 1'b0;
    restart_marker = 1'b1;
    streams_seen++;

    // Drop line pairs that began before deskew restarted, they can never be released
    if (restart_fs) begin
      while (expected_lines.size() > 0 && expected_lines[0].pushed < $realtime - (source_delay_max + 2) * sdi_period) begin
        if (expected_lines[0].kind == MUST)
          fail($sformatf("line pair seq %0d (line %0d) was lost in a flush", expected_lines[0].seq, expected_lines[0].line));
        void'(expected_lines.pop_front());
      end
    end
    progress($sformatf("sink: stream %0d starts", streams_seen));
  endfunction

  function automatic void close_line();
    if (current_active && !current_unknown && short_groups.exists(current.seq) &&
        current_quads != 4 * short_groups[current.seq])
      fail($sformatf("short line pair seq %0d ended after %0d groups, expected %0d", current.seq,
                     current_quads / 4, short_groups[current.seq]));
    if (current_active && !current_done && !current_unknown && current.kind == MUST)
      fail($sformatf("line pair seq %0d (line %0d) ended after %0d of %0d groups",
                     current.seq, current.line, current_quads / 4, current_words));
    current_active = 1'b0;
  endfunction

  function automatic void frame_start();
    frames_seen++;
    if (commit_pending) begin
      if ($realtime - commit_time > 1000.0) begin
        swap_banks("frame start after commit");
      end else begin
        progress("sink: frame start too close to a commit, packets of this frame unchecked");
        packets_loose = 1'b1;
        due_data.delete();
        due_known.delete();
        return;
      end
    end
    if (due_data.size() > 0 && strict_packets && !packets_loose)
      fail($sformatf("%0d packets of the previous frame were not sent", due_data.size()));
    due_data.delete();
    due_known.delete();
    packets_loose = 1'b0;
    if (pkt_valid) begin
      for (int s = 0; s < config_pkt_count(); s++) begin
        due_data.push_back(bank[active_bank][s]);
        due_known.push_back(bank_known[active_bank][s]);
      end
    end
  endfunction

  function automatic void on_marker(bit is_frame_start, int line);
    int found;
    expected_t skipped;
    close_line();
    found = -1;
    foreach (expected_lines[i]) begin
      if (found < 0 && expected_lines[i].line == line) found = i;
    end
    if (found < 0) begin
      fail($sformatf("%s marker for line %0d matches no expected line pair",
                     is_frame_start ? "frame start" : "line start", line));
      current_active = 1'b1;
      current_unknown = 1'b1;
      current_done = 1'b0;
      current_quads = 0;
      current_words = config_line_words();
      return;
    end
    for (int i = 0; i < found; i++) begin
      skipped = expected_lines.pop_front();
      if (skipped.kind == MUST)
        fail($sformatf("line pair seq %0d (line %0d) was not delivered", skipped.seq, skipped.line));
    end
    current = expected_lines.pop_front();
    if (current.kind == MUST_NOT)
      fail($sformatf("line pair seq %0d (line %0d) precedes the first counted line start but was sent",
                     current.seq, current.line));

    // Check the marker kind
    if (restart_marker) begin
      if (restart_fs && !is_frame_start)
        fail($sformatf("first marker of a new stream is a line start (line %0d)", line));
      restart_marker = 1'b0;
      restart_fs = 1'b0;
    end else if ($realtime > kind_loose_until && prev_line >= 0) begin
      if (is_frame_start != (line <= prev_line))
        fail($sformatf("line %0d after line %0d came with a %s marker", line, prev_line,
                       is_frame_start ? "frame start" : "line start"));
    end
    prev_line = line;
    if (is_frame_start) frame_start();

    output_time[current.seq] = $realtime - frl_period / 2.0;
    last_marker_time = $realtime;
    current_active = 1'b1;
    current_unknown = 1'b0;
    current_done = 1'b0;
    current_quads = 0;
    current_words = config_line_words();

    // At LINE_WORDS 0 the marker is the whole line pair
    if (current_words == 0) begin
      current_done = 1'b1;
      lines_done++;
      if (current.kind == MUST) must_done++;
      if (!quiet_lines)
        progress($sformatf("sink: line pair seq %0d (line %0d) delivered as a marker alone", current.seq, current.line));
    end
  endfunction

  // Find which source words the luma of a wrong quad came from
  function automatic string locate_quad(logic [59:0] quad, int q);
    string top;
    string bottom;
    logic [19:0] a;
    logic [19:0] b;
    top = "top unknown";
    bottom = "bottom unknown";
    for (int s = current.seq - 40; s <= current.seq + 6; s++) begin
      for (int w = 0; w < source_line_words && s >= 0; w++) begin
        a = source_pixel(seed, s, q % 2, w, (q / 2) * 2);
        b = source_pixel(seed, s, q % 2, w, (q / 2) * 2 + 1);
        if (a[9:0] == quad[9:0] && b[9:0] == quad[19:10]) top = $sformatf("top from seq %0d word %0d", s, w);
        a = source_pixel(seed, s, q % 2 + 2, w, (q / 2) * 2);
        b = source_pixel(seed, s, q % 2 + 2, w, (q / 2) * 2 + 1);
        if (a[9:0] == quad[29:20] && b[9:0] == quad[39:30]) bottom = $sformatf("bottom from seq %0d word %0d", s, w);
      end
    end
    return {top, ", ", bottom};
  endfunction

  function automatic void on_video(logic [63:0] quad);
    int word;
    int q;
    logic [59:0] expected;
    if (quad[63:60] != 4'h0) fail($sformatf("video character with bits [63:60] = %h", quad[63:60]));
    if (!current_active) begin
      fail("video character before any marker of the stream");
      return;
    end
    if (current_done) begin
      fail($sformatf("more than %0d groups for line pair seq %0d", current_words, current.seq));
      return;
    end
    word = current_quads / 4;
    q = current_quads % 4;
    if (q != group_index) fail("group not aligned with the buffer read");
    if (!current_unknown) begin
      expected = expected_quad(seed, current.seq, word, q);
      if (quad[59:0] != expected) begin
        mismatches++;
        if (mismatches <= 8)
          fail($sformatf("seq %0d read %0d quad %0d: got %h expected %h (%s)",
                         current.seq, word, q, quad[59:0], expected, locate_quad(quad[59:0], q)));
        else errors++;
      end
    end
    current_quads++;
    if (current_quads == current_words * 4) begin
      current_done = 1'b1;
      lines_done++;
      if (current.kind == MUST) must_done++;
      if (!quiet_lines)
        progress($sformatf("sink: line pair seq %0d (line %0d) delivered", current.seq, current.line));
    end
  endfunction

  function automatic void on_packet(logic [15:0] payload [4]);
    if (packet_chars == 0) begin
      if (due_data.size() == 0) begin
        if (!packets_loose) fail("packet character with no packet due");
        packet_check = 1'b0;
      end else begin
        packet_expected = due_data.pop_front();
        packet_check = due_known.pop_front() && !packets_loose;
      end
    end
    for (int l = 0; l < 4; l++) packet_data[64 * packet_chars + 16 * l +: 16] = payload[l];
    packet_chars++;
    if (packet_chars == 4) begin
      packet_chars = 0;
      packets_seen++;
      if (packet_check) begin
        packets_checked++;
        if (packet_data != packet_expected)
          fail($sformatf("packet %0d: got %h expected %h", packets_seen, packet_data, packet_expected));
      end
    end
  endfunction

  function automatic void on_character(logic [17:0] ch [4]);
    logic [1:0] kind;
    logic [15:0] payload [4];
    logic [63:0] quad;
    kind = ch[0][17:16];
    for (int l = 1; l < 4; l++)
      if (ch[l][17:16] != kind)
        fail($sformatf("lanes carry different kinds at block position %0d", position));
    if (kind == 2'b00) fail($sformatf("idle type inside the stream at block position %0d", position));

    // Descramble
    for (int l = 0; l < 4; l++) begin
      payload[l] = ch[l][15:0] ^ scrambler[l];
      scrambler[l] = scrambler_next(scrambler[l]);
    end

    if (position <= 250) begin
      for (int l = 0; l < 4; l++) begin
        remainder_a[l] = rs_update(remainder_a[l], payload[l][7:0]);
        remainder_b[l] = rs_update(remainder_b[l], payload[l][15:8]);
      end
      if (kind != 2'b01 && group_index != 0)
        fail($sformatf("group split at block position %0d", position));
      case (kind)
        2'b01: begin
          if (group_index == 0 && position > 247)
            fail($sformatf("group starts at block position %0d", position));
          quad = {payload[3], payload[2], payload[1], payload[0]};
          on_video(quad);
          group_index = (group_index + 1) % 4;
        end
        2'b10: on_packet(payload);
        2'b11: begin
          for (int l = 1; l < 4; l++)
            if (payload[l] != payload[0])
              fail($sformatf("control payloads differ between lanes: %h %h", payload[0], payload[l]));
          case (payload[0][15:12])
            4'h0: if (payload[0] != 16'h0) fail($sformatf("bad gap payload %h", payload[0]));
            4'h1: on_marker(1'b0, payload[0][11:0]);
            4'h2: on_marker(1'b1, payload[0][11:0]);
            default: fail($sformatf("unknown control payload %h", payload[0]));
          endcase
        end
        default: ;
      endcase
    end else begin
      if (group_index != 0) fail($sformatf("group split by parity at position %0d", position));
      if (kind != 2'b01) fail($sformatf("type %b at parity position %0d", kind, position));
      for (int l = 0; l < 4; l++) begin
        if (payload[l] != {remainder_b[l][31:24], remainder_a[l][31:24]})
          fail($sformatf("lane %0d parity %0d: got %h expected %h", l, position - 251, payload[l],
                         {remainder_b[l][31:24], remainder_a[l][31:24]}));
        remainder_a[l] = {remainder_a[l][23:0], 8'h00};
        remainder_b[l] = {remainder_b[l][23:0], 8'h00};
      end
    end

    position++;
    if (position == 255) begin
      position = 0;
      for (int l = 0; l < 4; l++) begin
        scrambler[l] = scrambler_seed(l);
        remainder_a[l] = 32'h0;
        remainder_b[l] = 32'h0;
      end
    end
  endfunction

  function automatic void sink_cycle();
    int idle_lanes;
    logic [17:0] ch [4];
    idle_lanes = 0;
    for (int l = 0; l < 4; l++) if (frl_data[l] == 36'h0) idle_lanes++;
    if (idle_lanes == 4) begin
      if (sink_streaming) begin
        if (flush_pending) begin
          sink_streaming = 1'b0;
          flush_pending = 1'b0;
          current_active = 1'b0;
          progress("sink: stream ended by flush");
        end else if (!underflow_allowed) begin
          fail($sformatf("idle word inside the stream at block position %0d", position));
        end else begin
          idle_words++;
        end
      end
      return;
    end
    if (idle_lanes != 0) fail("idle and busy lanes in one cycle");
    if (!sink_streaming) start_stream();
    if (flush_pending && $realtime - flush_time > 5000.0) begin
      fail("stream not restarted within 5 us of a flush");
      flush_pending = 1'b0;
    end
    stream_words++;
    for (int c = 0; c < 2; c++) begin
      for (int l = 0; l < 4; l++) ch[l] = frl_data[l][18 * c +: 18];
      on_character(ch);
    end
  endfunction

  always @(negedge frl_clk) begin
    if (sink_on) sink_cycle();
    -> sink_stepped;
  end

  // Ring driver and node model

  localparam int HISTORY = 64;
  bit drive_valid [$];
  logic [7:0] drive_data [$];
  int drive_id [$];
  bit drive_last [$];
  bit sent_valid [HISTORY];
  logic [7:0] sent_data [HISTORY];
  int sent_kind [HISTORY];
  int sent_id [HISTORY];
  bit sent_last [HISTORY];
  int ring_t = 0;
  int ring_done_id;
  int next_frame_id;
  bit frame_taken [256];
  int frame_judged [256];
  int last_frame_id;
  int command_done_t;
  logic [7:0] frame_read_data [256];
  bit frame_captured [256];
  int bytes_checked;
  logic ring_sync1;
  logic ring_sync2;
  bit ring_reset_edge = 1'b0;
  bit node_listening;
  int frame_len;
  logic [7:0] frame_bytes [8];
  int frame_slots [8];

  function automatic void check_ring_output(int t);
    int m;
    m = t % HISTORY;

    // Between the reset assertion and the next ring_clk edge the output may still hold its old byte
    if (!ring_rst_n && !ring_reset_edge) begin
      bytes_checked++;
      if (sent_last[m]) ring_done_id = sent_id[m];
      return;
    end
    case (sent_kind[m])
      BYTE_PASS: begin
        if (ring_tx_valid !== sent_valid[m])
          fail($sformatf("ring byte %0d: tx valid %b, expected %b", t, ring_tx_valid, sent_valid[m]));
        else if (sent_valid[m] && ring_tx_data !== sent_data[m])
          fail($sformatf("ring byte %0d: tx %h, expected %h passed through", t, ring_tx_data, sent_data[m]));
      end
      BYTE_ACK: begin
        if (ring_tx_valid !== 1'b1 || ring_tx_data !== (sent_data[m] | 8'h80))
          fail($sformatf("ring byte %0d: tx %b/%h, expected command %h with acknowledge", t,
                         ring_tx_valid, ring_tx_data, sent_data[m] | 8'h80));
      end
      BYTE_CAPTURE: begin
        if (ring_tx_valid !== 1'b1) fail($sformatf("ring byte %0d: read data without valid", t));
        frame_read_data[sent_id[m] % 256] = ring_tx_data;
        frame_captured[sent_id[m] % 256] = 1'b1;
      end
      default: begin
        if (ring_tx_valid !== 1'b0)
          fail($sformatf("ring byte %0d: tx valid while the node should ignore its input", t));
      end
    endcase
    bytes_checked++;
    if (sent_last[m]) ring_done_id = sent_id[m];
  endfunction

  always @(negedge ring_clk) begin
    int m;
    // A byte sampled at one edge changes ring_tx at the fifth edge after it, so check it at the sixth
    if (ring_t >= 6) check_ring_output(ring_t - 6);
    if (ring_t >= 2 && ring_reset_edge && ring_tx_valid !== 1'b0) fail("ring tx valid during ring reset");
    m = ring_t % HISTORY;
    if (drive_valid.size() > 0) begin
      sent_valid[m] = drive_valid.pop_front();
      sent_data[m] = drive_data.pop_front();
      sent_id[m] = drive_id.pop_front();
      sent_last[m] = drive_last.pop_front();
    end else begin
      sent_valid[m] = 1'b0;
      sent_data[m] = random_word();
      sent_id[m] = -1;
      sent_last[m] = 1'b0;
    end
    sent_kind[m] = BYTE_PASS;
    ring_rx_valid <= sent_valid[m];
    ring_rx_data <= sent_data[m];
    ring_t++;
    -> ring_stepped;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_sync1 <= 1'b0;
      ring_sync2 <= 1'b0;
    end else begin
      ring_sync1 <= 1'b1;
      ring_sync2 <= ring_sync1;
    end
  end

  // Apply a frame that ended while the node listened
  function automatic void frame_end();
    logic [7:0] command;
    bit taken;
    int id;
    command = (frame_len >= 2) ? frame_bytes[1] : 8'h00;
    taken = (frame_len == 4) && (frame_bytes[0] == NODE_ID) && !command[7] &&
            (command[1:0] == 2'b01 || command[1:0] == 2'b10);
    id = sent_id[frame_slots[0]];
    if (id >= 0) begin
      frame_taken[id % 256] = taken;
      frame_judged[id % 256] = ring_t;
    end
    if (taken) begin
      sent_kind[frame_slots[1]] = BYTE_ACK;
      if (command[1:0] == 2'b10) sent_kind[frame_slots[3]] = BYTE_CAPTURE;
      else register_write(frame_bytes[2], frame_bytes[3]);
    end else if (frame_bytes[0] == NODE_ID) begin
      malformed_state = 1;
    end
  endfunction

  always @(posedge ring_clk) begin
    int m;
    m = (ring_t + HISTORY - 1) % HISTORY;
    ring_reset_edge = !ring_rst_n;
    if (!(ring_rst_n && ring_sync2)) begin
      if (registers[REG_CTRL][0]) sink_flush(1'b1, 1'b1);
      reset_register_model();
      node_listening = 1'b0;
      frame_len = 0;
      for (int j = 0; j < 6; j++) sent_kind[(ring_t + HISTORY - 1 - j) % HISTORY] = BYTE_SILENT;
    end else if (!node_listening) begin
      sent_kind[m] = BYTE_SILENT;
      if (!sent_valid[m]) node_listening = 1'b1;
    end else if (sent_valid[m]) begin
      if (frame_len < 8) begin
        frame_bytes[frame_len] = sent_data[m];
        frame_slots[frame_len] = m;
      end
      frame_len++;
    end else if (frame_len > 0) begin
      frame_end();
      frame_len = 0;
    end
  end

  // Register file semantics of a taken write
  function automatic void register_write(logic [7:0] address, logic [7:0] data);
    bit close_command;
    close_command = (ring_t - last_command_t) < 12;
    if (close_command && (address == REG_CMD || address == REG_STATUS || address == REG_SLOT_INDEX ||
                          (address >= REG_SLOT_DATA && address < REG_SLOT_DATA + 32))) begin
      dropped_state = 2;
    end
    case (address)
      REG_CTRL: begin
        if (registers[REG_CTRL][0] && !data[0]) sink_flush(1'b1, 1'b1);
        if (!registers[REG_CTRL][0] && data[0]) begin
          restart_fs = 1'b1;
          flush_grace_until = 0.0;
        end
        registers[REG_CTRL] = {7'b0, data[0]};
      end
      REG_THRESHOLD: registers[REG_THRESHOLD] = data & 8'h1f;
      REG_PKT_COUNT: registers[REG_PKT_COUNT] = data & 8'h7f;
      REG_LINE_WORDS_LO: registers[REG_LINE_WORDS_LO] = data;
      REG_LINE_WORDS_HI: registers[REG_LINE_WORDS_HI] = data & 8'h03;
      REG_SLOT_INDEX: registers[REG_SLOT_INDEX] = data & 8'h3f;
      REG_CMD: begin
        last_command_t = ring_t;
        if (data == 8'h01) model_slot_write();
        if (data == 8'h02) model_commit();
      end
      REG_STATUS: if (data != 8'h00) last_command_t = ring_t;
      REG_RING_STATUS: begin
        if (data[0]) malformed_state = 0;
        if (data[1]) dropped_state = 0;
      end
      default: begin
        if (address >= REG_SLOT_DATA && address < REG_SLOT_DATA + 32) registers[address] = data;
      end
    endcase
  endfunction

  // Expected read value of a register with a static value
  function automatic logic [7:0] expected_register(logic [7:0] address);
    if (address == REG_CMD) return 8'h00;
    if (address <= REG_SLOT_INDEX) return registers[address];
    if (address >= REG_SLOT_DATA && address < REG_SLOT_DATA + 32) return registers[address];
    return 8'h00;
  endfunction

  // Ring master

  task automatic ring_push(input logic [7:0] frame [$], input int gap, output int id);
    while (drive_valid.size() > 0) @(posedge ring_clk);
    id = next_frame_id;
    next_frame_id++;
    frame_taken[id % 256] = 1'b0;
    frame_captured[id % 256] = 1'b0;
    foreach (frame[i]) begin
      drive_valid.push_back(1'b1);
      drive_data.push_back(frame[i]);
      drive_id.push_back(id);
      drive_last.push_back(1'b0);
    end
    for (int g = 0; g < gap; g++) begin
      drive_valid.push_back(1'b0);
      drive_data.push_back(8'h00);
      drive_id.push_back(id);
      drive_last.push_back(g == gap - 1);
    end
  endtask

  task automatic ring_wait(input int id);
    while (ring_done_id < id) @(ring_stepped);
  endtask

  task automatic ring_frame(input logic [7:0] frame [$], output bit taken, output logic [7:0] read_data);
    int id;
    ring_push(frame, 1, id);
    ring_wait(id);
    last_frame_id = id;
    taken = frame_taken[id % 256];
    read_data = frame_read_data[id % 256];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    bit taken;
    logic [7:0] read_data;
    ring_frame('{NODE_ID, 8'h01, address, data}, taken, read_data);
    if (!taken) fail($sformatf("write of %h to register %h not taken", data, address));
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
    bit taken;
    ring_frame('{NODE_ID, 8'h02, address, 8'(random_word())}, taken, data);
    if (!taken) fail($sformatf("read of register %h not taken", address));
  endtask

  task automatic check_register(input logic [7:0] address);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected_register(address))
      fail($sformatf("register %h reads %h, expected %h", address, value, expected_register(address)));
  endtask

  // Wait until the core has taken the last command
  task automatic wait_command_taken();
    logic [7:0] state;
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_STATE, state);
      if (!state[4]) begin
        last_command_t = -100;
        command_done_t = frame_judged[last_frame_id % 256];
        return;
      end
    end
    fail("CMD_BUSY stays set after a command");
  endtask

  task automatic command(input logic [7:0] value);
    ring_write(REG_CMD, value);
    wait_command_taken();
  endtask

  task automatic clear_status(input logic [7:0] bits);
    ring_write(REG_STATUS, bits);
    wait_command_taken();
    repeat (16) @(posedge ring_clk);
  endtask

  // Read STATUS after the core copy has settled
  task automatic read_status(output logic [7:0] value);
    repeat (20) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
  endtask

  task automatic expect_status(input logic [7:0] set_bits, input logic [7:0] clear_bits, input string where);
    logic [7:0] value;
    read_status(value);
    progress($sformatf("STATUS %h %s", value, where));
    if ((value & set_bits) != set_bits)
      fail($sformatf("STATUS %h %s: bits %h should be set", value, where, set_bits));
    if ((value & clear_bits) != 8'h00)
      fail($sformatf("STATUS %h %s: bits %h should be clear", value, where, value & clear_bits));
  endtask

  // Compare RING_STATUS with what the frames so far imply
  task automatic check_ring_status();
    logic [7:0] value;
    ring_read(REG_RING_STATUS, value);
    if (value[0] != malformed_state[0])
      fail($sformatf("MALFORMED reads %b, expected %0d", value[0], malformed_state));
    if (dropped_state == 0 && value[1]) fail("CMD_DROPPED set although no command met a busy channel");
  endtask

  task automatic read_state(output logic [7:0] value);
    ring_read(REG_STATE, value);
  endtask

  // Load one slot through SLOT_DATA, writing only the bytes that change
  task automatic write_slot(input int slot, input logic [255:0] data);
    ring_write(REG_SLOT_INDEX, 8'(slot));
    for (int i = 0; i < 32; i++)
      if (registers[REG_SLOT_DATA + i] != data[8 * i +: 8]) ring_write(8'(REG_SLOT_DATA + i), data[8 * i +: 8]);
    command(8'h01);
  endtask

  // Set SLOT_INDEX and SLOT_DATA without a command
  task automatic stage_slot(input int slot, input logic [255:0] data);
    ring_write(REG_SLOT_INDEX, 8'(slot));
    for (int i = 0; i < 32; i++)
      if (registers[REG_SLOT_DATA + i] != data[8 * i +: 8]) ring_write(8'(REG_SLOT_DATA + i), data[8 * i +: 8]);
  endtask

  function automatic logic [255:0] random_slot();
    logic [255:0] data;
    for (int i = 0; i < 8; i++) data[32 * i +: 32] = random_word();
    return data;
  endfunction

  // Change a few bytes of the current slot data
  function automatic logic [255:0] varied_slot(int slot);
    logic [255:0] data;
    for (int i = 0; i < 32; i++) data[8 * i +: 8] = registers[REG_SLOT_DATA + i];
    data[7:0] = 8'(slot);
    data[63:56] = 8'(random_word());
    data[151:144] = 8'(random_word());
    data[255:248] = 8'(random_word());
    return data;
  endfunction

  task automatic commit_and_wait();
    logic [7:0] state;
    command(8'h02);
    for (int i = 0; i < 200; i++) begin
      read_state(state);
      if (!state[0]) break;
    end
  endtask

  // Resets

  task automatic reset_pulse(input bit do_sdi, input bit do_core, input bit do_frl, input bit do_ring,
                             input real sdi_ns, input real core_ns, input real frl_ns, input real ring_ns);
    real longest;
    real recovery;

    // Keep the assertion off the clock edges to avoid a race in simulation
    #0.013;
    tolerate_pending();
    if (do_core) begin
      pkt_valid = 1'b0;
      active_bank = 0;
      commit_pending = 1'b0;
      sink_flush(1'b1, 1'b0);
    end
    if (do_frl) begin
      sink_flush(1'b0, 1'b0);
      packets_loose = 1'b1;
    end
    longest = 0.0;
    if (do_sdi && sdi_ns > longest) longest = sdi_ns;
    if (do_core && core_ns > longest) longest = core_ns;
    if (do_frl && frl_ns > longest) longest = frl_ns;
    if (do_ring && ring_ns > longest) longest = ring_ns;
    recovery = longest + 24.0 * ring_period + (source_line_total + source_delay_max + 4) * sdi_period;
    if ($realtime + recovery > may_until) may_until = $realtime + recovery;
    if (may_until > kind_loose_until) kind_loose_until = may_until;
    fork
      if (do_sdi) begin
        sdi_rst_n = 1'b0;
        #(sdi_ns) sdi_rst_n = 1'b1;
      end
      if (do_core) begin
        core_rst_n = 1'b0;
        #(core_ns) core_rst_n = 1'b1;
        video_reset_time = $realtime;
      end
      if (do_frl) begin
        frl_rst_n = 1'b0;
        #(frl_ns) frl_rst_n = 1'b1;
      end
      if (do_ring) begin
        ring_rst_n = 1'b0;
        #(ring_ns) ring_rst_n = 1'b1;
      end
    join
  endtask

  // Mark line pairs that start before a time as optional
  task automatic allow_losses_until(input real t);
    if (t > may_until) may_until = t;
    if (t > kind_loose_until) kind_loose_until = t;
  endtask

  // Line pairs are optional from the start of a link outage until one line after the link returns
  task automatic outage_begin();
    tolerate_pending();
    may_until = 1.0e12;
    kind_loose_until = 1.0e12;
  endtask

  task automatic outage_end();
    may_until = $realtime + (2 * source_line_total + source_delay_max + 8) * sdi_period;
    kind_loose_until = may_until;
  endtask

  // Common run steps

  task automatic wait_ring_cycles(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic wait_lines(input int count);
    int target;
    target = lines_done + count;
    while (lines_done < target) @(sink_stepped);
  endtask

  task automatic wait_must(input int count);
    int target;
    target = must_done + count;
    while (must_done < target) @(sink_stepped);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames_seen + count;
    while (frames_seen < target) @(sink_stepped);
  endtask

  task automatic wait_source_line(input int seq);
    while (source_pushed < seq) @(source_stepped);
  endtask

  task automatic configure(input int line_words, input int threshold, input int pkt_count);
    if (line_words != config_line_words()) begin
      ring_write(REG_LINE_WORDS_LO, 8'(line_words));
      ring_write(REG_LINE_WORDS_HI, 8'(line_words >> 8));
    end
    if (threshold != registers[REG_THRESHOLD]) ring_write(REG_THRESHOLD, 8'(threshold));
    if (pkt_count != registers[REG_PKT_COUNT]) ring_write(REG_PKT_COUNT, 8'(pkt_count));
  endtask

  task automatic enable_link();
    ring_write(REG_CTRL, 8'h01);
    wait_ring_cycles(20);
  endtask

  // Change LINE_WORDS with the link disabled around the two byte writes
  task automatic change_line_words(input int line_words);
    outage_begin();
    ring_write(REG_CTRL, 8'h00);
    ring_write(REG_LINE_WORDS_LO, 8'(line_words));
    ring_write(REG_LINE_WORDS_HI, 8'(line_words >> 8));
    enable_link();
    outage_end();
    progress($sformatf("LINE_WORDS %0d", line_words));
  endtask

  // Start the source at line seq 0, which only sets the line reference
  task automatic start_source(input int line_words, input int line_total, input int first_line,
                              input int frame_lines, input int num_lines, input int delay [4]);
    source_line_words = line_words;
    source_line_total = line_total;
    source_first_line = first_line;
    source_frame_lines = frame_lines;
    source_num_lines = num_lines;
    source_delay_max = 0;
    for (int l = 0; l < 4; l++) begin
      source_pos[l] = -delay[l];
      source_stall[l] = 0;
      if (delay[l] > source_delay_max) source_delay_max = delay[l];
    end
    source_done = 1'b0;
    source_pushed = -1;
    if (!seq_class.exists(0)) seq_class[0] = MUST_NOT;
    progress($sformatf("source: %0d lines of %0d words (%0d active), skew %0d %0d %0d %0d",
                       num_lines, line_total, line_words, delay[0], delay[1], delay[2], delay[3]));
    @(negedge sdi_clk);
    source_running = 1'b1;
  endtask

  function automatic bit must_pending();
    foreach (expected_lines[i]) if (expected_lines[i].kind == MUST) return 1'b1;
    return current_active && !current_done && !current_unknown && current.kind == MUST;
  endfunction

  // Drain the last line pairs and check that every required one arrived
  task automatic finish_traffic();
    real deadline;
    wait (source_done);
    deadline = $realtime + 4.0 * source_line_total * sdi_period + 3000.0;
    while ($realtime < deadline && must_pending()) #100;
    foreach (expected_lines[i])
      if (expected_lines[i].kind == MUST)
        fail($sformatf("line pair seq %0d (line %0d) was not delivered", expected_lines[i].seq, expected_lines[i].line));
    if (current_active && !current_done && !current_unknown && current.kind == MUST)
      fail($sformatf("line pair seq %0d stopped after %0d of %0d groups", current.seq, current_quads / 4, current_words));
    progress($sformatf("traffic done: %0d line pairs, %0d frames, %0d packets (%0d compared)",
                       lines_done, frames_seen, packets_seen, packets_checked));
  endtask

  // SDI-to-FRL delay over every five consecutive line pairs
  task automatic check_delay(input int first_seq, input int last_seq);
    real delay [$];
    real low;
    real high;
    real worst;
    worst = 0.0;
    for (int s = first_seq; s <= last_seq; s++) begin
      if (!input_time.exists(s) || !output_time.exists(s)) begin
        fail($sformatf("no delay for line pair seq %0d", s));
        return;
      end
      delay.push_back(output_time[s] - input_time[s]);
      progress($sformatf("delay seq %0d: %0.1f ns (%0.2f frl_clk cycles)", s, output_time[s] - input_time[s],
                         (output_time[s] - input_time[s]) / frl_period));
    end
    for (int i = 0; i + 5 <= delay.size(); i++) begin
      low = delay[i];
      high = delay[i];
      for (int j = i; j < i + 5; j++) begin
        if (delay[j] < low) low = delay[j];
        if (delay[j] > high) high = delay[j];
      end
      if (high - low > worst) worst = high - low;
    end
    progress($sformatf("delay spread over five lines: %0.2f frl_clk cycles (limit 8, +-4)", worst / frl_period));
    if (worst > 8.0 * frl_period + 0.001) fail("SDI-to-FRL delay varies by more than +-4 frl_clk cycles");
  endtask

  task automatic load_slots(input int count);
    for (int s = 0; s < count; s++) write_slot(s, (s == 0) ? random_slot() : varied_slot(s));
  endtask

  // Runs

  task automatic run_workload();
    int delay [4];
    int lines;
    real first;
    real last;
    real rate;
    sdi_period = 6.700;
    watchdog_ns = 400000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 24);
    lines = 13;
    load_slots(4);
    commit_and_wait();
    configure(960, 20, 4);
    strict_packets = 1'b1;
    enable_link();
    start_source(960, 1100, 2154, 2160, lines, delay);
    finish_traffic();
    check_delay(2, lines - 1);
    expect_status(8'h00, 8'hff, "after the workload");
    first = first_input_time[1];
    last = input_time[lines - 1] + 1100.0 * sdi_period;
    rate = 16.0 * (lines - 1) * 1100.0 / (last - first) * 1000.0;
    progress($sformatf("raster: %0d line pairs of 1100 word times, %0.1f to %0.1f ns", lines - 1, first, last));
    if (errors == 0) $display("FIGURE raster_mpix_s %0.1f", rate);
    else $display("FIGURE raster_mpix_s 0");
  endtask

  task automatic run_sdi_slow();
    int delay [4];
    sdi_period = 1000.0 / 148.35;
    watchdog_ns = 300000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 40);
    configure(960, 20, 0);
    enable_link();
    start_source(960, 1100, 100, 2160, 7, delay);
    finish_traffic();
    check_delay(2, 6);
    expect_status(8'h00, 8'hff, "at 148.35 MHz");
  endtask

  task automatic run_skew(input int delay [4]);
    watchdog_ns = 300000.0;
    configure(960, 20, 0);
    enable_link();
    start_source(960, 1100, 0, 2160, 6, delay);
    finish_traffic();
    expect_status(8'h00, 8'hff, "at the maximum skew");
  endtask

  task automatic run_skew_overflow();
    int delay [4];
    int stall_seq;
    logic [7:0] status;
    watchdog_ns = 300000.0;
    delay = '{0, 200, 200, 200};
    configure(960, 20, 0);
    enable_link();
    for (int s = 1; s <= 7; s++) seq_class[s] = MAY;
    start_source(960, 1100, 0, 2160, 12, delay);

    // Check the flag of the leading link at 200 words
    wait_source_line(3);
    read_status(status);
    progress($sformatf("STATUS %h with link 0 leading by 200 words", status));
    if (!status[0]) fail("OVERFLOW[0] not set with link 0 leading by 200 words");
    if (status[3:1] != 3'b000) fail($sformatf("OVERFLOW %b set on a lagging link", status[3:0]));

    // Check that it overflows again in a later line
    clear_status(8'hff);
    wait_source_line(5);
    read_status(status);
    progress($sformatf("STATUS %h two lines later", status));
    if (!status[0]) fail("OVERFLOW[0] not set again with link 0 leading by 200 words");
    if (status[3:1] != 3'b000) fail($sformatf("OVERFLOW %b set on a lagging link", status[3:0]));

    // Bring link 0 back to a 20-word lead in its next blanking
    source_stall[0] = 180;
    stall_seq = source_pushed;
    progress($sformatf("source: link 0 held for 180 words after line seq %0d", stall_seq));
    wait_source_line(stall_seq + 2);
    wait_ring_cycles(100);
    clear_status(8'hff);
    expect_status(8'h00, 8'h0f, "after the skew returned to 20 words");
    finish_traffic();
    if (must_done < 3) fail("fewer than three line pairs delivered after the recovery");
    expect_status(8'h00, 8'h0f, "at the end");
  endtask

  task automatic run_line_errors();
    int delay [4];
    int markers;
    watchdog_ns = 300000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 6);
    configure(48, 20, 0);
    enable_link();

    // Wrong number on link 2, missing line start on link 1, lost line on link 3
    line_override[5 * 4 + 2] = 12'h800 + 5;
    line_override[10 * 4 + 1] = (3 + 9) % 8;
    line_lost[15 * 4 + 3] = 1'b1;
    line_short[19 * 4 + 0] = 40;
    short_groups[19] = 40;
    seq_class[19] = MAY;
    seq_class[5] = MAY;
    seq_class[6] = MAY;
    seq_class[10] = MAY;
    seq_class[11] = MAY;
    seq_class[15] = MAY;
    seq_class[16] = MAY;
    start_source(48, 80, 3, 8, 46, delay);

    wait_source_line(4);
    expect_status(8'h00, 8'hff, "before the first line error");
    wait_source_line(8);
    expect_status(LINE_ERROR, 8'h0f, "after a wrong line number on link 2");
    clear_status(LINE_ERROR);
    wait_source_line(13);
    expect_status(LINE_ERROR, 8'h0f, "after a missing line start on link 1");
    clear_status(LINE_ERROR);
    wait_source_line(18);
    expect_status(LINE_ERROR, 8'h0f, "after a lost line on link 3");
    clear_status(LINE_ERROR);
    wait_source_line(22);
    expect_status(LINE_ERROR, 8'h0f, "after a short line on link 0");
    clear_status(LINE_ERROR);

    // LINE_WORDS 0 sends each line pair as its marker alone, without LINE_ERROR
    wait_source_line(24);
    change_line_words(0);
    clear_status(8'hff);
    markers = lines_done;
    wait_must(3);
    progress($sformatf("%0d line pairs sent as markers alone", lines_done - markers));
    expect_status(8'h00, 8'hff, "at LINE_WORDS 0");

    // Change from 0 to 40 and check the length of every line pair after it
    change_line_words(40);
    wait_must(3);
    expect_status(8'h00, 8'hff, "at LINE_WORDS 40");
    finish_traffic();
    expect_status(8'h00, 8'hff, "at the end");
    if (frames_seen < 3) fail($sformatf("only %0d frame starts across two frame wraps", frames_seen));
  endtask

  task automatic run_thresholds();
    int delay [4];
    int words;
    int idle;
    watchdog_ns = 200000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 20);
    configure(240, 18, 0);
    enable_link();
    start_source(240, 275, 0, 2160, 32, delay);
    wait_source_line(6);
    expect_status(8'h00, 8'hff, "at THRESHOLD 18");
    ring_write(REG_THRESHOLD, 8'd31);
    progress("THRESHOLD 31");
    wait_source_line(12);
    expect_status(8'h00, 8'hff, "at THRESHOLD 31");

    // THRESHOLD 0 stops every character, so the egress must starve and flag it
    wait_lines(1);
    tolerate_pending();
    allow_losses_until($realtime + 3.0 * source_line_total * sdi_period);
    underflow_allowed = 1'b1;
    ring_write(REG_THRESHOLD, 8'd0);
    wait_ring_cycles(40);
    expect_status(UNDERFLOW, LANE_OVERFLOW, "at THRESHOLD 0");
    ring_write(REG_THRESHOLD, 8'd24);
    wait_ring_cycles(40);
    underflow_allowed = 1'b0;
    progress($sformatf("%0d idle words while THRESHOLD was 0", idle_words));
    if (idle_words == 0) fail("no idle words while THRESHOLD was 0");
    clear_status(UNDERFLOW);

    // THRESHOLD 1 stops the stream at the first single character, which the egress cannot pair
    // Groups still start at a level of 0, so the stream can go on for up to one block of 62 groups.
    wait_lines(1);
    tolerate_pending();
    allow_losses_until($realtime + 5.0 * source_line_total * sdi_period);
    underflow_allowed = 1'b1;
    ring_write(REG_THRESHOLD, 8'd1);
    wait_ring_cycles(150);
    words = stream_words;
    idle = idle_words;
    expect_status(UNDERFLOW, LANE_OVERFLOW, "at THRESHOLD 1");
    progress($sformatf("%0d stream words and %0d idle words in 0.5 us at THRESHOLD 1", stream_words - words,
                       idle_words - idle));
    if (stream_words != words) fail("the stream went on at THRESHOLD 1");
    if (idle_words == idle) fail("no idle words at THRESHOLD 1");
    ring_write(REG_THRESHOLD, 8'd24);
    wait_ring_cycles(40);
    underflow_allowed = 1'b0;
    if (stream_words == words) fail("the stream did not resume after THRESHOLD 1");
    wait_must(2);
    clear_status(8'hff);

    // THRESHOLD 2 keeps the stream going with idle words inside it
    wait_lines(1);
    tolerate_pending();
    allow_losses_until($realtime + 4.0 * source_line_total * sdi_period);
    underflow_allowed = 1'b1;
    ring_write(REG_THRESHOLD, 8'd2);
    wait_ring_cycles(40);
    words = stream_words;
    idle = idle_words;
    expect_status(UNDERFLOW, LANE_OVERFLOW, "at THRESHOLD 2");
    progress($sformatf("%0d stream words and %0d idle words in 0.5 us at THRESHOLD 2", stream_words - words,
                       idle_words - idle));
    if (stream_words == words) fail("the stream stopped at THRESHOLD 2");
    if (idle_words == idle) fail("no idle words at THRESHOLD 2");
    ring_write(REG_THRESHOLD, 8'd24);
    wait_ring_cycles(40);
    underflow_allowed = 1'b0;
    wait_must(2);
    clear_status(8'hff);
    finish_traffic();
    expect_status(8'h00, 8'hff, "after THRESHOLD 0, 1, 2 and 24");
  endtask

  task automatic run_registers();
    logic [7:0] value;
    logic [7:0] state;
    logic [7:0] status;
    logic [7:0] copy;
    logic [7:0] listed [$];
    logic [7:0] unlisted [$];
    logic [7:0] node_ids [$];
    bit taken;
    int id;
    int delay [4];
    watchdog_ns = 300000.0;

    // Reset values
    listed = '{REG_ID, REG_CTRL, REG_THRESHOLD, REG_PKT_COUNT, REG_LINE_WORDS_LO, REG_LINE_WORDS_HI,
               REG_SLOT_INDEX, REG_CMD};
    foreach (listed[i]) check_register(listed[i]);
    for (int i = 0; i < 32; i++) check_register(8'(REG_SLOT_DATA + i));
    ring_read(REG_STATUS, value);
    if (value != 8'h00) fail($sformatf("STATUS reset value %h", value));
    ring_read(REG_STATE, value);
    if (value != 8'h00) fail($sformatf("STATE reset value %h", value));
    ring_read(REG_RING_STATUS, value);
    if (value != 8'h00) fail($sformatf("RING_STATUS reset value %h", value));
    progress("reset values checked");

    // Read and write with masks
    listed = '{REG_CTRL, REG_THRESHOLD, REG_PKT_COUNT, REG_LINE_WORDS_LO, REG_LINE_WORDS_HI, REG_SLOT_INDEX,
               8'h20, 8'h27, 8'h31, 8'h3f};
    foreach (listed[i]) begin
      ring_write(listed[i], 8'hff);
      check_register(listed[i]);
      ring_write(listed[i], 8'h00);
      check_register(listed[i]);

      // Leave the link disabled, THRESHOLD 0 with video would stop every character
      ring_write(listed[i], 8'(random_word()) & ((listed[i] == REG_CTRL) ? 8'hfe : 8'hff));
      check_register(listed[i]);
    end
    ring_write(REG_ID, 8'h00);
    check_register(REG_ID);
    ring_write(REG_STATE, 8'hff);
    ring_read(REG_STATE, value);
    if (value != 8'h00) fail($sformatf("STATE reads %h after a write", value));
    progress("read and write checked");

    // Unlisted addresses
    unlisted = '{8'h0b, 8'h0c, 8'h10, 8'h1f, 8'h40, 8'h41, 8'h7f, 8'h80, 8'hc3, 8'hff};
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 8'hff);
      check_register(unlisted[i]);
    end
    for (int a = 0; a <= REG_SLOT_INDEX; a++) check_register(8'(a));
    for (int i = 0; i < 32; i++) check_register(8'(REG_SLOT_DATA + i));
    progress("unlisted addresses checked");

    // Frames for other nodes and frames already acknowledged
    node_ids = '{8'h00, 8'h04, 8'h06, 8'h85, 8'hff};
    foreach (node_ids[i]) begin
      ring_frame('{node_ids[i], 8'h01, REG_THRESHOLD, 8'h1e}, taken, value);
      ring_frame('{node_ids[i], 8'h02, REG_ID, 8'h5a}, taken, value);
    end
    check_register(REG_THRESHOLD);
    ring_read(REG_RING_STATUS, value);
    if (value[0]) fail("MALFORMED set by frames for other nodes");

    // This node's frames with the acknowledge bit set pass unchanged and set MALFORMED
    ring_frame('{NODE_ID, 8'h81, REG_THRESHOLD, 8'h1e}, taken, value);
    check_register(REG_THRESHOLD);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by an acknowledged write frame for this node");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_frame('{NODE_ID, 8'h82, REG_ID, 8'h5a}, taken, value);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by an acknowledged read frame for this node");
    progress("acknowledged frames for this node passed unchanged and set MALFORMED");
    ring_write(REG_RING_STATUS, 8'h03);

    // Malformed frames for this node
    ring_frame('{NODE_ID, 8'h01, REG_THRESHOLD}, taken, value);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by a 3-byte frame");
    ring_write(REG_RING_STATUS, 8'h00);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED cleared by writing 0");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_read(REG_RING_STATUS, value);
    if (value[0]) fail("MALFORMED not cleared by writing 1");
    ring_frame('{NODE_ID, 8'h01, REG_THRESHOLD, 8'h1d, 8'h1d}, taken, value);
    check_register(REG_THRESHOLD);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by a 5-byte frame");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_frame('{NODE_ID, 8'h00, REG_THRESHOLD, 8'h1d}, taken, value);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by operation 00");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_frame('{NODE_ID, 8'h03, REG_THRESHOLD, 8'h1d}, taken, value);
    check_register(REG_THRESHOLD);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by operation 11");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_frame('{NODE_ID}, taken, value);
    ring_frame('{NODE_ID, 8'h02}, taken, value);
    ring_read(REG_RING_STATUS, value);
    if (!value[0]) fail("MALFORMED not set by 1- and 2-byte frames");
    ring_write(REG_RING_STATUS, 8'h01);
    ring_frame('{8'h06, 8'h01, REG_THRESHOLD}, taken, value);
    ring_frame('{8'h04, 8'h01, REG_THRESHOLD, 8'h00, 8'h00}, taken, value);
    ring_read(REG_RING_STATUS, value);
    if (value[0]) fail("MALFORMED set by malformed frames for another node");
    progress("malformed frames checked");

    // Commands back to back: either both run, or the second is dropped and flagged
    ring_write(REG_SLOT_INDEX, 8'd3);
    ring_push('{NODE_ID, 8'h01, REG_CMD, 8'h01}, 1, id);
    ring_push('{NODE_ID, 8'h02, REG_STATE, 8'h00}, 1, id);
    ring_wait(id);
    state = frame_read_data[id % 256];
    progress($sformatf("STATE %h right after a command (CMD_BUSY %b)", state, state[4]));
    ring_push('{NODE_ID, 8'h01, REG_CMD, 8'h02}, 1, id);
    ring_push('{NODE_ID, 8'h01, REG_CMD, 8'h02}, 1, id);
    ring_wait(id);
    wait_ring_cycles(20);
    ring_read(REG_RING_STATUS, value);
    ring_read(REG_STATE, state);
    progress($sformatf("two commits back to back: CMD_DROPPED %b, STATE %h", value[1], state));
    if (state[4]) fail("CMD_BUSY still set 20 cycles after the last command");
    if (!state[2]) fail("PKT_VALID not set after a commit without video");
    if (value[1] && !state[1]) fail("ACTIVE_BANK 0 although the second commit was dropped");
    ring_write(REG_RING_STATUS, 8'h03);
    dropped_state = 0;
    last_command_t = -100;
    active_bank = state[1];
    pkt_valid = 1'b1;
    check_register(REG_CMD);

    // A configuration write while CMD_BUSY is taken and not flagged
    ring_push('{NODE_ID, 8'h01, REG_CMD, 8'h01}, 1, id);
    ring_push('{NODE_ID, 8'h01, REG_THRESHOLD, 8'h1c}, 1, id);
    ring_wait(id);
    wait_ring_cycles(20);
    check_register(REG_THRESHOLD);
    ring_read(REG_RING_STATUS, value);
    progress($sformatf("THRESHOLD written right after a command: CMD_DROPPED %b", value[1]));
    if (value[1]) fail("CMD_DROPPED set by a THRESHOLD write");
    last_command_t = -100;

    // Check that STATE shows a commit 16 ring_clk cycles after CMD_BUSY reads 0
    read_state(state);
    ring_write(REG_CMD, 8'h02);
    wait_command_taken();
    while (ring_t < command_done_t + 11) @(negedge ring_clk);
    ring_read(REG_STATE, value);
    progress($sformatf("STATE %h before a commit, %h %0d ring_clk cycles after CMD_BUSY read 0", state, value,
                       frame_judged[last_frame_id % 256] - command_done_t));
    if (frame_judged[last_frame_id % 256] - command_done_t != 16) fail("STATE was not read 16 cycles after CMD_BUSY");
    if (value !== (PKT_VALID | (state[1] ? 8'h00 : ACTIVE_BANK)))
      fail($sformatf("STATE %h 16 ring_clk cycles after a commit without video, expected %h", value,
                     PKT_VALID | (state[1] ? 8'h00 : ACTIVE_BANK)));

    // A command held by a core reset
    core_rst_n = 1'b0;
    video_reset_time = $realtime;
    pkt_valid = 1'b0;
    active_bank = 0;
    wait_ring_cycles(4);
    ring_write(REG_CMD, 8'h02);
    ring_read(REG_STATE, state);
    ring_write(REG_CMD, 8'h02);
    ring_read(REG_RING_STATUS, value);
    progress($sformatf("commands during a core reset: CMD_BUSY %b, CMD_DROPPED %b", state[4], value[1]));
    if (state[4] && !value[1]) fail("a command while CMD_BUSY did not set CMD_DROPPED");
    if (!state[4] && value[1]) fail("CMD_DROPPED set while CMD_BUSY read 0");
    core_rst_n = 1'b1;
    video_reset_time = $realtime;
    wait_ring_cycles(40);
    ring_read(REG_STATE, state);
    progress($sformatf("STATE %h after the core reset", state));
    if (state[4]) fail("CMD_BUSY stays set after the core reset ended");
    if (state[2]) progress("note: a command written during the core reset was carried out");
    ring_write(REG_RING_STATUS, 8'h03);
    ring_read(REG_RING_STATUS, value);
    if (value[1:0] != 2'b00) fail($sformatf("RING_STATUS %h after clearing", value));
    last_command_t = -100;
    dropped_state = 0;
    pkt_valid = state[2];
    active_bank = state[1];

    // STATUS bits and their clear, with video running
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 4);
    configure(32, 20, 0);
    enable_link();
    line_override[4 * 4 + 0] = 12'h900;
    seq_class[4] = MAY;
    seq_class[5] = MAY;
    start_source(32, 56, 0, 2160, 30, delay);
    wait_source_line(8);
    ring_read(REG_STATE, state);
    if (!state[3]) fail($sformatf("VIDEO_ACTIVE not set with video running (STATE %h)", state));
    command(8'h02);
    ring_read(REG_STATE, state);
    if (!state[0]) fail($sformatf("COMMIT_PENDING not set by a commit during video (STATE %h)", state));
    command(8'h01);
    expect_status(LINE_ERROR | WRITE_REFUSED, 8'h0f, "after a line error and a refused slot write");
    clear_status(WRITE_REFUSED);
    expect_status(LINE_ERROR, WRITE_REFUSED, "after clearing WRITE_REFUSED alone");
    ring_write(REG_STATUS, 8'h00);
    expect_status(LINE_ERROR, 8'h00, "after writing 0 to STATUS");
    clear_status(LINE_ERROR);
    expect_status(8'h00, 8'hff, "after clearing LINE_ERROR");
    finish_traffic();
    check_register(REG_CMD);

    // Starve the lanes without video to set UNDERFLOW
    underflow_allowed = 1'b1;
    ring_write(REG_THRESHOLD, 8'd0);
    expect_status(UNDERFLOW, 8'h00, "with THRESHOLD 0 and no video");
    ring_read(REG_STATUS, value);
    read_state(state);

    // Hold a core reset for 40 ring_clk cycles: the ring side keeps its last copies
    tolerate_pending();
    pkt_valid = 1'b0;
    active_bank = 0;
    commit_pending = 1'b0;
    sink_flush(1'b1, 1'b0);
    #0.013;
    core_rst_n = 1'b0;
    video_reset_time = $realtime;
    wait_ring_cycles(40);
    ring_read(REG_STATUS, status);
    ring_read(REG_STATE, copy);
    progress($sformatf("STATUS %h and STATE %h in a core reset, %h and %h before it", status, copy, value, state));
    if (status !== value) fail($sformatf("STATUS reads %h in a core reset, expected its last copy %h", status, value));
    if (copy[3:0] !== state[3:0])
      fail($sformatf("STATE reads %h in a core reset, expected its last copy %h", copy, state));

    // Check the reset values 16 ring_clk cycles after the release
    // A read frame takes its value five cycles after it is pushed.
    core_rst_n = 1'b1;
    video_reset_time = $realtime;
    wait_ring_cycles(11);
    ring_read(REG_STATUS, status);
    ring_read(REG_STATE, copy);
    progress($sformatf("STATUS %h and STATE %h after the core reset", status, copy));
    if (status !== 8'h00) fail($sformatf("STATUS reads %h after a core reset", status));
    if (copy !== 8'h00) fail($sformatf("STATE reads %h after a core reset", copy));
    ring_write(REG_THRESHOLD, 8'd20);
    wait_ring_cycles(40);
    underflow_allowed = 1'b0;
    progress($sformatf("ring bytes checked for the five-cycle pass-through: %0d", bytes_checked));
  endtask

  task automatic run_packets();
    int delay [4];
    int first;
    int checked;
    logic [7:0] state;
    logic [7:0] value;
    watchdog_ns = 500000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 8);
    strict_packets = 1'b1;

    // Load eight slots and commit before video
    load_slots(8);
    commit_and_wait();
    read_state(state);
    if (state[2:0] != 3'b110) fail($sformatf("STATE %h after the first commit, expected bank 1 and PKT_VALID", state));
    configure(64, 20, 5);
    enable_link();
    start_source(64, 100, 0, 4, 100000, delay);
    wait_frames(2);
    progress($sformatf("packets compared so far: %0d", packets_checked));

    // New contents for slots 0 to 4, committed in mid-frame
    for (int s = 0; s < 5; s++) write_slot(s, varied_slot(s));

    // Slot write and second commit while pending
    stage_slot(1, random_slot());
    wait_frames(1);
    wait_lines(1);
    command(8'h02);
    read_state(state);
    if (!state[0]) fail($sformatf("COMMIT_PENDING not set in mid-frame (STATE %h)", state));
    command(8'h01);
    command(8'h02);
    expect_status(WRITE_REFUSED, 8'h00, "after a slot write during a pending commit");
    wait_frames(1);
    wait_lines(1);
    read_state(state);
    if (state[1:0] != 2'b00) fail($sformatf("STATE %h after the swap, expected bank 0 and no commit pending", state));
    wait_frames(1);
    wait_lines(1);
    read_state(state);
    if (state[1]) fail("a second commit during a pending one swapped the banks again");
    clear_status(WRITE_REFUSED);

    // Update slot 2 alone, the others must survive the copy
    write_slot(2, random_slot());
    wait_frames(1);
    wait_lines(1);
    command(8'h02);
    wait_frames(2);
    read_state(state);
    if (state[1] != 1'b1) fail($sformatf("STATE %h after updating slot 2", state));

    // PKT_COUNT above 64 acts as 64
    ring_write(REG_PKT_COUNT, 8'd100);
    wait_frames(1);
    packets_checked = 0;
    packets_seen = 0;
    wait_frames(1);
    progress($sformatf("frame with PKT_COUNT 100 carried %0d packets", packets_seen));
    if (packets_seen < 60) fail("PKT_COUNT 100 did not send 64 packets");
    ring_write(REG_PKT_COUNT, 8'd5);

    // No packets after a core reset until the next commit
    wait_lines(1);
    reset_pulse(1'b0, 1'b1, 1'b0, 1'b0, 0.0, CORE_RESET_NS + 20.0, 0.0, 0.0);
    wait_ring_cycles(30);
    read_state(state);
    if (state[2]) fail($sformatf("PKT_VALID set after a core reset (STATE %h)", state));
    wait_frames(2);
    progress($sformatf("frames without packets after the core reset: 2, packets seen %0d", packets_seen));
    wait_frames(1);
    wait_lines(1);
    command(8'h02);
    wait_frames(2);
    read_state(state);
    if (!state[2]) fail($sformatf("PKT_VALID not set after the commit (STATE %h)", state));

    // Number twelve line pairs downward, so that each is a frame with 64 packets due and every frame
    // start meets packets in progress. A longer pause before each frame start moves it through the
    // packet pattern. The range starts on a multiple of four so that the frame after it is whole.
    wait_frames(1);
    ring_write(REG_PKT_COUNT, 8'd64);
    strict_packets = 1'b0;
    first = source_pushed + 2;
    first = first + (4 - first % 4) % 4;
    for (int s = first; s < first + 12; s++) line_renumber[s] = 4000 - s;
    progress($sformatf("line pairs seq %0d to %0d numbered downward, one frame each", first, first + 11));
    checked = packets_checked;
    for (int s = first; s < first + 12; s++) begin
      wait_source_line(s);
      repeat (source_delay_max + 2) @(negedge sdi_clk);
      for (int l = 0; l < 4; l++) source_stall[l] = 2 * (s - first);
    end
    wait_source_line(first + 12);
    wait_frames(1);
    ring_write(REG_PKT_COUNT, 8'd5);
    progress($sformatf("packets compared in the frames of one line pair: %0d", packets_checked - checked));
    if (packets_checked - checked < 48) fail("too few packets compared in the frames of one line pair");
    wait_frames(1);
    strict_packets = 1'b1;

    source_num_lines = source_pushed + 2;
    finish_traffic();
    read_status(value);
    if (value & (LANE_OVERFLOW | UNDERFLOW | 8'h0f)) fail($sformatf("STATUS %h at the end", value));
  endtask

  // Release sdi_rst_n so that the first word it takes is the last word of a line
  task automatic sdi_reset_at_line_end(input int seq);
    int target;
    target = seq * source_line_total + source_line_words - 1;
    wait (source_pos[0] == target - 8);
    @(negedge sdi_clk);
    #0.2;
    tolerate_pending();
    allow_losses_until($realtime + 2.0 * source_line_total * sdi_period);
    seq_class[seq] = MAY;
    seq_class[seq + 1] = MUST;
    seq_class[seq + 2] = MUST;
    sdi_rst_n = 1'b0;
    wait (source_pos[0] == target - 1);
    #0.2;
    sdi_rst_n = 1'b1;
    progress($sformatf("sdi_rst_n released, first word taken is the last word of line seq %0d", seq));
  endtask

  // Release sdi_rst_n so that the last word of a line falls on the first edge after the release
  task automatic sdi_reset_before_blanking(input int seq);
    int last;
    last = seq * source_line_total + source_line_words - 1;
    wait (source_pos[0] == last - 8);
    @(negedge sdi_clk);
    #0.2;
    tolerate_pending();
    allow_losses_until($realtime + 2.0 * source_line_total * sdi_period);
    seq_class[seq] = MAY;
    seq_class[seq + 1] = MUST_NOT;
    seq_class[seq + 2] = MUST;
    seq_class[seq + 3] = MUST;
    sdi_rst_n = 1'b0;
    wait (source_pos[0] == last + 1);
    #0.2;
    sdi_rst_n = 1'b1;
    progress($sformatf("sdi_rst_n released, last word of line seq %0d on the first edge after it", seq));
  endtask

  task automatic run_resets();
    int delay [4];
    logic [7:0] state;
    logic [7:0] value;
    int id;
    bit taken;
    watchdog_ns = 400000.0;
    delay = '{0, 0, 0, 0};
    load_slots(2);
    commit_and_wait();
    configure(40, 20, 2);
    enable_link();
    start_source(40, 64, 0, 6, 150, delay);
    wait_must(4);

    // sdi_rst_n alone
    sdi_reset_at_line_end(source_pushed + 2);
    wait_must(4);
    progress("delivery resumed after sdi_rst_n");

    // Words before the synchronized release are dropped, so the next line only sets the reference
    sdi_reset_before_blanking(source_pushed + 2);
    wait_must(3);
    progress("line pair after the early words was not sent, delivery resumed");

    // core_rst_n alone, with a commit taken in the first ring cycle after the release
    wait_frames(1);
    wait_lines(1);
    @(posedge ring_clk);
    #(ring_period / 4.0);
    tolerate_pending();
    pkt_valid = 1'b0;
    active_bank = 0;
    commit_pending = 1'b0;
    sink_flush(1'b1, 1'b0);
    allow_losses_until($realtime + 100.0 + 24.0 * ring_period + (source_line_total + 4) * sdi_period);
    core_rst_n = 1'b0;
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_push('{NODE_ID, 8'h01, REG_CMD, 8'h02}, 1, id);
    @(posedge ring_clk);
    @(posedge ring_clk);
    #(ring_period / 4.0);
    core_rst_n = 1'b1;
    video_reset_time = $realtime;
    ring_wait(id);
    wait_ring_cycles(20);
    ring_read(REG_STATE, state);
    progress($sformatf("STATE %h after a commit in the first ring cycle after core_rst_n", state));
    if (!state[2]) fail("commit in the first ring cycle after core_rst_n was not taken");
    wait_must(4);
    progress("delivery resumed after core_rst_n, configuration resent");

    // frl_rst_n alone
    wait_lines(1);
    #(random_range(0, 500) * 1.0);
    reset_pulse(1'b0, 1'b0, 1'b1, 1'b0, 0.0, 0.0, FRL_RESET_NS + 3.0, 0.0);
    wait_must(4);
    progress("delivery resumed after frl_rst_n");

    // ring_rst_n held across a bank swap, STATE read in the first frame after the release.
    // The swap is older than 16 ring_clk cycles by then, so the copy must show it.
    // PKT_COUNT goes to its reset value first, because the core keeps its own copy through the reset.
    // A slot write refused during the pending commit sets WRITE_REFUSED, which the ring reset keeps.
    wait_frames(1);
    ring_write(REG_PKT_COUNT, 8'd0);
    read_state(state);
    command(8'h02);
    command(8'h01);
    outage_begin();
    @(posedge ring_clk);
    #(ring_period / 4.0);
    ring_rst_n = 1'b0;
    wait (!commit_pending);
    wait_ring_cycles(10);
    ring_rst_n = 1'b1;
    wait (ring_sync2);
    @(posedge ring_clk);
    ring_read(REG_STATE, value);
    progress($sformatf("STATE %h before the commit, %h in the first frame after ring_rst_n", state, value));
    if (value !== (VIDEO_ACTIVE | PKT_VALID | (state[1] ? 8'h00 : ACTIVE_BANK)))
      fail($sformatf("STATE %h after a bank swap during ring_rst_n, expected %h", value,
                     VIDEO_ACTIVE | PKT_VALID | (state[1] ? 8'h00 : ACTIVE_BANK)));
    ring_read(REG_STATUS, value);
    progress($sformatf("STATUS %h in the second frame after ring_rst_n", value));
    if (!(value & WRITE_REFUSED)) fail($sformatf("STATUS %h after ring_rst_n, WRITE_REFUSED was cleared", value));

    // ring_rst_n alone, frames starting in each cycle around the release
    for (int offset = 0; offset <= 5; offset++) begin
      @(posedge ring_clk);
      #(ring_period / 4.0);
      ring_rst_n = 1'b0;
      wait_ring_cycles(4);
      #(ring_period / 4.0);
      ring_rst_n = 1'b1;
      wait_ring_cycles(offset);
      ring_push('{NODE_ID, 8'h01, REG_THRESHOLD, 8'h1b}, 1, id);
      ring_wait(id);
      progress($sformatf("frame %0d cycles after the ring release: %s", offset,
                         frame_taken[id % 256] ? "taken" : "ignored"));
      wait_ring_cycles(8);
      check_register(REG_THRESHOLD);
      check_register(REG_CTRL);
      check_register(REG_LINE_WORDS_LO);
    end
    if (!sink_streaming) progress("lane ports idle after ring_rst_n");
    configure(40, 20, 2);
    enable_link();
    outage_end();
    wait_must(4);
    progress("delivery resumed after ring_rst_n");

    // Clean tail
    clear_status(8'hff);
    wait_must(3);
    expect_status(8'h00, 8'hff, "after the resets");
    ring_read(REG_RING_STATUS, value);
    if (value != 8'h00) fail($sformatf("RING_STATUS %h after the resets", value));
    source_num_lines = source_pushed + 3;
    finish_traffic();
  endtask

  task automatic run_reset_sweep();
    int delay [4];
    int iteration;
    int kind;
    int reference;
    int offsets;
    bit do_sdi;
    bit do_core;
    bit do_frl;
    bit do_ring;
    logic [7:0] state;
    int id;
    real start;
    watchdog_ns = 600000.0;
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, 6);
    quiet_lines = 1'b1;
    configure(24, 20, 0);
    enable_link();
    start_source(24, 40, 0, 5, 100000, delay);
    wait_must(3);
    iteration = 0;
    for (reference = 0; reference < 4; reference++) begin
      offsets = (reference == 0) ? 6 : (reference == 1) ? 8 : (reference == 2) ? 4 : 6;
      for (int offset = 0; offset < offsets; offset++) begin
        kind = iteration % 6;
        do_sdi = (kind == 0) || (kind == 4) || (kind == 5 && random_range(0, 1) == 1);
        do_core = (kind == 1) || (kind == 4) || (kind == 5 && random_range(0, 1) == 1);
        do_frl = (kind == 2) || (kind == 4) || (kind == 5 && random_range(0, 1) == 1);
        do_ring = (kind == 3) || (kind == 4) || (kind == 5 && !(do_sdi || do_core || do_frl));
        #(random_range(0, 400) * 1.0);

        // Align the reset with a transfer between clocks
        case (reference)
          0: begin
            ring_push('{NODE_ID, 8'h01, REG_STATUS, 8'h80}, 1, id);
            wait (drive_valid.size() == 0);
            @(posedge ring_clk);
            wait_ring_cycles(offset);
          end
          1: begin
            @(posedge sdi_clk);
            #(offset * core_period);
          end
          2: begin
            @(posedge frl_clk);
            #(offset * core_period);
          end
          default: begin
            @(posedge core_clk);
            #(random_fraction() * 20.0);
          end
        endcase
        progress($sformatf("reset %0d: sdi %b core %b frl %b ring %b, transfer %0d offset %0d",
                           iteration, do_sdi, do_core, do_frl, do_ring, reference, offset));
        reset_pulse(do_sdi, do_core, do_frl, do_ring, SDI_RESET_NS, CORE_RESET_NS, FRL_RESET_NS, RING_RESET_NS);
        if (reference == 0) ring_wait(id);
        wait_ring_cycles(4);

        // Restore the configuration after a ring reset
        if (do_ring) begin
          outage_begin();
          configure(24, 20, 0);
          enable_link();
          outage_end();
        end
        start = $realtime;
        fork
          begin
            wait_must(3);
          end
          begin
            #(20000.0);
          end
        join_any
        disable fork;
        if ($realtime - start >= 19999.0) fail($sformatf("no delivery within 20 us after reset %0d", iteration));

        // Commands and status work again
        clear_status(8'hff);
        ring_read(REG_STATE, state);
        if (state[4]) fail("CMD_BUSY set after the recovery");
        check_register(REG_THRESHOLD);
        iteration++;
      end
    end
    wait_must(2);
    expect_status(8'h00, 8'hff, "after the reset sweep");
    progress($sformatf("%0d resets, %0d line pairs delivered, %0d streams", iteration, lines_done, streams_seen));
    source_num_lines = source_pushed + 2;
    finish_traffic();
  endtask

  task automatic run_random();
    int delay [4];
    int line_words;
    int total;
    int pkt_count;
    watchdog_ns = 300000.0;
    sdi_period = 6.700 + random_fraction() * 0.045;
    line_words = random_range(16, 200);
    total = line_words + line_words / 5 + random_range(16, 60);
    pkt_count = random_range(0, 6);

    // Skew stays under one line period
    for (int l = 0; l < 4; l++) delay[l] = random_range(0, (total - 1 < 40) ? total - 1 : 40);
    progress($sformatf("random: sdi %0.3f ns, LINE_WORDS %0d, line %0d, PKT_COUNT %0d",
                       sdi_period, line_words, total, pkt_count));
    if (pkt_count > 0) begin
      load_slots(pkt_count);
      commit_and_wait();
    end
    strict_packets = 1'b1;
    configure(line_words, random_range(18, 31), pkt_count);
    enable_link();
    start_source(line_words, total, random_range(0, 2000), random_range(3, 9), 20, delay);
    finish_traffic();
    expect_status(8'h00, 8'hff, "at the end");
  endtask

  // Main sequence

  initial begin
    real period_ns;
    int delay [4];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = {32'h2545f491, seed} ^ 64'h9e3779b97f4a7c15;
    void'(random_word());

    // Nominal periods, the first clock's from the command line
    core_period = 1000.0 / 1062.5;
    sdi_period = 6.734;
    frl_period = 3.6;
    ring_period = 20.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns > 0.7 && period_ns < 1.1) core_period = period_ns;
      else if (period_ns > 6.0 && period_ns < 7.5) sdi_period = period_ns;
      else if (period_ns > 3.0 && period_ns < 4.2) frl_period = period_ns;
      else if (period_ns > 15.0 && period_ns < 25.0) ring_period = period_ns;
    end

    // Bench state
    errors = 0;
    reset_register_model();
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 64; s++) begin
        bank[b][s] = '0;
        bank_known[b][s] = 1'b0;
      end
    active_bank = 0;
    pkt_valid = 1'b0;
    commit_pending = 1'b0;
    last_marker_time = -1.0;
    video_reset_time = 0.0;
    last_command_t = -100;
    source_running = 1'b0;
    source_done = 1'b0;
    source_pushed = -1;
    source_cycle = 0;
    source_line_total = 100;
    source_delay_max = 0;
    may_until = 0.0;
    kind_loose_until = 0.0;
    sink_on = 1'b0;
    sink_streaming = 1'b0;
    flush_pending = 1'b0;
    flush_grace_until = 0.0;
    restart_fs = 1'b1;
    restart_marker = 1'b0;
    strict_packets = 1'b0;
    packets_loose = 1'b0;
    underflow_allowed = 1'b0;
    idle_words = 0;
    stream_words = 0;
    current_active = 1'b0;
    current.kind = MAY;
    prev_line = -1;
    lines_done = 0;
    must_done = 0;
    frames_seen = 0;
    streams_seen = 0;
    packets_seen = 0;
    packets_checked = 0;
    mismatches = 0;
    quiet_lines = 1'b0;
    ring_t = 0;
    ring_done_id = -1;
    next_frame_id = 0;
    bytes_checked = 0;
    node_listening = 1'b0;
    frame_len = 0;
    for (int l = 0; l < 4; l++) begin
      sdi_valid[l] = 1'b0;
      sdi_data[l] = '0;
    end
    ring_rx_valid = 1'b0;
    ring_rx_data = 8'h00;

    // Resets from time 0, clocks at random phases
    core_rst_n = 1'b0;
    sdi_rst_n = 1'b0;
    frl_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_phase = random_fraction() * core_period;
    sdi_phase = random_fraction() * sdi_period;
    frl_phase = random_fraction() * frl_period;
    ring_phase = random_fraction() * ring_period;
    progress($sformatf("test=%s seed=%0d core %0.4f ns, frl %0.3f ns, ring %0.1f ns", test_name, seed,
                       core_period, frl_period, ring_period));
    clocks_on = 1'b1;
    fork
      begin
        // Outputs are not judged before the resets have acted on every clock
        #60;
        sink_on = 1'b1;
      end
      #(100.0 + random_fraction() * 40.0) sdi_rst_n = 1'b1;
      #(100.0 + random_fraction() * 40.0) core_rst_n = 1'b1;
      #(100.0 + random_fraction() * 40.0) frl_rst_n = 1'b1;
      #(100.0 + random_fraction() * 40.0) ring_rst_n = 1'b1;
    join
    video_reset_time = $realtime;
    wait_ring_cycles(6);
    progress("resets released");

    case (test_name)
      "workload": run_workload();
      "sdi_slow": run_sdi_slow();
      "skew_lead0": begin
        delay = '{0, 160, 160, 160};
        run_skew(delay);
      end
      "skew_lead3": begin
        delay = '{160, 110, 50, 0};
        run_skew(delay);
      end
      "skew_overflow": run_skew_overflow();
      "line_errors": run_line_errors();
      "thresholds": run_thresholds();
      "registers": run_registers();
      "packets": run_packets();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Ring, lane and sink state at the end
    check_ring_status();
    if (streams_seen == 0) fail("no FRL stream was seen");
    if (lines_done == 0) fail("no line pair was delivered");
    progress($sformatf("done: %0d line pairs, %0d streams, %0d errors", lines_done, streams_seen, errors));
    finish_bench();
  end

endmodule
