# Views of the final layout for chip integration

HANDOFF_DIR        := $(WORK)/handoff
HANDOFF_DB         := $(RESULTS)/6_final.odb
HANDOFF_CORNERS    := slow typical fast
HANDOFF_MODES      := func mbist shift capture
HANDOFF_VIEWS_MODE ?= func

include tools/handoff.mk

HANDOFF_TIMING := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/pmc_$(corner).lib)
HANDOFF_SPEF   := $(HANDOFF_DIR)/pmc.spef
HANDOFF_SDC    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/pmc_$(mode).sdc)
HANDOFF_FILES  := $(HANDOFF_DIR)/pmc.gds $(HANDOFF_DIR)/pmc.lef $(HANDOFF_DIR)/pmc.v \
                  $(HANDOFF_TIMING) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_DIR)/pmc_scan.txt

.PHONY: handoff handoff-views handoff-check handoff-check-fault

# The views run in a make of their own once final is done, so that they
# never read a database that is still being written. handoff-views builds
# them from the final results as they stand.
handoff: final
	@$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_FILES)

$(shell mkdir -p $(HANDOFF_DIR)/logs)

$(HANDOFF_DIR)/pmc.gds: $(FINAL_GDS)
	cp $< $@

$(HANDOFF_DIR)/pmc.lef $(HANDOFF_DIR)/pmc.v &: $(HANDOFF_DB) flow/handoff_layout.tcl
	$(call HANDOFF_RUN,flow/handoff_layout.tcl,handoff_layout)
	@grep '^handoff:' $(HANDOFF_DIR)/logs/handoff_layout.log

# One extraction: the kit has one set of RC rules for every corner
$(HANDOFF_SPEF): $(HANDOFF_DB) flow/handoff_spef.tcl $(CONFIG)
	$(call HANDOFF_RUN,flow/handoff_spef.tcl,handoff_spef)

# One session a corner
$(HANDOFF_DIR)/pmc_%.lib: $(HANDOFF_DB) $(SDC) $(HANDOFF_SPEF) flow/handoff_timing.tcl $(CONFIG)
	$(call HANDOFF_RUN,flow/handoff_timing.tcl,handoff_timing_$*,\
	  PMC_HANDOFF_CORNER=$* PMC_HANDOFF_MODE=$(HANDOFF_VIEWS_MODE))

# The extracted wires place the reference pins of the port delays
$(HANDOFF_DIR)/pmc_%.sdc: $(HANDOFF_DB) $(SDC) flow/handoff_sdc.tcl $(HANDOFF_SPEF)
	$(call HANDOFF_RUN,flow/handoff_sdc.tcl,handoff_sdc_$*,PMC_HANDOFF_MODE=$*)

# Scan chains, shift and capture conditions for the test program. The scan
# checks simulate this same file.
$(HANDOFF_DIR)/pmc_scan.txt: $(FINAL_NETLIST) scripts/scan_description.py scripts/netlist.py
	python3 scripts/scan_description.py $< $@

include scripts/mbist.mk
include flow/abstract.mk
include flow/view_compare.mk
include trial/trial.mk

# Pins of the abstract and of each timing view against the netlist's ports
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(1) --lef $(2) $(foreach lib,$(3),--liberty $(lib))

handoff-check: handoff-views mbist-description-check
	@$(call HANDOFF_CHECK,$(HANDOFF_DIR)/pmc.v,$(HANDOFF_DIR)/pmc.lef,$(HANDOFF_TIMING))

# The same check on an abstract with a pin removed must fail
HANDOFF_FAULT_LEF := $(HANDOFF_DIR)/faults/pin_removed.lef
HANDOFF_FAULT_PIN := vf_valid[3]

handoff-check-fault: $(HANDOFF_DIR)/pmc.lef $(HANDOFF_DIR)/pmc.v $(HANDOFF_TIMING)
	@mkdir -p $(dir $(HANDOFF_FAULT_LEF))
	python3 tests/cases/handoff_pin_removed/make_lef.py $(HANDOFF_DIR)/pmc.lef $(HANDOFF_FAULT_LEF) '$(HANDOFF_FAULT_PIN)'
	@if $(call HANDOFF_CHECK,$(HANDOFF_DIR)/pmc.v,$(HANDOFF_FAULT_LEF),$(HANDOFF_TIMING)) \
	  > $(HANDOFF_DIR)/logs/check_fault.txt; then \
	  cat $(HANDOFF_DIR)/logs/check_fault.txt; \
	  echo "handoff-check-fault: the check passed an abstract with a pin removed"; exit 1; fi; \
	cat $(HANDOFF_DIR)/logs/check_fault.txt; \
	grep -qF 'FAIL LEF lacks 1 port(s): $(HANDOFF_FAULT_PIN)' $(HANDOFF_DIR)/logs/check_fault.txt && \
	test $$(grep -c FAIL $(HANDOFF_DIR)/logs/check_fault.txt) = 1 || \
	  { echo "handoff-check-fault: the check failed, but not on $(HANDOFF_FAULT_PIN) alone"; exit 1; }; \
	echo "handoff-check-fault: the check failed on the removed pin $(HANDOFF_FAULT_PIN), as it must"
