// Reed-Solomon lane encoder

module rs_encoder (
    input  logic        clk,
    input  logic        restart,
    input  logic        valid,
    input  logic        parity,
    input  logic [15:0] data_in,
    output logic [15:0] data_out
);

  // Multiply by a constant in GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_multiply(input logic [7:0] value, input logic [7:0] constant);
    logic [7:0] product;
    logic [7:0] shifted;
    product = 8'h00;
    shifted = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (constant[bit_index]) product = product ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // Two interleaved codewords, A on bits [7:0] and B on bits [15:8]
  for (genvar word = 0; word < 2; word++) begin : g_codeword
    logic [7:0] remainder0;
    logic [7:0] remainder1;
    logic [7:0] remainder2;
    logic [7:0] remainder3;
    logic [7:0] feedback;

    assign feedback = data_in[8*word +: 8] ^ remainder3;

    always_ff @(posedge clk) begin
      if (restart) begin
        remainder0 <= 8'h00;
        remainder1 <= 8'h00;
        remainder2 <= 8'h00;
        remainder3 <= 8'h00;
      end else if (valid && parity) begin
        // Shift the next parity symbol up
        remainder3 <= remainder2;
        remainder2 <= remainder1;
        remainder1 <= remainder0;
        remainder0 <= 8'h00;
      end else if (valid) begin
        // Divide by x^4 + 15x^3 + 54x^2 + 120x + 64
        remainder3 <= remainder2 ^ gf_multiply(feedback, 8'd15);
        remainder2 <= remainder1 ^ gf_multiply(feedback, 8'd54);
        remainder1 <= remainder0 ^ gf_multiply(feedback, 8'd120);
        remainder0 <= gf_multiply(feedback, 8'd64);
      end
    end

    // Select parity or data
    assign data_out[8*word +: 8] = parity ? remainder3 : data_in[8*word +: 8];
  end

endmodule
