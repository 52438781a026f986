// Command crossing

module command_sync #(
    parameter int WIDTH = 8
) (
    input  logic             src_clk,
    input  logic             src_rst,
    input  logic             src_valid,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_busy,
    input  logic             dst_clk,
    input  logic             dst_rst,
    output logic             dst_valid,
    output logic [WIDTH-1:0] dst_data
);

  logic             dst_rst_seen;
  logic             src_rst_seen;
  logic             src_flush;
  logic             dst_flush;
  logic             start;
  logic             req;
  logic             req_sync;
  logic             ack;
  logic             ack_sync;
  logic [WIDTH-1:0] hold;
  logic [1:0]       settle;
  logic             armed;
  logic             deliver;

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
  assign src_busy = req | ack_sync;
  assign start    = src_valid & ~src_busy & ~src_flush;

  always_ff @(posedge src_clk) begin
    if (src_flush) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (req && ack_sync) begin
      req <= 1'b0;
    end
  end

  // Hold the command while the request is up
  always_ff @(posedge src_clk) begin
    if (start) begin
      hold <= src_data;
    end
  end

  // Wait for the request synchronizer to refill after a flush
  always_ff @(posedge dst_clk) begin
    if (dst_flush) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // Arm once the request has been seen low
  // A request that is already up after a flush may belong to a command that
  // was delivered before it. It is acknowledged without delivery, so the
  // source finishes and a command is never delivered twice.
  always_ff @(posedge dst_clk) begin
    if (dst_flush) begin
      armed <= 1'b0;
    end else if (settle[1] && !req_sync) begin
      armed <= 1'b1;
    end
  end

  // Destination acknowledge
  always_ff @(posedge dst_clk) begin
    if (dst_flush) begin
      ack <= 1'b0;
    end else begin
      ack <= settle[1] & req_sync;
    end
  end

  // Deliver on the rising request
  assign deliver = settle[1] & req_sync & ~ack & armed;

  always_ff @(posedge dst_clk) begin
    if (dst_flush) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= deliver;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (deliver) begin
      dst_data <= hold;
    end
  end

endmodule
