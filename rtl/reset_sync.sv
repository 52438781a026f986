// Reset synchronizer

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst
);

  logic [1:0] release_stage;

  // Assert at once and release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Hand the reset to the port in test
  assign rst = test_mode ? ~rst_n_in : ~release_stage[1];

endmodule
