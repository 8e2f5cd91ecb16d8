# The project's own checks in the simulator: sources, tops and plusargs. Both runs are four-state at four threads.
# The rtl keeps the srams' path delays with their timing checks off, because zero-delay flops trip the checks
# at every edge. A netlist runs without any cell timing.
check_sim = poppy sim --threads 4 -notimingchecks $(1) $(foreach top,$(2),--top $(top)) $(3)
check_gate_sim = poppy sim --threads 4 -nospecify $(1) $(foreach top,$(2),--top $(top)) $(3)
