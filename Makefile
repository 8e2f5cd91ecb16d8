THREADS ?= 8

# The three-lane chip is release 1.0 and builds by default. The four-lane derivative takes its top, its defines, its
# own settings and build folders from its design file's values below. Each build reads its own top's file, which
# differs from the other's in the module's name alone.
DESIGN ?= cahaba
ifeq ($(DESIGN),cahaba4)
TOP := cahaba4
RTL_FILES := $(filter-out rtl/cahaba.sv,$(sort $(wildcard rtl/*.sv)))
RTL_DEFINES := CAHABA_TOP=cahaba4 CAHABA_LANES=4
BENCH_DEFINES := $(RTL_DEFINES)
FLOW_SETTINGS := flow/cahaba4.tcl
FLOW_BUILD ?= build/cahaba4/flow
BENCH_BUILD ?= build/cahaba4/tb
CHECKS_BUILD ?= build/cahaba4/checks
SIGNOFF_OUT := build/signoff/cahaba4
else ifeq ($(DESIGN),cahaba)
RTL_FILES := $(filter-out rtl/cahaba4.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_OUT := build/signoff
else
$(error DESIGN is cahaba or cahaba4, not $(DESIGN))
endif

.PHONY: all ci signoff-bench signoff-early
all: flow-ci

include flow/flow.mk
include flow/bond.mk
include tools/tools.mk
include scripts/checks.mk
include tb/bench.mk
include formal/formal.mk
include scripts/sdc.mk

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# the sign-off's function checks on the sources: lock, design.json, every bench run, coverage and the mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/bench

# constraints and taps on the placed layout of the checked flow
signoff-early: $(FLOW_BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.def --out $(SIGNOFF_OUT)/early

ci: signoff-bench flow-ci flow-equivalence signoff-early check-floorplan check-floorplan-fault check-split-fault bench-fault check-topmetal2-fault check-formal check-model-sdc check-tops

# the whole sign-off from a clean checkout: the layout to GDS, every check of the command, then the project's own checks
.PHONY: signoff
signoff: signoff-build
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/$(DESIGN); status=$$?; \
	  $(MAKE) -k check-layout checks; exit $$(( status || $$? ))

# The two builds' top files must differ in the module's name alone.
TOP_FILES_BUILD := build/tops
top_files_equal = sed '1s/^module cahaba4 (/module cahaba (/' $(1) | cmp -s - rtl/cahaba.sv

.PHONY: check-tops check-tops-fault
check-tops:
	@$(call top_files_equal,rtl/cahaba4.sv) || { echo "check-tops: rtl/cahaba4.sv differs from rtl/cahaba.sv beyond the module's name"; exit 1; }
	@echo "check-tops: the top files differ in the module's name alone"

# a copy of the derivative's top with one pad of another kind
check-tops-fault:
	@mkdir -p $(TOP_FILES_BUILD)
	sed 's/cahaba_pad_supply #(.KIND("vdd")) u_pad_vdd_south/cahaba_pad_supply #(.KIND("vss")) u_pad_vdd_south/' rtl/cahaba4.sv \
	  > $(TOP_FILES_BUILD)/cahaba4.sv
	! cmp -s $(TOP_FILES_BUILD)/cahaba4.sv rtl/cahaba4.sv
	@! $(call top_files_equal,$(TOP_FILES_BUILD)/cahaba4.sv) || { echo "check-tops passed a top with a changed pad"; exit 1; }
	@echo "check-tops: the changed pad was found"
