--- a/tb/frl_bridge_tb.sv
+++ b/tb/frl_bridge_tb.sv
@@ -213,6 +213,7 @@
   real last_marker_time;
   real video_reset_time;
   int last_command_t;
+  bit commands_refused;
 
   function automatic int config_line_words();
     return {registers[REG_LINE_WORDS_HI][1:0], registers[REG_LINE_WORDS_LO]};
@@ -896,9 +897,15 @@
   // Register file semantics of a taken write
   function automatic void register_write(logic [7:0] address, logic [7:0] data);
     bit close_command;
+    bit guarded;
+    guarded = address == REG_CMD || address == REG_STATUS || address == REG_SLOT_INDEX ||
+              (address >= REG_SLOT_DATA && address < REG_SLOT_DATA + 32);
+    if (commands_refused && guarded) begin
+      dropped_state = 1;
+      return;
+    end
     close_command = (ring_t - last_command_t) < 12;
-    if (close_command && (address == REG_CMD || address == REG_STATUS || address == REG_SLOT_INDEX ||
-                          (address >= REG_SLOT_DATA && address < REG_SLOT_DATA + 32))) begin
+    if (close_command && guarded) begin
       dropped_state = 2;
     end
     case (address)
@@ -1455,6 +1462,12 @@
     ring_write(REG_THRESHOLD, 8'd0);
     wait_ring_cycles(40);
     expect_status(UNDERFLOW, LANE_OVERFLOW, "at THRESHOLD 0");
+
+    // A clear while the lanes still send idle words is undone at once
+    ring_write(REG_STATUS, UNDERFLOW);
+    wait_command_taken();
+    wait_ring_cycles(20);
+    expect_status(UNDERFLOW, LANE_OVERFLOW, "20 ring_clk cycles after clearing UNDERFLOW at THRESHOLD 0");
     ring_write(REG_THRESHOLD, 8'd24);
     wait_ring_cycles(40);
     underflow_allowed = 1'b0;
@@ -1668,33 +1681,42 @@
       fail($sformatf("STATE %h 16 ring_clk cycles after a commit without video, expected %h", value,
                      PKT_VALID | (state[1] ? 8'h00 : ACTIVE_BANK)));
 
-    // A command held by a core reset
+    // Commands written while the core end is in reset are refused and flagged
     core_rst_n = 1'b0;
     video_reset_time = $realtime;
     pkt_valid = 1'b0;
     active_bank = 0;
+    commands_refused = 1'b1;
     wait_ring_cycles(4);
-    ring_write(REG_CMD, 8'h02);
     ring_read(REG_STATE, state);
+    progress($sformatf("STATE %h in a core reset", state));
+    if (!state[4]) fail($sformatf("CMD_BUSY reads 0 in a core reset (STATE %h)", state));
+    ring_write(REG_SLOT_INDEX, registers[REG_SLOT_INDEX] ^ 8'h15);
+    ring_write(REG_SLOT_DATA, ~registers[REG_SLOT_DATA]);
+    ring_write(REG_CMD, 8'h01);
     ring_write(REG_CMD, 8'h02);
     ring_read(REG_RING_STATUS, value);
-    progress($sformatf("commands during a core reset: CMD_BUSY %b, CMD_DROPPED %b", state[4], value[1]));
-    if (state[4] && !value[1]) fail("a command while CMD_BUSY did not set CMD_DROPPED");
-    if (!state[4] && value[1]) fail("CMD_DROPPED set while CMD_BUSY read 0");
+    progress($sformatf("RING_STATUS %h after SLOT_INDEX, SLOT_DATA0 and two commands in a core reset", value));
+    if (!value[1]) fail("CMD_DROPPED not set by guarded writes in a core reset");
+    check_register(REG_SLOT_INDEX);
+    check_register(REG_SLOT_DATA);
+
+    // Check CMD_BUSY in the first read after the release, then that no command was carried out
     core_rst_n = 1'b1;
     video_reset_time = $realtime;
-    wait_ring_cycles(40);
     ring_read(REG_STATE, state);
-    progress($sformatf("STATE %h after the core reset", state));
+    commands_refused = 1'b0;
+    progress($sformatf("STATE %h in the first read after the core reset", state));
     if (state[4]) fail("CMD_BUSY stays set after the core reset ended");
-    if (state[2]) progress("note: a command written during the core reset was carried out");
+    wait_ring_cycles(11);
+    ring_read(REG_STATE, state);
+    progress($sformatf("STATE %h once the copies follow the core again", state));
+    if (state !== 8'h00) fail($sformatf("STATE %h after commands refused in a core reset, expected 00", state));
     ring_write(REG_RING_STATUS, 8'h03);
     ring_read(REG_RING_STATUS, value);
     if (value[1:0] != 2'b00) fail($sformatf("RING_STATUS %h after clearing", value));
     last_command_t = -100;
     dropped_state = 0;
-    pkt_valid = state[2];
-    active_bank = state[1];
 
     // STATUS bits and their clear, with video running
     for (int l = 0; l < 4; l++) delay[l] = random_range(0, 4);
@@ -2186,6 +2208,7 @@
     last_marker_time = -1.0;
     video_reset_time = 0.0;
     last_command_t = -100;
+    commands_refused = 1'b0;
     source_running = 1'b0;
     source_done = 1'b0;
     source_pushed = -1;
