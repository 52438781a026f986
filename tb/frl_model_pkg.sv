// Bridge reference model

package frl_model_pkg;

  // Mix a word for the pixel source
  function automatic int unsigned mix32(int unsigned value);
    int unsigned x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Pixel {C, Y} of one link word
  function automatic logic [19:0] source_pixel(int unsigned seed, int seq, int link, int word, int index);
    int unsigned h;
    logic [9:0] chroma;
    logic [9:0] luma;
    h = mix32(seed ^ 32'h9e3779b9);
    h = mix32(h ^ seq);
    h = mix32(h ^ ((word << 4) | (link << 2) | index));
    luma = h[9:0];
    chroma = h[19:10];

    // Use full-scale chroma now and then so the rounded mean reaches its limits
    if (h[31:29] == 3'd7) chroma = 10'h3ff;
    if (h[31:29] == 3'd6) chroma = 10'h000;
    return {chroma, luma};
  endfunction

  // Pixels [79:0] of one link word
  function automatic logic [79:0] source_pixels(int unsigned seed, int seq, int link, int word);
    logic [79:0] pixels;
    for (int i = 0; i < 4; i++) pixels[20 * i +: 20] = source_pixel(seed, seq, link, word, i);
    return pixels;
  endfunction

  // Quad q of read k of a line pair
  function automatic logic [59:0] expected_quad(int unsigned seed, int seq, int word, int q);
    int top;
    int first;
    logic [19:0] top_a;
    logic [19:0] top_b;
    logic [19:0] bottom_a;
    logic [19:0] bottom_b;
    logic [10:0] cb_sum;
    logic [10:0] cr_sum;
    logic [59:0] quad;
    top = q % 2;
    first = (q / 2) * 2;
    top_a = source_pixel(seed, seq, top, word, first);
    top_b = source_pixel(seed, seq, top, word, first + 1);
    bottom_a = source_pixel(seed, seq, top + 2, word, first);
    bottom_b = source_pixel(seed, seq, top + 2, word, first + 1);
    cb_sum = {1'b0, top_a[19:10]} + {1'b0, bottom_a[19:10]} + 11'd1;
    cr_sum = {1'b0, top_b[19:10]} + {1'b0, bottom_b[19:10]} + 11'd1;
    quad[9:0] = top_a[9:0];
    quad[19:10] = top_b[9:0];
    quad[29:20] = bottom_a[9:0];
    quad[39:30] = bottom_b[9:0];
    quad[49:40] = cb_sum[10:1];
    quad[59:50] = cr_sum[10:1];
    return quad;
  endfunction

  // Scrambler state at block position 0
  function automatic logic [15:0] scrambler_seed(int lane);
    case (lane)
      0: return 16'hffff;
      1: return 16'heeee;
      2: return 16'hdddd;
      default: return 16'hcccc;
    endcase
  endfunction

  // Advance the scrambler by one character
  function automatic logic [15:0] scrambler_next(logic [15:0] state);
    logic [15:0] s;
    s = state;
    for (int i = 0; i < 16; i++) s = {s[14:0], s[15] ^ s[4] ^ s[3] ^ s[2]};
    return s;
  endfunction

  // Multiply in GF(2^8) with x^8+x^4+x^3+x^2+1
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] x;
    product = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product = product ^ x;
      x = x[7] ? ((x << 1) ^ 8'h1d) : (x << 1);
    end
    return product;
  endfunction

  // Feed one data symbol into an RS(255,251) remainder {r3, r2, r1, r0}
  function automatic logic [31:0] rs_update(logic [31:0] remainder, logic [7:0] data);
    logic [7:0] f;
    logic [31:0] next;
    f = data ^ remainder[31:24];
    next[31:24] = remainder[23:16] ^ gf_mul(8'd15, f);
    next[23:16] = remainder[15:8] ^ gf_mul(8'd54, f);
    next[15:8] = remainder[7:0] ^ gf_mul(8'd120, f);
    next[7:0] = gf_mul(8'd64, f);
    return next;
  endfunction

endpackage
