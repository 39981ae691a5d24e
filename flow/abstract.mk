# Abstract of the final layout: M7 bands and its check

ABSTRACT_TECH_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ABSTRACT_BANDS    ?= runs/m7_reserved_bands.txt

ABSTRACT_CHECK = python3 scripts/check_abstract.py --lef $(1) --bands $(ABSTRACT_BANDS) --tech-lef $(ABSTRACT_TECH_LEF)

.PHONY: abstract-check abstract-check-fault

# The M7 openings follow the band tracks of the settings
$(HANDOFF_DIR)/pmc.lef: flow/m7_bands.tcl flow/config.mk

abstract-check: $(HANDOFF_DIR)/pmc.lef
	@$(call ABSTRACT_CHECK,$<)

handoff-check: abstract-check abstract-check-fault

# The same check on an abstract with M7 closed over the whole die must fail
# on M7 alone
ABSTRACT_FAULT_LEF := $(HANDOFF_DIR)/faults/m7_closed.lef
ABSTRACT_FAULT_LOG := $(HANDOFF_DIR)/logs/abstract_fault.txt

abstract-check-fault: $(HANDOFF_DIR)/pmc.lef
	@mkdir -p $(dir $(ABSTRACT_FAULT_LEF))
	python3 tests/cases/abstract_m7_closed/make_lef.py $< $(ABSTRACT_FAULT_LEF)
	@if $(call ABSTRACT_CHECK,$(ABSTRACT_FAULT_LEF)) > $(ABSTRACT_FAULT_LOG); then \
	  cat $(ABSTRACT_FAULT_LOG); \
	  echo "abstract-check-fault: the check passed an abstract with M7 closed"; exit 1; fi; \
	cat $(ABSTRACT_FAULT_LOG); \
	grep -q '^abstract: FAIL M7 ' $(ABSTRACT_FAULT_LOG) && \
	test $$(grep -c '^abstract: FAIL' $(ABSTRACT_FAULT_LOG)) = 1 && \
	test $$(grep -c '^abstract: PASS M[1-6] ' $(ABSTRACT_FAULT_LOG)) = 6 || \
	  { echo "abstract-check-fault: the check failed, but not on M7 alone"; exit 1; }; \
	echo "abstract-check-fault: the check failed on M7 alone, as it must"
