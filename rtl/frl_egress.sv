// FRL lane output registers

module frl_egress (
    input  logic         clk,
    input  logic         rst,
    input  logic         flush,
    input  logic         pair_available,
    output logic         pair_read,
    input  logic [143:0] pair_data,
    output logic         underflow_toggle,
    output logic [35:0]  tx0_data,
    output logic [35:0]  tx1_data,
    output logic [35:0]  tx2_data,
    output logic [35:0]  tx3_data
);

  logic stream_started;
  logic underflow;

  // Read a pair whenever one is there
  assign pair_read = pair_available & ~flush & ~rst;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      stream_started <= 1'b0;
      underflow      <= 1'b0;
      tx0_data       <= 36'd0;
      tx1_data       <= 36'd0;
      tx2_data       <= 36'd0;
      tx3_data       <= 36'd0;
    end else begin
      if (pair_read) stream_started <= 1'b1;
      underflow <= stream_started & ~pair_available;
      tx0_data  <= pair_read ? pair_data[35:0] : 36'd0;
      tx1_data  <= pair_read ? pair_data[71:36] : 36'd0;
      tx2_data  <= pair_read ? pair_data[107:72] : 36'd0;
      tx3_data  <= pair_read ? pair_data[143:108] : 36'd0;
    end
  end

  // Send underflow as a level rather than a toggle, high in each cycle that
  // sends an idle word after the first read. The core flags either edge. A
  // reset can only lower the level, so no reset leaves a stale toggle state
  // behind for the core to take for an event.
  assign underflow_toggle = underflow;

endmodule
