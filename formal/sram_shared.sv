// Stand-in for the memory wrapper in the proof of the lane against release 1.2. Its read data is driven
// from the miter, which gives both lanes the same free word at every step. That is sound because the miter
// also proves the memory's input pins equal on every cycle, so the real memories would answer both lanes alike.
module cahaba_sram (
  input  wire        clk,
  input  wire        enable,
  input  wire        write,
  input  wire [7:0]  address,
  input  wire [63:0] write_data,
  output wire [63:0] read_data
);

  logic [63:0] free_data;

  assign read_data = free_data;

endmodule
