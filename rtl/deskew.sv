// Link deskew and reassembly buffer control

module deskew (
    input  logic         clk,
    input  logic         rst,
    input  logic         link_en,
    input  logic [9:0]   line_words,
    input  logic         word_valid      [4],
    input  logic [91:0]  word_data       [4],
    output logic         word_pop        [4],
    input  logic         word_flush      [4],
    output logic         rb_ce           [4],
    output logic         rb_we           [4],
    output logic [7:0]   rb_addr         [4],
    output logic [127:0] rb_wdata        [4],
    output logic         group_ready,
    input  logic         group_read,
    input  logic         stream_restart,
    output logic         release_valid,
    output logic         release_frame,
    output logic [11:0]  release_line,
    output logic         video_active,
    output logic [3:0]   overflow_event,
    output logic         line_error_event
);

  // Per-link results
  logic        head_valid  [4];
  logic        second_valid[4];
  logic [11:0] head_line   [4];
  logic        word_held   [4];
  logic        line_short  [4];
  logic        overflow    [4];
  logic        table_pop   [4];

  // Line pair state
  logic        reading;
  logic        heads_valid;
  logic        heads_equal;
  logic        pair_release;
  logic        pair_start;
  logic        mismatch;
  logic        line_drop;
  logic        line_done;
  logic        short_seen;
  logic        all_held;
  logic        any_flush;
  logic        frame_pending;
  logic [9:0]  word_count;
  logic [9:0]  words_per_line;
  logic [15:0] idle_count;

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic        capture_valid;
    logic [11:0] capture_line;
    logic [79:0] capture_pixels;
    logic        capture_take;

    logic        pending_valid;
    logic [7:0]  pending_address;
    logic [79:0] pending_pixels;
    logic        pending_fire;

    logic        reference_valid;
    logic [11:0] reference_line;
    logic        accepting;
    logic        flush_seen;
    logic [8:0]  write_address;
    logic [8:0]  read_address;
    logic [8:0]  read_pointer;

    logic        judge;
    logic        line_change;
    logic        buffer_full;
    logic        push;
    logic        write_word;
    logic        remove_newest;
    logic        remove_taken;

    // Line-start table, entry 0 oldest, each {line, address}
    logic [3:0]  start_valid;
    logic [3:0]  start_valid_popped;
    logic [3:0]  push_slot;
    logic [20:0] start_entry[4];
    logic [20:0] new_entry;
    logic [8:0]  head_address;
    logic [8:0]  newest_address;

    // Take the head word when the capture register frees up
    assign pending_fire   = pending_valid & ~group_read;
    assign capture_take   = capture_valid & (~pending_valid | pending_fire);
    assign word_pop[link] = word_valid[link] & (~capture_valid | capture_take);

    always_ff @(posedge clk) begin
      if (rst || word_flush[link]) begin
        capture_valid <= 1'b0;
      end else if (word_pop[link]) begin
        capture_valid <= 1'b1;
      end else if (capture_take) begin
        capture_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (word_pop[link]) begin
        capture_line   <= word_data[link][91:80];
        capture_pixels <= word_data[link][79:0];
      end
    end

    // Judge the captured word
    assign judge        = capture_take & link_en & ~word_flush[link];
    assign line_change  = reference_valid & (capture_line != reference_line);
    assign head_address = start_entry[0][8:0];

    always_comb begin
      if (reading) begin
        read_pointer = read_address;
      end else if (start_valid[0]) begin
        read_pointer = head_address;
      end else begin
        read_pointer = write_address;
      end
    end

    // Full at 256 words in use, counted from this buffer's own read pointer
    assign buffer_full = (write_address ^ read_pointer) == 9'h100;

    // A line start with a full table is dropped like an overflow
    assign push           = judge & line_change & ~buffer_full & ~start_valid[3];
    assign write_word     = push | (judge & ~line_change & accepting & ~buffer_full);
    assign overflow[link] = judge & (line_change ? buffer_full | start_valid[3] : accepting & buffer_full);
    assign remove_newest  = (judge & ~line_change & accepting & buffer_full) | (word_flush[link] & ~flush_seen);

    // An entry released in this cycle is no longer the link's to remove
    assign remove_taken = remove_newest & start_valid[0] & (start_valid[1] | ~table_pop[link]);

    always_ff @(posedge clk) begin
      if (rst || !link_en || word_flush[link]) begin
        reference_valid <= 1'b0;
        accepting       <= 1'b0;
      end else if (judge) begin
        reference_valid <= 1'b1;
        accepting       <= line_change ? push : accepting & ~buffer_full;
      end
    end

    always_ff @(posedge clk) begin
      if (judge) begin
        reference_line <= capture_line;
      end
    end

    always_ff @(posedge clk) begin
      flush_seen <= word_flush[link];
    end

    // Assign the buffer address
    always_comb begin
      newest_address = start_entry[0][8:0];
      for (int entry = 1; entry < 4; entry++) begin
        if (start_valid[entry]) begin
          newest_address = start_entry[entry][8:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
      end else if (remove_taken) begin
        write_address <= newest_address;
      end else if (write_word) begin
        write_address <= write_address + 1'b1;
      end
    end

    // Write register
    always_ff @(posedge clk) begin
      if (rst) begin
        pending_valid <= 1'b0;
      end else if (write_word) begin
        pending_valid <= 1'b1;
      end else if (pending_fire) begin
        pending_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (write_word) begin
        pending_address <= write_address[7:0];
        pending_pixels  <= capture_pixels;
      end
    end

    // Update the line-start table
    assign new_entry          = {capture_line, write_address};
    assign push_slot          = push ? ~start_valid & {start_valid[2:0], 1'b1} : 4'b0000;
    assign start_valid_popped = table_pop[link] ? {1'b0, start_valid[3:1]} : start_valid;

    always_ff @(posedge clk) begin
      if (rst || !link_en) begin
        start_valid <= 4'b0000;
      end else if (push) begin
        start_valid <= {start_valid_popped[2:0], 1'b1};
      end else if (remove_newest) begin
        start_valid <= {1'b0, start_valid_popped[3:1]};
      end else begin
        start_valid <= start_valid_popped;
      end
    end

    always_ff @(posedge clk) begin
      for (int entry = 0; entry < 3; entry++) begin
        if (table_pop[link]) begin
          start_entry[entry] <= push_slot[entry+1] ? new_entry : start_entry[entry+1];
        end else if (push_slot[entry]) begin
          start_entry[entry] <= new_entry;
        end
      end
      if (!table_pop[link] && push_slot[3]) begin
        start_entry[3] <= new_entry;
      end
    end

    assign head_valid[link]   = start_valid[0];
    assign second_valid[link] = start_valid[1];
    assign head_line[link]    = start_entry[0][20:9];

    // Raster read address
    always_ff @(posedge clk) begin
      if (rst) begin
        read_address <= '0;
      end else if (pair_start) begin
        read_address <= head_address;
      end else if (group_read) begin
        read_address <= read_address + 1'b1;
      end
    end

    // A word is held once it has left the write register
    assign word_held[link]  = (read_address != write_address) & ~(pending_valid & (pending_address == read_address[7:0]));
    assign line_short[link] = start_valid[0] & (read_address == head_address);

    // Drive the macro, reads first
    assign rb_ce[link]    = group_read | pending_valid;
    assign rb_we[link]    = pending_valid & ~group_read;
    assign rb_addr[link]  = group_read ? read_address[7:0] : pending_address;
    assign rb_wdata[link] = {48'b0, pending_pixels};
  end

  // Match the oldest line starts
  assign heads_valid  = head_valid[0] & head_valid[1] & head_valid[2] & head_valid[3];
  assign heads_equal  = (head_line[0] == head_line[1]) & (head_line[0] == head_line[2]) & (head_line[0] == head_line[3]);
  assign pair_release = ~reading & link_en & heads_valid & heads_equal;
  assign mismatch     = ~reading & link_en & heads_valid & ~heads_equal;
  assign pair_start   = pair_release & ~stream_restart;
  assign line_drop    = mismatch & (second_valid[0] | second_valid[1] | second_valid[2] | second_valid[3]);

  for (genvar link = 0; link < 4; link++) begin : g_pop
    assign table_pop[link] = pair_release | (mismatch & second_valid[link]);
  end

  // Read the line pair
  assign line_done  = word_count == words_per_line;
  assign short_seen = line_short[0] | line_short[1] | line_short[2] | line_short[3];
  assign all_held   = word_held[0] & word_held[1] & word_held[2] & word_held[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (pair_start) begin
      reading <= 1'b1;
    end else if (line_done || short_seen || stream_restart || !link_en) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      word_count     <= '0;
      words_per_line <= line_words;
    end else if (group_read) begin
      word_count <= word_count + 1'b1;
    end
  end

  // Offer the next read
  // Cleared in the cycle after a read, because the addresses it was
  // computed from have moved on.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_ready <= 1'b0;
    end else begin
      group_ready <= reading & link_en & ~stream_restart & ~group_read & ~line_done & ~short_seen & all_held;
    end
  end

  // Announce the release
  assign any_flush = word_flush[0] | word_flush[1] | word_flush[2] | word_flush[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_pending <= 1'b1;
    end else if (!link_en || stream_restart || any_flush) begin
      frame_pending <= 1'b1;
    end else if (pair_start) begin
      frame_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= pair_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_frame <= 1'b0;
      release_line  <= '0;
    end else if (pair_start) begin
      release_frame <= frame_pending | (head_line[0] <= release_line);
      release_line  <= head_line[0];
    end
  end

  // Report errors
  always_ff @(posedge clk) begin
    if (rst) begin
      line_error_event <= 1'b0;
      overflow_event   <= 4'b0000;
    end else begin
      line_error_event <= (reading & ~line_done & short_seen) | line_drop;
      overflow_event   <= {overflow[3], overflow[2], overflow[1], overflow[0]};
    end
  end

  // Video activity
  always_ff @(posedge clk) begin
    if (rst) begin
      video_active <= 1'b0;
      idle_count   <= '0;
    end else if (pair_release) begin
      video_active <= 1'b1;
      idle_count   <= '0;
    end else if (video_active) begin
      video_active <= idle_count != 16'hFFFF;
      idle_count   <= idle_count + 1'b1;
    end
  end

endmodule
