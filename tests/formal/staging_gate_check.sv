// Staging clock gate proof

module staging_gate_check (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         command_valid,
    input  logic [1:0]   command_op,
    input  logic [5:0]   command_slot,
    input  logic [255:0] command_data,
    input  logic         frame_start,
    input  logic         video_active,
    input  logic         packet_read,
    input  logic [5:0]   packet_slot,
    input  logic [255:0] bank0_rdata,
    input  logic [255:0] bank1_rdata
);

  logic         packet_data_valid;
  logic [255:0] packet_data;
  logic         packets_enabled;
  logic         commit_pending;
  logic         active_bank;
  logic         write_refused_event;
  logic         stage_ce   [2];
  logic         stage_we   [2];
  logic [5:0]   stage_addr [2];
  logic [255:0] stage_wdata[2];
  logic [255:0] stage_rdata[2];

  // Take the macro read data as free inputs
  // Free data stands for any value the macros can return, also for words
  // that were never written, so the proof needs no macro model.
  assign stage_rdata[0] = bank0_rdata;
  assign stage_rdata[1] = bank1_rdata;

  staging dut (.*);

  // Assume reset in the first cycle only
  // One cycle clears every reset register, because the reset is synchronous
  // and opens the gate. Reset stays free in every later cycle.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Read the enable of the real gate
  logic gate_enable;

  assign gate_enable = dut.u_clock_gate.gate_enable;

  // Check every gated register after a cycle with the gate closed
  always_ff @(posedge clk) begin
    if (started && !$past(gate_enable)) begin
      assert (dut.commit_pending == $past(dut.commit_pending));
      assert (dut.swap_waiting == $past(dut.swap_waiting));
      assert (dut.active_bank == $past(dut.active_bank));
      assert (dut.packets_enabled == $past(dut.packets_enabled));
      assert (dut.copy_reading == $past(dut.copy_reading));
      assert (dut.copy_read_slot == $past(dut.copy_read_slot));
      assert (dut.copy_capture == $past(dut.copy_capture));
      assert (dut.copy_capture_slot == $past(dut.copy_capture_slot));
      assert (dut.write_valid == $past(dut.write_valid));
      assert (dut.write_copy == $past(dut.write_copy));
      assert (dut.write_slot == $past(dut.write_slot));
      assert (dut.write_data == $past(dut.write_data));
      assert (dut.packet_capture == $past(dut.packet_capture));
      assert (dut.packet_data_valid == $past(dut.packet_data_valid));
      assert (dut.packet_bank == $past(dut.packet_bank));
      assert (dut.packet_data == $past(dut.packet_data));
    end
  end

  // Reach a closed gate after a commit and after a copy
  // The second cover is the first cycle after the last copy write. It is the
  // earliest cycle in which the gate can close after the last copy capture,
  // which has no enable term of its own.
  always_ff @(posedge clk) begin
    if (started) begin
      cover (!gate_enable && dut.swap_waiting);
      cover (!gate_enable && $past(dut.copy_done) && $past(started));
    end
  end

endmodule
