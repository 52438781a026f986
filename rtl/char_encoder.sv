// Lane character encoder

module char_encoder #(
    parameter logic [15:0] SEED = 16'hFFFF
) (
    input  logic        clk,
    input  logic        restart,
    input  logic        valid,
    input  logic        block_start,
    input  logic [1:0]  char_type,
    input  logic [15:0] payload,
    output logic [17:0] char_out
);

  // Advance the scrambler by one character, 16 steps
  function automatic logic [15:0] advance(input logic [15:0] state);
    logic [15:0] next;
    next = state;
    for (int step = 0; step < 16; step++) begin
      next = {next[14:0], next[15] ^ next[4] ^ next[3] ^ next[2]};
    end
    return next;
  endfunction

  logic [15:0] scrambler;
  logic [15:0] scrambler_now;

  // Reseed at block position 0
  assign scrambler_now = block_start ? SEED : scrambler;

  always_ff @(posedge clk) begin
    if (restart) begin
      scrambler <= SEED;
      char_out  <= 18'd0;
    end else if (valid) begin
      scrambler <= advance(scrambler_now);
      char_out  <= {char_type, payload ^ scrambler_now};
    end
  end

endmodule
