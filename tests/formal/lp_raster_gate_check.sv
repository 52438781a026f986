// Raster bank gate proof

module lp_raster_gate_check (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         group_read,
    input  logic [127:0] rb_rdata[4]
);

  logic [239:0] quads;

  // Take the reads and the macro data free
  raster dut (.*);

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

  // Check each link's read register after a cycle with its gate closed
  // DROP_READ closes one gate in a cycle in which it must pass, so that the
  // proof is seen to fail.
  for (genvar link = 0; link < 4; link++) begin : g_read_data
    logic read_enable;

`ifdef DROP_READ
    assign read_enable = dut.g_read_data[link].u_clock_gate.gate_enable
                       & ~(link == 3 && !rst && dut.read_returned && dut.read_loaded);
`else
    assign read_enable = dut.g_read_data[link].u_clock_gate.gate_enable;
`endif

    always_ff @(posedge clk) begin
      if (started && !$past(read_enable)) begin
        assert (dut.read_data[link] == $past(dut.read_data[link]));
      end
    end

    always_ff @(posedge clk) begin
      if (started) begin
        cover (!read_enable && $past(read_enable) && !rst);
      end
    end
  end

  // Check each quad register after a cycle with its gate closed
  // DROP_QUAD closes one gate in the last cycle of a run of loads.
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    logic quad_enable;

`ifdef DROP_QUAD
    assign quad_enable = dut.g_quad[quad].u_clock_gate.gate_enable
                       & ~(quad == 1 && !rst && dut.read_loaded && !dut.read_returned);
`else
    assign quad_enable = dut.g_quad[quad].u_clock_gate.gate_enable;
`endif

    always_ff @(posedge clk) begin
      if (started && !$past(quad_enable)) begin
        assert (quads[60*quad+:60] == $past(quads[60*quad+:60]));
      end
    end

    always_ff @(posedge clk) begin
      if (started) begin
        cover (!quad_enable && $past(quad_enable) && !rst);
      end
    end
  end

endmodule
