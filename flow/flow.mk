FLOW_BUILD ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 8
TOP ?= cahaba
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
SDC_FUNC := constraints/cahaba_func.sdc
SDC_SHIFT := constraints/cahaba_shift.sdc
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(PLATFORM_DIR)/lef/$(SRAM).lef
LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
LIB_TYPICAL := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export FLOW_BUILD PLATFORM_DIR THREADS TOP LEF_FILES LIB_SLOW LIB_FAST SDC_FUNC SDC_SHIFT
export NETLIST := $(FLOW_BUILD)/synth.v

# Stages rerun when the content of what they read changes, not its date. Each stage reads its own section of the settings.
FLOW_SUMS := $(FLOW_BUILD)/sums
sums = $(patsubst %,$(FLOW_SUMS)/%.sha256,$(1))
settings = $(FLOW_SUMS)/settings.$(1).sha256

$(FLOW_SUMS)/settings.%.sha256: flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@awk -v stage='$*' '/^# (design|floorplan|scan|grid|place|cts|route|finish)$$/ { keep = ($$2 == stage) } keep' $< | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_SUMS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

FLOW_COMMON := $(call sums,flow/setup.tcl $(SDC_FUNC) $(SDC_SHIFT)) $(call settings,design)

# stages
$(FLOW_BUILD)/floorplan.odb: $(call sums,$(NETLIST) flow/floorplan.tcl) $(call settings,floorplan) $(FLOW_COMMON)
	$(call layout_stage,floorplan,)

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/floorplan.odb $(call sums,flow/scan.tcl) $(call settings,scan) $(FLOW_COMMON)
	$(call layout_stage,scan,$<)

$(FLOW_BUILD)/grid.odb: $(FLOW_BUILD)/scan.odb $(call sums,flow/grid.tcl) $(call settings,grid) $(FLOW_COMMON)
	$(call layout_stage,grid,$<)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/grid.odb $(call sums,flow/global_place.tcl flow/stitch.tcl) \
    $(call settings,place) $(call settings,scan) $(FLOW_COMMON)
	$(call layout_stage,global_place,$<)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb $(call sums,flow/place.tcl) $(FLOW_COMMON)
	$(call layout_stage,place,$<)

$(FLOW_BUILD)/place.rpt: $(FLOW_BUILD)/place.odb $(call sums,flow/report.tcl) $(FLOW_COMMON)
	$(call layout_stage,report,$<)

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb $(call sums,flow/image.tcl)
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/place.def IMAGE=$@ openroad -no_splash -exit flow/image.tcl \
	  > $(FLOW_BUILD)/logs/image.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/image.log; exit 1; }

# The checked flow ends at global placement: no unconstrained endpoint, no constraint that matches nothing,
# no illegal macro and no unconnected supply.
$(FLOW_BUILD)/ci_check.ok: $(FLOW_BUILD)/global_place.odb $(call sums,flow/ci_check.tcl) $(FLOW_COMMON)
	$(call layout_stage,ci_check,$<)
	@touch $@

# floorplan and scan targets, on the legal placement of the checked flow, and the same check on a copy with known faults
CHECKED_DEF := $(FLOW_BUILD)/place.def
check-floorplan: $(FLOW_BUILD)/place.odb
	DEF=$(CHECKED_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-fault: $(FLOW_BUILD)/place.odb
	DEF=$(CHECKED_DEF) FAULT_DEF=$(FLOW_BUILD)/floorplan_fault.def openroad -no_splash -exit tests/cases/floorplan_fault.tcl \
	  > $(FLOW_BUILD)/logs/floorplan_fault.log 2>&1
	DEF=$(FLOW_BUILD)/floorplan_fault.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/logs/check_floorplan_fault.log 2>&1; test $$? = 1
	grep -q 'fault: u_core.g_lane.1..u_lane.u_sram_error.u_macro is MX, not R0' $(FLOW_BUILD)/logs/check_floorplan_fault.log
	grep -q 'fault: chain [01] ends at' $(FLOW_BUILD)/logs/check_floorplan_fault.log
	@echo "check_floorplan: both faults found"

# back end: clock tree, routing and the final database
FLOW_BACKEND := $(call sums,flow/backend.tcl) $(FLOW_COMMON)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(call sums,flow/cts.tcl) $(call settings,cts) $(FLOW_BACKEND)
	$(call layout_stage,cts,$<)

.PHONY: floorplan scan grid global_place place flow-report flow-image flow-ci check-floorplan check-floorplan-fault
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
grid: $(FLOW_BUILD)/grid.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
flow-report: $(FLOW_BUILD)/place.rpt
flow-image: $(FLOW_BUILD)/place.png
flow-ci: $(FLOW_BUILD)/ci_check.ok

.PHONY: cts
cts: $(FLOW_BUILD)/cts.odb
