// fakeram_256x128 macro model

module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]   addr_in,
    input  logic         we_in,
    input  logic [127:0] wd_in,
    input  logic         clk,
    input  logic         ce_in
);

  logic [127:0] mem [256];

  // Write with a plain store and read the old word
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        $warning("%m: unknown we_in or addr_in with ce_in high, array corrupted");
        for (int i = 0; i < 256; i++) begin
          mem[i] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // Lose the read data at an edge without a read, as the macro does
      rd_out <= 'x;
    end
  end

endmodule
