// General GF(2^15) multiplier, combinational; the caller registers the product
module bch_gf_mul
  import bch_pkg::*;
(
  input  gf_t a,
  input  gf_t b,
  output gf_t y
);

  logic [2*GF_M-2:0] product;

  always_comb begin
    product = '0;
    for (int i = 0; i < GF_M; i++) begin
      if (b[i]) begin
        product = product ^ ((2*GF_M-1)'(a) << i);
      end
    end
  end

  // fold with x^15 = x + 1
  always_comb begin
    y = product[GF_M-1:0];
    for (int i = GF_M; i < 2*GF_M-1; i++) begin
      y[i-GF_M] = y[i-GF_M] ^ product[i];
      y[i-GF_M+1] = y[i-GF_M+1] ^ product[i];
    end
  end

endmodule
