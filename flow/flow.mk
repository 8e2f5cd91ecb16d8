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
export FLOW_BUILD PLATFORM_DIR THREADS TOP LEF_FILES LIB_SLOW LIB_FAST SDC_FUNC SDC_SHIFT FLOW_SETTINGS
export NETLIST := $(FLOW_BUILD)/synth.v

# Stages rerun when the content of what they read changes, not its date. Each stage reads its own section of the settings.
FLOW_SUMS := $(FLOW_BUILD)/sums
sums = $(patsubst %,$(FLOW_SUMS)/%.sha256,$(1))
settings = $(FLOW_SUMS)/settings.$(1).sha256

$(FLOW_SUMS)/settings.%.sha256: flow/settings.tcl $(FLOW_SETTINGS) FORCE
	@mkdir -p $(@D)
	@awk -v stage='$*' '/^# (design|floorplan|scan|grid|place|cts|route|finish)$$/ { keep = ($$2 == stage) } keep' \
	  flow/settings.tcl $(FLOW_SETTINGS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_SUMS)/defines.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(RTL_DEFINES)' | sha256sum > $@.new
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

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/grid.odb $(call sums,flow/global_place.tcl flow/stitch.tcl flow/fanout_tree.tcl) \
    $(call settings,place) $(call settings,scan) $(FLOW_COMMON)
	$(call layout_stage,global_place,$<)

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/global_place.odb $(call sums,flow/place.tcl) $(FLOW_COMMON)
	$(call layout_stage,place,$<)

$(FLOW_BUILD)/place.rpt: $(FLOW_BUILD)/place.odb $(call sums,flow/report.tcl) $(FLOW_COMMON)
	$(call layout_stage,report,$<)

# the north port paths' setup slack on the placed layout
$(FLOW_BUILD)/reports/place_ports.txt: $(FLOW_BUILD)/place.odb $(call sums,flow/place_ports.tcl) $(FLOW_COMMON)
	$(call layout_stage,place_ports,$<)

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
	name=$$(sed -n 's/^floorplan_fault: \(.*\) taken out of its chain$$/\1/p' $(FLOW_BUILD)/logs/floorplan_fault.log); \
	  test -n "$$name" && grep -qF "fault: $$name (sg13g2_sdfrbpq_1) has no driver on SCD" $(FLOW_BUILD)/logs/check_floorplan_fault.log
	grep -q 'fault: core is .* not 1.5 to 1' $(FLOW_BUILD)/logs/check_floorplan_fault.log
	@echo "check_floorplan: all four faults found"

# back end: clock tree, routing and the final database
FLOW_BACKEND := $(call sums,flow/backend.tcl) $(FLOW_COMMON)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(call sums,flow/cts.tcl) $(call settings,cts) $(FLOW_BACKEND)
	$(call layout_stage,cts,$<)

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/cts.odb $(call sums,flow/global_route.tcl flow/share_ties.tcl) $(call settings,cts) \
    $(call settings,route) $(FLOW_BACKEND)
	$(call layout_stage,global_route,$<)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/global_route.odb $(call sums,flow/route.tcl) $(call settings,cts) \
    $(call settings,route) $(FLOW_BACKEND)
	$(call layout_stage,route,$<)

# The open extractor reads each routed DEF as the sign-off does. A net whose wires it cannot join up from the DEF
# is routed again by the ECO stage, and the final layout may have none.
OPEN_EXTRACT = @mkdir -p $(FLOW_BUILD)/logs; \
  DEF=$(FLOW_BUILD)/$(1).def SPEF=$(FLOW_BUILD)/$(1)_open.spef openroad -no_splash -exit flow/extract_check.tcl \
    > $(FLOW_BUILD)/logs/$(1)_extract.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1)_extract.log; exit 1; }

$(FLOW_BUILD)/route_split.txt: $(FLOW_BUILD)/route.odb $(call sums,flow/extract_check.tcl scripts/split_nets.py)
	$(call OPEN_EXTRACT,route)
	python3 scripts/split_nets.py $(FLOW_BUILD)/route_open.spef $@; test $$? -le 1

export ECO_NETS := $(FLOW_BUILD)/route_split.txt
export ECO_SPEF := $(FLOW_BUILD)/route_open.spef
$(FLOW_BUILD)/route_eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route_split.txt $(call sums,flow/eco.tcl) \
    $(call settings,route) $(FLOW_BACKEND)
	$(call layout_stage,eco,$<)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/route_eco.odb $(call sums,flow/final.tcl flow/fill.json) $(call settings,route) $(FLOW_BACKEND)
	$(call layout_stage,final,$<)

$(FLOW_BUILD)/final_split.ok: $(FLOW_BUILD)/final.odb $(call sums,flow/extract_check.tcl scripts/split_nets.py)
	$(call OPEN_EXTRACT,final)
	python3 scripts/split_nets.py $(FLOW_BUILD)/final_open.spef $(FLOW_BUILD)/final_split.txt
	@touch $@

# the same check on a small SPEF with one net in two pieces
.PHONY: check-split-fault
check-split-fault:
	@mkdir -p $(FLOW_BUILD)/faults
	python3 scripts/split_nets.py tests/cases/split_net.spef $(FLOW_BUILD)/faults/split.txt \
	  > $(FLOW_BUILD)/faults/split.log 2>&1; test $$? = 1
	grep -q 'fault: 1 of 2 nets fall apart in the extraction: n_split' $(FLOW_BUILD)/faults/split.log
	@echo "split_nets: the split net found"

.PHONY: floorplan scan grid global_place place flow-report flow-image flow-ci check-floorplan check-floorplan-fault
floorplan: $(FLOW_BUILD)/floorplan.odb
scan: $(FLOW_BUILD)/scan.odb
grid: $(FLOW_BUILD)/grid.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
flow-report: $(FLOW_BUILD)/place.rpt
flow-image: $(FLOW_BUILD)/place.png
flow-ci: $(FLOW_BUILD)/ci_check.ok

# pictures: the sram channels at global route, with the placement's congestion estimate, and routed
$(FLOW_BUILD)/channels_global_route.png: $(FLOW_BUILD)/global_route.odb $(call sums,flow/image_channels.tcl)
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/global_route.def IMAGE=$@ HEATMAP=1 openroad -no_splash -exit \
	  flow/image_channels.tcl > $(FLOW_BUILD)/logs/image_channels.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/image_channels.log; exit 1; }

$(FLOW_BUILD)/channels_final.png: $(FLOW_BUILD)/final.odb $(call sums,flow/image_channels.tcl)
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/final.def IMAGE=$@ openroad -no_splash -exit \
	  flow/image_channels.tcl > $(FLOW_BUILD)/logs/image_channels.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/image_channels.log; exit 1; }

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb $(call sums,flow/image.tcl)
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/final.def IMAGE=$@ openroad -no_splash -exit flow/image.tcl \
	  > $(FLOW_BUILD)/logs/image_final.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/image_final.log; exit 1; }

# the README's picture, 800 pixels wide
$(FLOW_BUILD)/final_small.png: $(FLOW_BUILD)/final.odb $(call sums,flow/image.tcl)
	@mkdir -p $(FLOW_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_BUILD)/final.def IMAGE=$@ IMAGE_WIDTH=800 openroad -no_splash -exit flow/image.tcl \
	  > $(FLOW_BUILD)/logs/image_small.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/image_small.log; exit 1; }

# GDS: the cells' layouts merged into the final DEF, then the kit's seal ring and its fill
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_TECH) klayout -n sg13g2 -zz

$(FLOW_BUILD)/merged.gds: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_split.ok $(call sums,flow/gds.py)
	@mkdir -p $(FLOW_BUILD)/logs
	TOP=$(TOP) DEF=$(FLOW_BUILD)/final.def GDS=$@ GDS_FILES="$(KIT_GDS)" LAYER_MAP=$(KLAYOUT_TECH)/tech/sg13g2.map \
	  $(PYTHON_EXE) flow/gds.py > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }

# The seal ring takes the whole die, whose size the DEF gives in nanometres. The kit's script takes the die's
# height as its width and the die's width as its height.
$(FLOW_BUILD)/sealed.gds: $(FLOW_BUILD)/merged.gds
	size=$$(awk '/^DIEAREA/ { print $$8 / 1000, $$7 / 1000; exit }' $(FLOW_BUILD)/final.def); \
	$(KIT_KLAYOUT) -r $(KLAYOUT_TECH)/tech/scripts/sealring.py -rd width=$${size% *} -rd height=$${size#* } \
	  -rd input=$< -rd output=$@ > $(FLOW_BUILD)/logs/sealring.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/sealring.log; exit 1; }

# The kit's fill of Activ and poly takes about 40 minutes on this die; the metals take two.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/sealed.gds
	$(KIT_KLAYOUT) -r $(KLAYOUT_TECH)/tech/scripts/filler.py -rd output_file=$@ $< \
	  > $(FLOW_BUILD)/logs/fill.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/fill.log; exit 1; }

# everything that sign-off reads: the synthesized netlist, the final layout and its GDS
.PHONY: signoff-build gds
gds: $(FLOW_BUILD)/final.gds
signoff-build: $(NETLIST) $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.gds

# the specification's clock, hold-cell and area targets on the final layout, and the same checks on copies with faults
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export RCX_RULES
CHECK := openroad -no_splash -exit
.PHONY: check-layout check-layout-faults check-hold-area check-utilization check-topmetal2 check-topmetal2-fault
check-layout: check-clock check-hold-area check-utilization check-topmetal2

check-hold-area: $(FLOW_BUILD)/final.odb
	DEF=$(FLOW_BUILD)/final.def $(CHECK) scripts/check_hold_area.tcl

check-utilization: $(FLOW_BUILD)/final.odb
	DEF=$(FLOW_BUILD)/final.def $(CHECK) scripts/check_utilization.tcl

# every clock tree in both modes at the three corners, each in a session of its own, with the open extractor's SPEF
CLOCK_REPORTS := $(FLOW_BUILD)/reports/clock
.PHONY: check-clock
check-clock: $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final_split.ok
	@mkdir -p $(CLOCK_REPORTS)
	@for mode in func shift; do for corner in slow typ fast; do echo $$mode $$corner; done; done | \
	  xargs -P 3 -L 1 sh -c 'case $$1 in slow) libs="$(LIB_SLOW)";; typ) libs="$(LIB_TYPICAL)";; fast) libs="$(LIB_FAST)";; esac; \
	    case $$0 in func) sdc=$(SDC_FUNC);; shift) sdc=$(SDC_SHIFT);; esac; \
	    MODE=$$0 CORNER=$$1 LIBS="$$libs" SDC=$$sdc DEF=$(FLOW_BUILD)/final.def SPEF=$(FLOW_BUILD)/final_open.spef \
	      openroad -no_splash -threads 1 -exit scripts/check_clock.tcl > $(CLOCK_REPORTS)/$$0_$$1.log 2>&1; echo $$? > $(CLOCK_REPORTS)/$$0_$$1.status'
	@status=0; for mode in func shift; do for corner in slow typ fast; do \
	  grep -E '^(func|shift) |fault:|sram ' $(CLOCK_REPORTS)/$${mode}_$$corner.log; \
	  grep -q "^check_clock: $$mode $$corner: clean" $(CLOCK_REPORTS)/$${mode}_$$corner.log \
	    && test "$$(cat $(CLOCK_REPORTS)/$${mode}_$$corner.status)" = 0 || { echo "clock check failed: $$mode $$corner"; status=1; }; \
	done; done; exit $$status

# timed endpoints under each exception of both modes' constraints, on the final layout, and a case with one that covers nothing
EXCEPTIONS_BUILD ?= $(FLOW_BUILD)/exceptions
.PHONY: report-exceptions report-exceptions-fault
report-exceptions: $(FLOW_BUILD)/final.odb
	@mkdir -p $(EXCEPTIONS_BUILD)
	DEF=$(FLOW_BUILD)/final.def REPORT=$(EXCEPTIONS_BUILD)/exceptions.txt $(CHECK) scripts/report_exceptions.tcl \
	  > $(EXCEPTIONS_BUILD)/exceptions.log 2>&1 || { tail -30 $(EXCEPTIONS_BUILD)/exceptions.log; exit 1; }
	@cat $(EXCEPTIONS_BUILD)/exceptions.txt

report-exceptions-fault: $(FLOW_BUILD)/final.odb
	@mkdir -p $(EXCEPTIONS_BUILD)/fault
	DEF=$(FLOW_BUILD)/final.def SDC_FUNC=tests/cases/exceptions_fault.sdc REPORT=$(EXCEPTIONS_BUILD)/fault/exceptions.txt \
	  $(CHECK) scripts/report_exceptions.tcl > $(EXCEPTIONS_BUILD)/fault/exceptions.log 2>&1; \
	  test $$? = 1 || { echo "report_exceptions passed an exception that covers nothing"; exit 1; }
	test $$(grep -c '^fault:' $(EXCEPTIONS_BUILD)/fault/exceptions.log) = 1
	grep '^fault: tests/cases/exceptions_fault.sdc:15 set_false_path covers no endpoint in func' $(EXCEPTIONS_BUILD)/fault/exceptions.log
	@echo "report_exceptions: the exception that covers nothing was found"

# a copy of the final layout made by a fault case, then the check on it in func mode at the slow corner
layout_fault = @mkdir -p $(FLOW_BUILD)/faults; \
  DEF=$(FLOW_BUILD)/final.def FAULT_DEF=$(FLOW_BUILD)/faults/$(1).def $(CHECK) tests/cases/$(1)_fault.tcl \
    > $(FLOW_BUILD)/faults/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/faults/$(1).log; exit 1; }; \
  MODE=func CORNER=slow LIBS="$(LIB_SLOW)" SDC=$(SDC_FUNC) DEF=$(FLOW_BUILD)/faults/$(1).def $(CHECK) scripts/check_$(2).tcl \
    > $(FLOW_BUILD)/faults/check_$(1).log 2>&1; \
  test $$? = 1 || { echo "check_$(2) passed the layout of tests/cases/$(1)_fault.tcl"; exit 1; }

.PHONY: check-clock-fault check-hold-area-fault check-utilization-fault
# the kit's rule TM2.bR on the final GDS, measured so that two wide lines side by side count, which the kit's deck misses
check-topmetal2: $(FLOW_BUILD)/final.gds
	$(PYTHON_EXE) scripts/check_topmetal2_space.py $< $(TOP)

# the same check on a small GDS with two TopMetal2 lines 10 um wide and 4 um apart over 100 um
check-topmetal2-fault:
	@mkdir -p $(FLOW_BUILD)/faults
	$(PYTHON_EXE) tests/cases/topmetal2_space_fault.py $(FLOW_BUILD)/faults/topmetal2_space.gds
	$(PYTHON_EXE) scripts/check_topmetal2_space.py $(FLOW_BUILD)/faults/topmetal2_space.gds topmetal2_space_fault \
	  > $(FLOW_BUILD)/faults/topmetal2_space.log 2>&1; test $$? = 1 || { cat $(FLOW_BUILD)/faults/topmetal2_space.log; \
	  echo "check_topmetal2_space passed two wide lines 4 um apart"; exit 1; }
	grep -x 'TM2.bR: space 4.00 um over 100.00 um, centre (50.00, 12.00)' $(FLOW_BUILD)/faults/topmetal2_space.log
	@echo "check_topmetal2_space: the two wide lines 4 um apart were found"

check-layout-faults: check-clock-fault check-hold-area-fault check-utilization-fault check-topmetal2-fault
	@echo "layout checks: every fault found"

# a flop far behind the tree, and an sram clock pin far ahead of it with the registers' spread left as it is
check-clock-fault: $(FLOW_BUILD)/final.odb
	$(call layout_fault,clock,clock)
	grep 'fault: func slow clk insertion' $(FLOW_BUILD)/faults/check_clock.log
	grep 'fault: func slow clk spread' $(FLOW_BUILD)/faults/check_clock.log
	$(call layout_fault,sram_clock,clock)
	grep 'fault: func slow clk spread .* over registers and sram clock pins' $(FLOW_BUILD)/faults/check_sram_clock.log
	test $$(grep -c '^fault:' $(FLOW_BUILD)/faults/check_sram_clock.log) = 1
	awk '$$1 == "func" && $$3 == "clk" && $$4 == "registers" && $$11 <= 0.6 { within = 1 } END { exit !within }' \
	  $(FLOW_BUILD)/faults/check_sram_clock.log
	@echo "check_clock: both faults found"

check-hold-area-fault: $(FLOW_BUILD)/final.odb
	$(call layout_fault,hold_area,hold_area)
	grep 'fault: hold cells take' $(FLOW_BUILD)/faults/check_hold_area.log

check-utilization-fault: $(FLOW_BUILD)/final.odb
	$(call layout_fault,utilization,utilization)
	grep 'fault: .* of the rows hold no cell' $(FLOW_BUILD)/faults/check_utilization.log

.PHONY: cts global_route route route_eco final flow-images
flow-images: $(FLOW_BUILD)/channels_global_route.png $(FLOW_BUILD)/channels_final.png $(FLOW_BUILD)/final.png \
  $(FLOW_BUILD)/final_small.png
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
route_eco: $(FLOW_BUILD)/route_eco.odb
final: $(FLOW_BUILD)/final.odb

# hand-off views: the GDS, the netlist without physical cells, an abstract LEF of the die, the constraints of both
# modes and of the timing models, the pad list, and at each corner the SPEF, a timing model of the func mode and the
# clock arrivals at the srams against their port registers
HANDOFF ?= $(FLOW_BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := slow typ fast
HANDOFF_SESSION := openroad -no_splash -threads 1 -exit
SDC_MODEL := constraints/cahaba_model.sdc
HANDOFF_LIBS_slow := $(LIB_SLOW)
HANDOFF_LIBS_typ := $(LIB_TYPICAL)
HANDOFF_LIBS_fast := $(LIB_FAST)

# Parasitics as the sign-off reads them: one extraction with the flow's rules, which are the kit's calibrated set,
# and its capacitance taken 12% up for the maximum RC (slow corner) and 12% down for the minimum (fast corner).
# The kit's max, nom and min rules from the open extractor give about 2.8 times that capacitance and are not used.
HANDOFF_CAPACITANCE_slow := 1.12
HANDOFF_CAPACITANCE_typ := 1.0
HANDOFF_CAPACITANCE_fast := 0.88

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/$(TOP),.gds .v .lef _func.sdc _shift.sdc _model.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/,$(TOP)_$(corner).spef $(TOP)_$(corner).lib))
HANDOFF_NOTES := $(HANDOFF)/pads.txt $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sram_clock_$(corner).txt \
  $(HANDOFF)/reset_tree_$(corner).txt)

.PHONY: handoff check-views check-views-fault
handoff: $(HANDOFF)/views.ok $(HANDOFF_NOTES) $(FLOW_BUILD)/final.rpt bond report-exceptions
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_NOTES)

$(HANDOFF)/$(TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final.v $@

# Both builds read the same constraints, and each hands them over under its own name.
$(HANDOFF)/$(TOP)_%.sdc: constraints/cahaba_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).lef: $(FLOW_BUILD)/final.odb flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	DEF=$(FLOW_BUILD)/final.def LEF=$@.new $(HANDOFF_SESSION) flow/handoff_lef.tcl > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lef.log; exit 1; }
	mv $@.new $@

# Each corner is extracted, modelled and reported in sessions of its own. The three corners can run side by side
# (make -j 3), one thread each.
$(HANDOFF)/$(TOP)_%.spef: $(FLOW_BUILD)/final_split.ok flow/handoff_spef.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$* EXTRACTION_RULES=$(RCX_RULES) CAPACITANCE_SCALE=$(HANDOFF_CAPACITANCE_$*) DEF=$(FLOW_BUILD)/final.def SPEF=$@.new \
	  $(HANDOFF_SESSION) flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spef_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(SDC_MODEL) flow/handoff_lib.tcl
	@mkdir -p $(HANDOFF_LOGS)
	LIBS="$(HANDOFF_LIBS_$*)" DEF=$(FLOW_BUILD)/final.def SPEF=$< SDC=$(SDC_MODEL) LIBRARY=$(TOP)_$* LIB=$@.new \
	  $(HANDOFF_SESSION) flow/handoff_lib.tcl > $(HANDOFF_LOGS)/lib_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/lib_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF)/sram_clock_%.txt: $(HANDOFF)/$(TOP)_%.spef $(SDC_FUNC) scripts/report_sram_clock.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$* LIBS="$(HANDOFF_LIBS_$*)" DEF=$(FLOW_BUILD)/final.def SPEF=$< REPORT=$@.new \
	  $(HANDOFF_SESSION) scripts/report_sram_clock.tcl > $(HANDOFF_LOGS)/sram_clock_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/sram_clock_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF)/reset_tree_%.txt: $(HANDOFF)/$(TOP)_%.spef $(SDC_FUNC) scripts/report_reset_tree.tcl
	@mkdir -p $(HANDOFF_LOGS)
	CORNER=$* LIBS="$(HANDOFF_LIBS_$*)" DEF=$(FLOW_BUILD)/final.def SPEF=$< REPORT=$@.new \
	  $(HANDOFF_SESSION) scripts/report_reset_tree.tcl > $(HANDOFF_LOGS)/reset_tree_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/reset_tree_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF)/pads.txt: $(FLOW_BUILD)/final.odb scripts/report_pads.tcl
	@mkdir -p $(HANDOFF_LOGS)
	DEF=$(FLOW_BUILD)/final.def REPORT=$@ $(CHECK) scripts/report_pads.tcl > $(HANDOFF_LOGS)/pads.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/pads.log; exit 1; }

# Timing of the final layout on the hand-off's slow and fast parasitics, as the sign-off reads them. It reads the
# final database and changes nothing, so the final stage and the GDS stay as they are.
.PHONY: final-report final-report-fault
final-report: $(FLOW_BUILD)/final.rpt
	@cat $<

$(FLOW_BUILD)/final.rpt: export SPEF_SLOW = $(HANDOFF)/$(TOP)_slow.spef
$(FLOW_BUILD)/final.rpt: export SPEF_FAST = $(HANDOFF)/$(TOP)_fast.spef
$(FLOW_BUILD)/final.rpt: $(FLOW_BUILD)/final.odb $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef \
    $(call sums,flow/final_report.tcl) $(FLOW_BACKEND)
	$(call layout_stage,final_report,$(FLOW_BUILD)/final.odb)

# the same report on a slow SPEF that lacks one routed net
final-report-fault: $(HANDOFF)/$(TOP)_slow.spef $(HANDOFF)/$(TOP)_fast.spef
	@mkdir -p $(FLOW_BUILD)/faults
	tclsh tests/cases/final_report_fault.tcl $(HANDOFF)/$(TOP)_slow.spef $(FLOW_BUILD)/faults/final_report_slow.spef
	FLOW_IN=$(FLOW_BUILD)/final.odb FLOW_BUILD=$(FLOW_BUILD)/faults/final_report SPEF_SLOW=$(FLOW_BUILD)/faults/final_report_slow.spef \
	  SPEF_FAST=$(HANDOFF)/$(TOP)_fast.spef $(LAYOUT) flow/final_report.tcl > $(FLOW_BUILD)/faults/final_report.log 2>&1; \
	  test $$? = 1 || { echo "final_report passed a SPEF that lacks a net"; exit 1; }
	grep 'fault: .*final_report_slow.spef holds [0-9]* nets and the layout has [0-9]* routed nets' $(FLOW_BUILD)/faults/final_report.log
	test ! -e $(FLOW_BUILD)/faults/final_report/final.rpt
	@echo "final_report: the missing net was found"

# every view read back by the tools of its reader
check_views = VIEWS=$(1) WORK=$(2) TOP=$(TOP) CORNERS="$(HANDOFF_CORNERS)" TECH_LEF=$(firstword $(LEF_FILES)) \
  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)="$(HANDOFF_LIBS_$(corner))") \
  LAYOUT="$(LAYOUT)" STA="sta -no_splash -threads 1 -exit" TIMEOUT=600 tclsh scripts/check_views.tcl > $(3) 2>&1

check-views $(HANDOFF)/views.ok: $(HANDOFF_VIEWS) scripts/check_views.tcl
	@$(call check_views,$(HANDOFF),$(HANDOFF_LOGS)/check,$(HANDOFF_LOGS)/check_views.log); status=$$?; \
	  grep -v '^spef_\|^lef:' $(HANDOFF_LOGS)/check_views.log; exit $$status
	@touch $(HANDOFF)/views.ok

# the same check on a copy of the views with a model arc related to its own pin, the typical SPEF taken from
# another netlist and a LEF pin on a layer that the technology lacks
check-views-fault: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_LOGS)/fault
	tclsh tests/cases/views_fault.tcl $(HANDOFF) $(HANDOFF_LOGS)/fault $(TOP)
	@$(call check_views,$(HANDOFF_LOGS)/fault,$(HANDOFF_LOGS)/fault/check,$(HANDOFF_LOGS)/check_views_fault.log); \
	  test $$? = 1 || { tail -20 $(HANDOFF_LOGS)/check_views_fault.log; echo "check_views passed views with faults"; exit 1; }
	grep -m 1 'fault: lib_slow: .*timing group from output port' $(HANDOFF_LOGS)/check_views_fault.log
	grep -m 1 'fault: spef_typ: .*not found' $(HANDOFF_LOGS)/check_views_fault.log
	grep -m 1 'fault: lef: ' $(HANDOFF_LOGS)/check_views_fault.log
	@echo "check_views: every fault found"

# Each release is rebuilt from its own commit at the release runs' thread count, and its synthesized netlist and
# final DEF must hash as recorded. The rebuild's make gets none of this make's variables, because an exported
# FLOW_BUILD would send the derivative's build to the three-lane chip's folder.
RELEASES := 1.0 1.2 1.3 1.3-cahaba4 1.4 1.4-cahaba4
RELEASE_COMMIT_1.0 := 518dcc8
RELEASE_DESIGN_1.0 := cahaba
RELEASE_FILES_1.0 := build/flow/synth.v build/flow/final.def
RELEASE_COMMIT_1.2 := 6019ef9
RELEASE_DESIGN_1.2 := cahaba4
RELEASE_FILES_1.2 := build/cahaba4/flow/synth.v build/cahaba4/flow/final.def
RELEASE_COMMIT_1.3 := e79a16a
RELEASE_DESIGN_1.3 := cahaba
RELEASE_FILES_1.3 := build/flow/synth.v build/flow/final.def
RELEASE_COMMIT_1.3-cahaba4 := e79a16a
RELEASE_DESIGN_1.3-cahaba4 := cahaba4
RELEASE_FILES_1.3-cahaba4 := build/cahaba4/flow/synth.v build/cahaba4/flow/final.def
RELEASE_COMMIT_1.4 := 8353182
RELEASE_DESIGN_1.4 := cahaba
RELEASE_FILES_1.4 := build/flow/synth.v build/flow/final.def
RELEASE_COMMIT_1.4-cahaba4 := 8353182
RELEASE_DESIGN_1.4-cahaba4 := cahaba4
RELEASE_FILES_1.4-cahaba4 := build/cahaba4/flow/synth.v build/cahaba4/flow/final.def
RELEASE_BUILD := build/release
RELEASE_THREADS := 8
RELEASE_HASHES := runs/releases.sha256
RELEASE_ENV := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(addprefix -u ,FLOW_BUILD PLATFORM_DIR THREADS TOP LEF_FILES \
  LIB_SLOW LIB_FAST SDC_FUNC SDC_SHIFT FLOW_SETTINGS NETLIST ECO_NETS ECO_SPEF RCX_RULES)

# release $(2)'s files below folder $(1) against the hash file $(3); a missing entry or file fails
release_compare = ( cd $(1) || exit 1; status=0; \
  for file in $(addprefix $(2)/,$(RELEASE_FILES_$(2))); do \
    recorded=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(3)); \
    built=$$(sha256sum $$file 2>/dev/null | cut -d ' ' -f 1); \
    if test -z "$$recorded"; then result="no recorded hash"; elif test "$$recorded" = "$$built"; then result=equal; \
    else result=differs; fi; \
    echo "$$file: recorded $${recorded:-none} built $${built:-none} $$result"; \
    test "$$result" = equal || status=1; \
  done; \
  test $$status = 0 && verdict="PASS, netlist and final DEF as recorded" || verdict="FAIL, see above"; \
  echo "check-release: release $(2) ($(RELEASE_DESIGN_$(2)) at $(RELEASE_COMMIT_$(2))) $$verdict"; exit $$status )

RELEASE_CHECKS := $(addprefix check-release-,$(RELEASES))
.PHONY: check-release check-release-fault release-hashes $(RELEASE_CHECKS)
check-release:
	@status=0; for release in $(RELEASES); do $(MAKE) --no-print-directory check-release-$$release || status=1; done; \
	  exit $$status

$(RELEASE_CHECKS): check-release-%:
	@git rev-parse -q --verify '$(RELEASE_COMMIT_$*)^{commit}' > /dev/null \
	  || { echo "check-release: release $* FAIL, no commit $(RELEASE_COMMIT_$*)"; exit 1; }
	rm -rf $(RELEASE_BUILD)/$* $(RELEASE_BUILD)/$*.tar $(RELEASE_BUILD)/$*.log && mkdir -p $(RELEASE_BUILD)/$*
	git archive -o $(RELEASE_BUILD)/$*.tar $(RELEASE_COMMIT_$*)
	tar -xf $(RELEASE_BUILD)/$*.tar -C $(RELEASE_BUILD)/$*
	$(RELEASE_ENV) make -C $(RELEASE_BUILD)/$* final DESIGN=$(RELEASE_DESIGN_$*) THREADS=$(RELEASE_THREADS) \
	  > $(RELEASE_BUILD)/$*.log 2>&1 || { tail -20 $(RELEASE_BUILD)/$*.log; echo "check-release: release $* FAIL, the rebuild failed"; exit 1; }
	@$(call release_compare,$(RELEASE_BUILD),$*,$(CURDIR)/$(RELEASE_HASHES))

# the recorded hashes, written from the rebuilds that check-release leaves
release-hashes:
	{ echo "# written by make release-hashes from the rebuilds of make check-release, read by make check-release"; \
	  cd $(RELEASE_BUILD) && sha256sum $(foreach release,$(RELEASES),$(addprefix $(release)/,$(RELEASE_FILES_$(release)))); \
	} > $(RELEASE_HASHES).new
	mv $(RELEASE_HASHES).new $(RELEASE_HASHES)

# The comparison on copies, after check-release: one hash changed, one entry left out and one placement moved. Each
# must fail at its own file only.
RELEASE_FAULT := $(RELEASE_BUILD)/fault
check-release-fault:
	rm -rf $(RELEASE_FAULT) && mkdir -p $(RELEASE_FAULT)/1.0/build/flow
	cp $(RELEASE_BUILD)/1.0/build/flow/synth.v $(RELEASE_FAULT)/1.0/build/flow/synth.v
	python3 tests/cases/release_fault.py $(RELEASE_HASHES) 1.2/build/cahaba4/flow/synth.v $(RELEASE_FAULT)/changed.sha256 \
	  1.2/build/cahaba4/flow/final.def $(RELEASE_FAULT)/dropped.sha256 \
	  $(RELEASE_BUILD)/1.0/build/flow/final.def $(RELEASE_FAULT)/1.0/build/flow/final.def
	@$(call release_compare,$(RELEASE_BUILD),1.2,$(CURDIR)/$(RELEASE_FAULT)/changed.sha256) > $(RELEASE_FAULT)/changed.log; \
	  test $$? = 1 || { cat $(RELEASE_FAULT)/changed.log; echo "check-release passed a changed hash"; exit 1; }
	@cat $(RELEASE_FAULT)/changed.log
	grep -q '^1.2/build/cahaba4/flow/synth.v: .* differs$$' $(RELEASE_FAULT)/changed.log
	grep -q '^1.2/build/cahaba4/flow/final.def: .* equal$$' $(RELEASE_FAULT)/changed.log
	@$(call release_compare,$(RELEASE_BUILD),1.2,$(CURDIR)/$(RELEASE_FAULT)/dropped.sha256) > $(RELEASE_FAULT)/dropped.log; \
	  test $$? = 1 || { cat $(RELEASE_FAULT)/dropped.log; echo "check-release passed a missing entry"; exit 1; }
	@cat $(RELEASE_FAULT)/dropped.log
	grep -q '^1.2/build/cahaba4/flow/synth.v: .* equal$$' $(RELEASE_FAULT)/dropped.log
	grep -q '^1.2/build/cahaba4/flow/final.def: recorded none .* no recorded hash$$' $(RELEASE_FAULT)/dropped.log
	@$(call release_compare,$(RELEASE_FAULT),1.0,$(CURDIR)/$(RELEASE_HASHES)) > $(RELEASE_FAULT)/moved.log; \
	  test $$? = 1 || { cat $(RELEASE_FAULT)/moved.log; echo "check-release passed a moved cell"; exit 1; }
	@cat $(RELEASE_FAULT)/moved.log
	grep -q '^1.0/build/flow/synth.v: .* equal$$' $(RELEASE_FAULT)/moved.log
	grep -q '^1.0/build/flow/final.def: .* differs$$' $(RELEASE_FAULT)/moved.log
	@echo "check-release: the changed hash, the missing entry and the moved cell were found"
