# The project's own checks in the simulator: sources, tops and plusargs. Both runs are four-state, and the defines
# reach the design and the bench files alike.
# The rtl keeps the srams' path delays with their timing checks off, because zero-delay flops trip the checks
# at every edge. A netlist runs without any cell timing.
check_defines = $(addprefix -D,$(CHECK_DEFINES))
check_sim = poppy sim --threads $(CHECK_THREADS) -notimingchecks $(check_defines) $(1) $(foreach top,$(2),--top $(top)) $(3)
check_gate_sim = poppy sim --threads $(CHECK_THREADS) -nospecify $(check_defines) $(1) $(foreach top,$(2),--top $(top)) $(3)
