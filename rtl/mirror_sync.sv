// Mirrored value crossing

module mirror_sync #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic [WIDTH-1:0] src_data,
    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic [WIDTH-1:0] dst_data
);

  logic             dst_rst_seen;
  logic             src_rst_seen;
  logic             src_flush;
  logic             dst_flush;
  logic             req;
  logic             req_sync;
  logic             ack;
  logic             ack_sync;
  logic [WIDTH-1:0] hold;

  // Peer resets
  sync_2ff #(.RESET_VALUE(1'b1)) u_dst_rst_sync (
      .clk(src_clk),
      .rst(src_rst),
      .d  (dst_rst),
      .q  (dst_rst_seen)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_src_rst_sync (
      .clk(dst_clk),
      .rst(dst_rst),
      .d  (src_rst),
      .q  (src_rst_seen)
  );

  assign src_flush = src_rst | dst_rst_seen;
  assign dst_flush = dst_rst | src_rst_seen;

  // Handshake synchronizers
  sync_2ff u_req_sync (
      .clk(dst_clk),
      .rst(dst_flush),
      .d  (req),
      .q  (req_sync)
  );

  sync_2ff u_ack_sync (
      .clk(src_clk),
      .rst(src_flush),
      .d  (ack),
      .q  (ack_sync)
  );

  // Source request
  always_ff @(posedge src_clk) begin
    if (src_flush) begin
      req <= 1'b0;
    end else if (!req && !ack_sync) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // Capture the value as the request rises
  // The hold register keeps its value through a flush, because the far side
  // may still be copying it when the flush arrives.
  always_ff @(posedge src_clk) begin
    if (!src_flush && !req && !ack_sync) begin
      hold <= src_data;
    end
  end

  // Destination acknowledge
  always_ff @(posedge dst_clk) begin
    if (dst_flush) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  // Copy on the rising request
  // A peer reset leaves the last copy in place until the next one arrives.
  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else if (!dst_flush && req_sync && !ack) begin
      dst_data <= hold;
    end
  end

endmodule
