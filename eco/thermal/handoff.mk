# Hand-off views of release 1.1

.PHONY: thermal-handoff thermal-handoff-fault handoff-spef-check handoff-spef-check-fault

# The 1.0 hand-off rules run in the ECO's make, so every view comes from
# the ECO's final database. handoff itself would ask for final and run the
# whole flow again there, so handoff-check builds the views instead.
thermal-handoff:
	@$(THERMAL_MAKE) handoff-check handoff-spef-check

thermal-handoff-fault:
	@$(THERMAL_MAKE) handoff-spef-check-fault

# Parasitics of the hand-off netlist: $(call HANDOFF_ANNOTATION,NETLIST,SPEF,LOG)
HANDOFF_CHECK_NETLIST ?= $(HANDOFF_DIR)/pmc.v
HANDOFF_CHECK_SPEF    ?= $(HANDOFF_SPEF)

HANDOFF_ANNOTATION = ( $(call HANDOFF_RUN,flow/handoff_annotation.tcl,$(3),\
  PMC_ANNOTATION_NETLIST=$(abspath $(1)) PMC_ANNOTATION_SPEF=$(abspath $(2))) ); status=$$?; \
  grep -h '^handoff_spef:' $(HANDOFF_DIR)/logs/$(3).log || \
    { echo "handoff_spef: FAIL the timing session stopped, see $(HANDOFF_DIR)/logs/$(3).log"; status=1; }; \
  exit $$status

handoff-spef-check: $(HANDOFF_CHECK_NETLIST) $(HANDOFF_CHECK_SPEF)
	@$(call HANDOFF_ANNOTATION,$(HANDOFF_CHECK_NETLIST),$(HANDOFF_CHECK_SPEF),handoff_spef_check)

# The same session on the 1.0 SPEF must fail on the nets that the ECO
# added, which that SPEF cannot hold
HANDOFF_STALE_SPEF ?= $(THERMAL_FROZEN)/handoff/pmc.spef
HANDOFF_STALE_LOG  := $(HANDOFF_DIR)/logs/handoff_spef_stale

handoff-spef-check-fault: $(HANDOFF_CHECK_NETLIST)
	@test -e $(HANDOFF_STALE_SPEF) || \
	  { echo "handoff-spef-check-fault: no 1.0 SPEF $(HANDOFF_STALE_SPEF)"; exit 1; }
	@test "$(abspath $(HANDOFF_STALE_SPEF))" != "$(abspath $(HANDOFF_CHECK_SPEF))" || \
	  { echo "handoff-spef-check-fault: the 1.0 SPEF is this tree's own"; exit 1; }
	python3 tests/cases/stale_spef/missing_nets.py $(HANDOFF_CHECK_NETLIST) $(HANDOFF_STALE_SPEF) \
	  $(HANDOFF_STALE_LOG).nets
	@if ( $(call HANDOFF_ANNOTATION,$(HANDOFF_CHECK_NETLIST),$(HANDOFF_STALE_SPEF),handoff_spef_stale) ) \
	  > $(HANDOFF_STALE_LOG).txt; then \
	  cat $(HANDOFF_STALE_LOG).txt; \
	  echo "handoff-spef-check-fault: the session passed the 1.1 netlist with the 1.0 SPEF"; exit 1; fi; \
	cat $(HANDOFF_STALE_LOG).txt; \
	grep -q '^handoff_spef: FAIL [0-9]* net' $(HANDOFF_STALE_LOG).txt || \
	  { echo "handoff-spef-check-fault: the session failed, but not on unannotated nets"; exit 1; }; \
	python3 tests/cases/stale_spef/missing_nets.py --check $(HANDOFF_STALE_LOG).log $(HANDOFF_STALE_LOG).nets || \
	  { echo "handoff-spef-check-fault: the session named nets that the 1.0 SPEF holds"; exit 1; }; \
	echo "handoff-spef-check-fault: the session failed on nets that the 1.0 SPEF lacks, as it must"
