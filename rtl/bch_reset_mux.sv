// Reset bypass of the kit, one multiplexer cell
module bch_reset_mux (
  input  logic select,
  input  logic released,
  input  logic bypass,
  output logic rst_n
);

  // A mux built of gates can pulse when its select and an arm move together.
  sg13g2_mux2_2 u_cell (
    .A0(released),
    .A1(bypass),
    .S(select),
    .X(rst_n)
  );

endmodule
