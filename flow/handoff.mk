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

.PHONY: handoff handoff-views handoff-check handoff-check-fault handoff-spef-check handoff-spef-check-fault

# The views run in a make of their own once final is done, so that they
# never read a database that is still being written. handoff-views builds
# them from the final results as they stand. The checks keep going past a
# failure, so that one run reports every check and fault.
handoff: final release-1.1.1
	@$(MAKE) --no-print-directory --keep-going handoff-check spare-list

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

# Scan chains, shift and capture conditions and the clock gates for the
# test program. The scan checks simulate this same file.
$(HANDOFF_DIR)/pmc_scan.txt: $(FINAL_NETLIST) scripts/scan_description.py scripts/netlist.py
	python3 scripts/scan_description.py $< $@

# The generator must refuse a netlist with a clock gate that is not open in
# shift, and leave no file
SCAN_FAULT_DIR  := $(HANDOFF_DIR)/faults
SCAN_FAULT_GATE := u_limiter.u_dom_accum_gate.g_x1.u_icg
SCAN_FAULT_LOG  := $(HANDOFF_DIR)/logs/scan_description_fault.txt

.PHONY: scan-description-fault scan-capture-gate-fault

handoff-check: scan-description-fault

scan-description-fault: $(FINAL_NETLIST) scripts/scan_description.py scripts/netlist.py
	@mkdir -p $(SCAN_FAULT_DIR)
	python3 tests/cases/gate_test_enable/make_netlist.py $< $(SCAN_FAULT_DIR)/gate_test_enable.v '$(SCAN_FAULT_GATE)'
	@rm -f $(SCAN_FAULT_DIR)/gate_test_enable.txt; \
	if python3 scripts/scan_description.py $(SCAN_FAULT_DIR)/gate_test_enable.v $(SCAN_FAULT_DIR)/gate_test_enable.txt \
	  > $(SCAN_FAULT_LOG) 2>&1; then \
	  echo "scan-description-fault: the generator took a netlist with the test enable of $(SCAN_FAULT_GATE) tied low"; \
	  exit 1; fi; \
	cat $(SCAN_FAULT_LOG); \
	grep -qF 'FAIL clock gate $(SCAN_FAULT_GATE): not open in shift' $(SCAN_FAULT_LOG) && \
	test $$(grep -c FAIL $(SCAN_FAULT_LOG)) = 1 || \
	  { echo "scan-description-fault: the generator failed, but not on $(SCAN_FAULT_GATE) alone"; exit 1; }; \
	test ! -e $(SCAN_FAULT_DIR)/gate_test_enable.txt || \
	  { echo "scan-description-fault: the generator failed, but left a description behind"; exit 1; }; \
	echo "scan-description-fault: the generator refused the gate that is not open in shift, as it must"

# The capture check on a description that puts a free-running synchronizer
# stage behind a gate closed in every pattern must fail on that gate alone.
# It runs with the other faults of the block's own checks.
GATE_FAULT_CELL        := u_thermal.u_sync.sync_meta[5]
GATE_FAULT_GATE        := u_registers.u_write_data_gate.g_x1.u_icg
GATE_FAULT_SOURCE      := $(SCAN_DESCRIPTION)
GATE_FAULT_DESCRIPTION := $(OWN_DIR)/faults/gate_free_cell.txt
GATE_FAULT_LOG         := $(OWN_DIR)/logs/scan_capture_gate_fault.txt

own-checks-fault: scan-capture-gate-fault

scan-capture-gate-fault: private SCAN_DESCRIPTION = $(GATE_FAULT_DESCRIPTION)
scan-capture-gate-fault: $(OWN_DIR)/cells/liberty_cells.v $(OWN_PLACED) $(GATE_FAULT_SOURCE)
	python3 tests/cases/gate_free_cell/make_description.py $(GATE_FAULT_SOURCE) $(GATE_FAULT_DESCRIPTION) \
	  '$(GATE_FAULT_CELL)' '$(GATE_FAULT_GATE)'
	@if ( $(call SCAN_CAPTURE,$(OWN_NETLIST),$(OWN_DIR)/capture_gate_fault) ) > $(GATE_FAULT_LOG); then \
	  echo "scan-capture-gate-fault: the check passed a free-running cell behind a closed gate"; exit 1; fi; \
	grep FAIL $(GATE_FAULT_LOG); \
	grep -qF 'FAIL gate $(GATE_FAULT_GATE): ' $(GATE_FAULT_LOG) && \
	grep -qF 'first $(GATE_FAULT_CELL)' $(GATE_FAULT_LOG) && \
	test $$(grep -c FAIL $(GATE_FAULT_LOG)) = 1 || \
	  { echo "scan-capture-gate-fault: the check did not fail on $(GATE_FAULT_CELL) behind $(GATE_FAULT_GATE) alone"; \
	    exit 1; }; \
	echo "scan-capture-gate-fault: the check failed on $(GATE_FAULT_CELL) behind the closed $(GATE_FAULT_GATE)," \
	  "as it must"

include scripts/mbist.mk
include flow/abstract.mk
include flow/view_compare.mk
include trial/trial.mk

# Pins of the abstract and of each timing view against the netlist's ports,
# after the other checks and faults of the hand-off
HANDOFF_CHECK = python3 scripts/check_handoff.py --netlist $(1) --lef $(2) $(foreach lib,$(3),--liberty $(lib))

handoff-check: handoff-views mbist-description-check mbist-description-check-fault handoff-check-fault \
  handoff-spef-check handoff-spef-check-fault abstract-compare abstract-compare-fault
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

# Parasitics of the hand-off netlist: $(call HANDOFF_ANNOTATION,NETLIST,SPEF,LOG)
HANDOFF_ANNOTATION = ( $(call HANDOFF_RUN,flow/handoff_annotation.tcl,$(3),\
  PMC_ANNOTATION_NETLIST=$(abspath $(1)) PMC_ANNOTATION_SPEF=$(abspath $(2))) ); status=$$?; \
  grep -h '^handoff_spef:' $(HANDOFF_DIR)/logs/$(3).log || \
    { echo "handoff_spef: FAIL the timing session stopped, see $(HANDOFF_DIR)/logs/$(3).log"; status=1; }; \
  exit $$status

handoff-spef-check: $(HANDOFF_DIR)/pmc.v $(HANDOFF_SPEF)
	@$(call HANDOFF_ANNOTATION,$(HANDOFF_DIR)/pmc.v,$(HANDOFF_SPEF),handoff_spef_check)

# The same session with the SPEF of release 1.1.1, a layout of its own,
# must fail on nets of this netlist that the old extraction cannot hold.
# That SPEF lies beside the release's abstract in its build.
HANDOFF_STALE_SPEF ?= $(dir $(RELEASE_LEF))pmc.spef
HANDOFF_STALE_LOG  := $(HANDOFF_DIR)/logs/handoff_spef_stale

handoff-spef-check-fault: $(HANDOFF_DIR)/pmc.v
	@test -s $(HANDOFF_STALE_SPEF) || \
	  { echo "handoff-spef-check-fault: no stale SPEF $(HANDOFF_STALE_SPEF); make release-1.1.1 builds it"; exit 1; }
	@test "$(abspath $(HANDOFF_STALE_SPEF))" != "$(abspath $(HANDOFF_SPEF))" || \
	  { echo "handoff-spef-check-fault: the stale SPEF is this build's own"; exit 1; }
	python3 tests/cases/stale_spef/missing_nets.py $(HANDOFF_DIR)/pmc.v $(HANDOFF_STALE_SPEF) $(HANDOFF_STALE_LOG).nets
	@if ( $(call HANDOFF_ANNOTATION,$(HANDOFF_DIR)/pmc.v,$(HANDOFF_STALE_SPEF),handoff_spef_stale) ) \
	  > $(HANDOFF_STALE_LOG).txt; then \
	  cat $(HANDOFF_STALE_LOG).txt; \
	  echo "handoff-spef-check-fault: the session passed the netlist with the stale SPEF"; exit 1; fi; \
	cat $(HANDOFF_STALE_LOG).txt; \
	grep -q '^handoff_spef: FAIL [0-9]* net' $(HANDOFF_STALE_LOG).txt || \
	  { echo "handoff-spef-check-fault: the session failed, but not on unannotated nets"; exit 1; }; \
	python3 tests/cases/stale_spef/missing_nets.py --check $(HANDOFF_STALE_LOG).log $(HANDOFF_STALE_LOG).nets || \
	  { echo "handoff-spef-check-fault: the session named nets that the stale SPEF holds"; exit 1; }; \
	echo "handoff-spef-check-fault: the session failed on nets that the stale SPEF lacks, as it must"
