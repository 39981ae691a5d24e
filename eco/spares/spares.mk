# Release 2.1: spare-cell clusters on the routed 2.0 database

RELEASE20_WORK    := $(BUILD)/pmc_1g
RELEASE20_RESULTS := $(RELEASE20_WORK)/orfs/results/asap7/$(TOP)/base
SPARES_WORK       := $(BUILD)/pmc_1g-spares
SPARES_ORFS       := $(SPARES_WORK)/orfs
SPARES_RESULTS    := $(SPARES_ORFS)/results/asap7/$(TOP)/base
SPARES_LOGS       := $(SPARES_ORFS)/logs/asap7/$(TOP)/base
SPARES_CHECKS     := $(SPARES_WORK)/checks

# The ECO's start, 2.0 routed and repaired before fill, as the frozen
# check of 2.1 reads it
UNFILLED_DEF := $(RELEASE20_WORK)/unfilled.def

# Lattice pitch, the reach that every site must have to a spare of each
# type (less the spacing of the sample points), and how far a cluster's
# cells may stand from its point, in um
PMC_SPARE_PITCH  ?= 10
PMC_SPARE_REACH  ?= 18.5
PMC_SPARE_SEARCH ?= 4
SPARES_SETTINGS = PMC_SPARE_TYPES=$(CURDIR)/eco/spares/types.txt PMC_SPARE_PITCH=$(PMC_SPARE_PITCH) \
  PMC_SPARE_REACH=$(PMC_SPARE_REACH) PMC_SPARE_SEARCH=$(PMC_SPARE_SEARCH)

SPARES_STEP = $(call ORFS_CMD_IN,$(SPARES_ORFS)) do-$(1) > $(SPARES_LOGS)/make_$(1).log 2>&1 || \
  { tail -30 $(SPARES_LOGS)/make_$(1).log; exit 1; }
SPARES_RUN = $(call ORFS_CMD_IN,$(SPARES_ORFS)) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(SPARES_LOGS)/make_$(2).log 2>&1 || { grep -E 'ERROR|Error' $(SPARES_LOGS)/$(2).log | tail -20; exit 1; }

.PHONY: spares unfilled-def

unfilled-def: eco
	$(call stage,unfilled_def,$(RELEASE20_RESULTS)/6_0_eco.odb,$(UNFILLED_DEF),\
	  $(ORFS_CMD) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=unfilled_def \
	    ODB_FILE=$(abspath $(RELEASE20_RESULTS))/6_0_eco.odb DEF_FILE=$(abspath $(UNFILLED_DEF)) \
	    > $(LOGS)/make_unfilled_def.log 2>&1 && test -s $(UNFILLED_DEF))

spares: final unfilled-def
	@mkdir -p $(SPARES_RESULTS) $(SPARES_LOGS) $(SPARES_CHECKS)
	$(call stage,spares_eco,$(RELEASE20_RESULTS)/6_0_eco.odb $(RELEASE20_RESULTS)/6_1_fill.sdc \
	  $(RELEASE20_RESULTS)/2_floorplan.sdc eco/spares/spares.tcl eco/spares/types.txt $(BACKEND),\
	  $(SPARES_RESULTS)/6_1_fill.odb $(SPARES_RESULTS)/6_1_fill.sdc,\
	  cp $(RELEASE20_RESULTS)/6_0_eco.odb $(RELEASE20_RESULTS)/2_floorplan.sdc $(SPARES_RESULTS)/ && \
	  cp $(RELEASE20_RESULTS)/6_1_fill.sdc $(SPARES_RESULTS)/6_1_fill.sdc && \
	  $(call SPARES_RUN,eco/spares/spares.tcl,spares,$(SPARES_SETTINGS)) && \
	  grep '^spares:' $(SPARES_LOGS)/spares.log)
	$(call stage,spares_finish,$(SPARES_RESULTS)/6_1_fill.odb $(SPARES_RESULTS)/6_1_fill.sdc \
	  $(RELEASE20_RESULTS)/5_route.sdc $(BACKEND),\
	  $(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.gds $(SPARES_RESULTS)/6_final.v,\
	  cp $(RELEASE20_RESULTS)/5_route.sdc $(SPARES_RESULTS)/5_route.sdc && $(call SPARES_STEP,6_final.sdc) && $(call SPARES_STEP,6_report) && $(call SPARES_STEP,gds))
	$(call stage,spares_files,$(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.gds,\
	  $(SPARES_WORK)/final.def $(SPARES_WORK)/final.gds,\
	  $(call ORFS_CMD_IN,$(SPARES_ORFS)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    RUN_LOG_NAME_STEM=final_def ODB_FILE=$(abspath $(SPARES_RESULTS))/6_final.odb \
	    DEF_FILE=$(abspath $(SPARES_WORK))/final.def > $(SPARES_LOGS)/make_final_def.log 2>&1 && \
	  test -s $(SPARES_WORK)/final.def && cp $(SPARES_RESULTS)/6_final.gds $(SPARES_WORK)/final.gds)
	$(call stage,spares_cells,$(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.sdc flow/report_cells.tcl $(BACKEND),\
	  $(SPARES_CHECKS)/cells_final.txt,$(call SPARES_RUN,flow/report_cells.tcl,cells_final,\
	    PMC_CELLS_ODB=6_final.odb PMC_CELLS_SDC=6_final.sdc \
	    PMC_CELLS_REPORT=$(abspath $(SPARES_CHECKS))/cells_final.txt) && cat $(SPARES_CHECKS)/cells_final.txt)

# Spare list for chip integration, written into the hand-off folder of the
# layout that make runs on
SPARE_LIST := $(HANDOFF_DIR)/pmc_spares.txt

.PHONY: spare-list

spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(FINAL_DEF) scripts/spare_list.py
	python3 scripts/spare_list.py $(FINAL_DEF) $@

# Picture of the spares: the macros and the spare cells alone
SPARES_PICTURE ?= doc/spares-2.1.png

.PHONY: spares-picture

spares-picture: spares
	python3 scripts/spare_def.py $(SPARES_WORK)/final.def $(SPARES_CHECKS)/spares_only.def
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(SPARES_CHECKS))/spares_only.def PICTURE_WIDTH=800 \
	  PICTURE_HIDE='"Blockages/Routing" "Blockages/Placement"' PICTURE_FILE=$(CURDIR)/$(SPARES_PICTURE) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit scripts/layout_picture.tcl > $(SPARES_LOGS)/spares_picture.log 2>&1
