SDC_BUILD ?= build/sdc

.PHONY: check-model-sdc check-model-sdc-fault

# the constraints of the timing models against the functional mode's
check-model-sdc:
	python3 scripts/check_model_sdc.py constraints/cahaba_func.sdc constraints/cahaba_model.sdc

# a model file with one changed port delay and one line that the check can't read
check-model-sdc-fault:
	@mkdir -p $(SDC_BUILD)
	@python3 scripts/check_model_sdc.py constraints/cahaba_func.sdc tests/cases/model_sdc_fault.sdc \
	  > $(SDC_BUILD)/model_sdc_fault.log 2>&1; \
	  test $$? = 1 || { echo "check-model-sdc passed a model file with a changed delay"; exit 1; }
	@grep -m 1 'FAIL (input_delay, port adc_valid, adc_clk, rise, max)' $(SDC_BUILD)/model_sdc_fault.log
	@grep -m 1 'UNPARSED .*set_propagated_clock' $(SDC_BUILD)/model_sdc_fault.log
	@echo "check-model-sdc: the changed delay and the unread line were found"
