// Scan shift through every chain

`timescale 1ps / 1fs

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam time PERIOD = 10ns;

  // Chain lengths in flops, written from the scan stage's chain report
  `include "scan_chains.svh"

  logic        test_clk = 1'b0;
  logic [15:0] scan_in  = '0;
  logic [15:0] scan_out;

  always #(PERIOD / 2) test_clk = ~test_clk;

  // Shift mode: one test clock on all four clock ports
  // With test_mode high the reset ports reach the registers directly, so
  // holding them high keeps every domain out of reset.
  frl_bridge dut (
      .core_clk     (test_clk),
      .sdi_clk      (test_clk),
      .frl_clk      (test_clk),
      .ring_clk     (test_clk),
      .core_rst_n   (1'b1),
      .sdi_rst_n    (1'b1),
      .frl_rst_n    (1'b1),
      .ring_rst_n   (1'b1),
      .sdi_rx0_data ('0),
      .sdi_rx1_data ('0),
      .sdi_rx2_data ('0),
      .sdi_rx3_data ('0),
      .sdi_rx0_valid(1'b0),
      .sdi_rx1_valid(1'b0),
      .sdi_rx2_valid(1'b0),
      .sdi_rx3_valid(1'b0),
      .frl_tx0_data (),
      .frl_tx1_data (),
      .frl_tx2_data (),
      .frl_tx3_data (),
      .ring_rx_data ('0),
      .ring_rx_valid(1'b0),
      .ring_tx_data (),
      .ring_tx_valid(),
      .test_mode    (1'b1),
      .scan_en      (1'b1),
      .scan_in      (scan_in),
      .scan_out     (scan_out)
  );

  // Bits shifted in, one queue per chain, indexed by falling edge
  logic history[CHAINS][$];
  int   arrived[CHAINS];
  int   failures[CHAINS];

  initial begin
    int longest;
    int cycles;
    int total_failures;
    int seed;

    longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    cycles = 3 * longest;
    seed   = 1;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift a random pattern and check each bit as it leaves its chain
    // Every SDFHx1 inverts, so a chain of odd length gives each bit back
    // inverted. A bit put on scan_in at falling edge n leaves the chain at
    // falling edge n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        length = CHAIN_LENGTH[chain];
        if (cycle >= length) begin
          logic expected;
          expected = history[chain][cycle-length] ^ length[0];
          if (scan_out[chain] === expected) begin
            arrived[chain]++;
          end else begin
            failures[chain]++;
            if (failures[chain] <= 3) begin
              $display("scan_shift: FAIL chain %0d, bit %0d of the pattern left as %b, expected %b",
                       chain, cycle - length, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = 1'($urandom(seed + chain * cycles + cycle));
        history[chain].push_back(scan_in[chain]);
      end
      if (cycle % longest == longest - 1) begin
        $display("scan_shift: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Report each chain
    total_failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d, %0d flops, %0d bits arrived, %0d wrong", chain, CHAIN_LENGTH[chain],
               arrived[chain], failures[chain]);
      total_failures += failures[chain];
      if (arrived[chain] == 0) begin
        total_failures++;
      end
    end
    if (total_failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d bits did not arrive", total_failures);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule
