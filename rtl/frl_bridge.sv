// SDI to FRL bridge

module frl_bridge #(
    parameter int PIXELS_PER_CYCLE = 4,
    parameter logic [7:0] RING_NODE_ID = 8'h05
) (
    input  logic        core_clk,
    input  logic        sdi_clk,
    input  logic        frl_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        sdi_rst_n,
    input  logic        frl_rst_n,
    input  logic        ring_rst_n,

    input  logic [91:0] sdi_rx0_data,
    input  logic [91:0] sdi_rx1_data,
    input  logic [91:0] sdi_rx2_data,
    input  logic [91:0] sdi_rx3_data,
    input  logic        sdi_rx0_valid,
    input  logic        sdi_rx1_valid,
    input  logic        sdi_rx2_valid,
    input  logic        sdi_rx3_valid,

    output logic [35:0] frl_tx0_data,
    output logic [35:0] frl_tx1_data,
    output logic [35:0] frl_tx2_data,
    output logic [35:0] frl_tx3_data,

    input  logic [7:0]  ring_rx_data,
    input  logic        ring_rx_valid,
    output logic [7:0]  ring_tx_data,
    output logic        ring_tx_valid,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

  // Check sizing parameter
  if (PIXELS_PER_CYCLE != 4) begin : g_pixels_per_cycle_check
    $error("frl_bridge supports PIXELS_PER_CYCLE = 4 only");
  end

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // Reset synchronizers
  logic core_rst;
  logic sdi_rst;
  logic frl_rst;
  logic ring_rst;

  reset_sync u_core_rst_sync (.clk(core_clk), .rst_n_in(core_rst_n), .test_mode(test_mode), .rst(core_rst));
  reset_sync u_sdi_rst_sync  (.clk(sdi_clk),  .rst_n_in(sdi_rst_n),  .test_mode(test_mode), .rst(sdi_rst));
  reset_sync u_frl_rst_sync  (.clk(frl_clk),  .rst_n_in(frl_rst_n),  .test_mode(test_mode), .rst(frl_rst));
  reset_sync u_ring_rst_sync (.clk(ring_clk), .rst_n_in(ring_rst_n), .test_mode(test_mode), .rst(ring_rst));

  // Configuration in core_clk
  logic       link_en;
  logic [4:0] threshold;
  logic [6:0] pkt_count;
  logic [9:0] line_words;

  // Ingress
  logic [91:0] sdi_data  [4];
  logic        sdi_valid [4];
  logic [91:0] word_data [4];
  logic        word_valid[4];
  logic        word_pop  [4];
  logic        word_flush[4];

  assign sdi_data[0]  = sdi_rx0_data;
  assign sdi_data[1]  = sdi_rx1_data;
  assign sdi_data[2]  = sdi_rx2_data;
  assign sdi_data[3]  = sdi_rx3_data;
  assign sdi_valid[0] = sdi_rx0_valid;
  assign sdi_valid[1] = sdi_rx1_valid;
  assign sdi_valid[2] = sdi_rx2_valid;
  assign sdi_valid[3] = sdi_rx3_valid;

  for (genvar link = 0; link < 4; link++) begin : g_ingress
    sdi_ingress u_ingress (
        .sdi_clk   (sdi_clk),
        .sdi_rst   (sdi_rst),
        .core_clk  (core_clk),
        .core_rst  (core_rst),
        .rx_data   (sdi_data[link]),
        .rx_valid  (sdi_valid[link]),
        .word_valid(word_valid[link]),
        .word_data (word_data[link]),
        .word_pop  (word_pop[link]),
        .word_flush(word_flush[link])
    );
  end

  // Deskew and reassembly buffers
  logic         rb_ce   [4];
  logic         rb_we   [4];
  logic [7:0]   rb_addr [4];
  logic [127:0] rb_wdata[4];
  logic [127:0] rb_rdata[4];

  logic        group_ready;
  logic        group_read;
  logic        release_valid;
  logic        release_frame;
  logic [11:0] release_line;
  logic        stream_restart;
  logic        video_active;
  logic [3:0]  overflow_event;
  logic        line_error_event;

  deskew u_deskew (
      .clk             (core_clk),
      .rst             (core_rst),
      .link_en         (link_en),
      .line_words      (line_words),
      .word_valid      (word_valid),
      .word_data       (word_data),
      .word_pop        (word_pop),
      .word_flush      (word_flush),
      .rb_ce           (rb_ce),
      .rb_we           (rb_we),
      .rb_addr         (rb_addr),
      .rb_wdata        (rb_wdata),
      .group_ready     (group_ready),
      .group_read      (group_read),
      .stream_restart  (stream_restart),
      .release_valid   (release_valid),
      .release_frame   (release_frame),
      .release_line    (release_line),
      .video_active    (video_active),
      .overflow_event  (overflow_event),
      .line_error_event(line_error_event)
  );

  sram_256x128 u_rb0 (.clk(core_clk), .ce(rb_ce[0]), .we(rb_we[0]), .addr(rb_addr[0]), .wdata(rb_wdata[0]), .rdata(rb_rdata[0]));
  sram_256x128 u_rb1 (.clk(core_clk), .ce(rb_ce[1]), .we(rb_we[1]), .addr(rb_addr[1]), .wdata(rb_wdata[1]), .rdata(rb_rdata[1]));
  sram_256x128 u_rb2 (.clk(core_clk), .ce(rb_ce[2]), .we(rb_we[2]), .addr(rb_addr[2]), .wdata(rb_wdata[2]), .rdata(rb_rdata[2]));
  sram_256x128 u_rb3 (.clk(core_clk), .ce(rb_ce[3]), .we(rb_we[3]), .addr(rb_addr[3]), .wdata(rb_wdata[3]), .rdata(rb_rdata[3]));

  // Raster
  logic [239:0] quads;

  raster u_raster (
      .clk       (core_clk),
      .rst       (core_rst),
      .group_read(group_read),
      .rb_rdata  (rb_rdata),
      .quads     (quads)
  );

  // Staging buffer
  logic         stage_ce   [2];
  logic         stage_we   [2];
  logic [5:0]   stage_addr [2];
  logic [255:0] stage_wdata[2];
  logic [255:0] stage_rdata[2];

  logic         packet_read;
  logic [5:0]   packet_slot;
  logic         packet_data_valid;
  logic [255:0] packet_data;
  logic         packets_enabled;

  logic         command_valid;
  logic [1:0]   command_op;
  logic [5:0]   command_slot;
  logic [255:0] command_data;
  logic         commit_pending;
  logic         active_bank;
  logic         write_refused_event;

  staging u_staging (
      .clk                (core_clk),
      .rst                (core_rst),
      .scan_en            (scan_en),
      .command_valid      (command_valid),
      .command_op         (command_op),
      .command_slot       (command_slot),
      .command_data       (command_data),
      .frame_start        (release_valid & release_frame),
      .video_active       (video_active),
      .packet_read        (packet_read),
      .packet_slot        (packet_slot),
      .packet_data_valid  (packet_data_valid),
      .packet_data        (packet_data),
      .packets_enabled    (packets_enabled),
      .commit_pending     (commit_pending),
      .active_bank        (active_bank),
      .write_refused_event(write_refused_event),
      .stage_ce           (stage_ce),
      .stage_we           (stage_we),
      .stage_addr         (stage_addr),
      .stage_wdata        (stage_wdata),
      .stage_rdata        (stage_rdata)
  );

  sram_64x256 u_stage0 (.clk(core_clk), .ce(stage_ce[0]), .we(stage_we[0]), .addr(stage_addr[0]), .wdata(stage_wdata[0]), .rdata(stage_rdata[0]));
  sram_64x256 u_stage1 (.clk(core_clk), .ce(stage_ce[1]), .we(stage_we[1]), .addr(stage_addr[1]), .wdata(stage_wdata[1]), .rdata(stage_rdata[1]));

  // Packer
  logic        lane_write;
  logic [71:0] lane_wdata;
  logic [5:0]  lane_read_pointer;
  logic        lane_write_flush;
  logic        lane_overflow_event;

  packer u_packer (
      .clk              (core_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .link_en          (link_en),
      .threshold        (threshold),
      .pkt_count        (pkt_count),
      .group_ready      (group_ready),
      .group_read       (group_read),
      .release_valid    (release_valid),
      .release_frame    (release_frame),
      .release_line     (release_line),
      .stream_restart   (stream_restart),
      .quads            (quads),
      .packets_enabled  (packets_enabled),
      .packet_read      (packet_read),
      .packet_slot      (packet_slot),
      .packet_data_valid(packet_data_valid),
      .packet_data      (packet_data),
      .lane_read_pointer(lane_read_pointer),
      .lane_write_flush (lane_write_flush),
      .lane_write       (lane_write),
      .lane_wdata       (lane_wdata)
  );

  // Lane FIFO and egress
  logic         pair_available;
  logic         pair_read;
  logic [143:0] pair_data;
  logic         lane_read_flush;
  logic         underflow_toggle;

  lane_fifo u_lanes (
      .wr_clk             (core_clk),
      .wr_rst             (core_rst | ~link_en),
      .wr_en              (lane_write),
      .wr_data            (lane_wdata),
      .wr_read_pointer    (lane_read_pointer),
      .wr_flush           (lane_write_flush),
      .wr_overflow_event  (lane_overflow_event),
      .rd_clk             (frl_clk),
      .rd_rst             (frl_rst),
      .rd_pair_available  (pair_available),
      .rd_pair_read       (pair_read),
      .rd_pair_data       (pair_data),
      .rd_flush           (lane_read_flush)
  );

  frl_egress u_egress (
      .clk             (frl_clk),
      .rst             (frl_rst),
      .flush           (lane_read_flush),
      .pair_available  (pair_available),
      .pair_read       (pair_read),
      .pair_data       (pair_data),
      .underflow_toggle(underflow_toggle),
      .tx0_data        (frl_tx0_data),
      .tx1_data        (frl_tx1_data),
      .tx2_data        (frl_tx2_data),
      .tx3_data        (frl_tx3_data)
  );

  // Core control and status
  logic [22:0]  config_core;
  logic [11:0]  status_core;
  logic         core_command_valid;
  logic [263:0] core_command;

  core_control u_control (
      .clk                (core_clk),
      .rst                (core_rst),
      .config_bits        (config_core),
      .link_en            (link_en),
      .threshold          (threshold),
      .pkt_count          (pkt_count),
      .line_words         (line_words),
      .command_in_valid   (core_command_valid),
      .command_in         (core_command),
      .command_valid      (command_valid),
      .command_op         (command_op),
      .command_slot       (command_slot),
      .command_data       (command_data),
      .overflow_event     (overflow_event),
      .line_error_event   (line_error_event),
      .underflow_toggle   (underflow_toggle),
      .write_refused_event(write_refused_event),
      .lane_overflow_event(lane_overflow_event),
      .commit_pending     (commit_pending),
      .active_bank        (active_bank),
      .packets_enabled    (packets_enabled),
      .video_active       (video_active),
      .status_bits        (status_core)
  );

  // Ring crossings
  logic [22:0]  config_ring;
  logic [11:0]  status_ring;
  logic         ring_command_valid;
  logic [263:0] ring_command;
  logic         ring_command_busy;

  mirror_sync #(.WIDTH(23)) u_config_sync (
      .src_clk (ring_clk),
      .src_rst (ring_rst),
      .src_data(config_ring),
      .dst_clk (core_clk),
      .dst_rst (core_rst),
      .dst_data(config_core)
  );

  mirror_sync #(.WIDTH(12)) u_status_sync (
      .src_clk (core_clk),
      .src_rst (core_rst),
      .src_data(status_core),
      .dst_clk (ring_clk),
      .dst_rst (ring_rst),
      .dst_data(status_ring)
  );

  command_sync #(.WIDTH(264)) u_command_sync (
      .src_clk  (ring_clk),
      .src_rst  (ring_rst),
      .src_valid(ring_command_valid),
      .src_data (ring_command),
      .src_busy (ring_command_busy),
      .dst_clk  (core_clk),
      .dst_rst  (core_rst),
      .dst_valid(core_command_valid),
      .dst_data (core_command)
  );

  // Ring node
  ring_node #(.NODE_ID(RING_NODE_ID)) u_ring (
      .clk          (ring_clk),
      .rst          (ring_rst),
      .rx_data      (ring_rx_data),
      .rx_valid     (ring_rx_valid),
      .tx_data      (ring_tx_data),
      .tx_valid     (ring_tx_valid),
      .config_bits  (config_ring),
      .status_bits  (status_ring),
      .command_valid(ring_command_valid),
      .command      (ring_command),
      .command_busy (ring_command_busy)
  );

endmodule
