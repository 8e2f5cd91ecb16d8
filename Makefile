THREADS ?= 8

.PHONY: all ci signoff-bench signoff-early
all: flow-ci

include flow/flow.mk
include flow/bond.mk
include tools/tools.mk
include scripts/checks.mk
include tb/bench.mk
include formal/formal.mk

SIGNOFF_CONFIG := signoff/cahaba.toml

# the sign-off's function checks on the sources: lock, design.json, every bench run, coverage and the mutants
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# constraints and taps on the placed layout of the checked flow
signoff-early: $(FLOW_BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.def --out build/signoff/early

ci: signoff-bench flow-ci flow-equivalence signoff-early check-floorplan check-floorplan-fault check-split-fault check-formal

# the whole sign-off from a clean checkout: the layout to GDS, every check of the command, then the project's own checks
.PHONY: signoff
signoff: signoff-build
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out build/signoff/cahaba; status=$$?; \
	  $(MAKE) -k check-layout checks; exit $$(( status || $$? ))
