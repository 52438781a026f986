// Packet staging double buffer

module staging (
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
    output logic         packet_data_valid,
    output logic [255:0] packet_data,

    output logic         packets_enabled,
    output logic         commit_pending,
    output logic         active_bank,
    output logic         write_refused_event,

    output logic         stage_ce   [2],
    output logic         stage_we   [2],
    output logic [5:0]   stage_addr [2],
    output logic [255:0] stage_wdata[2],
    input  logic [255:0] stage_rdata[2]
);

  localparam logic [1:0] OP_SLOT_WRITE = 2'b01;
  localparam logic [1:0] OP_COMMIT     = 2'b10;

  logic         gclk;
  logic         gate_enable;
  logic         slot_write;
  logic         write_accept;
  logic         commit;
  logic         swap_waiting;
  logic         swap;
  logic         copy_reading;
  logic [5:0]   copy_read_slot;
  logic         copy_read;
  logic         copy_capture;
  logic [5:0]   copy_capture_slot;
  logic         copy_done;
  logic         write_valid;
  logic         write_copy;
  logic [5:0]   write_slot;
  logic [255:0] write_data;
  logic         packet_capture;
  logic         packet_bank;
  logic [255:0] active_rdata;

  // Command decode
  assign slot_write          = command_valid & (command_op == OP_SLOT_WRITE);
  assign commit              = command_valid & (command_op == OP_COMMIT);
  assign write_accept        = slot_write & ~commit_pending;
  assign write_refused_event = slot_write & commit_pending;

  // Gate the registers below
  // The enable covers every cycle in which one of them can change. A commit
  // that waits for a frame start keeps the gate closed until the swap. The
  // last copy capture needs no term of its own, because the cycle before it
  // either captured as well or served a packet read.
  assign gate_enable = command_valid | swap | copy_reading | write_valid
                     | packet_read | packet_capture | packet_data_valid;

  clock_gate u_clock_gate (
      .clk    (clk),
      .enable (gate_enable),
      .scan_en(scan_en),
      .rst    (rst),
      .gclk   (gclk)
  );

  // Commit and bank swap
  // A frame start in the cycle of the commit itself is not taken.
  assign swap = swap_waiting & (frame_start | ~video_active);

  always_ff @(posedge gclk) begin
    if (rst) begin
      commit_pending  <= 1'b0;
      swap_waiting    <= 1'b0;
      active_bank     <= 1'b0;
      packets_enabled <= 1'b0;
    end else begin
      if (commit && !commit_pending) begin
        commit_pending <= 1'b1;
        swap_waiting   <= 1'b1;
      end
      if (swap) begin
        swap_waiting    <= 1'b0;
        active_bank     <= ~active_bank;
        packets_enabled <= 1'b1;
      end
      if (copy_done) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // Copy reads from the active bank
  // A packet read takes the active bank first and the copy waits a cycle.
  assign copy_read = copy_reading & ~packet_read;

  always_ff @(posedge gclk) begin
    if (rst) begin
      copy_reading   <= 1'b0;
      copy_read_slot <= '0;
      copy_capture   <= 1'b0;
    end else begin
      if (swap) begin
        copy_reading <= 1'b1;
      end else if (copy_read) begin
        copy_read_slot <= copy_read_slot + 6'd1;
        if (copy_read_slot == 6'd63) begin
          copy_reading <= 1'b0;
        end
      end
      copy_capture <= copy_read;
    end
  end

  always_ff @(posedge gclk) begin
    if (copy_read) begin
      copy_capture_slot <= copy_read_slot;
    end
  end

  // Read data of the active bank
  assign active_rdata = active_bank ? stage_rdata[1] : stage_rdata[0];

  // Shadow writes
  // Slot writes and copy writes never meet, because slot writes are refused
  // while a commit is pending and the copy runs only then.
  always_ff @(posedge gclk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_accept | copy_capture;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      write_copy <= 1'b0;
      write_slot <= '0;
    end else if (copy_capture) begin
      write_copy <= 1'b1;
      write_slot <= copy_capture_slot;
    end else if (write_accept) begin
      write_copy <= 1'b0;
      write_slot <= command_slot;
    end
  end

  always_ff @(posedge gclk) begin
    if (copy_capture) begin
      write_data <= active_rdata;
    end else if (write_accept) begin
      write_data <= command_data;
    end
  end

  assign copy_done = write_valid & write_copy & (write_slot == 6'd63);

  // Packet reads
  // The bank is kept with the read, since a swap may follow in the next cycle.
  always_ff @(posedge gclk) begin
    if (rst) begin
      packet_capture    <= 1'b0;
      packet_data_valid <= 1'b0;
    end else begin
      packet_capture    <= packet_read;
      packet_data_valid <= packet_capture;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      packet_bank <= 1'b0;
    end else if (packet_read) begin
      packet_bank <= active_bank;
    end
  end

  always_ff @(posedge gclk) begin
    if (packet_capture) begin
      packet_data <= packet_bank ? stage_rdata[1] : stage_rdata[0];
    end
  end

  // Macro pins
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic bank_active;

    assign bank_active       = (active_bank == bank[0]);
    assign stage_ce[bank]    = bank_active ? (packet_read | copy_read) : write_valid;
    assign stage_we[bank]    = ~bank_active & write_valid;
    assign stage_addr[bank]  = bank_active ? (packet_read ? packet_slot : copy_read_slot) : write_slot;
    assign stage_wdata[bank] = write_data;
  end

endmodule
