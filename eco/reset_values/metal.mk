# Release 2.1.1: the reset-value change on the 2.1 layout, in metal alone

RV_WORK    := $(BUILD)/pmc_1g-reset-values
RV_ORFS    := $(RV_WORK)/orfs
RV_RESULTS := $(RV_ORFS)/results/asap7/$(TOP)/base
RV_LOGS    := $(RV_ORFS)/logs/asap7/$(TOP)/base
RV_CHECKS  := $(RV_WORK)/checks
RV_USED    := $(RV_WORK)/spares_used.txt

RV_STEP = $(call ORFS_CMD_IN,$(RV_ORFS)) do-$(1) > $(RV_LOGS)/make_$(1).log 2>&1 || \
  { tail -30 $(RV_LOGS)/make_$(1).log; exit 1; }
RV_RUN = $(call ORFS_CMD_IN,$(RV_ORFS)) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) \
  > $(RV_LOGS)/make_$(2).log 2>&1 || { grep -E 'ERROR|Error' $(RV_LOGS)/$(2).log | tail -20; exit 1; }

.PHONY: reset-values-layout reset-values-base

# The rebuilt 2.1 layout must be the base that went to silicon
reset-values-base: spares
	@$(MAKE) --no-print-directory base-check WORK=$(SPARES_WORK) || \
	  { echo "reset-values-base: the rebuilt 2.1 layout differs from its base record; the metal-only change stops here"; \
	    exit 1; }

reset-values-layout: reset-values-base
	@mkdir -p $(RV_RESULTS) $(RV_LOGS) $(RV_CHECKS)
	$(call stage,rv_eco,$(SPARES_RESULTS)/6_final.odb $(SPARES_RESULTS)/6_final.sdc \
	  $(RELEASE20_RESULTS)/2_floorplan.sdc eco/reset_values/metal.tcl $(BACKEND),\
	  $(RV_RESULTS)/6_1_fill.odb $(RV_RESULTS)/6_1_fill.sdc,\
	  cp $(SPARES_RESULTS)/6_final.odb $(RV_RESULTS)/6_0_base.odb && \
	  cp $(RELEASE20_RESULTS)/2_floorplan.sdc $(RELEASE20_RESULTS)/5_route.sdc $(RV_RESULTS)/ && \
	  cp $(SPARES_RESULTS)/6_final.sdc $(RV_RESULTS)/6_1_fill.sdc && \
	  $(call RV_RUN,eco/reset_values/metal.tcl,reset_values) && grep '^reset_values:' $(RV_LOGS)/reset_values.log && \
	  awk '!/^#/ { print $$2; print $$4 }' $(RV_RESULTS)/reset_values_spares.txt > $(RV_USED))
	$(call stage,rv_finish,$(RV_RESULTS)/6_1_fill.odb $(RV_RESULTS)/6_1_fill.sdc $(BACKEND),\
	  $(RV_RESULTS)/6_final.odb $(RV_RESULTS)/6_final.gds $(RV_RESULTS)/6_final.v,\
	  $(call RV_STEP,6_final.sdc) && $(call RV_STEP,6_report) && $(call RV_STEP,gds))
	$(call stage,rv_files,$(RV_RESULTS)/6_final.odb $(RV_RESULTS)/6_final.gds,\
	  $(RV_WORK)/final.def $(RV_WORK)/final.gds,\
	  $(call ORFS_CMD_IN,$(RV_ORFS)) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl \
	    RUN_LOG_NAME_STEM=final_def ODB_FILE=$(abspath $(RV_RESULTS))/6_final.odb \
	    DEF_FILE=$(abspath $(RV_WORK))/final.def > $(RV_LOGS)/make_final_def.log 2>&1 && \
	  test -s $(RV_WORK)/final.def && cp $(RV_RESULTS)/6_final.gds $(RV_WORK)/final.gds)
	$(call stage,rv_cells,$(RV_RESULTS)/6_final.odb $(RV_RESULTS)/6_final.sdc flow/report_cells.tcl $(BACKEND),\
	  $(RV_CHECKS)/cells_final.txt,$(call RV_RUN,flow/report_cells.tcl,cells_final,\
	    PMC_CELLS_ODB=6_final.odb PMC_CELLS_SDC=6_final.sdc \
	    PMC_CELLS_REPORT=$(abspath $(RV_CHECKS))/cells_final.txt) && cat $(RV_CHECKS)/cells_final.txt)

# Hand-off of 2.1.1, in the make of its folder (RV_MAKE): the cells and
# the layers below M1 against the base record of 2.1, and the spares used
.PHONY: reset-values-handoff

reset-values-handoff: base-check $(RV_WORK)/handoff/pmc_spares_used.txt
	@echo "reset-values-handoff: cells, places and layers below M1 equal the 2.1 base record;" \
	  "the netlist, metal, SPEF and timing views are those of 2.1.1"

$(RV_WORK)/handoff/pmc_spares_used.txt: $(RV_RESULTS)/reset_values_spares.txt
	@mkdir -p $(dir $@)
	cp $< $@
