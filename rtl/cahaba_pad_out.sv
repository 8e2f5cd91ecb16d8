module cahaba_pad_out (
  input  wire core,
  output wire pad
);

  // every output drives a 10 pF board load, so all use the 16 mA cell
  sg13g2_IOPadOut16mA u_cell (
    .c2p(core),
    .pad(pad)
  );

endmodule
