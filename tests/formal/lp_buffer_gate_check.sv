// Reassembly buffer macro gate proof

module lp_buffer_gate_check (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         link_en,
    input  logic [9:0]   line_words,
    input  logic         word_valid[4],
    input  logic [91:0]  word_data [4],
    input  logic         word_flush[4],
    input  logic         group_read,
    input  logic         stream_restart,
    input  logic [127:0] read_word [4],
    input  logic [127:0] idle_word [4]
);

  logic         word_pop        [4];
  logic         rb_ce           [4];
  logic         rb_we           [4];
  logic [7:0]   rb_addr         [4];
  logic [127:0] rb_wdata        [4];
  logic [127:0] rb_rdata        [4];
  logic         group_ready;
  logic         release_valid;
  logic         release_frame;
  logic [11:0]  release_line;
  logic         video_active;
  logic [3:0]   overflow_event;
  logic         line_error_event;
  logic [239:0] quads;

  // Take every input free, the packer's read requests too
  deskew u_deskew (.*);

  raster u_raster (.*);

  // Assume reset in the first cycle only
  // The age counts the first cycles, so that no check looks back past the
  // first one, where the registers of the check start free.
  logic [1:0] age = 2'd0;

  always_ff @(posedge clk) begin
    if (age != 2'd3) begin
      age <= age + 2'd1;
    end
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (rst);
    end
  end

  for (genvar link = 0; link < 4; link++) begin : g_buffer
    logic         gate_open;
    logic [127:0] macro_rdata;
    logic [127:0] gated_rdata;
    logic [127:0] plain_rdata;
    logic         plain_valid;

    // Take the gate from the macro wrapper
    // The stand-in macro has no array. read_word is the word at the address
    // of this cycle, and idle_word what the macro gives after an idle edge.
    sram_256x128 u_rb (
        .clk    (clk),
        .scan_en(scan_en),
        .rst    (rst),
        .ce     (rb_ce[link]),
        .we     (rb_we[link]),
        .addr   (rb_addr[link]),
        .wdata  (rb_wdata[link]),
        .rdata  (macro_rdata)
    );

    // Read the enable of the real gate
    // DROP_READ closes one gate in a read cycle and DROP_WRITE in a write
    // cycle, so that the proof is seen to fail.
`ifdef DROP_READ
    assign gate_open = u_rb.u_clock_gate.gate_enable & ~(link == 1 && !rst && group_read);
`elsif DROP_WRITE
    assign gate_open = u_rb.u_clock_gate.gate_enable & ~(link == 2 && !rst && rb_we[link]);
`else
    assign gate_open = u_rb.u_clock_gate.gate_enable;
`endif

    // Model the gated macro output, which changes only after an edge that passes
    always_ff @(posedge clk) begin
      if (gate_open) begin
        gated_rdata <= rb_ce[link] ? read_word[link] : idle_word[link];
      end
    end

    assign rb_rdata[link] = gated_rdata;

    // Keep the ungated macro output, valid after an edge with ce
    always_ff @(posedge clk) begin
      plain_rdata <= read_word[link];
      plain_valid <= rb_ce[link];
    end

    // Check that the gate passes every enabled cycle
    always_comb begin
      if (rb_ce[link]) begin
        assert (gate_open);
      end
    end

    // Check each read register load against the ungated macro
    always_ff @(posedge clk) begin
      if (age >= 2'd2 && $past(u_raster.read_returned)) begin
        assert ($past(plain_valid));
        assert (u_raster.read_data[link] == $past(plain_rdata[79:0]));
      end
    end

    // Reach a closed gate, and a load of a read that follows one
    always_ff @(posedge clk) begin
      if (age != 2'd0) begin
        cover (!gate_open && !rst);
      end
      if (age == 2'd3) begin
        cover ($past(u_raster.read_returned) && !$past(gate_open, 3));
      end
    end
  end

endmodule
