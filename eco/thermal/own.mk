# Own checks of 1.0 on the ECO's final database and routed DEF

ifndef THERMAL_OWN_MK
THERMAL_OWN_MK := $(lastword $(MAKEFILE_LIST))
THERMAL_TOP_MK := $(firstword $(MAKEFILE_LIST))

.PHONY: thermal-own-checks thermal-check-routed thermal-check-routed-def

# The checks run in a make of their own on the ECO tree, and only those
# whose recipes read files. check-routed, check-floorplan and the rest
# depend on final, place or placed-def, which would rerun the whole flow
# in that tree. The scan description is written from the ECO's final
# netlist, and the SLVT share loads the final SDC because the ECO tree
# has no floorplan SDC.
THERMAL_CHECK_MAKE = $(MAKE) --no-print-directory -f $(THERMAL_TOP_MK) -f $(THERMAL_OWN_MK) \
  WORK=$(THERMAL_WORK) RTL_DIR=$(THERMAL_SRC)/rtl NUM_CORES=$(NUM_CORES) OWN_FROM=final \
  FINAL_ODB=$(THERMAL_RESULTS)/6_final.odb FINAL_NETLIST=$(THERMAL_RESULTS)/6_final.v \
  SCAN_DESCRIPTION=$(THERMAL_WORK)/handoff/pmc_scan.txt OWN_SDC=$(abspath $(THERMAL_RESULTS))/6_final.sdc

thermal-own-checks:
	+@$(THERMAL_CHECK_MAKE) -k own-checks thermal-check-routed-def

thermal-check-routed:
	+@$(THERMAL_CHECK_MAKE) thermal-check-routed-def

# check-routed without its final prerequisite
thermal-check-routed-def:
	@test -e $(FINAL_DEF) || { echo "check_floorplan: FAIL no routed DEF $(FINAL_DEF)"; exit 1; }
	@mkdir -p $(LOGS)
	@$(call CHECK_FLOORPLAN,check_routed,$(FINAL_DEF),PMC_CHECK_ROUTED=1); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_routed.log; exit $$status

endif
