// Character packer

module packer (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         link_en,
    input  logic [4:0]   threshold,
    input  logic [6:0]   pkt_count,
    input  logic         group_ready,
    output logic         group_read,
    input  logic         release_valid,
    input  logic         release_frame,
    input  logic [11:0]  release_line,
    output logic         stream_restart,
    input  logic [239:0] quads,
    input  logic         packets_enabled,
    output logic         packet_read,
    output logic [5:0]   packet_slot,
    input  logic         packet_data_valid,
    input  logic [255:0] packet_data,
    input  logic [5:0]   lane_read_pointer,
    input  logic         lane_write_flush,
    output logic         lane_write,
    output logic [71:0]  lane_wdata
);

  localparam logic [1:0] TYPE_VIDEO   = 2'b01;
  localparam logic [1:0] TYPE_PACKET  = 2'b10;
  localparam logic [1:0] TYPE_CONTROL = 2'b11;

  localparam logic [7:0] LAST_POSITION       = 8'd254;
  localparam logic [7:0] FIRST_PARITY        = 8'd251;
  localparam logic [7:0] LAST_GROUP_POSITION = 8'd247;
  localparam logic [5:0] GROUP_ROOM_LEVEL    = 6'd28;

  // Clock gate
  logic gclk;

  clock_gate u_clock_gate (
      .clk    (clk),
      .enable (link_en),
      .scan_en(scan_en),
      .rst    (rst),
      .gclk   (gclk)
  );

  // Stream restart
  // Note that lane_write_flush stays high for two cycles after the link is
  // enabled again, because the lane FIFO's synchronizer of the read-side
  // reset is held at 1 by the write-side reset. The gated registers, which
  // were not clocked while the link was disabled, therefore see the restart
  // once the gate opens.
  logic restart;

  assign restart        = rst | lane_write_flush;
  assign stream_restart = restart;

  // Pacing state
  logic [5:0]  issued;
  logic [5:0]  level;
  logic [7:0]  position;
  logic [1:0]  group_left;
  logic        marker_owed;
  logic [13:0] marker_word;
  logic [3:0]  packet_credit;
  logic [1:0]  reserve_index;

  // Decision inputs
  logic        in_group;
  logic        level_full;
  logic        group_room;
  logic        parity_due;
  logic        group_position;
  logic        marker_due;
  logic        packet_ready;
  logic [13:0] marker_now;

  assign in_group       = group_left != 2'd0;
  assign level_full     = level >= {1'b0, threshold};
  assign group_room     = level <= GROUP_ROOM_LEVEL;
  assign parity_due     = position >= FIRST_PARITY;
  assign group_position = position <= LAST_GROUP_POSITION;
  assign marker_due     = marker_owed | release_valid;
  assign packet_ready   = packet_credit != 4'd0;
  assign marker_now     = marker_owed ? marker_word : {release_frame, ~release_frame, release_line};

  // Pacing decision
  logic choose_continue;
  logic choose_group;
  logic choose_parity;
  logic choose_marker;
  logic choose_packet;
  logic choose_gap;
  logic choose_single;
  logic issue;

  always_comb begin
    choose_continue = 1'b0;
    choose_group    = 1'b0;
    choose_parity   = 1'b0;
    choose_marker   = 1'b0;
    choose_packet   = 1'b0;
    choose_gap      = 1'b0;
    if (in_group) begin
      choose_continue = 1'b1;
    end else if (level_full) begin
      // Wait for room below the threshold
    end else if (parity_due) begin
      choose_parity = 1'b1;
    end else if (marker_due) begin
      choose_marker = 1'b1;
    end else if (group_position && group_ready) begin
      choose_group = group_room;
    end else if (packet_ready) begin
      choose_packet = 1'b1;
    end else begin
      choose_gap = 1'b1;
    end
  end

  assign choose_single = choose_parity | choose_marker | choose_packet | choose_gap;
  assign issue         = choose_continue | choose_group | choose_single;

  // Level and block position
  logic [5:0] issued_next;
  logic       group_read_issue;

  always_comb begin
    issued_next = issued;
    if (choose_group) issued_next = issued + 6'd4;
    else if (choose_single) issued_next = issued + 6'd1;
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      issued           <= 6'd0;
      level            <= 6'd0;
      position         <= 8'd0;
      group_left       <= 2'd0;
      group_read_issue <= 1'b0;
    end else begin
      issued <= issued_next;
      // Count the characters in flight as well as those in the FIFO
      level  <= issued_next - lane_read_pointer;
      if (issue) position <= (position == LAST_POSITION) ? 8'd0 : position + 8'd1;
      if (choose_group) group_left <= 2'd3;
      else if (in_group) group_left <= group_left - 2'd1;
      group_read_issue <= choose_group;
    end
  end

  // Buffer read for an admitted group
  assign group_read = group_read_issue & ~restart;

  // Owed marker
  always_ff @(posedge gclk) begin
    if (restart) begin
      marker_owed <= 1'b0;
      marker_word <= 14'd0;
    end else begin
      // Keep a marker owed if a new release meets the sending of the old one
      if (choose_marker) marker_owed <= marker_owed & release_valid;
      else if (release_valid) marker_owed <= 1'b1;
      if (release_valid) marker_word <= {release_frame, ~release_frame, release_line};
    end
  end

  // Slot pipeline, cycles 0 to 3
  logic        slot_valid      [4];
  logic [1:0]  slot_type       [4];
  logic        slot_parity     [4];
  logic [1:0]  slot_quad       [4];
  logic        slot_block_start[4];
  logic [13:0] slot_control    [4];

  always_ff @(posedge gclk) begin
    if (restart) begin
      for (int stage = 0; stage < 4; stage++) begin
        slot_valid[stage] <= 1'b0;
      end
    end else begin
      slot_valid[0] <= issue;
      for (int stage = 1; stage < 4; stage++) begin
        slot_valid[stage] <= slot_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (issue) begin
      slot_type[0]        <= (choose_continue | choose_group | choose_parity) ? TYPE_VIDEO :
                             choose_packet ? TYPE_PACKET : TYPE_CONTROL;
      slot_parity[0]      <= choose_parity;
      slot_quad[0]        <= choose_group ? 2'd0 : 2'd0 - group_left;
      slot_block_start[0] <= position == 8'd0;
      slot_control[0]     <= choose_marker ? marker_now : 14'd0;
    end
    for (int stage = 1; stage < 4; stage++) begin
      slot_type[stage]        <= slot_type[stage - 1];
      slot_parity[stage]      <= slot_parity[stage - 1];
      slot_quad[stage]        <= slot_quad[stage - 1];
      slot_block_start[stage] <= slot_block_start[stage - 1];
      slot_control[stage]     <= slot_control[stage - 1];
    end
  end

  // Quad to character mapping, cycle 3
  // The raster holds its quad register from cycle 3 to cycle 6 of a group,
  // so quads 1 to 3 are taken from it directly in cycles 4 to 6.
  logic        mapped_valid;
  logic [1:0]  mapped_type;
  logic        mapped_parity;
  logic        mapped_block_start;
  logic [13:0] mapped_control;
  logic [59:0] mapped_video;
  logic        slot_video;

  assign slot_video = slot_valid[3] & (slot_type[3] == TYPE_VIDEO) & ~slot_parity[3];

  always_ff @(posedge gclk) begin
    if (restart) begin
      mapped_valid <= 1'b0;
    end else begin
      mapped_valid <= slot_valid[3];
    end
  end

  always_ff @(posedge gclk) begin
    mapped_type        <= slot_type[3];
    mapped_parity      <= slot_parity[3];
    mapped_block_start <= slot_block_start[3];
    mapped_control     <= slot_control[3];
    if (slot_video) mapped_video <= quads[60*slot_quad[3] +: 60];
  end

  // Packet reader
  logic         frame_start;
  logic [6:0]   slot_next;
  logic [6:0]   slot_end;
  logic         read_issue;
  logic         read_wait1;
  logic         read_wait2;
  logic         read_keep0;
  logic         read_keep1;
  logic         read_keep2;
  logic         read_busy;
  logic         packet_arrive;
  logic [255:0] packet_hold;
  logic         hold_full;
  logic         staged_full;
  logic [1:0]   merge_index;
  logic         merge_packet;
  logic         hold_done;
  logic         staged_present;
  logic         move_to_hold;
  logic         hold_full_kept;
  logic         staged_full_kept;
  logic [3:0]   credit_left;
  logic [1:0]   reserve_next;
  logic [1:0]   partial_left;
  logic [3:0]   untouched_chars;
  logic         untouched_one;
  logic         untouched_two;
  logic         drop_hold;
  logic         drop_staged;
  logic         packet_read_issue;

  assign frame_start = release_valid & release_frame;

  // Take packet data only from a read that is still wanted
  assign read_busy     = packet_read_issue | read_wait1 | read_wait2;
  assign packet_arrive = packet_data_valid & read_wait2 & read_keep2 & ~frame_start;

  // Move the staged packet into the hold register once that is free
  assign merge_packet     = mapped_valid & (mapped_type == TYPE_PACKET);
  assign hold_done        = merge_packet & (merge_index == 2'd3);
  assign staged_present   = staged_full | packet_arrive;
  assign move_to_hold     = staged_present & (~hold_full | hold_done);
  assign hold_full_kept   = move_to_hold | (hold_full & ~hold_done);
  assign staged_full_kept = staged_present & ~move_to_hold;

  // Drop at a frame start every packet with no character reserved yet,
  // keeping the one in progress. Untouched packets are the newest ones.
  assign credit_left     = packet_credit - {3'd0, choose_packet};
  assign reserve_next    = reserve_index + {1'b0, choose_packet};
  assign partial_left    = 2'd0 - reserve_next;
  assign untouched_chars = credit_left - {2'd0, partial_left};
  assign untouched_one   = untouched_chars == 4'd4;
  assign untouched_two   = untouched_chars == 4'd8;
  assign drop_staged     = frame_start & staged_full_kept & (untouched_one | untouched_two);
  assign drop_hold       = frame_start & hold_full_kept & (untouched_two | (untouched_one & ~staged_full_kept));

  // Prefetch the next slot while the staged place is free
  assign read_issue = packets_enabled & ~frame_start & (slot_next < slot_end) & ~read_busy & ~staged_full_kept;

  assign packet_read = packet_read_issue & ~restart;

  always_ff @(posedge gclk) begin
    if (restart) begin
      slot_next         <= 7'd0;
      slot_end          <= 7'd0;
      packet_read_issue <= 1'b0;
      packet_slot       <= 6'd0;
      read_wait1        <= 1'b0;
      read_wait2        <= 1'b0;
      read_keep0        <= 1'b0;
      read_keep1        <= 1'b0;
      read_keep2        <= 1'b0;
      hold_full         <= 1'b0;
      staged_full       <= 1'b0;
      merge_index       <= 2'd0;
      packet_credit     <= 4'd0;
      reserve_index     <= 2'd0;
    end else begin
      if (frame_start) begin
        slot_next <= 7'd0;
        slot_end  <= (pkt_count > 7'd64) ? 7'd64 : pkt_count;
      end else if (read_issue) begin
        slot_next <= slot_next + 7'd1;
      end
      packet_read_issue <= read_issue;
      if (read_issue) packet_slot <= slot_next[5:0];
      read_wait1  <= packet_read_issue;
      read_wait2  <= read_wait1;
      read_keep0  <= read_issue;
      read_keep1  <= read_keep0 & ~frame_start;
      read_keep2  <= read_keep1 & ~frame_start;
      hold_full   <= hold_full_kept & ~drop_hold;
      staged_full <= staged_full_kept & ~drop_staged;
      if (merge_packet) merge_index <= merge_index + 2'd1;
      reserve_index <= reserve_next;
      if (frame_start) packet_credit <= {2'd0, partial_left};
      else if (packet_arrive) packet_credit <= credit_left + 4'd4;
      else packet_credit <= credit_left;
    end
  end

  always_ff @(posedge gclk) begin
    if (move_to_hold) packet_hold <= packet_data;
  end

  // Slot merge, cycle 4
  logic        merged_valid;
  logic [1:0]  merged_type;
  logic        merged_parity;
  logic        merged_block_start;
  logic [63:0] merged_payload;
  logic [63:0] merge_payload;

  always_comb begin
    if (mapped_type == TYPE_PACKET) merge_payload = packet_hold[64*merge_index +: 64];
    else if (mapped_type == TYPE_CONTROL) merge_payload = {4{2'b00, mapped_control}};
    else if (mapped_parity) merge_payload = 64'd0;
    else merge_payload = {4'b0000, mapped_video};
  end

  always_ff @(posedge gclk) begin
    if (restart) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= mapped_valid;
    end
  end

  always_ff @(posedge gclk) begin
    if (mapped_valid) begin
      merged_type        <= mapped_type;
      merged_parity      <= mapped_parity;
      merged_block_start <= mapped_block_start;
      merged_payload     <= merge_payload;
    end
  end

  // Parity and scrambling, cycle 5
  logic [15:0] coded[4];
  logic [17:0] lane_char[4];

  rs_encoder u_rs0 (.clk(gclk), .restart(restart), .valid(merged_valid), .parity(merged_parity), .data_in(merged_payload[15:0]),  .data_out(coded[0]));
  rs_encoder u_rs1 (.clk(gclk), .restart(restart), .valid(merged_valid), .parity(merged_parity), .data_in(merged_payload[31:16]), .data_out(coded[1]));
  rs_encoder u_rs2 (.clk(gclk), .restart(restart), .valid(merged_valid), .parity(merged_parity), .data_in(merged_payload[47:32]), .data_out(coded[2]));
  rs_encoder u_rs3 (.clk(gclk), .restart(restart), .valid(merged_valid), .parity(merged_parity), .data_in(merged_payload[63:48]), .data_out(coded[3]));

  char_encoder #(.SEED(16'hFFFF)) u_enc0 (.clk(gclk), .restart(restart), .valid(merged_valid), .block_start(merged_block_start), .char_type(merged_type), .payload(coded[0]), .char_out(lane_char[0]));
  char_encoder #(.SEED(16'hEEEE)) u_enc1 (.clk(gclk), .restart(restart), .valid(merged_valid), .block_start(merged_block_start), .char_type(merged_type), .payload(coded[1]), .char_out(lane_char[1]));
  char_encoder #(.SEED(16'hDDDD)) u_enc2 (.clk(gclk), .restart(restart), .valid(merged_valid), .block_start(merged_block_start), .char_type(merged_type), .payload(coded[2]), .char_out(lane_char[2]));
  char_encoder #(.SEED(16'hCCCC)) u_enc3 (.clk(gclk), .restart(restart), .valid(merged_valid), .block_start(merged_block_start), .char_type(merged_type), .payload(coded[3]), .char_out(lane_char[3]));

  // Lane FIFO write, cycle 6
  always_ff @(posedge gclk) begin
    if (restart) begin
      lane_write <= 1'b0;
    end else begin
      lane_write <= merged_valid;
    end
  end

  assign lane_wdata = {lane_char[3], lane_char[2], lane_char[1], lane_char[0]};

endmodule
