// Deskew bank gate proof

module lp_deskew_gate_check (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        link_en,
    input  logic [9:0]  line_words,
    input  logic        word_valid[4],
    input  logic [91:0] word_data [4],
    input  logic        word_flush[4],
    input  logic        group_read,
    input  logic        stream_restart
);

  logic         word_pop        [4];
  logic         rb_ce           [4];
  logic         rb_we           [4];
  logic [7:0]   rb_addr         [4];
  logic [127:0] rb_wdata        [4];
  logic         group_ready;
  logic         release_valid;
  logic         release_frame;
  logic [11:0]  release_line;
  logic         video_active;
  logic [3:0]   overflow_event;
  logic         line_error_event;

  // Take every input free, the packer's read requests too
  deskew dut (.*);

  // Assume reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_link
    logic capture_enable;
    logic write_enable;

    // Read the enables of the real gates
    // DROP_CAPTURE and DROP_WRITE close one gate in a cycle in which it must
    // pass, so that the proof is seen to fail.
`ifdef DROP_CAPTURE
    assign capture_enable = dut.g_link[link].u_capture_gate.gate_enable
                          & ~(link == 2 && !rst && dut.word_pop[link] && dut.g_link[link].capture_valid);
`else
    assign capture_enable = dut.g_link[link].u_capture_gate.gate_enable;
`endif

`ifdef DROP_WRITE
    assign write_enable = dut.g_link[link].u_write_gate.gate_enable
                        & ~(link == 1 && !rst && dut.g_link[link].write_word && dut.g_link[link].pending_valid);
`else
    assign write_enable = dut.g_link[link].u_write_gate.gate_enable;
`endif

    // Check each gated register after a cycle with its gate closed
    always_ff @(posedge clk) begin
      if (started && !$past(capture_enable)) begin
        assert (dut.g_link[link].capture_line == $past(dut.g_link[link].capture_line));
        assert (dut.g_link[link].capture_pixels == $past(dut.g_link[link].capture_pixels));
      end
      if (started && !$past(write_enable)) begin
        assert (dut.g_link[link].pending_address == $past(dut.g_link[link].pending_address));
        assert (dut.g_link[link].pending_pixels == $past(dut.g_link[link].pending_pixels));
      end
    end

    // Reach each gate closed while its register holds a word
    always_ff @(posedge clk) begin
      if (started) begin
        cover (!capture_enable && dut.g_link[link].capture_valid && $past(capture_enable));
        cover (!write_enable && dut.g_link[link].pending_valid && $past(write_enable));
      end
    end
  end

endmodule
