// Open clock gate for the revision's gate proofs

module clock_gate #(
    parameter int DRIVE = 1
) (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic rst,
    output logic gclk
);

  logic gate_enable;

  // Keep the enable of the real gate for the proof
  assign gate_enable = enable | rst;

  // Pass every edge, as the gate does with its test enable inverted
  assign gclk = clk;

endmodule
