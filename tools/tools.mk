SYNTHESIS := gatesyn
LAYOUT := laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE := eqcheck
LAYOUT_HOOKS := tools/hooks

# synthesis
.PHONY: synth
synth: $(NETLIST)

$(NETLIST): $(call sums,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl) $(FLOW_SUMS)/defines.sha256
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -rf $(FLOW_BUILD)/synth_stages
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(SDC_FUNC) STAGES_DIR=$(FLOW_BUILD)/synth_stages \
	  REPORT_DIR=$(FLOW_BUILD)/reports $(SYNTHESIS) tools/synth.tcl > $(FLOW_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(FLOW_BUILD)/logs/synth.log

# one stage of the layout: the stage's script, the database it starts from, and a log of its own
layout_stage = @mkdir -p $(FLOW_BUILD)/logs; echo "layout: $(1)"; start=$$(date +%s); \
  FLOW_HOOKS=$(LAYOUT_HOOKS) $(if $(2),FLOW_IN=$(2)) $(LAYOUT) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
  || { tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
  echo "$(1) $$(($$(date +%s) - start)) s" > $(FLOW_BUILD)/logs/$(1).seconds

# equivalence of the last netlist of the checked flow with the rtl
EQUIVALENCE_DIR := $(FLOW_BUILD)/equivalence
.PHONY: flow-equivalence
flow-equivalence: $(FLOW_BUILD)/global_place.odb $(NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" LIBS="$(LIB_SLOW)" STAGES_DIR=$(FLOW_BUILD)/synth_stages THREADS=$(THREADS) \
	  tclsh tools/equivalence.tcl $(FLOW_BUILD)/global_place.v $(EQUIVALENCE_DIR)
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > equivalence.log 2>&1 \
	  || { tail -30 equivalence.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log

# the machine's tools that the flow and checks call; a missing one fails
.PHONY: check-tools
check-tools:
	@missing=0; for tool in signoff $(firstword $(SYNTHESIS)) $(firstword $(LAYOUT)) $(EQUIVALENCE) poppy openroad verilator yosys; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; missing=1; }; done; exit $$missing
