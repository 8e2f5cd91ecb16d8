`timescale 1ns/1ps

`ifndef CAHABA_LANES
`define CAHABA_LANES 3
`endif

module power_idle;

  // Every change of the park mask and the loop freeze is printed, so that the idle window can be held to
  // every lane parked and the loops frozen.
  initial begin
    if ($bits(cahaba_tb.dut.u_core.lane_park) != `CAHABA_LANES)
      $fatal(1, "power_idle: the design has %0d lanes, not %0d", $bits(cahaba_tb.dut.u_core.lane_park), `CAHABA_LANES);
    forever begin
      $display("power_idle: %0.3f ns lanes %0d parked %b frozen %b", $realtime, `CAHABA_LANES,
               cahaba_tb.dut.u_core.lane_park, cahaba_tb.dut.u_core.loop_freeze);
      @(cahaba_tb.dut.u_core.lane_park or cahaba_tb.dut.u_core.loop_freeze);
    end
  end

endmodule
