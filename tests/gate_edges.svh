// Gated clock edges and macro clock checks

  // The including module provides clk (core_clk at the port) and released.
  // gate_probes.svh, written for one design, names the gates and macros and
  // connects their pins.
  `include "gate_probes.svh"

  longint gate_clock_edges [GATES][2];
  longint gate_output_edges[GATES][2];
  longint gate_unknown     [GATES][2];
  longint macro_enabled    [MACROS][2];
  longint macro_dropped    [MACROS][2];
  longint macro_clock_edges[MACROS][2];
  longint macro_unknown    [MACROS][2];

  initial begin
    for (int window = 0; window < 2; window++) begin
      for (int index = 0; index < GATES; index++) begin
        gate_clock_edges[index][window]  = 0;
        gate_output_edges[index][window] = 0;
        gate_unknown[index][window]      = 0;
      end
      for (int index = 0; index < MACROS; index++) begin
        macro_enabled[index][window]     = 0;
        macro_dropped[index][window]     = 0;
        macro_clock_edges[index][window] = 0;
        macro_unknown[index][window]     = 0;
      end
    end
  end

  // Count rising edges at each gate's clock and gated clock pins
  // A rise is a change to 1 from any other value. An unknown gated clock
  // after the release is counted apart, since its edges mean nothing.
  for (genvar index = 0; index < GATES; index++) begin : g_gate_edges
    logic clock_last  = 1'b0;
    logic output_last = 1'b0;

    always @(gate_clock[index]) begin
      if (gate_clock[index] === 1'b1 && clock_last !== 1'b1) begin
        gate_clock_edges[index][0]++;
        if (released) begin
          gate_clock_edges[index][1]++;
        end
      end
      clock_last = gate_clock[index];
    end

    always @(gate_output[index]) begin
      if (gate_output[index] === 1'b1 && output_last !== 1'b1) begin
        gate_output_edges[index][0]++;
        if (released) begin
          gate_output_edges[index][1]++;
        end
      end else if (gate_output[index] !== 1'b0 && gate_output[index] !== 1'b1) begin
        gate_unknown[index][0]++;
        if (released) begin
          gate_unknown[index][1]++;
        end
      end
      output_last = gate_output[index];
    end
  end

  // Check each macro's clock pin in every cycle with ce high
  // ce is sampled half a cycle before the edge that the macro takes it at,
  // and the macro's clock pin must rise at that edge.
  for (genvar index = 0; index < MACROS; index++) begin : g_macro_check
    logic ce_sampled  = 1'bx;
    bit   edge_due    = 1'b0;
    bit   clock_seen  = 1'b0;
    logic clock_last  = 1'b0;

    always @(negedge clk) begin
      if (edge_due && !clock_seen) begin
        macro_dropped[index][0]++;
        if (released) begin
          macro_dropped[index][1]++;
        end
        if (macro_dropped[index][0] <= 5) begin
          $display("gate_counts: %s took no clock edge with ce high at %0t", macro_name[index], $time);
        end
      end
      edge_due   = 1'b0;
      clock_seen = 1'b0;
      ce_sampled = macro_ce[index];
    end

    always @(posedge clk) begin
      if (ce_sampled === 1'b1) begin
        edge_due = 1'b1;
        macro_enabled[index][0]++;
        if (released) begin
          macro_enabled[index][1]++;
        end
      end else if (ce_sampled !== 1'b0) begin
        macro_unknown[index][0]++;
        if (released) begin
          macro_unknown[index][1]++;
        end
      end
    end

    always @(macro_clock[index]) begin
      if (macro_clock[index] === 1'b1 && clock_last !== 1'b1) begin
        clock_seen = 1'b1;
        macro_clock_edges[index][0]++;
        if (released) begin
          macro_clock_edges[index][1]++;
        end
      end
      clock_last = macro_clock[index];
    end
  end

  // Write one row of gate or macro counts
  function automatic void write_edge_row(input int file, input string row_item, input string row_quantity,
                                         input longint counts[2], input longint cycles);
    $fwrite(file, "%s\t%s\t-\t%0d\t%0d\t%0.2f\t-\n", row_item, row_quantity, counts[0], counts[1],
            100.0 * counts[1] / (cycles > 0 ? cycles : 1));
  endfunction

  // Write every gate and macro row
  function automatic void write_gate_edges(input int file, input longint cycles);
    for (int index = 0; index < GATES; index++) begin
      write_edge_row(file, gate_name[index], "clock", gate_clock_edges[index], cycles);
      write_edge_row(file, gate_name[index], "edges", gate_output_edges[index], cycles);
      write_edge_row(file, gate_name[index], "unknown", gate_unknown[index], cycles);
    end
    for (int index = 0; index < MACROS; index++) begin
      write_edge_row(file, macro_name[index], "enabled", macro_enabled[index], cycles);
      write_edge_row(file, macro_name[index], "dropped", macro_dropped[index], cycles);
      write_edge_row(file, macro_name[index], "clock", macro_clock_edges[index], cycles);
      write_edge_row(file, macro_name[index], "unknown", macro_unknown[index], cycles);
    end
  endfunction
