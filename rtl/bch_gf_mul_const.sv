// Product of a field element and the constant alpha^EXPONENT
module bch_gf_mul_const
  import bch_pkg::*;
#(
  parameter int EXPONENT = 0
) (
  input  gf_t a,
  output gf_t y
);

  gf_t term [GF_M];

  for (genvar j = 0; j < GF_M; j++) begin : g_column
    localparam gf_t COLUMN = gf_const_column(longint'(EXPONENT), j);
    assign term[j] = a[j] ? COLUMN : '0;
  end

  always_comb begin
    y = '0;
    for (int j = 0; j < GF_M; j++) begin
      y = y ^ term[j];
    end
  end

endmodule
