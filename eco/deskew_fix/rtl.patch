--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -32,6 +32,9 @@
   logic        line_short  [4];
   logic        overflow    [4];
   logic        table_pop   [4];
+  logic        full        [4];
+  logic        starved     [4];
+  logic        head_drop   [4];
 
   // Line pair state
   logic        reading;
@@ -43,6 +46,8 @@
   logic        line_drop;
   logic        line_done;
   logic        short_seen;
+  logic        pair_abandon;
+  logic        any_head_drop;
   logic        all_held;
   logic        any_flush;
   logic        frame_pending;
@@ -72,6 +77,7 @@
     logic        judge;
     logic        line_change;
     logic        buffer_full;
+    logic        write_full;
     logic        push;
     logic        write_word;
     logic        remove_newest;
@@ -124,13 +130,23 @@
     end
 
     // Full at 256 words in use, counted from this buffer's own read pointer
-    assign buffer_full = (write_address ^ read_pointer) == 9'h100;
+    assign buffer_full   = (write_address ^ read_pointer) == 9'h100;
+    assign full[link]    = buffer_full;
+    assign starved[link] = read_address == write_address;
+
+    // Drop an oldest entry that no line pair can take
+    // While nothing is read, a buffer that fills from its oldest entry holds a
+    // line that has not begun on every link within 256 words.
+    assign head_drop[link] = ~reading & ~pair_release & start_valid[0] & buffer_full;
+
+    // Write over the slot that an abandoned pair or a dropped entry frees
+    assign write_full = buffer_full & ~pair_abandon & ~head_drop[link];
 
     // A line start with a full table is dropped like an overflow
-    assign push           = judge & line_change & ~buffer_full & ~start_valid[3];
-    assign write_word     = push | (judge & ~line_change & accepting & ~buffer_full);
-    assign overflow[link] = judge & (line_change ? buffer_full | start_valid[3] : accepting & buffer_full);
-    assign remove_newest  = (judge & ~line_change & accepting & buffer_full) | (word_flush[link] & ~flush_seen);
+    assign push           = judge & line_change & ~write_full & ~start_valid[3];
+    assign write_word     = push | (judge & ~line_change & accepting & ~write_full);
+    assign overflow[link] = judge & (line_change ? write_full | start_valid[3] : accepting & write_full);
+    assign remove_newest  = (judge & ~line_change & accepting & write_full) | (word_flush[link] & ~flush_seen);
 
     // An entry released in this cycle is no longer the link's to remove
     assign remove_taken = remove_newest & start_valid[0] & (start_valid[1] | ~table_pop[link]);
@@ -141,7 +157,7 @@
         accepting       <= 1'b0;
       end else if (judge) begin
         reference_valid <= 1'b1;
-        accepting       <= line_change ? push : accepting & ~buffer_full;
+        accepting       <= line_change ? push : accepting & ~write_full;
       end
     end
 
@@ -258,7 +274,7 @@
   assign line_drop    = mismatch & (second_valid[0] | second_valid[1] | second_valid[2] | second_valid[3]);
 
   for (genvar link = 0; link < 4; link++) begin : g_pop
-    assign table_pop[link] = pair_release | (mismatch & second_valid[link]);
+    assign table_pop[link] = pair_release | (mismatch & second_valid[link]) | head_drop[link];
   end
 
   // Read the line pair
@@ -266,12 +282,18 @@
   assign short_seen = line_short[0] | line_short[1] | line_short[2] | line_short[3];
   assign all_held   = word_held[0] & word_held[1] & word_held[2] & word_held[3];
 
+  // Abandon a pair that waits on a link while another buffer is full
+  // The waiting link has delivered no word at the read address and is more
+  // than 256 words behind a full link, so its line was cut short or flushed.
+  assign pair_abandon = reading & ~line_done & (full[0] | full[1] | full[2] | full[3])
+                      & (starved[0] | starved[1] | starved[2] | starved[3]);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       reading <= 1'b0;
     end else if (pair_start) begin
       reading <= 1'b1;
-    end else if (line_done || short_seen || stream_restart || !link_en) begin
+    end else if (line_done || short_seen || pair_abandon || stream_restart || !link_en) begin
       reading <= 1'b0;
     end
   end
@@ -292,7 +314,7 @@
     if (rst) begin
       group_ready <= 1'b0;
     end else begin
-      group_ready <= reading & link_en & ~stream_restart & ~group_read & ~line_done & ~short_seen & all_held;
+      group_ready <= reading & link_en & ~stream_restart & ~group_read & ~line_done & ~short_seen & ~pair_abandon & all_held;
     end
   end
 
@@ -328,12 +350,14 @@
   end
 
   // Report errors
+  assign any_head_drop = head_drop[0] | head_drop[1] | head_drop[2] | head_drop[3];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       line_error_event <= 1'b0;
       overflow_event   <= 4'b0000;
     end else begin
-      line_error_event <= (reading & ~line_done & short_seen) | line_drop;
+      line_error_event <= (reading & ~line_done & short_seen) | pair_abandon | line_drop | any_head_drop;
       overflow_event   <= {overflow[3], overflow[2], overflow[1], overflow[0]};
     end
   end
