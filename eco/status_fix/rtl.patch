--- a/rtl/command_sync.sv
+++ b/rtl/command_sync.sv
@@ -62,7 +62,9 @@
   );
 
   // Source request
-  assign src_busy = req | ack_sync;
+  // Busy also covers a flush, so that a command written while the other end
+  // is in reset is refused and flagged by the source instead of lost.
+  assign src_busy = req | ack_sync | src_flush;
   assign start    = src_valid & ~src_busy & ~src_flush;
 
   always_ff @(posedge src_clk) begin
--- a/rtl/core_control.sv
+++ b/rtl/core_control.sv
@@ -54,12 +54,10 @@
   assign command_data  = command_in[255:0];
   assign command_valid = command_in_valid & (command_op == OP_SLOT_WRITE || command_op == OP_COMMIT);
 
-  // Underflow edges
-  // The synchronizer and edge register run through a core reset, so that a
-  // toggle already standing at the release is not taken for an event.
+  // Underflow level
+  // The level sets its status bit in every cycle of an underflow, so a clear
+  // while the lanes still send idle words is undone at once.
   logic underflow_sync;
-  logic underflow_last;
-  logic underflow_event;
 
   sync_2ff u_underflow_sync (
       .clk(clk),
@@ -68,18 +66,12 @@
       .q  (underflow_sync)
   );
 
-  always_ff @(posedge clk) begin
-    underflow_last <= underflow_sync;
-  end
-
-  assign underflow_event = underflow_sync ^ underflow_last;
-
   // Sticky status
   logic [7:0] status;
   logic [7:0] status_events;
   logic [7:0] status_clear;
 
-  assign status_events = {lane_overflow_event, write_refused_event, underflow_event, line_error_event, overflow_event};
+  assign status_events = {lane_overflow_event, write_refused_event, underflow_sync, line_error_event, overflow_event};
   assign status_clear  = (command_in_valid && command_op == OP_STATUS_CLEAR) ? command_in[7:0] : 8'h00;
 
   always_ff @(posedge clk) begin
