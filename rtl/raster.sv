// Line pair raster

module raster (
    input  logic         clk,
    input  logic         rst,
    input  logic         group_read,
    input  logic [127:0] rb_rdata[4],
    output logic [239:0] quads
);

  logic        read_returned;
  logic        read_loaded;
  logic [79:0] read_data[4];

  // Track the read through the macros
  always_ff @(posedge clk) begin
    if (rst) begin
      read_returned <= 1'b0;
      read_loaded   <= 1'b0;
    end else begin
      read_returned <= group_read;
      read_loaded   <= read_returned;
    end
  end

  // Register the read data
  // Load only in the cycle after a read, because the macro output is
  // unknown after any cycle without a read.
  for (genvar link = 0; link < 4; link++) begin : g_read_data
    always_ff @(posedge clk) begin
      if (read_returned) begin
        read_data[link] <= rb_rdata[link][79:0];
      end
    end
  end

  // Form the quads
  // Quads 0 and 2 come from links 0 and 2, quads 1 and 3 from links 1 and 3.
  for (genvar quad = 0; quad < 4; quad++) begin : g_quad
    localparam int UPPER = quad % 2;
    localparam int LOWER = UPPER + 2;
    localparam int FIRST = 40 * (quad / 2);
    localparam int SECOND = FIRST + 20;

    logic [9:0] cb_mean;
    logic [9:0] cr_mean;

    // Average the chroma of the two lines, rounding half up
    assign cb_mean = 10'((11'(read_data[UPPER][FIRST+10+:10]) + 11'(read_data[LOWER][FIRST+10+:10]) + 11'd1) >> 1);
    assign cr_mean = 10'((11'(read_data[UPPER][SECOND+10+:10]) + 11'(read_data[LOWER][SECOND+10+:10]) + 11'd1) >> 1);

    always_ff @(posedge clk) begin
      if (read_loaded) begin
        quads[60*quad+:10]    <= read_data[UPPER][FIRST+:10];
        quads[60*quad+10+:10] <= read_data[UPPER][SECOND+:10];
        quads[60*quad+20+:10] <= read_data[LOWER][FIRST+:10];
        quads[60*quad+30+:10] <= read_data[LOWER][SECOND+:10];
        quads[60*quad+40+:10] <= cb_mean;
        quads[60*quad+50+:10] <= cr_mean;
      end
    end
  end

endmodule
