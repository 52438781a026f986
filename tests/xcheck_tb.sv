// Unknown outputs after reset

`timescale 1ps / 1fs

module xcheck_tb;

  localparam int LINE_WORDS  = 32;
  localparam int BLANK_WORDS = 12;
  localparam int LINES       = 12;

  // Clock cycles after a release before the outputs are judged
  // Two synchronizer stages and the output register.
  localparam int SETTLE_CYCLES = 3;

  `include "bridge_harness.svh"

  int failures = 0;
  int samples  = 0;
  int words    = 0;

  task automatic report_unknown(input string port, input logic [35:0] value);
    failures++;
    if (failures <= 20) begin
      $display("xcheck: FAIL %s is %h at %0.1f ns", port, value, $realtime / 1000.0);
    end
  endtask

  // Judge each domain once its release has settled
  bit ring_judged = 1'b0;
  bit frl_judged  = 1'b0;
  bit core_judged = 1'b0;

  always @(negedge ring_clk) begin
    if (ring_judged) begin
      samples++;
      if ($isunknown(ring_tx_valid)) begin
        report_unknown("ring_tx_valid", 36'(ring_tx_valid));
      end
      if ($isunknown(ring_tx_data)) begin
        report_unknown("ring_tx_data", 36'(ring_tx_data));
      end
    end
  end

  always @(negedge frl_clk) begin
    if (frl_judged) begin
      samples++;
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(frl_tx_data[lane])) begin
          report_unknown($sformatf("frl_tx%0d_data", lane), frl_tx_data[lane]);
        end
      end
      if (frl_tx_data[0] != '0) begin
        words++;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_judged) begin
      samples++;
      if ($isunknown(scan_out)) begin
        report_unknown("scan_out", 36'(scan_out));
      end
    end
  end

  // Release each reset and start judging its outputs
  task automatic release_ring();
    ring_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge ring_clk);
    ring_judged = 1'b1;
  endtask

  task automatic release_frl();
    frl_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge frl_clk);
    frl_judged = 1'b1;
  endtask

  task automatic release_core();
    core_rst_n = 1'b1;
    sdi_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_judged = 1'b1;
  endtask

  // Run
  initial begin
    $display("xcheck: every register starts unknown, resets asserted");
    #100ns;
    fork
      release_ring();
      release_frl();
      release_core();
    join
    $display("xcheck: resets released with the link disabled, outputs judged from %0.1f ns",
             $realtime / 1000.0);

    // Send lines from the release on and enable the link part way through
    $display("xcheck: sending %0d lines on four links", LINES);
    fork
      send_lines(0);
      send_lines(1);
      send_lines(2);
      send_lines(3);
      begin
        #1500ns;
        $display("xcheck: link enabled");
        ring_write(8'h04, 8'(LINE_WORDS));
        ring_write(8'h05, 8'(LINE_WORDS >> 8));
        ring_write(8'h01, 8'h01);
        repeat (20) @(posedge ring_clk);
        if (ring_acks != 3) begin
          failures++;
          $display("xcheck: FAIL %0d of 3 ring writes acknowledged", ring_acks);
        end
      end
    join
    #2us;

    $display("xcheck: %0d samples, %0d lane words carried characters", samples, words);
    if (words == 0) begin
      failures++;
      $display("xcheck: FAIL no character reached the lanes");
    end
    if (failures > 0) begin
      $error("xcheck: FAIL, %0d unknown samples or errors", failures);
    end else begin
      $display("xcheck: PASS");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200us;
    $error("xcheck: FAIL, watchdog");
    $finish;
  end

endmodule
