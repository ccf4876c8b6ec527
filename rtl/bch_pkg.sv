// Code parameters and GF(2^15) arithmetic shared by the RTL and the testbench
package bch_pkg;

  // Chien parallelism, 4 to 16
  // Set to 4 by the sizing rule: the placed count nearest 30,000 cells.
  localparam int CHIEN_PAR = 4;

  // code
  localparam int GF_M = 15;
  localparam int GF_ORDER = 32767;
  localparam int T_CORR = 16;
  localparam int CHANNELS = 4;
  localparam int DATA_BYTES = 2048;
  localparam int PARITY_BYTES = 30;
  localparam int SECTOR_BYTES = DATA_BYTES + PARITY_BYTES;
  localparam int DATA_BITS = 8 * DATA_BYTES;
  localparam int CODE_BITS = 8 * SECTOR_BYTES;
  localparam int SECTOR_WORDS = DATA_BYTES / 8;
  localparam int CHIEN_CYCLES = (CODE_BITS + CHIEN_PAR - 1) / CHIEN_PAR;

  typedef logic [GF_M-1:0] gf_t;

  // x^15 + x + 1 without the leading term
  localparam logic [GF_M-1:0] GF_POLY_LOW = 15'h0003;

  // product in the polynomial basis
  function automatic gf_t gf_mul(input gf_t a, input gf_t b);
    gf_t acc;
    gf_t shifted;
    acc = '0;
    shifted = a;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        acc = acc ^ shifted;
      end
      if (shifted[GF_M-1]) begin
        shifted = {shifted[GF_M-2:0], 1'b0} ^ GF_POLY_LOW;
      end else begin
        shifted = {shifted[GF_M-2:0], 1'b0};
      end
    end
    return acc;
  endfunction

  // alpha^e for any e, reduced modulo the group order
  function automatic gf_t gf_alpha_pow(input longint e);
    longint exponent;
    gf_t result;
    gf_t base;
    exponent = e % longint'(GF_ORDER);
    if (exponent < 0) begin
      exponent = exponent + longint'(GF_ORDER);
    end
    result = gf_t'(1);
    base = gf_t'(2);
    for (int i = 0; i < 16; i++) begin
      if (exponent[i]) begin
        result = gf_mul(result, base);
      end
      base = gf_mul(base, base);
    end
    return result;
  endfunction

  // column j of the matrix of a constant multiply: alpha^e times alpha^j
  function automatic gf_t gf_const_column(input longint e, input int j);
    return gf_mul(gf_alpha_pow(e), gf_t'(1) << j);
  endfunction

  // minimal polynomial of alpha^j over GF(2); bit k is the coefficient of x^k
  function automatic logic [GF_M:0] gf_min_poly(input int j);
    gf_t poly [0:GF_M];
    gf_t next [0:GF_M];
    gf_t root;
    logic [GF_M:0] result;
    for (int k = 0; k <= GF_M; k++) begin
      poly[k] = '0;
    end
    poly[0] = gf_t'(1);
    for (int step = 0; step < GF_M; step++) begin
      root = gf_alpha_pow(longint'(j) << step);
      for (int k = 0; k <= GF_M; k++) begin
        next[k] = gf_mul(poly[k], root);
        if (k > 0) begin
          next[k] = next[k] ^ poly[k-1];
        end
      end
      for (int k = 0; k <= GF_M; k++) begin
        poly[k] = next[k];
      end
    end
    for (int k = 0; k <= GF_M; k++) begin
      result[k] = poly[k][0];
    end
    return result;
  endfunction

endpackage
