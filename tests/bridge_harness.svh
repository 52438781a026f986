// Bridge harness for the check benches

  // Clocks
  logic core_clk = 1'b0;
  logic sdi_clk  = 1'b0;
  logic frl_clk  = 1'b0;
  logic ring_clk = 1'b0;

  // The core period comes from the build, in ps, for each speed grade
`ifndef CORE_PERIOD_PS
`define CORE_PERIOD_PS 941.176
`endif
  localparam real CORE_PERIOD = `CORE_PERIOD_PS;

  initial $display("%m: core_clk period %0.3f ps", CORE_PERIOD);

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #3367    sdi_clk  = ~sdi_clk;
  always #1800    frl_clk  = ~frl_clk;
  always #10000   ring_clk = ~ring_clk;

  // Ports
  logic        core_rst_n = 1'b0;
  logic        sdi_rst_n  = 1'b0;
  logic        frl_rst_n  = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [91:0] sdi_data [4];
  logic        sdi_valid[4];
  logic [35:0] frl_tx_data[4];
  logic [7:0]  ring_rx_data  = '0;
  logic        ring_rx_valid = 1'b0;
  logic [7:0]  ring_tx_data;
  logic        ring_tx_valid;
  logic [15:0] scan_out;

  initial begin
    for (int link = 0; link < 4; link++) begin
      sdi_data[link]  = '0;
      sdi_valid[link] = 1'b0;
    end
  end

  frl_bridge dut (
      .core_clk     (core_clk),
      .sdi_clk      (sdi_clk),
      .frl_clk      (frl_clk),
      .ring_clk     (ring_clk),
      .core_rst_n   (core_rst_n),
      .sdi_rst_n    (sdi_rst_n),
      .frl_rst_n    (frl_rst_n),
      .ring_rst_n   (ring_rst_n),
      .sdi_rx0_data (sdi_data[0]),
      .sdi_rx1_data (sdi_data[1]),
      .sdi_rx2_data (sdi_data[2]),
      .sdi_rx3_data (sdi_data[3]),
      .sdi_rx0_valid(sdi_valid[0]),
      .sdi_rx1_valid(sdi_valid[1]),
      .sdi_rx2_valid(sdi_valid[2]),
      .sdi_rx3_valid(sdi_valid[3]),
      .frl_tx0_data (frl_tx_data[0]),
      .frl_tx1_data (frl_tx_data[1]),
      .frl_tx2_data (frl_tx_data[2]),
      .frl_tx3_data (frl_tx_data[3]),
      .ring_rx_data (ring_rx_data),
      .ring_rx_valid(ring_rx_valid),
      .ring_tx_data (ring_tx_data),
      .ring_tx_valid(ring_tx_valid),
      .test_mode    (1'b0),
      .scan_en      (1'b0),
      .scan_in      (16'h0000),
      .scan_out     (scan_out)
  );

  // Ring access
  int ring_acks = 0;

  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] frame[4];
    frame = '{8'h05, 8'h01, address, value};
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_rx_valid = 1'b1;
      ring_rx_data  = frame[i];
    end
    @(negedge ring_clk);
    ring_rx_valid = 1'b0;
    ring_rx_data  = '0;
    repeat (8) @(negedge ring_clk);
  endtask

  // Count acknowledged frames on the ring output
  logic [2:0] ring_byte = '0;

  always @(negedge ring_clk) begin
    if (ring_tx_valid === 1'b1) begin
      if (ring_byte == 3'd1 && ring_tx_data[7]) begin
        ring_acks++;
      end
      ring_byte <= ring_byte + 3'd1;
    end else begin
      ring_byte <= '0;
    end
  end

  // SDI lines
  // Each link starts its lines a few words after the one before, as skewed
  // links do. Pixel values follow link, line and word.
  task automatic send_lines(input int link);
    repeat (link * 3) @(posedge sdi_clk);
    for (int line = 0; line < LINES; line++) begin
      for (int word = 0; word < LINE_WORDS + BLANK_WORDS; word++) begin
        @(posedge sdi_clk);
        #500;
        if (word < LINE_WORDS) begin
          sdi_valid[link] = 1'b1;
          sdi_data[link][91:80] = 12'(100 + line);
          for (int pixel = 0; pixel < 4; pixel++) begin
            sdi_data[link][20*pixel +: 20] = 20'((link << 16) ^ (line << 10) ^ (word << 2) ^ pixel);
          end
        end else begin
          sdi_valid[link] = 1'b0;
        end
      end
    end
    @(posedge sdi_clk);
    #500;
    sdi_valid[link] = 1'b0;
  endtask
