# Spare cells of the final layout: the check, its faults, the list for
# chip integration and a picture

SPARE_FAULTS := $(WORK)/faults
SPARE_SCAN   := $(HANDOFF_DIR)/pmc_scan.txt
SPARE_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)

# Types per cluster, coverage, ties, outputs and scan
SPARE_CHECK = python3 scripts/check_spares.py --def $(1) --lef $(SPARE_LEFS) --types $(SPARE_TYPES) \
  --scan $(SPARE_SCAN)

.PHONY: spare-check spare-check-fault spare-list spares-picture

spare-check: $(SPARE_SCAN)
	@$(call SPARE_CHECK,$(FINAL_DEF))

# One cluster removed must fail on the types or the coverage alone, and
# one spare input left open on that input alone
SPARE_CLUSTER_DEF := $(SPARE_FAULTS)/spare_cluster_removed.def
SPARE_CLUSTER_LOG := $(SPARE_FAULTS)/spare_cluster_removed.txt
SPARE_OPEN_DEF    := $(SPARE_FAULTS)/spare_input_open.def
SPARE_OPEN_LOG    := $(SPARE_FAULTS)/spare_input_open.txt

spare-check-fault: $(SPARE_SCAN)
	@mkdir -p $(SPARE_FAULTS)
	@made=$$(python3 tests/cases/spare_cluster_removed/make_def.py $(FINAL_DEF) \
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
	@made=$$(python3 tests/cases/spare_input_open/make_def.py $(FINAL_DEF) $(SPARE_OPEN_DEF) 2>&1); \
	echo "$$made"; pin=$$(echo "$$made" | sed -n 's/^make_def.py: \(.*\) left open in .*/\1/p'); \
	test -n "$$pin" || { echo "spare-check-fault: no input left open"; exit 1; }; \
	if $(call SPARE_CHECK,$(SPARE_OPEN_DEF)) > $(SPARE_OPEN_LOG); then \
	  cat $(SPARE_OPEN_LOG); echo "spare-check-fault: the check passed a DEF with $$pin open"; exit 1; fi; \
	grep FAIL $(SPARE_OPEN_LOG); \
	grep -qF "spare_check: FAIL ties: 1 fault: $$pin is open;" $(SPARE_OPEN_LOG) && \
	test $$(grep -c '^spare_check: FAIL' $(SPARE_OPEN_LOG)) = 1 || \
	  { echo "spare-check-fault: the check failed, but not on $$pin alone"; exit 1; }; \
	echo "spare-check-fault: the check failed on the open input $$pin alone, as it must"

# Spare list for chip integration, written into the hand-off folder of the
# layout that make runs on
SPARE_LIST := $(HANDOFF_DIR)/pmc_spares.txt

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(FINAL_DEF) scripts/spare_list.py
	python3 scripts/spare_list.py $(FINAL_DEF) $@

# Picture of the spares: the macros and the spare cells alone
SPARES_PICTURE ?= doc/spares-2.2.png

spares-picture: final
	python3 scripts/spare_def.py $(FINAL_DEF) $(CHECK_DIR)/spares_only.def
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(CHECK_DIR))/spares_only.def PICTURE_WIDTH=800 \
	  PICTURE_HIDE='"Blockages/Routing" "Blockages/Placement"' PICTURE_FILE=$(CURDIR)/$(SPARES_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(LOGS)/spares_picture.log 2>&1
