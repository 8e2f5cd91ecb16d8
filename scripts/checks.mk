include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_RTL ?= $(RTL_FILES)
FLOW_BUILD ?= build/flow
TOP ?= cahaba

# the benches instantiate the top that TOP names, with the design's other defines
CHECK_DEFINES = CAHABA_TOP=$(TOP) $(filter-out CAHABA_TOP=%,$(RTL_DEFINES))

# kit cell models from the typical Liberty, with the clock gate's own model, which read_liberty leaves out
CHECK_STDCELL := $(CHECKS_BUILD)/cells/sg13g2_stdcell.v
CHECK_IO := $(CHECKS_BUILD)/cells/sg13g2_io.v
CHECK_CELLS := $(CHECK_STDCELL) $(CHECK_IO) tb/sg13g2_slgcp_1.v
CHECK_SRAM := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(CHECK_STDCELL):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

$(CHECK_IO):
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CHECK_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

.PHONY: checks checks-faults check-reset check-reset-fault check-scan check-scan-fault check-power check-power-fault \
  check-current check-current-fault

checks: check-reset check-scan check-power check-current
checks-faults: check-reset-fault check-scan-fault check-power-fault check-current-fault

# four-state reset: no control output unknown once reset has acted, with the srams starting from X
reset_run = $(call check_sim,tests/reset_tb.sv $(1) $(CHECK_CELLS) $(CHECK_SRAM),reset_tb,) > $(2) 2>&1

check-reset: $(CHECK_CELLS)
	@mkdir -p $(CHECKS_BUILD)
	@$(call reset_run,$(CHECK_RTL),$(CHECKS_BUILD)/reset.log); status=$$?; \
	  if [ $$status = 0 ] && grep -qx 'RESET PASS' $(CHECKS_BUILD)/reset.log; then grep 'dumps taken' $(CHECKS_BUILD)/reset.log; \
	  echo "check-reset: passed"; else tail -30 $(CHECKS_BUILD)/reset.log; echo "check-reset: FAILED"; exit 1; fi

# the same on a copy of the rtl in which one control flop has no reset
check-reset-fault: $(CHECK_CELLS)
	rm -rf $(CHECKS_BUILD)/reset_fault
	mkdir -p $(CHECKS_BUILD)/reset_fault
	cp -r rtl $(CHECKS_BUILD)/reset_fault/
	patch -s -p1 -d $(CHECKS_BUILD)/reset_fault < tests/cases/reset_fault.patch
	@$(call reset_run,$(CHECKS_BUILD)/reset_fault/rtl/*.sv,$(CHECKS_BUILD)/reset_fault.log); \
	  test $$? = 1 || { echo "check-reset passed rtl with a flop left without reset"; exit 1; }
	! grep -qx 'RESET PASS' $(CHECKS_BUILD)/reset_fault.log
	grep -m 1 'stat_false_lock is x' $(CHECKS_BUILD)/reset_fault.log
	@echo "check-reset: the flop without reset was found"

# scan shift through both chains of the routed netlist, with the lengths traced in the reference netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
scan_run = chains=$$(python3 scripts/scan_chains.py $(2) $(CHECK_CELLS)) || { echo "$$chains"; exit 1; }; \
  echo "$$chains"; \
  plusargs=$$(echo "$$chains" | awk '{ printf "+chain%s=%s ", $$2, $$3; if ($$6 == "inverted") printf "+chain%s_inverted ", $$2 }'); \
  $(call check_gate_sim,tests/scan_tb.sv $(1) $(CHECK_CELLS) $(CHECK_SRAM),scan_tb,$$plusargs) > $(3) 2>&1

check-scan: $(CHECK_CELLS) $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	@$(call scan_run,$(SCAN_NETLIST),$(SCAN_REFERENCE),$(CHECKS_BUILD)/scan.log); status=$$?; \
	  if [ $$status = 0 ] && grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan.log; then grep '^SCAN PASS' $(CHECKS_BUILD)/scan.log; \
	  echo "check-scan: passed"; else tail -20 $(CHECKS_BUILD)/scan.log; echo "check-scan: FAILED"; exit 1; fi

# a copy of the netlist with one link of chain 0 cut, where the trace and the shift must both fail, one in which
# chain 0 skips ten flops, which the trace must find unequal, and one in which chain 0 leaves out one Q-only flop,
# which the trace must find in no chain and with its scan input undriven
check-scan-fault: $(CHECK_CELLS) $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	python3 tests/cases/scan_fault.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_fault.v $(CHECK_CELLS)
	python3 scripts/scan_chains.py $(CHECKS_BUILD)/scan_fault.v $(CHECK_CELLS) > $(CHECKS_BUILD)/scan_fault_trace.log; \
	  test $$? = 1 || { echo "the chain trace passed a cut chain"; exit 1; }
	grep 'scan_chains: chain 0 leads from' $(CHECKS_BUILD)/scan_fault_trace.log
	@$(call scan_run,$(CHECKS_BUILD)/scan_fault.v,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan_fault.log); \
	  test $$? = 1 || { echo "check-scan passed a cut chain"; exit 1; }
	! grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_fault.log
	grep -m 1 '^fault: chain 0 gives' $(CHECKS_BUILD)/scan_fault.log
	python3 tests/cases/scan_fault.py --shorten 10 $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_short.v $(CHECK_CELLS)
	python3 scripts/scan_chains.py $(CHECKS_BUILD)/scan_short.v $(CHECK_CELLS) > $(CHECKS_BUILD)/scan_short_trace.log; \
	  test $$? = 1 || { echo "the chain trace passed chains of unequal length"; exit 1; }
	grep 'scan_chains: chains of .* flops differ by 1[01]$$' $(CHECKS_BUILD)/scan_short_trace.log
	python3 tests/cases/scan_fault.py --leave-out $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_left_out.v $(CHECK_CELLS)
	python3 scripts/scan_chains.py $(CHECKS_BUILD)/scan_left_out.v $(CHECK_CELLS) > $(CHECKS_BUILD)/scan_left_out_trace.log; \
	  test $$? = 1 || { echo "the chain trace passed a chain that leaves out a flop"; exit 1; }
	grep 'scan_chains: 1 of [0-9]* flops lie in no chain, the first .* (sg13g2_sdfrbpq_1)$$' $(CHECKS_BUILD)/scan_left_out_trace.log
	grep 'scan_chains: 1 scan inputs have no driver, the first .*\.SCD$$' $(CHECKS_BUILD)/scan_left_out_trace.log
	@echo "check-scan: the cut chain, the short chain and the left-out flop were found"

# idle against full-load standard-cell power: the workload's windows from its rtl run, then the same run on the
# routed netlist with its nets dumped through a pipe into per-window activity, and power at the typical corner
POWER_BUILD := $(CHECKS_BUILD)/power
POWER_NETLIST ?= $(FLOW_BUILD)/final.v
POWER_SPEF ?= $(FLOW_BUILD)/final.spef
POWER_BENCH := tb/cahaba_model.sv tb/cahaba_pins.sv tb/cahaba_bench.sv tb/cahaba_tb.sv
POWER_ARGS := +test=workload +period_ns=7.299
POWER_SCOPE := cahaba_tb/dut
power_check = LEF_FILES="$(LEF_FILES)" LIB_TYPICAL="$(LIB_TYPICAL)" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) \
  SDC_FUNC=$(SDC_FUNC) TOP=$(TOP) SAIF_SCOPE=$(POWER_SCOPE) LOAD_SAIF=$(1)/window.load.saif IDLE_SAIF=$(1)/window.idle.saif \
  FIGURES=$(1)/rtl.figures MODES_LOG=$(1)/rtl.log \
  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_power.tcl > $(2) 2>&1; status=$$?; \
  grep -v '^\[\(INFO\|WARNING\)' $(2); exit $$status

$(POWER_BUILD)/vcd_windows: scripts/vcd_windows.cpp
	@mkdir -p $(dir $@)
	g++ -O2 -std=c++17 -o $@ $<

$(POWER_BUILD)/window.load.saif: $(POWER_BUILD)/vcd_windows $(CHECK_CELLS) $(CHECK_RTL) $(POWER_NETLIST) $(POWER_BENCH) \
    tests/power_dump.sv tests/power_idle.sv scripts/activity_saif.py
	@echo "check-power: the workload on the rtl, for its windows and the idle window's park mask"
	@$(call check_sim,$(POWER_BENCH) tests/power_idle.sv $(CHECK_RTL) $(CHECK_CELLS) $(CHECK_SRAM),cahaba_tb power_idle,$(POWER_ARGS)) \
	  > $(POWER_BUILD)/rtl.log 2>&1 || { tail -20 $(POWER_BUILD)/rtl.log; exit 1; }
	@grep '^FIGURE' $(POWER_BUILD)/rtl.log | sort > $(POWER_BUILD)/rtl.figures; \
	  for name in load_start_ns load_end_ns idle_start_ns idle_end_ns; do \
	    grep -q "^FIGURE $$name " $(POWER_BUILD)/rtl.figures || { echo "check-power: the workload prints no $$name"; exit 1; }; \
	  done
	@echo "check-power: the workload on the netlist"
	@figure() { awk -v name=$$1 '$$2 == name { print $$3 }' $(POWER_BUILD)/rtl.figures; }; \
	  picoseconds() { awk -v name=$$1 '$$2 == name { printf "%.0f", $$3 * 1000 }' $(POWER_BUILD)/rtl.figures; }; \
	  windows="$$(picoseconds load_start_ns):$$(picoseconds load_end_ns) $$(picoseconds idle_start_ns):$$(picoseconds idle_end_ns)"; \
	  rm -f $(POWER_BUILD)/dump.vcd; mkfifo $(POWER_BUILD)/dump.vcd; \
	  $(POWER_BUILD)/vcd_windows $$windows < $(POWER_BUILD)/dump.vcd > $(POWER_BUILD)/activity.table \
	    2> $(POWER_BUILD)/vcd_windows.log & reader=$$!; \
	  $(call check_gate_sim,$(POWER_BENCH) tests/power_dump.sv $(POWER_NETLIST) $(CHECK_CELLS) $(CHECK_SRAM),cahaba_tb power_dump,\
	    $(POWER_ARGS) +dump_file=$(POWER_BUILD)/dump.vcd +dump_from_ns=$$(figure load_start_ns) +dump_to_ns=$$(figure idle_end_ns)) \
	    > $(POWER_BUILD)/netlist.log 2>&1; simulated=$$?; \
	  wait $$reader; read=$$?; rm -f $(POWER_BUILD)/dump.vcd; \
	  if [ $$simulated != 0 ] || ! grep -qx 'BENCH PASS' $(POWER_BUILD)/netlist.log; then \
	    grep -v 'timing check' $(POWER_BUILD)/netlist.log | tail -20; echo "check-power: the workload failed on the netlist"; exit 1; \
	  fi; \
	  if [ $$read != 0 ]; then cat $(POWER_BUILD)/vcd_windows.log; exit 1; fi; \
	  grep '^FIGURE' $(POWER_BUILD)/netlist.log | sort | diff $(POWER_BUILD)/rtl.figures - \
	    || { echo "check-power: the netlist's workload prints other figures than the rtl's"; exit 1; }
	python3 scripts/activity_saif.py $(POWER_BUILD)/activity.table $(POWER_NETLIST) $(POWER_SCOPE) $(POWER_BUILD)/window load idle

check-power: $(POWER_BUILD)/window.load.saif $(POWER_SPEF)
	@$(call power_check,$(POWER_BUILD),$(POWER_BUILD)/check_power.log)

# the same activity with the idle window's replaced by the full load's, and the last lane left running in it
check-power-fault: $(POWER_BUILD)/window.load.saif $(POWER_SPEF)
	sh tests/cases/power_fault.sh $(POWER_BUILD) $(POWER_BUILD)/fault
	@($(call power_check,$(POWER_BUILD)/fault,$(POWER_BUILD)/fault.log)) > /dev/null; \
	  test $$? = 1 || { tail -5 $(POWER_BUILD)/fault.log; echo "check-power passed an idle window equal to full load"; exit 1; }
	grep '^fault: idle standard-cell power is 100.0 % of full load' $(POWER_BUILD)/fault.log
	grep '^fault: lanes 01* of [0-9] are parked in the idle window, not all' $(POWER_BUILD)/fault.log
	@echo "check-power: the idle window equal to full load and the running lane were found"

# strap and via current against the technology LEF's DC limits, from the segment currents of a whole sign-off
# run's static drop analysis, on the layout that it judged
DESIGN ?= cahaba
SIGNOFF_IR ?= build/signoff/$(DESIGN)/ir
CURRENT_DEF ?= $(FLOW_BUILD)/final.def
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
current_run = LEF_FILES="$(3)" DEF=$(1) GEOMETRY_DIR=$(2) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/supply_geometry.tcl \
  > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

check-current:
	@mkdir -p $(CHECKS_BUILD)/current
	@currents=$$(ls $(SIGNOFF_IR)/*.current.csv 2>/dev/null | head -1); \
	  if [ -z "$$currents" ]; then \
	    echo "check-current: no NET.current.csv in $(SIGNOFF_IR), which only the ir check of a whole sign-off run writes"; \
	    exit 1; \
	  fi
	@$(call current_run,$(CURRENT_DEF),$(CHECKS_BUILD)/current/geometry,$(LEF_FILES))
	python3 scripts/check_current.py --def $(CURRENT_DEF) $(TECH_LEF) $(CHECKS_BUILD)/current/geometry $(SIGNOFF_IR)

# a small strap and via with one segment over its limit, and the same currents from a run on another layout
check-current-fault:
	@mkdir -p $(CHECKS_BUILD)/current_fault
	@$(call current_run,tests/cases/current_fault.def,$(CHECKS_BUILD)/current_fault/geometry,$(TECH_LEF))
	python3 scripts/check_current.py $(TECH_LEF) $(CHECKS_BUILD)/current_fault/geometry tests/cases/current_fault \
	  > $(CHECKS_BUILD)/current_fault.log; test $$? = 1 || { echo "check-current passed a segment over its limit"; exit 1; }
	test $$(grep -c '^fault:' $(CHECKS_BUILD)/current_fault.log) = 1
	grep '^fault: VDD TopMetal2 (50.0, 50.0) to (80.0, 50.0) carries 20.000 mA/um' $(CHECKS_BUILD)/current_fault.log
	rm -rf $(CHECKS_BUILD)/current_other && mkdir -p $(CHECKS_BUILD)/current_other
	cp -r tests/cases/current_fault $(CHECKS_BUILD)/current_other/ir
	echo '{"inputs": {"other/final.def": "'$$(printf '0%.0s' $$(seq 64))'"}}' > $(CHECKS_BUILD)/current_other/report.json
	python3 scripts/check_current.py --def tests/cases/current_fault.def $(TECH_LEF) $(CHECKS_BUILD)/current_fault/geometry \
	  $(CHECKS_BUILD)/current_other/ir > $(CHECKS_BUILD)/current_other.log; \
	  test $$? = 1 || { echo "check-current passed currents of another layout"; exit 1; }
	grep '^check_current: tests/cases/current_fault.def is not the layout of the currents' $(CHECKS_BUILD)/current_other.log
	@echo "check-current: the segment over its limit and the currents of another layout were found"

# Power by group on the placed layout with its clock tree, before routing, from the workload's full-load window.
# FLOW_BUILD may name another release's build, with CHECK_RTL set to its rtl for the workload's windows.
GROUP_POWER_BUILD := $(CHECKS_BUILD)/group_power
.PHONY: group-power
group-power:
	@test -f $(FLOW_BUILD)/cts.v -a -f $(FLOW_BUILD)/cts.def || { echo "group-power: no cts.v and cts.def in $(FLOW_BUILD)"; exit 1; }
	@$(MAKE) --no-print-directory CHECKS_BUILD=$(GROUP_POWER_BUILD) POWER_NETLIST=$(FLOW_BUILD)/cts.v \
	  $(GROUP_POWER_BUILD)/power/window.load.saif
	LEF_FILES="$(LEF_FILES)" LIB_TYPICAL="$(LIB_TYPICAL)" DEF=$(FLOW_BUILD)/cts.def SDC_FUNC=$(SDC_FUNC) \
	  SAIF_SCOPE=$(POWER_SCOPE) LOAD_SAIF=$(GROUP_POWER_BUILD)/power/window.load.saif REPORT=$(GROUP_POWER_BUILD)/group_power.txt \
	  openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/group_power.tcl > $(GROUP_POWER_BUILD)/group_power.log 2>&1 \
	  || { tail -20 $(GROUP_POWER_BUILD)/group_power.log; exit 1; }
	@sed -n '/^group /,$$p' $(GROUP_POWER_BUILD)/group_power.txt
