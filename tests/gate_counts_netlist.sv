// Gated clock edges on a netlist

module gate_counts_netlist (
    input logic clk
);

  // gate_probes.svh drives rst from the core reset synchronizer's last flop
  logic   rst;
  bit     released = 1'b0;
  longint cycles[2] = '{0, 0};

  `include "gate_edges.svh"

  // Open the window at the first edge after the core reset's release
  always @(negedge clk) begin
    if (rst === 1'b0) begin
      released <= 1'b1;
    end
  end

  always @(posedge clk) begin
    cycles[0]++;
    if (released) begin
      cycles[1]++;
    end
  end

  // Write the table
  string path;

  initial begin
    if (!$value$plusargs("counts=%s", path)) begin
      path = "gate_counts.tsv";
    end
    $display("gate_counts: counting %0d gates and %0d macros into %s", GATES, MACROS, path);
  end

  final begin
    int file;
    file = path.len() > 0 ? $fopen(path, "w") : 0;
    if (file == 0) begin
      $fatal(1, "gate_counts: cannot write %s", path);
    end
    $fwrite(file, "item\tquantity\tflops\twhole_run\tafter_release\tduty_percent\tgate\n");
    $fwrite(file, "core_clk\tcycles\t-\t%0d\t%0d\t100.00\t-\n", cycles[0], cycles[1]);
    write_gate_edges(file, cycles[1]);
    $fclose(file);
    $display("gate_counts: %0d core_clk cycles, %0d after the core reset's release", cycles[0], cycles[1]);
    $display("gate_counts: wrote %s", path);
  end

endmodule

bind frl_bridge gate_counts_netlist u_gate_counts (.clk(core_clk));
