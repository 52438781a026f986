// Clock gate

module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic scan_en,
    input  logic rst,
    output logic gclk
);

  // Open the gate in reset, so that the registers behind it still see the synchronous reset
  logic gate_enable;

  assign gate_enable = enable | rst;

  ICGx1_ASAP7_75t_L u_icg (
      .CLK (clk),
      .ENA (gate_enable),
      .SE  (scan_en),
      .GCLK(gclk)
  );

endmodule
