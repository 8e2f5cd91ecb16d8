`timescale 1ns/1ps

module power_dump;

  real   from_ns;
  real   to_ns;
  string file;

  // the netlist's own nets, from the first window's start to the last one's end
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file))
      $fatal(1, "power_dump: +dump_from_ns, +dump_to_ns and +dump_file are needed");
    $dumpfile(file);
    #(from_ns);
    $dumpvars(1, cahaba_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $dumpoff;
  end

endmodule
