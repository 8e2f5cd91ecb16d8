# Proofs that stand in for the mutants check where it leaves a survivor undecided. Each compares the unit
# as written with the survivor planted in a copy, and the scripts run from the repository's root.

FORMAL_BUILD := build/formal
PDK_ROOT ?= /opt/pdk
FORMAL_CELLS := $(FORMAL_BUILD)/cells/sg13g2_stdcell.v
FORMAL_PROOFS := scan_out tap_live sram_read bcast_code word_valid hist_pending
FORMAL_DRIVE := lanes3 lanes4 cover3
LANE_RELEASE := 6019ef9
LANE_TIMEOUT ?= 3600
FORMAL_JOBS ?= 3
FORMAL_TIMEOUT ?= 900

$(FORMAL_CELLS):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

.PHONY: check-formal check-formal-fault

# the proofs run side by side, at most FORMAL_JOBS at a time
check-formal: $(FORMAL_CELLS)
	@$(MAKE) --no-print-directory -f formal/formal.mk -k -j $(FORMAL_JOBS) \
	  formal-lane-equal $(addprefix formal-proof-,$(FORMAL_PROOFS)) $(addprefix formal-drive-,$(FORMAL_DRIVE)) \
	  && echo "check-formal: every proof passed"

formal-proof-%: $(FORMAL_CELLS)
	@start=$$(date +%s); \
	if timeout $(FORMAL_TIMEOUT) yosys -q -l $(FORMAL_BUILD)/$*.log formal/$*.ys > /dev/null 2>&1; \
	then echo "pass $* in $$(( $$(date +%s) - start )) s: $$(grep 'Of those cells' $(FORMAL_BUILD)/$*.log | tr -s ' ' | paste -sd ';')"; \
	else echo "FAIL $*: $$(grep -m 1 'Unproven\|ERROR' $(FORMAL_BUILD)/$*.log)"; exit 1; fi

# the lanes' input rules on the core at three and four lanes, and a cover of each rule
formal-drive-%: $(FORMAL_CELLS)
	@start=$$(date +%s); \
	if timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/drive_$* formal/drive.sby $* > $(FORMAL_BUILD)/drive_$*.log 2>&1 \
	  && grep -q 'DONE (PASS, rc=0)' $(FORMAL_BUILD)/drive_$*.log; \
	then echo "pass drive $* in $$(( $$(date +%s) - start )) s: $$(grep -m 1 'successful proof\|reached cover' $(FORMAL_BUILD)/drive_$*.log | sed 's/.*summary: *//')"; \
	else echo "FAIL drive $*: $$(grep -m 1 'failed assertion\|unreached cover\|ERROR' $(FORMAL_BUILD)/drive_$*.log)"; exit 1; fi

# the new lane against release 1.2's lane, which is taken from its commit on every run
$(FORMAL_BUILD)/cahaba_lane_release.sv: FORCE
	@mkdir -p $(dir $@)
	@git show $(LANE_RELEASE):rtl/cahaba_lane.sv > $@.git \
	  || { rm -f $@.git; echo "FAIL lane_equal: no rtl/cahaba_lane.sv at release commit $(LANE_RELEASE)"; exit 1; }
	@sed 's/^module cahaba_lane /module cahaba_lane_release /' $@.git > $@ && rm -f $@.git
	@grep -q '^module cahaba_lane_release ' $@ || { echo "FAIL lane_equal: release lane not renamed"; exit 1; }

FORCE:

formal-lane-equal: $(FORMAL_BUILD)/cahaba_lane_release.sv
	@start=$$(date +%s); log=$(FORMAL_BUILD)/lane_equal.log; \
	timeout $(LANE_TIMEOUT) sby -f -d $(FORMAL_BUILD)/lane_equal formal/lane_equal.sby equal > $$log 2>&1; \
	depth=$$(sed -n 's/^depth //p' formal/lane_equal.sby); \
	if grep -q 'DONE (PASS, rc=0)' $$log && grep -q 'successful proof by k-induction' $$log; \
	then echo "pass lane_equal by induction (depth $$depth) in $$(( $$(date +%s) - start )) s"; \
	elif grep -q 'DONE (PASS, rc=0)' $$log; \
	then echo "pass lane_equal bounded to depth $$depth only, in $$(( $$(date +%s) - start )) s"; \
	else echo "FAIL lane_equal after $$(( $$(date +%s) - start )) s: $$(grep -m 1 'failed assertion\|ERROR\|DONE' $$log | sed 's/.*summary: *//')"; exit 1; fi

# each proof on a bad input must fail at the named signal
formal_fault = timeout $(FORMAL_TIMEOUT) yosys -q -l $(FORMAL_BUILD)/$(1).log tests/cases/$(1).ys > /dev/null 2>&1 \
  && { echo "$(1): the proof passed a bad input"; exit 1; }; \
  grep -m 1 'Unproven .*$(2)' $(FORMAL_BUILD)/$(1).log || { echo "$(1): no difference at $(2)"; exit 1; }

# and the lanes' input rules must fail at the named assertion of formal/drive_unit.sv
drive_fault = timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_BUILD)/$(1) tests/cases/$(1).sby > $(FORMAL_BUILD)/$(1).log 2>&1 \
  && { echo "$(1): the proof passed a bad input"; exit 1; }; \
  line=$$(grep -n '$(2)' formal/drive_unit.sv | cut -d: -f1); \
  grep -m 1 "failed assertion .* at drive_unit.sv:$$line\." $(FORMAL_BUILD)/$(1).log || { echo "$(1): no failure of $(2)"; exit 1; }

FORMAL_FAULTS := lane_tail_fault scan_out_tail_fault tap_live_gap_fault sram_read_scan_fault bcast_code_model_fault \
  bcast_code_rule_fault word_valid_reset_fault hist_pending_request_fault drive_shift_fault drive_mode_fault

check-formal-fault: $(FORMAL_CELLS)
	@$(MAKE) --no-print-directory -f formal/formal.mk -k -j $(FORMAL_JOBS) $(addprefix formal-fault-,$(FORMAL_FAULTS)) \
	  && echo "check-formal: every bad input was found"

# and the new lane with the fault of the patch must differ from release 1.2's lane at the named assertion
formal-fault-lane_tail_fault: $(FORMAL_BUILD)/cahaba_lane_release.sv
	@patch -s -p1 -o - rtl/cahaba_lane.sv < tests/cases/lane_tail_fault.patch > $(FORMAL_BUILD)/cahaba_lane_tail_fault.sv \
	  || { echo "lane_tail_fault: the patch does not apply"; exit 1; }
	@log=$(FORMAL_BUILD)/lane_tail_fault.log; \
	timeout $(LANE_TIMEOUT) sby -f -d $(FORMAL_BUILD)/lane_tail_fault formal/lane_equal.sby tail_fault > $$log 2>&1 \
	  && { echo "lane_tail_fault: the proof passed a bad input"; exit 1; }; \
	grep -m 1 'failed assertion .*u_miter\.same_scale_prompt ' $$log || { echo "lane_tail_fault: no failure of same_scale_prompt"; exit 1; }

formal-fault-scan_out_tail_fault: $(FORMAL_CELLS) ; @$(call formal_fault,scan_out_tail_fault,u_scan_out_1)
formal-fault-tap_live_gap_fault: $(FORMAL_CELLS) ; @$(call formal_fault,tap_live_gap_fault,u_lane.restart)
formal-fault-sram_read_scan_fault: $(FORMAL_CELLS) ; @$(call formal_fault,sram_read_scan_fault,hist_seen)
formal-fault-bcast_code_model_fault: $(FORMAL_CELLS) ; @$(call formal_fault,bcast_code_model_fault,code_seen)
formal-fault-bcast_code_rule_fault: $(FORMAL_CELLS) ; @$(call formal_fault,bcast_code_rule_fault,u_lane.hold_code)
formal-fault-word_valid_reset_fault: $(FORMAL_CELLS) ; @$(call formal_fault,word_valid_reset_fault,word_valid)
formal-fault-hist_pending_request_fault: $(FORMAL_CELLS) ; @$(call formal_fault,hist_pending_request_fault,u_lane.port_enable)
formal-fault-drive_shift_fault: $(FORMAL_CELLS) ; @$(call drive_fault,drive_shift_fault,assert .!stale_next)
formal-fault-drive_mode_fault: $(FORMAL_CELLS) ; @$(call drive_fault,drive_mode_fault,assert .!settled_before)
