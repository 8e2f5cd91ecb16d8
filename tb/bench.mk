# Testbench runs in the two-state simulator and in the four-state one. The kit's cell models are
# made from its Liberty files at build time, so no kit file is copied into the repository.

BENCH_BUILD ?= build/tb
BENCH_DEFINES ?= $(RTL_DEFINES)
BENCH_JOBS ?= 4
BENCH_TOP := cahaba_tb
BENCH_FILES := tb/cahaba_model.sv tb/cahaba_pins.sv tb/cahaba_bench.sv tb/cahaba_tb.sv
BENCH_RUNS := workload resets fifo false_locks window wrap bitsync lanes scaling reset_slots park_slots scan_mode
BENCH_ARGS_workload := +adc_ppm=-150
BENCH_PERIOD_NS := 7.299
BENCH_RTL ?= $(RTL_FILES)

PDK_ROOT ?= /opt/pdk
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SRAM := $(BENCH_KIT)/sg13g2_sram/verilog
BENCH_CELLS := $(BENCH_BUILD)/cells/sg13g2_stdcell.v $(BENCH_BUILD)/cells/sg13g2_io.v tb/sg13g2_slgcp_1.v \
  $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

include tools/bench.mk

$(BENCH_BUILD)/cells/sg13g2_stdcell.v:
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $@"

$(BENCH_BUILD)/cells/sg13g2_io.v:
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(BENCH_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib; write_verilog -noattr $@"

$(BENCH_BUILD)/verilator/bench: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o bench $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) > $(BENCH_BUILD)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_BUILD)/verilator.log; exit 1; }

# every run, each with its own log; a run passes on a BENCH PASS line and no error
.PHONY: bench bench-four-state
bench: $(BENCH_BUILD)/verilator/bench
	@failed=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run +period_ns=$(BENCH_PERIOD_NS)"; \
	  case $$run in workload) args="$$args $(BENCH_ARGS_workload)";; esac; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/bench $$args > $(BENCH_BUILD)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if grep -qx 'BENCH PASS' $(BENCH_BUILD)/$$run.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_BUILD)/$$run.log; \
	  then echo "pass $$run $$seconds s"; else echo "FAIL $$run $$seconds s"; failed=1; fi; \
	done; exit $$failed

bench-four-state: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@failed=0; for run in $(BENCH_RUNS); do \
	  args="+test=$$run +period_ns=$(BENCH_PERIOD_NS)"; \
	  case $$run in workload) args="$$args $(BENCH_ARGS_workload)";; esac; \
	  $(call four_state_sim,-DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS),$(BENCH_TOP),$$args) \
	    > $(BENCH_BUILD)/four_state_$$run.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH_BUILD)/four_state_$$run.log && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/four_state_$$run.log; \
	  then echo "pass $$run"; else echo "FAIL $$run"; failed=1; fi; \
	done; exit $$failed

# the bench on a copy of the rtl in which the code generator walks its block count down: the walked chip L - 1
# is then chip 8 + (L - 1) mod 8, which the code of 17 chips in the resets run shows in the error word of dump 0
BENCH_FAULT := $(BENCH_BUILD)/walk_block_fault
.PHONY: bench-fault
bench-fault:
	rm -rf $(BENCH_FAULT)
	mkdir -p $(BENCH_FAULT)
	cp -r rtl $(BENCH_FAULT)/
	patch -s -p1 -d $(BENCH_FAULT) < tests/cases/walk_block_fault.patch
	! $(MAKE) --no-print-directory bench BENCH_BUILD=$(BENCH_FAULT) BENCH_RUNS=resets \
	  BENCH_RTL="$(patsubst rtl/%,$(BENCH_FAULT)/rtl/%,$(BENCH_RTL))" > $(BENCH_FAULT)/bench.log 2>&1
	grep -x 'FAIL resets .*' $(BENCH_FAULT)/bench.log
	grep -m 1 'error word of dump 0 with a code of 17 chips: lane 0 memory 1 address 0 reads' $(BENCH_FAULT)/resets.log
	@echo "bench: the code generator's block count walked down was found"
