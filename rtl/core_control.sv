// Core configuration and status

module core_control (
    input  logic         clk,
    input  logic         rst,

    input  logic [22:0]  config_bits,
    output logic         link_en,
    output logic [4:0]   threshold,
    output logic [6:0]   pkt_count,
    output logic [9:0]   line_words,

    input  logic         command_in_valid,
    input  logic [263:0] command_in,
    output logic         command_valid,
    output logic [1:0]   command_op,
    output logic [5:0]   command_slot,
    output logic [255:0] command_data,

    input  logic [3:0]   overflow_event,
    input  logic         line_error_event,
    input  logic         underflow_toggle,
    input  logic         write_refused_event,
    input  logic         lane_overflow_event,
    input  logic         commit_pending,
    input  logic         active_bank,
    input  logic         packets_enabled,
    input  logic         video_active,
    output logic [11:0]  status_bits
);

  localparam logic [1:0] OP_SLOT_WRITE   = 2'b01;
  localparam logic [1:0] OP_COMMIT       = 2'b10;
  localparam logic [1:0] OP_STATUS_CLEAR = 2'b11;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      link_en    <= 1'b0;
      threshold  <= '0;
      pkt_count  <= '0;
      line_words <= '0;
    end else begin
      link_en    <= config_bits[0];
      threshold  <= config_bits[5:1];
      pkt_count  <= config_bits[12:6];
      line_words <= config_bits[22:13];
    end
  end

  // Command decode
  assign command_op    = command_in[263:262];
  assign command_slot  = command_in[261:256];
  assign command_data  = command_in[255:0];
  assign command_valid = command_in_valid & (command_op == OP_SLOT_WRITE || command_op == OP_COMMIT);

  // Underflow edges
  // The synchronizer and edge register run through a core reset, so that a
  // toggle already standing at the release is not taken for an event.
  logic underflow_sync;
  logic underflow_last;
  logic underflow_event;

  sync_2ff u_underflow_sync (
      .clk(clk),
      .rst(1'b0),
      .d  (underflow_toggle),
      .q  (underflow_sync)
  );

  always_ff @(posedge clk) begin
    underflow_last <= underflow_sync;
  end

  assign underflow_event = underflow_sync ^ underflow_last;

  // Sticky status
  logic [7:0] status;
  logic [7:0] status_events;
  logic [7:0] status_clear;

  assign status_events = {lane_overflow_event, write_refused_event, underflow_event, line_error_event, overflow_event};
  assign status_clear  = (command_in_valid && command_op == OP_STATUS_CLEAR) ? command_in[7:0] : 8'h00;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

  assign status_bits = {video_active, packets_enabled, active_bank, commit_pending, status};

endmodule
