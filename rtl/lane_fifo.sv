// Lane FIFO, four lanes on one control

module lane_fifo (
    input  logic         wr_clk,
    input  logic         wr_rst,
    input  logic         wr_en,
    input  logic [71:0]  wr_data,
    output logic [5:0]   wr_read_pointer,
    output logic         wr_flush,
    output logic         wr_overflow_event,

    input  logic         rd_clk,
    input  logic         rd_rst,
    output logic         rd_pair_available,
    input  logic         rd_pair_read,
    output logic [143:0] rd_pair_data,
    output logic         rd_flush
);

  // Gray code conversions
  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Character storage, one 72-bit word per character time
  logic [71:0] storage[32];

  // Gray pointers that cross
  logic [5:0] write_gray;
  logic [4:0] read_gray;

  // Write side
  logic       rd_rst_seen;
  logic [5:0] write_pointer;
  logic [4:0] read_gray_synced;
  logic [4:0] read_pair_pointer_wr;
  logic [5:0] write_used;
  logic       write_full;
  logic       write_accept;

  sync_2ff #(.RESET_VALUE(1'b1)) u_rd_rst_sync (
      .clk(wr_clk),
      .rst(wr_rst),
      .d  (rd_rst),
      .q  (rd_rst_seen)
  );

  assign wr_flush = wr_rst | rd_rst_seen;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
        .clk(wr_clk),
        .rst(wr_flush),
        .d  (read_gray[bit_index]),
        .q  (read_gray_synced[bit_index])
    );
  end

  // Convert the read pointer to characters
  assign read_pair_pointer_wr = 5'(from_gray({1'b0, read_gray_synced}));
  assign wr_read_pointer      = {read_pair_pointer_wr, 1'b0};

  assign write_used   = write_pointer - wr_read_pointer;
  assign write_full   = write_used >= 6'd32;
  assign write_accept = wr_en & ~wr_flush & ~write_full;

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      write_pointer     <= 6'd0;
      write_gray        <= 6'd0;
      wr_overflow_event <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 6'd1;
        write_gray    <= to_gray(write_pointer + 6'd1);
      end
      // Drop a write into a full FIFO and flag it
      wr_overflow_event <= wr_en & write_full;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      storage[write_pointer[4:0]] <= wr_data;
    end
  end

  // Read side
  logic       wr_rst_seen;
  logic [4:0] read_pointer;
  logic [5:0] write_gray_synced;
  logic [5:0] write_pointer_rd;
  logic [5:0] visible;
  logic       read_accept;

  sync_2ff #(.RESET_VALUE(1'b1)) u_wr_rst_sync (
      .clk(rd_clk),
      .rst(rd_rst),
      .d  (wr_rst),
      .q  (wr_rst_seen)
  );

  assign rd_flush = rd_rst | wr_rst_seen;

  for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_write_pointer_sync
    sync_2ff #(.RESET_VALUE(1'b0)) u_sync (
        .clk(rd_clk),
        .rst(rd_flush),
        .d  (write_gray[bit_index]),
        .q  (write_gray_synced[bit_index])
    );
  end

  assign write_pointer_rd  = from_gray(write_gray_synced);
  assign visible           = write_pointer_rd - {read_pointer, 1'b0};
  assign rd_pair_available = ~rd_flush & (visible >= 6'd2);
  assign read_accept       = rd_pair_read & rd_pair_available;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      read_pointer <= 5'd0;
      read_gray    <= 5'd0;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= 5'(to_gray({1'b0, read_pointer + 5'd1}));
    end
  end

  // Pair layout, lane l in bits [36l+35:36l] as {second, first}
  for (genvar lane = 0; lane < 4; lane++) begin : g_pair_lane
    assign rd_pair_data[36*lane +: 18]      = storage[{read_pointer[3:0], 1'b0}][18*lane +: 18];
    assign rd_pair_data[36*lane + 18 +: 18] = storage[{read_pointer[3:0], 1'b1}][18*lane +: 18];
  end

endmodule
