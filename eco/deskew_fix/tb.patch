--- a/tb/frl_bridge_tb.sv
+++ b/tb/frl_bridge_tb.sv
@@ -214,6 +214,7 @@
   real video_reset_time;
   int last_command_t;
   bit commands_refused;
+  real enable_time;
 
   function automatic int config_line_words();
     return {registers[REG_LINE_WORDS_HI][1:0], registers[REG_LINE_WORDS_LO]};
@@ -299,6 +300,8 @@
   real input_time [int];
   real first_input_time [int];
   real output_time [int];
+  bit sent_whole [int];
+  bit sent_frame_start [int];
   expected_t expected_lines [$];
 
   function automatic int true_line(int seq);
@@ -544,6 +547,7 @@
     if (is_frame_start) frame_start();
 
     output_time[current.seq] = $realtime - frl_period / 2.0;
+    sent_frame_start[current.seq] = is_frame_start;
     last_marker_time = $realtime;
     current_active = 1'b1;
     current_unknown = 1'b0;
@@ -554,6 +558,7 @@
     // At LINE_WORDS 0 the marker is the whole line pair
     if (current_words == 0) begin
       current_done = 1'b1;
+      sent_whole[current.seq] = 1'b1;
       lines_done++;
       if (current.kind == MUST) must_done++;
       if (!quiet_lines)
@@ -611,6 +616,7 @@
     current_quads++;
     if (current_quads == current_words * 4) begin
       current_done = 1'b1;
+      sent_whole[current.seq] = 1'b1;
       lines_done++;
       if (current.kind == MUST) must_done++;
       if (!quiet_lines)
@@ -914,6 +920,7 @@
         if (!registers[REG_CTRL][0] && data[0]) begin
           restart_fs = 1'b1;
           flush_grace_until = 0.0;
+          enable_time = $realtime;
         end
         registers[REG_CTRL] = {7'b0, data[0]};
       end
@@ -1259,6 +1266,46 @@
                        lines_done, frames_seen, packets_seen, packets_checked));
   endtask
 
+  // Disable the link and forget the last source, so that a new one starts at seq 0
+  task automatic new_source(input int line_words);
+    outage_begin();
+    ring_write(REG_CTRL, 8'h00);
+    configure(line_words, 20, registers[REG_PKT_COUNT]);
+    clear_status(8'hff);
+    source_running = 1'b0;
+    expected_lines.delete();
+    seq_class.delete();
+    line_override.delete();
+    line_renumber.delete();
+    line_lost.delete();
+    line_short.delete();
+    short_groups.delete();
+    input_time.delete();
+    first_input_time.delete();
+    output_time.delete();
+    sent_whole.delete();
+    sent_frame_start.delete();
+  endtask
+
+  // Wait until line pair seq is sent whole, or until the source starts the second line after it
+  task automatic wait_sent(input int seq);
+    while (!sent_whole.exists(seq) && source_pushed < seq + 2) @(sink_stepped);
+  endtask
+
+  // Name a case in the log and give its verdict at the end
+  string case_name;
+  int case_errors;
+
+  function automatic void case_begin(string name);
+    case_name = name;
+    case_errors = errors;
+    progress($sformatf("case: %s", name));
+  endfunction
+
+  function automatic void case_end();
+    progress($sformatf("case: %s: %s", case_name, (errors == case_errors) ? "pass" : "FAIL"));
+  endfunction
+
   // SDI-to-FRL delay over every five consecutive line pairs
   task automatic check_delay(input int first_seq, input int last_seq);
     real delay [$];
@@ -1436,6 +1483,51 @@
     finish_traffic();
     expect_status(8'h00, 8'hff, "at the end");
     if (frames_seen < 3) fail($sformatf("only %0d frame starts across two frame wraps", frames_seen));
+    link3_line_faults();
+  endtask
+
+  // A short, a lost and a misnumbered line on link 3 at 960 words, each followed by whole lines
+  task automatic link3_line_faults();
+    int delay [4];
+    delay = '{0, 12, 4, 8};
+    new_source(960);
+    enable_link();
+    may_until = $realtime;
+    kind_loose_until = $realtime;
+
+    // Cut line 1500 after 232 words, drop line 1503 and renumber line 1506, all on link 3
+    line_short[2 * 4 + 3] = 232;
+    short_groups[2] = 232;
+    seq_class[2] = MAY;
+    line_lost[5 * 4 + 3] = 1'b1;
+    seq_class[5] = MAY;
+    line_override[8 * 4 + 3] = 1506 + 2048;
+    seq_class[8] = MAY;
+    start_source(960, 1100, 1498, 2160, 12, delay);
+
+    // Line 1500 ends after 232 words on link 3, which starts line 1501 after link 0
+    case_begin("short line on link 3");
+    wait_sent(3);
+    if (!sent_whole.exists(3)) fail("short line on link 3: line pair 1501 was not sent");
+    expect_status(LINE_ERROR, 8'hef, "after line 1500 ended after 232 words on link 3");
+    clear_status(8'hff);
+    case_end();
+
+    // Line 1503 is missing on link 3
+    case_begin("lost line on link 3");
+    wait_sent(6);
+    if (!sent_whole.exists(6)) fail("lost line on link 3: line pair 1504 was not sent");
+    expect_status(LINE_ERROR, 8'hef, "after line 1503 was missing on link 3");
+    clear_status(8'hff);
+    case_end();
+
+    // Line 1506 carries line number 3554 on link 3
+    case_begin("misnumbered line on link 3");
+    wait_sent(9);
+    if (!sent_whole.exists(9)) fail("misnumbered line on link 3: line pair 1507 was not sent");
+    expect_status(LINE_ERROR, 8'hef, "after line 1506 carried line number 3554 on link 3");
+    case_end();
+    finish_traffic();
   endtask
 
   task automatic run_thresholds();
@@ -2051,6 +2143,124 @@
     if (value != 8'h00) fail($sformatf("RING_STATUS %h after the resets", value));
     source_num_lines = source_pushed + 3;
     finish_traffic();
+    sdi_reset_in_skewed_line();
+    enable_between_skewed_links();
+    sdi_reset_in_blanking();
+  endtask
+
+  // sdi_rst_n 505 words into line 1317 of link 2, which lags the others by 131 words
+  task automatic sdi_reset_in_skewed_line();
+    int delay [4];
+    int lead_word;
+    case_begin("sdi_rst_n in a skewed line");
+    delay = '{0, 5, 131, 10};
+    new_source(960);
+    enable_link();
+    may_until = $realtime;
+    kind_loose_until = $realtime;
+
+    // Let line pair 1317 end early at the reset
+    seq_class[2] = MAY;
+    start_source(960, 1100, 1315, 2160, 6, delay);
+
+    // Hold the reset for 28 ns from the edge that would take word 505 of link 2
+    // The marker check allows the frame start of line pair 1318, which is checked below.
+    while (source_pos[2] < 2 * source_line_total + 506) @(source_stepped);
+    #0.2;
+    kind_loose_until = $realtime + source_line_total * sdi_period;
+    lead_word = source_pos[0] - 2 * source_line_total - 1;
+    sdi_rst_n = 1'b0;
+    #28.0;
+    sdi_rst_n = 1'b1;
+    progress($sformatf("sdi_rst_n held for 28 ns from word 505 of line 1317 on link 2, word %0d on link 0",
+                       lead_word));
+    wait_sent(3);
+    if (!sent_whole.exists(3)) fail("sdi_rst_n in a skewed line: line pair 1318 was not sent");
+    else if (!sent_frame_start[3]) fail("sdi_rst_n in a skewed line: line pair 1318 came with a line start");
+    expect_status(LINE_ERROR, 8'hef, "after sdi_rst_n in line 1317 of a skewed link");
+    finish_traffic();
+    case_end();
+  endtask
+
+  // LINK_EN taken while links 0 to 2 are in blanking and link 3, 155 words behind, is still in line 3346
+  task automatic enable_between_skewed_links();
+    int delay [4];
+    real lead;
+    case_begin("link enable between skewed links");
+    delay = '{0, 0, 0, 155};
+    new_source(960);
+
+    // Links 0 to 2 see only the first word of line 3347, which sets their reference
+    seq_class[2] = MUST_NOT;
+    start_source(960, 1100, 3345, 4096, 6, delay);
+
+    // Push the write 76 sdi_clk cycles before line 3347, so that it is taken about 425 ns before
+    while (source_pos[0] < 2 * source_line_total - 76) @(source_stepped);
+    ring_write(REG_CTRL, 8'h01);
+    may_until = $realtime;
+    kind_loose_until = $realtime;
+    wait_source_line(2);
+    lead = first_input_time[2] - enable_time;
+    progress($sformatf("CTRL = 1 taken %0.0f ns before links 0 to 2 start line 3347", lead));
+
+    // Check that LINK_EN reaches the core in the 140-word blanking of links 0 to 2
+    if (lead < 16.0 * ring_period || lead > (source_line_total - source_line_words) * sdi_period)
+      fail("link enable between skewed links: CTRL = 1 not taken in the blanking before line 3347");
+    wait_sent(3);
+    if (output_time.exists(2)) fail("link enable between skewed links: line pair 3347 was sent");
+    if (!sent_whole.exists(3)) fail("link enable between skewed links: line pair 3348 was not sent");
+    expect_status(LINE_ERROR, 8'hef, "after a link enable between skewed links");
+    finish_traffic();
+    case_end();
+  endtask
+
+  // sdi_rst_n held for its minimum length in the blanking after line 702 of every link
+  task automatic sdi_reset_in_blanking();
+    int delay [4];
+    int first_word [4];
+    int last_word [4];
+    case_begin("sdi_rst_n in the blanking");
+    delay = '{3, 0, 6, 2};
+    new_source(960);
+    enable_link();
+    may_until = $realtime;
+    kind_loose_until = $realtime;
+
+    // Line 703 follows the reset, so its first word only sets the reference
+    seq_class[3] = MUST_NOT;
+    start_source(960, 1100, 700, 2160, 7, delay);
+
+    // Assert the reset once line pair 702 is sent whole
+    // The marker check allows the frame start of line pair 704, which is checked below.
+    wait_sent(2);
+    if (!sent_whole.exists(2)) fail("sdi_rst_n in the blanking: line pair 702 was not sent");
+    @(negedge sdi_clk);
+    #0.2;
+    for (int l = 0; l < 4; l++) first_word[l] = source_pos[l] - 1 - 2 * source_line_total;
+    kind_loose_until = $realtime + 1.5 * source_line_total * sdi_period;
+    sdi_rst_n = 1'b0;
+    #(SDI_RESET_NS);
+    sdi_rst_n = 1'b1;
+
+    // Check that every link is in blanking from the assertion to the third edge after the release
+    repeat (3) @(negedge sdi_clk);
+    for (int l = 0; l < 4; l++) begin
+      last_word[l] = source_pos[l] - 1 - 2 * source_line_total;
+      if (first_word[l] < source_line_words || last_word[l] >= source_line_total)
+        fail($sformatf("sdi_rst_n in the blanking: link %0d at words %0d to %0d of line 702", l,
+                       first_word[l], last_word[l]));
+    end
+    progress($sformatf("sdi_rst_n held for %0.0f ns from word %0d of line 702 on link 1, word %0d on link 2",
+                       SDI_RESET_NS, first_word[1], first_word[2]));
+
+    // Check that line pair 703 is skipped and line pair 704 starts a frame
+    wait_sent(4);
+    if (output_time.exists(3)) fail("sdi_rst_n in the blanking: line pair 703 was sent");
+    if (!sent_whole.exists(4)) fail("sdi_rst_n in the blanking: line pair 704 was not sent");
+    else if (!sent_frame_start[4]) fail("sdi_rst_n in the blanking: line pair 704 came with a line start");
+    expect_status(8'h00, 8'hff, "after sdi_rst_n in the blanking");
+    finish_traffic();
+    case_end();
   endtask
 
   task automatic run_reset_sweep();
