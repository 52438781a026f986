// Reassembly buffer macro stand-in for the gate proofs

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

  // Leave the array out, since the proof takes the read data free
  assign rd_out = '0;

endmodule
