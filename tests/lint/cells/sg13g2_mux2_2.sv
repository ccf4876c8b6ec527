// Pins of the kit's multiplexer cell
module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);
endmodule
