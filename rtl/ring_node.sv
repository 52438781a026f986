// Register ring node

module ring_node #(
    parameter logic [7:0] NODE_ID = 8'h05
) (
    input  logic         clk,
    input  logic         rst,

    input  logic [7:0]   rx_data,
    input  logic         rx_valid,
    output logic [7:0]   tx_data,
    output logic         tx_valid,

    output logic [22:0]  config_bits,
    input  logic [11:0]  status_bits,
    output logic         command_valid,
    output logic [263:0] command,
    input  logic         command_busy
);

  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ  = 2'b10;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CTRL          = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD     = 8'h02;
  localparam logic [7:0] ADDR_PKT_COUNT     = 8'h03;
  localparam logic [7:0] ADDR_LINE_WORDS_LO = 8'h04;
  localparam logic [7:0] ADDR_LINE_WORDS_HI = 8'h05;
  localparam logic [7:0] ADDR_SLOT_INDEX    = 8'h06;
  localparam logic [7:0] ADDR_CMD           = 8'h07;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_STATE         = 8'h09;
  localparam logic [7:0] ADDR_RING_STATUS   = 8'h0A;

  localparam logic [7:0] BLOCK_ID = 8'hB1;

  localparam logic [1:0] OP_SLOT_WRITE   = 2'b01;
  localparam logic [1:0] OP_COMMIT       = 2'b10;
  localparam logic [1:0] OP_STATUS_CLEAR = 2'b11;

  logic         rx_enabled;
  logic [7:0]   stage_data [5];
  logic         stage_valid[5];
  logic         run_start;
  logic         four_bytes;
  logic         addressed;
  logic         request;
  logic         taken;
  logic         malformed_event;
  logic [1:0]   frame_op;
  logic [7:0]   frame_addr;
  logic [7:0]   frame_data;
  logic         write;
  logic         read;
  logic [2:0]   answer_stage;
  logic         answer_read;
  logic [7:0]   read_data;
  logic [7:0]   register_value;

  logic         link_en;
  logic [4:0]   threshold;
  logic [6:0]   pkt_count;
  logic [9:0]   line_words;
  logic [5:0]   slot_index;
  logic [255:0] slot_data;
  logic         malformed;
  logic         cmd_dropped;
  logic [1:0]   command_op;
  logic [7:0]   command_mask;
  logic         slot_data_write;
  logic         guarded_write;

  // Ignore the input until valid has been low once
  // A frame cut by the reset release is then never taken for a new one.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_enabled <= 1'b0;
    end else if (!rx_valid) begin
      rx_enabled <= 1'b1;
    end
  end

  // Pass-through pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 5; i++) begin
        stage_data[i]  <= '0;
        stage_valid[i] <= 1'b0;
      end
    end else begin
      stage_data[0]  <= rx_data;
      stage_valid[0] <= rx_valid & rx_enabled;
      for (int i = 1; i < 5; i++) begin
        stage_data[i]  <= stage_data[i-1];
        stage_valid[i] <= stage_valid[i-1];
      end
    end
  end

  // Judge a frame once its first byte is in the last stage
  // The output register still holds the byte before it, and stage 0 holds
  // the byte after it, so the length is known exactly.
  assign run_start  = stage_valid[4] & ~tx_valid;
  assign four_bytes = stage_valid[3] & stage_valid[2] & stage_valid[1] & ~stage_valid[0];
  assign addressed  = run_start & (stage_data[4] == NODE_ID);
  assign frame_op   = stage_data[3][1:0];
  assign frame_addr = stage_data[2];
  assign frame_data = stage_data[1];
  assign request    = ~stage_data[3][7] & (frame_op == RING_WRITE || frame_op == RING_READ);
  assign taken      = addressed & four_bytes & request;
  assign write      = taken & (frame_op == RING_WRITE);
  assign read       = taken & (frame_op == RING_READ);

  assign malformed_event = addressed & ~taken;

  // Track the answer bytes of a taken frame
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_stage <= '0;
      answer_read  <= 1'b0;
    end else begin
      answer_stage <= {answer_stage[1:0], taken};
      if (taken) begin
        answer_read <= read;
      end
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= stage_valid[4];
      if (answer_stage[0]) begin
        tx_data <= stage_data[4] | 8'h80;
      end else if (answer_stage[2] && answer_read) begin
        tx_data <= read_data;
      end else begin
        tx_data <= stage_data[4];
      end
    end
  end

  // Register read
  always_comb begin
    register_value = 8'h00;
    case (frame_addr)
      ADDR_ID:            register_value = BLOCK_ID;
      ADDR_CTRL:          register_value = {7'b0, link_en};
      ADDR_THRESHOLD:     register_value = {3'b0, threshold};
      ADDR_PKT_COUNT:     register_value = {1'b0, pkt_count};
      ADDR_LINE_WORDS_LO: register_value = line_words[7:0];
      ADDR_LINE_WORDS_HI: register_value = {6'b0, line_words[9:8]};
      ADDR_SLOT_INDEX:    register_value = {2'b0, slot_index};
      ADDR_STATUS:        register_value = status_bits[7:0];
      ADDR_STATE:         register_value = {3'b0, command_busy, status_bits[11:8]};
      ADDR_RING_STATUS:   register_value = {6'b0, cmd_dropped, malformed};
      default: begin
        for (int index = 0; index < 32; index++) begin
          if (frame_addr == 8'h20 + 8'(index)) begin
            register_value = slot_data[8*index +: 8];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (read) begin
      read_data <= register_value;
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      link_en    <= 1'b0;
      threshold  <= 5'h14;
      pkt_count  <= '0;
      line_words <= 10'h3C0;
    end else if (write) begin
      case (frame_addr)
        ADDR_CTRL:          link_en <= frame_data[0];
        ADDR_THRESHOLD:     threshold <= frame_data[4:0];
        ADDR_PKT_COUNT:     pkt_count <= frame_data[6:0];
        ADDR_LINE_WORDS_LO: line_words[7:0] <= frame_data;
        ADDR_LINE_WORDS_HI: line_words[9:8] <= frame_data[1:0];
        default: ;
      endcase
    end
  end

  assign config_bits = {line_words, pkt_count, threshold, link_en};

  // Command registers
  // While a command is in flight, writes to them are dropped and flagged.
  assign slot_data_write = frame_addr[7:5] == 3'b001;
  assign guarded_write   = write & (slot_data_write || frame_addr == ADDR_SLOT_INDEX
                                    || frame_addr == ADDR_CMD || frame_addr == ADDR_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_index <= '0;
      slot_data  <= '0;
    end else if (guarded_write && !command_busy) begin
      if (frame_addr == ADDR_SLOT_INDEX) begin
        slot_index <= frame_data[5:0];
      end
      for (int index = 0; index < 32; index++) begin
        if (frame_addr == 8'h20 + 8'(index)) begin
          slot_data[8*index +: 8] <= frame_data;
        end
      end
    end
  end

  // Command start
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      command_op    <= '0;
      command_mask  <= '0;
    end else begin
      command_valid <= 1'b0;
      if (guarded_write && !command_busy) begin
        if (frame_addr == ADDR_CMD && frame_data == 8'h01) begin
          command_valid <= 1'b1;
          command_op    <= OP_SLOT_WRITE;
        end
        if (frame_addr == ADDR_CMD && frame_data == 8'h02) begin
          command_valid <= 1'b1;
          command_op    <= OP_COMMIT;
        end
        if (frame_addr == ADDR_STATUS && frame_data != 8'h00) begin
          command_valid <= 1'b1;
          command_op    <= OP_STATUS_CLEAR;
          command_mask  <= frame_data;
        end
      end
    end
  end

  assign command = {command_op, slot_index, slot_data[255:8],
                    (command_op == OP_STATUS_CLEAR) ? command_mask : slot_data[7:0]};

  // Ring status
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed   <= 1'b0;
      cmd_dropped <= 1'b0;
    end else begin
      if (write && frame_addr == ADDR_RING_STATUS) begin
        malformed   <= malformed & ~frame_data[0];
        cmd_dropped <= cmd_dropped & ~frame_data[1];
      end
      if (malformed_event) begin
        malformed <= 1'b1;
      end
      if (guarded_write && command_busy) begin
        cmd_dropped <= 1'b1;
      end
    end
  end

endmodule
