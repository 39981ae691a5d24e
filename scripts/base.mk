# Release 2.1: the base record of the layout and the spare cell check

# Both read the build of release 2.1, or WORK where it is given
ifeq ($(origin WORK),file)
RELEASE21_WORK := $(BUILD)/pmc_1g-spares
else
RELEASE21_WORK := $(WORK)
endif
RELEASE21_FAULTS ?= $(RELEASE21_WORK)/faults
PYTHON_EXE       ?= python3

.PHONY: base-record base-check base-check-fault spare-check spare-check-fault

# Base record: every instance and a digest of every layer below M1
BASE_DEF        ?= $(RELEASE21_WORK)/final.def
BASE_GDS        ?= $(RELEASE21_WORK)/final.gds
BASE_RECORD_OUT ?= $(RELEASE21_WORK)/base-2.1.txt
BASE_RECORD     ?= flow/reference/pmc-2.1-base.txt
BASE_WRITE = $(PYTHON_EXE) scripts/base_record.py write --def $(1) --gds $(2) --output $(3) --jobs $(NUM_CORES)

base-record:
	@mkdir -p $(dir $(BASE_RECORD_OUT))
	$(call BASE_WRITE,$(BASE_DEF),$(BASE_GDS),$(BASE_RECORD_OUT))

base-check:
	@mkdir -p $(dir $(BASE_RECORD_OUT))
	@$(call BASE_WRITE,$(BASE_DEF),$(BASE_GDS),$(BASE_RECORD_OUT)) || \
	  { echo "base_check: FAIL no record written from $(BASE_DEF) and $(BASE_GDS)"; exit 1; }
	@$(PYTHON_EXE) scripts/base_record.py compare $(BASE_RECORD) $(BASE_RECORD_OUT)

# The record of a copy with one cell moved one site, against the record
# of the unmoved DEF, must differ in that cell alone
BASE_FAULT_CELL ?= clkbuf_0_clk
BASE_FAULT_DEF  := $(RELEASE21_FAULTS)/base_cell_moved.def
BASE_FAULT_LOG  := $(RELEASE21_FAULTS)/base_check_fault.txt

base-check-fault: base-record
	@mkdir -p $(RELEASE21_FAULTS)
	python3 tests/cases/base_cell_moved/make_def.py $(BASE_DEF) $(BASE_FAULT_DEF) '$(BASE_FAULT_CELL)'
	$(call BASE_WRITE,$(BASE_FAULT_DEF),$(BASE_GDS),$(RELEASE21_FAULTS)/base_cell_moved.txt)
	@if $(PYTHON_EXE) scripts/base_record.py compare $(BASE_RECORD_OUT) $(RELEASE21_FAULTS)/base_cell_moved.txt \
	  > $(BASE_FAULT_LOG); then \
	  cat $(BASE_FAULT_LOG); echo "base-check-fault: the check passed a DEF with a moved cell"; exit 1; fi; \
	cat $(BASE_FAULT_LOG); \
	grep -qF 'base_check: FAIL instances: 1 of ' $(BASE_FAULT_LOG) && \
	grep -qF ': $(BASE_FAULT_CELL) (' $(BASE_FAULT_LOG) && \
	test $$(grep -c '^base_check: FAIL' $(BASE_FAULT_LOG)) = 1 || \
	  { echo "base-check-fault: the check failed, but not on $(BASE_FAULT_CELL) alone"; exit 1; }; \
	echo "base-check-fault: the check failed on the moved cell $(BASE_FAULT_CELL) alone, as it must"

# Spare cells: types per cluster, coverage, ties, outputs, scan, and the
# spares that SPARE_USED lists as used by a metal-only ECO
SPARE_TYPES ?= eco/spares/types.txt
SPARE_SCAN  ?= $(RELEASE21_WORK)/handoff/pmc_scan.txt
SPARE_USED  ?=
SPARE_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SPARE_CHECK = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_LEFS) --types $(SPARE_TYPES) \
  --scan $(SPARE_SCAN) $(if $(SPARE_USED),--used $(SPARE_USED))

spare-check:
	@$(call SPARE_CHECK,$(RELEASE21_WORK)/final.def)

# One cluster removed must fail on the types or the coverage alone, and
# one spare input left open on that input alone
SPARE_CLUSTER_DEF := $(RELEASE21_FAULTS)/spare_cluster_removed.def
SPARE_CLUSTER_LOG := $(RELEASE21_FAULTS)/spare_cluster_removed.txt
SPARE_OPEN_DEF    := $(RELEASE21_FAULTS)/spare_input_open.def
SPARE_OPEN_LOG    := $(RELEASE21_FAULTS)/spare_input_open.txt

spare-check-fault:
	@mkdir -p $(RELEASE21_FAULTS)
	@made=$$(python3 tests/cases/spare_cluster_removed/make_def.py $(RELEASE21_WORK)/final.def \
	  $(SPARE_CLUSTER_DEF) 2>&1); echo "$$made"; \
	cluster=$$(echo "$$made" | sed -n 's/^make_def.py: cluster \([0-9]*\) removed.*/\1/p'); \
	test -n "$$cluster" || { echo "spare-check-fault: no cluster removed"; exit 1; }; \
	if $(call SPARE_CHECK,$(SPARE_CLUSTER_DEF)) > $(SPARE_CLUSTER_LOG); then \
	  cat $(SPARE_CLUSTER_LOG); echo "spare-check-fault: the check passed a DEF without cluster $$cluster"; exit 1; fi; \
	grep FAIL $(SPARE_CLUSTER_LOG); \
	failed=$$(grep -c '^spare_check: FAIL' $(SPARE_CLUSTER_LOG)); \
	test "$$failed" -ge 1 && \
	test "$$failed" = $$(grep -c '^spare_check: FAIL \(types\|coverage\): ' $(SPARE_CLUSTER_LOG)) && \
	{ ! grep -q '^spare_check: FAIL types: ' $(SPARE_CLUSTER_LOG) || \
	  grep -q "^spare_check: FAIL types: 1 fault: cluster $$cluster missing " $(SPARE_CLUSTER_LOG); } || \
	  { echo "spare-check-fault: the check failed, but not on the types or coverage of cluster $$cluster alone"; \
	    exit 1; }; \
	echo "spare-check-fault: the check failed on the removed cluster $$cluster, as it must"
	@made=$$(python3 tests/cases/spare_input_open/make_def.py $(RELEASE21_WORK)/final.def $(SPARE_OPEN_DEF) 2>&1); \
	echo "$$made"; pin=$$(echo "$$made" | sed -n 's/^make_def.py: \(.*\) left open in .*/\1/p'); \
	test -n "$$pin" || { echo "spare-check-fault: no input left open"; exit 1; }; \
	if $(call SPARE_CHECK,$(SPARE_OPEN_DEF)) > $(SPARE_OPEN_LOG); then \
	  cat $(SPARE_OPEN_LOG); echo "spare-check-fault: the check passed a DEF with $$pin open"; exit 1; fi; \
	grep FAIL $(SPARE_OPEN_LOG); \
	grep -qF "spare_check: FAIL ties: 1 fault: $$pin is open;" $(SPARE_OPEN_LOG) && \
	test $$(grep -c '^spare_check: FAIL' $(SPARE_OPEN_LOG)) = 1 || \
	  { echo "spare-check-fault: the check failed, but not on $$pin alone"; exit 1; }; \
	echo "spare-check-fault: the check failed on the open input $$pin alone, as it must"
