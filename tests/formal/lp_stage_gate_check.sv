// Staging macro gate proof

module lp_stage_gate_check (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         command_valid,
    input  logic [1:0]   command_op,
    input  logic [5:0]   command_slot,
    input  logic [255:0] command_data,
    input  logic         frame_start,
    input  logic         video_active,
    input  logic         packet_read,
    input  logic [5:0]   packet_slot,
    input  logic [255:0] read_word[2],
    input  logic [255:0] idle_word[2]
);

  logic         packet_data_valid;
  logic [255:0] packet_data;
  logic         packets_enabled;
  logic         commit_pending;
  logic         active_bank;
  logic         write_refused_event;
  logic         stage_ce   [2];
  logic         stage_we   [2];
  logic [5:0]   stage_addr [2];
  logic [255:0] stage_wdata[2];
  logic [255:0] stage_rdata[2];

  staging dut (.*);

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

  logic         gate_open  [2];
  logic [255:0] plain_rdata[2];
  logic         plain_valid[2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [255:0] macro_rdata;
    logic [255:0] gated_rdata;

    // Take the gate from the macro wrapper
    // The stand-in macro has no array. read_word is the word at the address
    // of this cycle, and idle_word what the macro gives after an idle edge.
    sram_64x256 u_stage (
        .clk    (clk),
        .scan_en(scan_en),
        .rst    (rst),
        .ce     (stage_ce[bank]),
        .we     (stage_we[bank]),
        .addr   (stage_addr[bank]),
        .wdata  (stage_wdata[bank]),
        .rdata  (macro_rdata)
    );

    // Read the enable of the real gate
    // DROP_READ closes one gate in a packet read and DROP_WRITE in a shadow
    // write, so that the proof is seen to fail.
`ifdef DROP_READ
    assign gate_open[bank] = u_stage.u_clock_gate.gate_enable
                           & ~(bank == 0 && !rst && packet_read && !active_bank);
`elsif DROP_WRITE
    assign gate_open[bank] = u_stage.u_clock_gate.gate_enable & ~(bank == 1 && !rst && stage_we[bank]);
`else
    assign gate_open[bank] = u_stage.u_clock_gate.gate_enable;
`endif

    // Model the gated macro output, which changes only after an edge that passes
    always_ff @(posedge clk) begin
      if (gate_open[bank]) begin
        gated_rdata <= stage_ce[bank] ? read_word[bank] : idle_word[bank];
      end
    end

    assign stage_rdata[bank] = gated_rdata;

    // Keep the ungated macro output, valid after an edge with ce
    always_ff @(posedge clk) begin
      plain_rdata[bank] <= read_word[bank];
      plain_valid[bank] <= stage_ce[bank];
    end

    // Check that the gate passes every enabled cycle
    always_comb begin
      if (stage_ce[bank]) begin
        assert (gate_open[bank]);
      end
    end

    // Reach a closed gate
    always_ff @(posedge clk) begin
      if (age != 2'd0) begin
        cover (!gate_open[bank] && !rst);
      end
    end
  end

  // Check the packet and copy loads against the ungated macros
  // A packet load takes the bank kept with its read, a copy load the active bank.
  always_ff @(posedge clk) begin
    if (age >= 2'd2 && $past(dut.packet_capture)) begin
      assert ($past(plain_valid[dut.packet_bank]));
      assert (packet_data == $past(plain_rdata[dut.packet_bank]));
    end
    if (age >= 2'd2 && $past(dut.copy_capture)) begin
      assert ($past(plain_valid[active_bank]));
      assert (dut.write_data == $past(plain_rdata[active_bank]));
    end
  end

  // Reach a packet load and a copy load, each after a closed gate
  always_ff @(posedge clk) begin
    if (age == 2'd3) begin
      cover ($past(dut.packet_capture) && !$past(gate_open[0], 3) && !$past(gate_open[1], 3));
      cover ($past(dut.copy_capture) && $past(dut.copy_capture_slot) == 6'd1);
    end
  end

endmodule
