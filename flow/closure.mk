# Closure reports of the 1.0 GHz layout: timing by path class at each
# stage, cells, an IR estimate before routing, the utilization sweep, the
# congestion map, a picture of the global route, and the early sign-off run

CLOSURE_REPORTS     := $(WORK)/closure
CLOSURE_SIGNOFF_OUT ?= $(BUILD)/signoff/pmc_lp-early
CLOSURE_PICTURE     ?= doc/layout-2.0-grt.png
CLOSURE_CORES       ?= 4

.PHONY: closure closure-reports signoff-early grt-picture

# Everything but the early sign-off run, which takes a few minutes
closure: global-route
	@$(MAKE) --no-print-directory -k closure-reports closure-sweep grt-picture

PATH_CLASSES = $(call ORFS_RUN,flow/path_classes.tcl,$(1),PMC_CLASS_ODB=$(2) PMC_CLASS_MODE=$(3) \
  PMC_CLASS_CORNER=$(4) PMC_CLASS_REPORT=$(abspath $(CLOSURE_REPORTS))/$(1).txt $(5))

# $(call PATH_CLASS_STAGE,NAME,DATABASE,MODE,CORNER[,SETTINGS])
PATH_CLASS_STAGE = $(call stage,$(1),$(RESULTS)/$(2) $(SDC) flow/path_classes.tcl $(CONFIG),\
  $(CLOSURE_REPORTS)/$(1).txt,$(call PATH_CLASSES,$(1),$(2),$(3),$(4),$(5)))

# The global route's own wires, from its guides
CLOSURE_GUIDES := PMC_CLASS_GUIDES=$(abspath $(RESULTS))/route.guide

# IR before routing: macros at the 2.0 limits' power (W), cells at the
# timer's power with every input toggling at a tenth of the clk rate.
# Sign-off's ir check judges the routed database.
CLOSURE_IR_ACTIVITY ?= 0.1
CLOSURE_IR = $(call ORFS_RUN,flow/ir_estimate.tcl,ir_$(1),PMC_IR_ODB=$(2) \
  PMC_IR_REPORT=$(abspath $(CLOSURE_REPORTS))/ir_$(1).txt PMC_IR_ACTIVITY=$(CLOSURE_IR_ACTIVITY) $(3))
CLOSURE_IR_MACROS := PMC_IR_MACRO_256X32=1.5e-3 PMC_IR_MACRO_64X28=0.625e-3

closure-reports: global-route placed-def
	@mkdir -p $(CLOSURE_REPORTS)
	$(call PATH_CLASS_STAGE,classes_placed_func_slow,3_place.odb,func,slow)
	$(call PATH_CLASS_STAGE,classes_placed_mbist_slow,3_place.odb,mbist,slow)
	$(call PATH_CLASS_STAGE,classes_placed_func_fast,3_place.odb,func,fast)
	$(call PATH_CLASS_STAGE,classes_cts_func_slow,4_cts.odb,func,slow)
	$(call PATH_CLASS_STAGE,classes_cts_mbist_slow,4_cts.odb,mbist,slow)
	$(call PATH_CLASS_STAGE,classes_cts_func_fast,4_cts.odb,func,fast)
	$(call PATH_CLASS_STAGE,classes_cts_mbist_fast,4_cts.odb,mbist,fast)
	$(call PATH_CLASS_STAGE,classes_grt_func_slow,5_1_grt.odb,func,slow,$(CLOSURE_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_mbist_slow,5_1_grt.odb,mbist,slow,$(CLOSURE_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_func_fast,5_1_grt.odb,func,fast,$(CLOSURE_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_mbist_fast,5_1_grt.odb,mbist,fast,$(CLOSURE_GUIDES))
	$(call stage,cells_cts,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/report_cells.tcl $(CONFIG),\
	  $(CLOSURE_REPORTS)/cells_cts.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_cts,\
	    PMC_CELLS_ODB=4_cts.odb PMC_CELLS_SDC=4_cts.sdc PMC_CELLS_REPORT=$(abspath $(CLOSURE_REPORTS))/cells_cts.txt))
	$(call stage,cells_grt,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/report_cells.tcl $(CONFIG),\
	  $(CLOSURE_REPORTS)/cells_grt.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_grt,\
	    PMC_CELLS_ODB=5_1_grt.odb PMC_CELLS_SDC=5_1_grt.sdc PMC_CELLS_REPORT=$(abspath $(CLOSURE_REPORTS))/cells_grt.txt))
	$(call stage,ir_placed,$(RESULTS)/3_place.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),$(CLOSURE_REPORTS)/ir_placed.txt,\
	  $(call CLOSURE_IR,placed,3_place.odb,$(CLOSURE_IR_MACROS)))
	$(call stage,ir_cts,$(RESULTS)/4_cts.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),$(CLOSURE_REPORTS)/ir_cts.txt,\
	  $(call CLOSURE_IR,cts,4_cts.odb,$(CLOSURE_IR_MACROS)))
	@$(call CHECK_FLOORPLAN,check_floorplan,$(PLACED_DEF)); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_floorplan.log > $(CLOSURE_REPORTS)/check_floorplan.txt; \
	cat $(CLOSURE_REPORTS)/check_floorplan.txt; exit $$status

# The same classes on the final database with sign-off's parasitics, once
# make signoff has run
CLOSURE_SPEF_DIR ?= $(BUILD)/signoff/pmc_lp/parasitics
.PHONY: closure-final

closure-final:
	@test -s $(CLOSURE_SPEF_DIR)/SS.spef && test -s $(CLOSURE_SPEF_DIR)/FF.spef || \
	  { echo "closure-final: no sign-off parasitics in $(CLOSURE_SPEF_DIR), run make signoff"; exit 1; }
	@mkdir -p $(CLOSURE_REPORTS)
	$(call stage,classes_final_func_slow,$(RESULTS)/6_final.odb $(CLOSURE_SPEF_DIR)/SS.spef $(SDC) flow/path_classes.tcl $(CONFIG),\
	  $(CLOSURE_REPORTS)/classes_final_func_slow.txt,$(call PATH_CLASSES,classes_final_func_slow,6_final.odb,func,slow,\
	  PMC_CLASS_SPEF=$(abspath $(CLOSURE_SPEF_DIR))/SS.spef))
	$(call stage,classes_final_mbist_slow,$(RESULTS)/6_final.odb $(CLOSURE_SPEF_DIR)/SS.spef $(SDC) flow/path_classes.tcl $(CONFIG),\
	  $(CLOSURE_REPORTS)/classes_final_mbist_slow.txt,$(call PATH_CLASSES,classes_final_mbist_slow,6_final.odb,mbist,slow,\
	  PMC_CLASS_SPEF=$(abspath $(CLOSURE_SPEF_DIR))/SS.spef))
	$(call stage,classes_final_func_fast,$(RESULTS)/6_final.odb $(CLOSURE_SPEF_DIR)/FF.spef $(SDC) flow/path_classes.tcl $(CONFIG),\
	  $(CLOSURE_REPORTS)/classes_final_func_fast.txt,$(call PATH_CLASSES,classes_final_func_fast,6_final.odb,func,fast,\
	  PMC_CLASS_SPEF=$(abspath $(CLOSURE_SPEF_DIR))/FF.spef))

# Early sign-off of the placed DEF
signoff-early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(CLOSURE_CORES) --out $(CLOSURE_SIGNOFF_OUT)

# Picture of the global route database
GRT_DEF := $(WORK)/grt.def

grt-picture: global-route
	$(call stage,grt_def,$(RESULTS)/5_1_grt.odb,$(GRT_DEF),\
	  $(ORFS_CMD) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=grt_def \
	    ODB_FILE=$(abspath $(RESULTS))/5_1_grt.odb DEF_FILE=$(abspath $(GRT_DEF)) \
	    > $(LOGS)/make_grt_def.log 2>&1 && test -s $(GRT_DEF))
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(GRT_DEF)) PICTURE_WIDTH=800 \
	  PICTURE_FILE=$(CURDIR)/$(CLOSURE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

# Utilization that the outline carries: the global route database grown by
# buffers on its nets to each level (%), and routed again
.PHONY: closure-sweep

SWEEP_STAGE = $(call stage,sweep_$(1),$(RESULTS)/5_1_grt.odb flow/utilization_sweep.tcl $(CONFIG) flow/grt_layers.tcl,\
  $(CLOSURE_REPORTS)/sweep_$(1).txt,mkdir -p $(CLOSURE_REPORTS)/sweep_$(1) && \
  $(call ORFS_RUN,flow/utilization_sweep.tcl,sweep_$(1),PMC_SWEEP_ODB=5_1_grt.odb PMC_SWEEP_SDC=5_1_grt.sdc \
    PMC_SWEEP_UTILIZATION=$(1) PMC_SWEEP_BUFFER=BUFx4_ASAP7_75t_R PMC_SWEEP_DIR=$(abspath $(CLOSURE_REPORTS))/sweep_$(1)) && \
  grep -E 'utilization_sweep:|$(GRT_SUMMARY_PATTERN)|^Total ' $(LOGS)/sweep_$(1).log > $(CLOSURE_REPORTS)/sweep_$(1).txt)

closure-sweep: global-route
	@mkdir -p $(CLOSURE_REPORTS)
	$(call SWEEP_STAGE,56)
	$(call SWEEP_STAGE,58)
	$(call SWEEP_STAGE,60)
	$(call SWEEP_STAGE,62)

# Congestion map of the global route: the guides' wires over the tracks that
# the router left free in each gcell, on the signal layers of flow/config.mk.
# It reads the saved route and builds nothing.
.PHONY: closure-congestion

CLOSURE_CONGESTION_DIR ?= $(CLOSURE_REPORTS)/congestion
CLOSURE_CONGESTION     ?= doc/congestion-2.0.png

closure-congestion:
	@test -s $(RESULTS)/5_1_grt.odb && test -s $(RESULTS)/route.guide || \
	  { echo "closure-congestion: no global route, run make global-route"; exit 1; }
	@mkdir -p $(CLOSURE_CONGESTION_DIR)
	PMC_CONGESTION_ODB=$(abspath $(RESULTS))/5_1_grt.odb \
	  PMC_CONGESTION_GRID=$(abspath $(CLOSURE_CONGESTION_DIR))/grid.txt PMC_CONGESTION_LAYERS="M2 M3 M4 M5 M6 M7" \
	  $(PNR_EXE) -no_splash -threads $(CLOSURE_CORES) -exit flow/congestion_map.tcl \
	  > $(CLOSURE_CONGESTION_DIR)/grid.log 2>&1 || { tail -5 $(CLOSURE_CONGESTION_DIR)/grid.log; exit 1; }
	python3 scripts/congestion_map.py --grid $(CLOSURE_CONGESTION_DIR)/grid.txt \
	  --guides $(RESULTS)/route.guide --layer M6 --output $(CLOSURE_CONGESTION) \
	  --report $(CLOSURE_CONGESTION_DIR)/congestion.txt
