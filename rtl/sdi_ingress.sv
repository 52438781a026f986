// SDI link ingress

module sdi_ingress (
    input  logic        sdi_clk,
    input  logic        sdi_rst,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic [91:0] rx_data,
    input  logic        rx_valid,
    output logic        word_valid,
    output logic [91:0] word_data,
    input  logic        word_pop,
    output logic        word_flush
);

  logic [91:0] port_data;
  logic        port_valid;
  logic        fifo_write;
  logic        fifo_full;
  logic        fifo_write_flush;
  logic        fifo_empty;

  // Port registers
  always_ff @(posedge sdi_clk) begin
    port_data <= rx_data;
  end

  always_ff @(posedge sdi_clk) begin
    if (sdi_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rx_valid;
    end
  end

  // Drop words while either side is flushed
  assign fifo_write = port_valid & ~fifo_write_flush & ~fifo_full;

  async_fifo #(
      .WIDTH(92),
      .DEPTH(8)
  ) u_fifo (
      .wr_clk  (sdi_clk),
      .wr_rst  (sdi_rst),
      .wr_en   (fifo_write),
      .wr_data (port_data),
      .wr_full (fifo_full),
      .wr_flush(fifo_write_flush),
      .rd_clk  (core_clk),
      .rd_rst  (core_rst),
      .rd_en   (word_pop),
      .rd_data (word_data),
      .rd_empty(fifo_empty),
      .rd_flush(word_flush)
  );

  assign word_valid = ~fifo_empty & ~word_flush;

endmodule
