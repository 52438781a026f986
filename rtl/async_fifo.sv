// Dual-clock FIFO

module async_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    output logic             wr_flush,

    input  logic             rd_clk,
    input  logic             rd_rst,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty,
    output logic             rd_flush
);

  localparam int ADDR_BITS = $clog2(DEPTH);
  localparam logic [ADDR_BITS:0] FULL_DIFFERENCE = {2'b11, {(ADDR_BITS - 1) {1'b0}}};

  // Check depth
  if (DEPTH < 4 || DEPTH != 2 ** ADDR_BITS) begin : g_depth_check
    $error("async_fifo needs a power-of-two DEPTH of 4 or more");
  end

  logic [WIDTH-1:0] storage[DEPTH];

  logic               wr_rst_seen;
  logic               rd_rst_seen;
  logic               wr_flush_held;
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_seen;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_seen;

  // Cross the resets
  // These synchronizers have no reset of their own, so that a flush ends
  // with the local reset and the first word after its release is kept.
  sync_2ff u_rd_rst_sync (
      .clk(wr_clk),
      .rst(1'b0),
      .d  (rd_rst),
      .q  (rd_rst_seen)
  );

  sync_2ff u_wr_rst_sync (
      .clk(rd_clk),
      .rst(1'b0),
      .d  (wr_rst),
      .q  (wr_rst_seen)
  );

  // Hold the write flush one cycle
  // The write pointer is cleared one cycle into a flush, so the read side
  // has seen the flush before the pointer's Gray code jumps to zero.
  always_ff @(posedge wr_clk) begin
    wr_flush_held <= wr_rst | rd_rst_seen;
  end

  assign wr_flush = wr_rst | rd_rst_seen | wr_flush_held;
  assign rd_flush = rd_rst | wr_rst_seen;

  // Write pointer
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_flush_held) begin
      wr_binary <= '0;
      wr_gray   <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // Store the word
  always_ff @(posedge wr_clk) begin
    if (wr_en) begin
      storage[wr_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  // Read pointer into the write side
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_rd_gray_sync
    sync_2ff u_sync (
        .clk(wr_clk),
        .rst(wr_flush),
        .d  (rd_gray[i]),
        .q  (rd_gray_seen[i])
    );
  end

  assign wr_full = (wr_gray ^ rd_gray_seen) == FULL_DIFFERENCE;

  // Write pointer into the read side
  for (genvar i = 0; i <= ADDR_BITS; i++) begin : g_wr_gray_sync
    sync_2ff u_sync (
        .clk(rd_clk),
        .rst(rd_flush),
        .d  (wr_gray[i]),
        .q  (wr_gray_seen[i])
    );
  end

  assign rd_empty = rd_gray == wr_gray_seen;

  // Read pointer
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      rd_binary <= '0;
      rd_gray   <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  assign rd_data = storage[rd_binary[ADDR_BITS-1:0]];

endmodule
