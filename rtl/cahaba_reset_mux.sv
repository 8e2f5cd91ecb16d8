module cahaba_reset_mux (
  input  wire functional_rst_n,
  input  wire test_rst_n,
  input  wire test_mode,
  output wire rst_n_out
);

  // a kit mux, so that the bypass is one cell that cannot glitch when its select is static
  sg13g2_mux2_2 u_cell (
    .A0(functional_rst_n),
    .A1(test_rst_n),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
