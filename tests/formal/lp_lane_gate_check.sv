// Lane FIFO storage gate proof

module lp_lane_gate_check (
    input  logic        clk,
    input  logic        wr_rst,
    input  logic        wr_domain_rst,
    input  logic        scan_en,
    input  logic        wr_en,
    input  logic [71:0] wr_data,
    input  logic        rd_rst,
    input  logic        rd_pair_read
);

  logic [5:0]   wr_read_pointer;
  logic         wr_flush;
  logic         wr_overflow_event;
  logic         rd_pair_available;
  logic [143:0] rd_pair_data;
  logic         rd_flush;

  // Run both sides on one clock
  // The gates and the storage belong to the write side alone, so the read
  // side's clock does not matter to the proof.
  lane_fifo dut (
      .wr_clk(clk),
      .rd_clk(clk),
      .*
  );

  // Assume both resets in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (wr_rst && wr_domain_rst && rd_rst);
    end
  end

  // Check each group's words after a cycle with its gate closed
  // DROP_GROUP closes the first group's gate as its first word is written,
  // so that the proof is seen to fail.
  for (genvar group = 0; group < 4; group++) begin : g_storage_group
    logic group_enable;

`ifdef DROP_GROUP
    assign group_enable = dut.g_storage_group[group].u_clock_gate.gate_enable
                        & ~(group == 0 && !wr_domain_rst && dut.write_accept && dut.write_pointer[2:0] == 3'd0);
`else
    assign group_enable = dut.g_storage_group[group].u_clock_gate.gate_enable;
`endif

    for (genvar word = 8 * group; word < 8 * group + 8; word++) begin : g_word
      always_ff @(posedge clk) begin
        if (started && !$past(group_enable)) begin
          assert (dut.storage[word] == $past(dut.storage[word]));
        end
      end
    end

    // Reach the gate closed while another group is written
    always_ff @(posedge clk) begin
      if (started) begin
        cover (!group_enable && dut.write_accept && !wr_domain_rst);
      end
    end
  end

endmodule
