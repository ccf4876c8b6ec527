// Square of a field element, a linear map in the polynomial basis
module bch_gf_square
  import bch_pkg::*;
(
  input  gf_t a,
  output gf_t y
);

  gf_t term [GF_M];

  for (genvar j = 0; j < GF_M; j++) begin : g_column
    localparam gf_t COLUMN = gf_alpha_pow(2 * j);
    assign term[j] = a[j] ? COLUMN : '0;
  end

  always_comb begin
    y = '0;
    for (int j = 0; j < GF_M; j++) begin
      y = y ^ term[j];
    end
  end

endmodule
