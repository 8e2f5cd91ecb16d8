module cahaba_clock_mux (
  input  wire functional_clk,
  input  wire test_clk,
  input  wire test_mode,
  output wire clk_out
);

  // a kit cell, so that synthesis keeps the clock path to one known mux
  sg13g2_mux2_2 u_cell (
    .A0(functional_clk),
    .A1(test_clk),
    .S(test_mode),
    .X(clk_out)
  );

endmodule
