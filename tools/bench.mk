# four-state simulation of the testbench: sources, top and plusargs
four_state_sim = poppy sim $(1) --top $(2) $(3)
