# Proofs that stand in for the mutants check where it leaves a survivor undecided. Each compares the unit
# as written with the survivor planted in a copy, and the scripts run from the repository's root.

FORMAL_BUILD := build/formal
PDK_ROOT ?= /opt/pdk
FORMAL_CELLS := $(FORMAL_BUILD)/cells/sg13g2_stdcell.v
FORMAL_PROOFS := scan_out tap_live sram_read

$(FORMAL_CELLS):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

.PHONY: check-formal check-formal-fault

check-formal: $(FORMAL_CELLS)
	@failed=0; for proof in $(FORMAL_PROOFS); do \
	  if yosys -q -l $(FORMAL_BUILD)/$$proof.log formal/$$proof.ys > /dev/null 2>&1; \
	  then echo "pass $$proof: $$(grep 'Of those cells' $(FORMAL_BUILD)/$$proof.log)"; \
	  else echo "FAIL $$proof: $$(grep -m 1 'Unproven\|ERROR' $(FORMAL_BUILD)/$$proof.log)"; failed=1; fi; \
	done; exit $$failed

# each proof on a bad input must fail at the named signal
formal_fault = yosys -q -l $(FORMAL_BUILD)/$(1).log tests/cases/$(1).ys > /dev/null 2>&1 \
  && { echo "$(1): the proof passed a bad input"; exit 1; }; \
  grep -m 1 'Unproven .*$(2)' $(FORMAL_BUILD)/$(1).log || { echo "$(1): no difference at $(2)"; exit 1; }

check-formal-fault: $(FORMAL_CELLS)
	@$(call formal_fault,scan_out_tail_fault,u_scan_out_1)
	@$(call formal_fault,tap_live_gap_fault,u_lane.restart)
	@$(call formal_fault,sram_read_scan_fault,hist_seen)
	@echo "check-formal: every bad input was found"
