// Workload counts for clock gating

module gate_counts (
    input logic clk,
    input logic rst
);

  // Row layout
  // Each gated bank has a load, a clear and an open row. The open row is the
  // count of cycles in which its gate must pass an edge.
  localparam int MACRO_ROWS   = 2;
  localparam int DESKEW_ROWS  = 20;
  localparam int READ_ROWS    = DESKEW_ROWS + 24;
  localparam int QUAD_ROWS    = READ_ROWS + 12;
  localparam int GROUP_ROWS   = QUAD_ROWS + 12;
  localparam int WORD_ROWS    = GROUP_ROWS + 12;
  localparam int INGRESS_ROWS = WORD_ROWS + 32;
  localparam int STAGING_ROW  = INGRESS_ROWS + 12;
  localparam int PACKER_ROW   = STAGING_ROW + 1;
  localparam int ROWS         = PACKER_ROW + 1;

  string  item     [ROWS];
  string  quantity [ROWS];
  string  gate     [ROWS];
  int     flops    [ROWS];
  bit     absent   [ROWS];
  logic   condition[ROWS];
  longint whole    [ROWS];
  longint after    [ROWS];

  // Open the window at the first edge after the core reset's release
  // The reset is sampled between edges, so every counter sees the same window.
  bit released = 1'b0;

  always @(negedge clk) begin
    if (rst === 1'b0) begin
      released <= 1'b1;
    end
  end

  // Name a row
  function automatic void name_row(input int row, input string row_item, input string row_quantity,
                                   input int row_flops, input string row_gate);
    item[row]     = row_item;
    quantity[row] = row_quantity;
    flops[row]    = row_flops;
    gate[row]     = row_gate;
  endfunction

  // Name the load, clear and open rows of a bank
  function automatic void name_bank(input int row, input string bank, input int bank_flops,
                                    input string bank_gate, input bit has_clear);
    name_row(row, bank, "load", bank_flops, "-");
    name_row(row + 1, bank, "clear", bank_flops, "-");
    name_row(row + 2, bank, "open", bank_flops, bank_gate);
    absent[row + 1] = !has_clear;
  endfunction

  // Clock and reset
  assign condition[0] = 1'b1;
  assign condition[1] = rst;

  initial begin
    name_row(0, "core_clk", "cycles", 0, "-");
    name_row(1, "core_rst", "high", 0, "-");
  end

  // Macro enable, write and open cycles
  `define GATE_COUNTS_MACRO(index, macro) \
    assign condition[MACRO_ROWS + 3 * index]     = macro.ce; \
    assign condition[MACRO_ROWS + 3 * index + 1] = macro.ce & macro.we; \
    assign condition[MACRO_ROWS + 3 * index + 2] = macro.ce | rst; \
    initial begin \
      name_row(MACRO_ROWS + 3 * index, `"macro`", "enabled", 0, "-"); \
      name_row(MACRO_ROWS + 3 * index + 1, `"macro`", "write", 0, "-"); \
      name_row(MACRO_ROWS + 3 * index + 2, `"macro`", "open", 0, `"macro.u_clock_gate.u_icg`"); \
    end

  `GATE_COUNTS_MACRO(0, u_rb0)
  `GATE_COUNTS_MACRO(1, u_rb1)
  `GATE_COUNTS_MACRO(2, u_rb2)
  `GATE_COUNTS_MACRO(3, u_rb3)
  `GATE_COUNTS_MACRO(4, u_stage0)
  `GATE_COUNTS_MACRO(5, u_stage1)

  `undef GATE_COUNTS_MACRO

  // Deskew capture and write registers
  for (genvar link = 0; link < 4; link++) begin : g_deskew
    localparam int CAPTURE = DESKEW_ROWS + 6 * link;
    localparam int PENDING = CAPTURE + 3;

    assign condition[CAPTURE]     = u_deskew.word_pop[link];
    assign condition[CAPTURE + 1] = 1'b0;
    assign condition[CAPTURE + 2] = u_deskew.word_pop[link] | rst;
    assign condition[PENDING]     = u_deskew.g_link[link].write_word;
    assign condition[PENDING + 1] = 1'b0;
    assign condition[PENDING + 2] = u_deskew.g_link[link].write_word | rst;

    initial begin
      name_bank(CAPTURE, $sformatf("u_deskew.g_link[%0d].capture", link),
                $bits(u_deskew.g_link[link].capture_line) + $bits(u_deskew.g_link[link].capture_pixels),
                $sformatf("u_deskew.g_link[%0d].u_capture_gate.u_icg", link), 1'b0);
      name_bank(PENDING, $sformatf("u_deskew.g_link[%0d].pending", link),
                $bits(u_deskew.g_link[link].pending_address) + $bits(u_deskew.g_link[link].pending_pixels),
                $sformatf("u_deskew.g_link[%0d].u_write_gate.u_icg", link), 1'b0);
    end
  end

  // Raster read data and quads
  for (genvar link = 0; link < 4; link++) begin : g_read_data
    localparam int ROW = READ_ROWS + 3 * link;

    assign condition[ROW]     = u_raster.read_returned;
    assign condition[ROW + 1] = 1'b0;
    assign condition[ROW + 2] = u_raster.read_returned | rst;

    initial begin
      name_bank(ROW, $sformatf("u_raster.read_data[%0d]", link), $bits(u_raster.read_data[link]),
                $sformatf("u_raster.g_read_data[%0d].u_clock_gate.u_icg", link), 1'b0);
    end
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    localparam int ROW = QUAD_ROWS + 3 * quad;

    assign condition[ROW]     = u_raster.read_loaded;
    assign condition[ROW + 1] = 1'b0;
    assign condition[ROW + 2] = u_raster.read_loaded | rst;

    initial begin
      name_bank(ROW, $sformatf("u_raster.quads[%0d]", quad), $bits(u_raster.quads) / 4,
                $sformatf("u_raster.g_quad[%0d].u_clock_gate.u_icg", quad), 1'b0);
    end
  end

  // Lane FIFO storage, by group of eight words and by word
  for (genvar group = 0; group < 4; group++) begin : g_storage_group
    localparam int ROW = GROUP_ROWS + 3 * group;

    logic load;

    assign load               = u_lanes.write_accept & (u_lanes.write_pointer[4:3] == 2'(group));
    assign condition[ROW]     = load;
    assign condition[ROW + 1] = 1'b0;
    assign condition[ROW + 2] = load | rst;

    initial begin
      name_bank(ROW, $sformatf("u_lanes.storage[%0d:%0d]", 8 * group + 7, 8 * group),
                8 * $bits(u_lanes.storage[0]),
                $sformatf("u_lanes.g_storage_group[%0d].u_clock_gate.u_icg", group), 1'b0);
    end
  end

  for (genvar word = 0; word < 32; word++) begin : g_storage_word
    assign condition[WORD_ROWS + word] = u_lanes.write_accept & (u_lanes.write_pointer[4:0] == 5'(word));

    initial begin
      name_row(WORD_ROWS + word, $sformatf("u_lanes.storage[%0d]", word), "load",
               $bits(u_lanes.storage[word]), "-");
    end
  end

  // Ingress FIFO read pointers, which also clear on the SDI side's reset
  for (genvar link = 0; link < 4; link++) begin : g_ingress_read
    localparam int ROW = INGRESS_ROWS + 3 * link;

    assign condition[ROW]     = g_ingress[link].u_ingress.u_fifo.rd_en;
    assign condition[ROW + 1] = g_ingress[link].u_ingress.u_fifo.rd_flush;
    assign condition[ROW + 2] = g_ingress[link].u_ingress.u_fifo.rd_en | g_ingress[link].u_ingress.u_fifo.rd_flush | rst;

    initial begin
      name_bank(ROW, $sformatf("g_ingress[%0d].u_ingress.u_fifo.read_pointer", link),
                $bits(g_ingress[link].u_ingress.u_fifo.rd_binary) + $bits(g_ingress[link].u_ingress.u_fifo.rd_gray),
                "-", 1'b1);
    end
  end

  // Existing gates, counted at their wrappers' enable and reset
  assign condition[STAGING_ROW] = u_staging.u_clock_gate.enable | u_staging.u_clock_gate.rst;
  assign condition[PACKER_ROW]  = u_packer.u_clock_gate.enable | u_packer.u_clock_gate.rst;

  initial begin
    name_row(STAGING_ROW, "u_staging", "enable",
             $bits(u_staging.commit_pending) + $bits(u_staging.swap_waiting) + $bits(u_staging.active_bank)
             + $bits(u_staging.packets_enabled) + $bits(u_staging.copy_reading) + $bits(u_staging.copy_read_slot)
             + $bits(u_staging.copy_capture) + $bits(u_staging.copy_capture_slot) + $bits(u_staging.write_valid)
             + $bits(u_staging.write_copy) + $bits(u_staging.write_slot) + $bits(u_staging.write_data)
             + $bits(u_staging.packet_capture) + $bits(u_staging.packet_data_valid) + $bits(u_staging.packet_bank)
             + $bits(u_staging.packet_data),
             "u_staging.u_clock_gate.u_icg");
    name_row(PACKER_ROW, "u_packer", "enable", 0, "u_packer.u_clock_gate.u_icg");
  end

  // Count at every edge
  // An unknown condition counts as false and is reported on its own.
  longint unknown_whole = 0;
  longint unknown_after = 0;

  always @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      if (condition[row] === 1'b1) begin
        whole[row]++;
        if (released) begin
          after[row]++;
        end
      end else if (condition[row] !== 1'b0) begin
        unknown_whole++;
        if (released) begin
          unknown_after++;
        end
      end
    end
  end

`ifdef GATE_PROBES
  `include "gate_edges.svh"
`endif

  // Write the table
  string path;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      whole[row] = 0;
      after[row] = 0;
    end
    if (!$value$plusargs("counts=%s", path)) begin
      path = "gate_counts.tsv";
    end
    $display("gate_counts: counting %0d rows into %s", ROWS, path);
  end

  final begin
    int file;
    file = path.len() > 0 ? $fopen(path, "w") : 0;
    if (file == 0) begin
      $fatal(1, "gate_counts: cannot write %s", path);
    end
    $fwrite(file, "item\tquantity\tflops\twhole_run\tafter_release\tduty_percent\tgate\n");
    for (int row = 0; row < ROWS; row++) begin
      if (absent[row]) begin
        $fwrite(file, "%s\t%s\t%0d\tnone\tnone\t-\t%s\n", item[row], quantity[row], flops[row], gate[row]);
      end else begin
        $fwrite(file, "%s\t%s\t%s\t%0d\t%0d\t%0.2f\t%s\n", item[row], quantity[row],
                flops[row] > 0 ? $sformatf("%0d", flops[row]) : "-", whole[row], after[row],
                100.0 * after[row] / (after[0] > 0 ? after[0] : 1), gate[row]);
      end
    end
`ifdef GATE_PROBES
    write_gate_edges(file, after[0]);
`endif
    $fclose(file);
    $display("gate_counts: %0d core_clk cycles, %0d after the core reset's release", whole[0], after[0]);
    $display("gate_counts: %0d unknown conditions in the whole run, %0d after the release", unknown_whole,
             unknown_after);
    $display("gate_counts: wrote %s", path);
  end

endmodule

bind frl_bridge gate_counts u_gate_counts (
    .clk(core_clk),
    .rst(core_rst)
);
