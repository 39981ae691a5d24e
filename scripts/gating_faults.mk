# Deliberate failures of the clock gating

# The MBIST run on a collar whose command gate closes with the access must
# stop on the top level's assertion of six enabled macros at most
COLLAR_FAULT_DIR := $(BENCH_DIR)/collar_gate_fault

collar-gate-fault:
	@mkdir -p $(COLLAR_FAULT_DIR)
	python3 $(GATING_COLLAR_FAULT)/make_rtl.py rtl/pmc_mem_collar.sv $(COLLAR_FAULT_DIR)/pmc_mem_collar.sv
	python3 scripts/mbist_description.py bench --run +test=mbist --period-ns $(BENCH_PERIOD_NS) \
	  --output $(COLLAR_FAULT_DIR)/mbist.f
	sed -i 's|^rtl/pmc_mem_collar.sv$$|$(COLLAR_FAULT_DIR)/pmc_mem_collar.sv|' $(COLLAR_FAULT_DIR)/mbist.f
	@grep -q '^$(COLLAR_FAULT_DIR)/pmc_mem_collar.sv$$' $(COLLAR_FAULT_DIR)/mbist.f || \
	  { echo "collar-gate-fault: the collar copy is not in the file list"; exit 1; }
	@if ( $(call BENCH_SIM,$(COLLAR_FAULT_DIR)/mbist.f,$(COLLAR_FAULT_DIR)/mbist.log) ); then \
	  echo "collar-gate-fault: the bench passed a collar whose command gate closes with the access"; exit 1; fi; \
	first=$$(grep -m 1 -i -A 1 '\.sv:[0-9]*:.*assert' $(COLLAR_FAULT_DIR)/mbist.log); echo "$$first"; \
	echo "$$first" | grep -qE '(^|[[:space:]])rtl/pmc\.sv:[0-9]+:' && echo "$$first" | grep -q 'a_six_macros_at_most' || \
	  { echo "collar-gate-fault: the bench failed, but its first failed assertion is not that of six enabled macros"; \
	    exit 1; }; \
	echo "collar-gate-fault: the bench stopped on the assertion of six enabled macros, as it must"

.PHONY: collar-gate-fault
