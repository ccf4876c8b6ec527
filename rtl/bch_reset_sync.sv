// Reset synchronizer: asserted at once, released after two flops
module bch_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  bch_sync u_sync (
    .clk(clk),
    .rst_n(rst_n_in),
    .d(1'b1),
    .q(released)
  );

  // scan needs the reset pin driven from outside
  bch_reset_mux u_bypass (
    .select(test_mode),
    .released(released),
    .bypass(rst_n_in),
    .rst_n(rst_n_out)
  );

endmodule
