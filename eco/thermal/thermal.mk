# Release 1.1, the thermal throttle, as an ECO on the 1.0 final database.
#
# The ECO's build has the same layout as 1.0's under THERMAL_WORK, so the
# targets below run in a make of their own with WORK set to it: the
# synthesis, layout, own checks and hand-off rules of 1.0 then read and
# write the ECO's files.

include tools/eco.mk

THERMAL_DIR     := eco/thermal
THERMAL_WORK    ?= $(BUILD)/eco/thermal
THERMAL_SRC     := $(THERMAL_WORK)/src
THERMAL_PATCH   := $(THERMAL_WORK)/patch
THERMAL_RESULTS := $(THERMAL_WORK)/orfs/results/asap7/$(TOP)/base
THERMAL_MAKE     = $(MAKE) --no-print-directory WORK=$(THERMAL_WORK) RTL_DIR=$(THERMAL_SRC)/rtl \
                   DESIGN_JSON=$(THERMAL_SRC)/design.json THERMAL_FROZEN=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES)

# Frozen inputs: the 1.0 synthesized netlist, final database and netlist
THERMAL_FROZEN ?= $(abspath $(WORK))
FROZEN_RESULTS  = $(THERMAL_FROZEN)/orfs/results/asap7/$(TOP)/base

# Leaf-load limit of the specification, and the setup margin of the repair
PMC_ECO_LEAF_PINS    ?= 2
PMC_ECO_SETUP_MARGIN ?= 10
PMC_ECO_DENSITY      ?= 0.70
PMC_ECO_HOLD_MARGIN  ?= 5

.PHONY: thermal-source thermal-synth thermal-patch thermal-patch-files thermal-layout thermal-layout-steps \
        thermal thermal-ci thermal-signoff thermal-signoff-release thermal-layout-picture

THERMAL_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json \
                   $(THERMAL_DIR)/rtl.patch $(THERMAL_DIR)/bench.patch $(THERMAL_DIR)/make_source.py

thermal-source:
	@mkdir -p $(THERMAL_WORK)/stamps
	$(call stage,thermal_source,$(THERMAL_SOURCES),$(THERMAL_SRC)/design.json,\
	  python3 $(THERMAL_DIR)/make_source.py --output $(THERMAL_SRC))

thermal-synth: thermal-source
	@$(THERMAL_MAKE) synth

# Patch: the changed register inputs and the cones to copy
thermal-patch: thermal-synth final
	@$(THERMAL_MAKE) thermal-patch-files

THERMAL_DIFF := $(realpath $(BUILD))/eco/thermal/diff

thermal-patch-files:
	@mkdir -p $(THERMAL_PATCH)
	$(call stage,thermal_diff,$(THERMAL_FROZEN)/synth/$(TOP).v $(NETLIST) tools/eco.mk tools/eco_points.py,\
	  $(THERMAL_PATCH)/changed.txt,$(call ECO_DIFF_CMD,$(THERMAL_DIFF),$(THERMAL_FROZEN)/synth/$(TOP).v,\
	  $(abspath $(NETLIST)),$(abspath $(THERMAL_PATCH))/changed.txt))
	$(call stage,thermal_cones,$(THERMAL_FROZEN)/synth/$(TOP).v $(NETLIST) $(FROZEN_RESULTS)/6_final.v \
	  $(THERMAL_PATCH)/changed.txt $(THERMAL_DIR)/cones.py scripts/netlist.py,\
	  $(THERMAL_PATCH)/edits.tcl $(THERMAL_PATCH)/patch.txt,\
	  python3 $(THERMAL_DIR)/cones.py --frozen-synth $(THERMAL_FROZEN)/synth/$(TOP).v --patched-synth $(NETLIST) \
	    --layout $(FROZEN_RESULTS)/6_final.v --changed $(THERMAL_PATCH)/changed.txt \
	    --tcl $(THERMAL_PATCH)/edits.tcl --report $(THERMAL_PATCH)/patch.txt)

# Layout: the ECO script on the 1.0 final database, the last hold repair
# of 1.0 in the test view, then the finish of 1.0
thermal-layout: thermal-patch
	@$(THERMAL_MAKE) thermal-layout-steps

thermal-layout-steps:
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS) $(CHECK_DIR)
	$(call stage,thermal_eco,$(FROZEN_RESULTS)/6_final.odb $(FROZEN_RESULTS)/5_route.sdc $(THERMAL_PATCH)/edits.tcl \
	  $(THERMAL_DIR)/eco.tcl flow/scan_cells.tcl $(BACKEND),$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,\
	  cp $(FROZEN_RESULTS)/5_route.sdc $(RESULTS)/5_route.sdc && \
	  $(call ORFS_RUN,$(THERMAL_DIR)/eco.tcl,thermal_eco,PMC_ECO_START=$(FROZEN_RESULTS)/6_final.odb \
	    PMC_ECO_EDITS=$(abspath $(THERMAL_PATCH))/edits.tcl PMC_FLOW_DIR=$(CURDIR)/flow \
	    PMC_ECO_LEAF_PINS=$(PMC_ECO_LEAF_PINS) PMC_ECO_SETUP_MARGIN=$(PMC_ECO_SETUP_MARGIN) PMC_ECO_DENSITY=$(PMC_ECO_DENSITY) PMC_ECO_HOLD_MARGIN=$(PMC_ECO_HOLD_MARGIN) \
	    PMC_ECO_RECORD=$(abspath $(THERMAL_PATCH))/record.txt) && grep '^ECO:' $(LOGS)/thermal_eco.log)
	$(call stage,eco,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SDC) flow/eco.tcl $(BACKEND),\
	  $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc,\
	  $(call ORFS_RUN,flow/eco.tcl,eco,HOLD_SLACK_MARGIN=$(PMC_ECO_HOLD_MARGIN)) && grep '^ECO:' $(LOGS)/eco.log)
	$(call stage,finish,$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(BACKEND),\
	  $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds,\
	  $(call ORFS_STEP,6_final.sdc) && $(call ORFS_STEP,6_report) && $(call ORFS_STEP,gds))
	$(call stage,final_files,$(RESULTS)/6_final.odb $(RESULTS)/6_final.gds,$(FINAL_DEF) $(FINAL_GDS),\
	  $(ORFS_CMD) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=final_def \
	    ODB_FILE=$(abspath $(RESULTS))/6_final.odb DEF_FILE=$(abspath $(FINAL_DEF)) \
	    > $(LOGS)/make_final_def.log 2>&1 && test -s $(FINAL_DEF) && cp $(RESULTS)/6_final.gds $(FINAL_GDS))
	$(call stage,clock_final,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc scripts/clock_report.tcl flow/clock_latency.tcl $(BACKEND),\
	  $(CHECK_DIR)/clock_final.txt,$(call CLOCK_REPORT,clock_final,6_final.odb,6_final.sdc,extracted))
	$(call stage,cells_final,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/report_cells.tcl $(BACKEND),\
	  $(CHECK_DIR)/cells_final.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_final,\
	    PMC_CELLS_ODB=6_final.odb PMC_CELLS_SDC=6_final.sdc PMC_CELLS_REPORT=$(abspath $(CHECK_DIR))/cells_final.txt) \
	  && cat $(CHECK_DIR)/cells_final.txt)

# The frozen table that the sign-off configuration includes, from the
# ECO's record; the committed copy must equal it
THERMAL_FROZEN_TABLE := $(THERMAL_PATCH)/frozen.toml

thermal: thermal-layout
	$(call stage,thermal_frozen,$(THERMAL_PATCH)/record.txt $(THERMAL_DIR)/frozen_table.py,$(THERMAL_FROZEN_TABLE),\
	  python3 $(THERMAL_DIR)/frozen_table.py --record $(THERMAL_PATCH)/record.txt --start $(FINAL_DEF) \
	    --output $(THERMAL_FROZEN_TABLE))
	@cmp -s $(THERMAL_FROZEN_TABLE) signoff/pmc_thermal.frozen.toml || \
	  echo "thermal: signoff/pmc_thermal.frozen.toml differs from $(THERMAL_FROZEN_TABLE); sign-off's rebuilt check will fail"

# CI: the patched copy's bench runs, in the four-state simulator at the
# description's period and at CI_PERIOD_NS, and in the sign-off command's
# bench
thermal-ci: thermal-source
	@$(THERMAL_MAKE) bench-sim
	@$(THERMAL_MAKE) bench-sim BENCH_PERIOD_NS=$(CI_PERIOD_NS)
	signoff run signoff/pmc_thermal.toml --only lock,design,bench --out $(BUILD)/signoff/ci-thermal

# Sign-off of release 1.1 and the project's own checks on its database
thermal-signoff: thermal
	signoff run signoff/pmc_thermal.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/pmc-thermal; \
	status=$$?; $(MAKE) --no-print-directory -k thermal-own-checks thermal-check-routed eco-clock-check || status=1; \
	exit $$status

thermal-signoff-release: thermal
	signoff run signoff/pmc_thermal.toml -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/pmc-thermal-release

# Picture of the routed layout of release 1.1 for the documents
thermal-layout-picture: thermal
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(THERMAL_WORK))/final.def PICTURE_WIDTH=800 \
	  PICTURE_FILE=$(CURDIR)/doc/layout-1.1.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(THERMAL_WORK)/layout_picture.log 2>&1

include $(THERMAL_DIR)/checks.mk
include $(THERMAL_DIR)/own.mk
include $(THERMAL_DIR)/handoff.mk
include $(THERMAL_DIR)/picture.mk
