# bond diagram and pad-to-lead list of the final layout in the assumed lead frame
PYTHON_EXE ?= python3
BOND_BUILD := $(FLOW_BUILD)/bond
BOND_FAULTS := crossing long steep cavity shared pinout

# Both builds carry release 1.0's pinout, so their pad lists and leads must match its lists.
BOND_REFERENCE := runs/release1-pads.txt runs/release1-pad-leads.txt

$(BOND_BUILD)/pads.txt: $(FLOW_BUILD)/final.odb scripts/report_pads.tcl
	@mkdir -p $(@D)
	DEF=$(FLOW_BUILD)/final.def REPORT=$@ openroad -no_splash -exit scripts/report_pads.tcl \
	  > $(BOND_BUILD)/pads.log 2>&1 || { tail -20 $(BOND_BUILD)/pads.log; exit 1; }

.PHONY: bond check-bond-fault
bond: $(BOND_BUILD)/pads.txt
	@mkdir -p $(HANDOFF)
	$(PYTHON_EXE) scripts/bond_diagram.py $(FLOW_BUILD)/final.def $< $(HANDOFF)/bond.png $(HANDOFF)/pad_leads.txt \
	  --reference $(BOND_REFERENCE) > $(BOND_BUILD)/bond.log 2>&1; status=$$?; grep '^bond_diagram\|^fault' $(BOND_BUILD)/bond.log; \
	  test $$status = 0 || { tail -3 $(BOND_BUILD)/bond.log; exit 1; }

# the same on plans that each break one bond rule or the pinout, and against a reference pad list in which the
# clock pad carries rst_n
check-bond-fault: $(BOND_BUILD)/pads.txt
	for case in $(BOND_FAULTS); do \
	  $(PYTHON_EXE) scripts/bond_diagram.py $(FLOW_BUILD)/final.def $< $(BOND_BUILD)/fault_$$case.png \
	    $(BOND_BUILD)/fault_$$case.txt --plan tests/cases/bond_$$case.txt --reference $(BOND_REFERENCE) \
	    > $(BOND_BUILD)/fault_$$case.log 2>&1; \
	  test $$? = 1 || { echo "bond_diagram passed the $$case case"; exit 1; }; \
	done
	grep -q 'fault: wires of pads 13 and 14 cross' $(BOND_BUILD)/fault_crossing.log
	grep -q 'fault: wire of pad 13 to lead 11 is .* longer than' $(BOND_BUILD)/fault_long.log
	grep -q 'fault: wire of pad 27 to lead 77 leaves its pad edge at' $(BOND_BUILD)/fault_steep.log
	grep -q 'fault: the die ([0-9]* um in y) leaves less than' $(BOND_BUILD)/fault_cavity.log
	grep -q 'fault: lead 11 joins pads 13, 14' $(BOND_BUILD)/fault_shared.log
	grep -q 'fault: lead 24: pad 76 (scan_mode, .*) here, free in runs/release1-pad-leads.txt' $(BOND_BUILD)/fault_pinout.log
	sed '/u_pad_clk\.u_cell/s/ clk / rst_n /' runs/release1-pads.txt > $(BOND_BUILD)/fault_reference_pads.txt
	! cmp -s $(BOND_BUILD)/fault_reference_pads.txt runs/release1-pads.txt
	$(PYTHON_EXE) scripts/bond_diagram.py $(FLOW_BUILD)/final.def $< $(BOND_BUILD)/fault_reference.png \
	  $(BOND_BUILD)/fault_reference.txt --reference $(BOND_BUILD)/fault_reference_pads.txt runs/release1-pad-leads.txt \
	  > $(BOND_BUILD)/fault_reference.log 2>&1; test $$? = 1 || { echo "bond_diagram passed a reference pad list with clk on rst_n"; exit 1; }
	grep -q 'fault: pad 73: clk (.*) here, rst_n (.*) in $(BOND_BUILD)/fault_reference_pads.txt' $(BOND_BUILD)/fault_reference.log
	@echo "bond_diagram: every fault found"
