# Release 2.0 trial at 1.0 GHz
#
# The 1.1.1 function, the sources with the thermal ECO's patches, synthesized at
# 1.0 ns and laid out with the 1.x floorplan and settings, none of them
# changed, in a make of its own with WORK set to PMC_1G_WORK.

PMC_1G_WORK   ?= $(BUILD)/pmc_1g
PMC_1G_SRC    := $(PMC_1G_WORK)/src
PMC_1G_DESIGN := $(PMC_1G_WORK)/design.json
PMC_1G_PERIOD := 1000
PMC_1G_MAKE    = $(MAKE) --no-print-directory WORK=$(PMC_1G_WORK) RTL_DIR=$(PMC_1G_SRC)/rtl \
                 DESIGN_JSON=$(PMC_1G_DESIGN) PMC_CLK_PERIOD=$(PMC_1G_PERIOD) NUM_CORES=$(NUM_CORES)

# Trial outputs
PMC_1G_REPORTS     := $(PMC_1G_WORK)/trial
PMC_1G_SIGNOFF_OUT ?= $(BUILD)/signoff/pmc_1g-early
PMC_1G_PICTURE     ?= doc/layout-1g-trial.png
PMC_1G_CORES       ?= 4

.PHONY: pmc-1g-source pmc-1g-source-files pmc-1g-trial pmc-1g-layout pmc-1g-reports pmc-1g-report-files \
        pmc-1g-early pmc-1g-picture pmc-1g-picture-file

# Both patches, so that the description holds the twelve bench runs of
# 1.1.1; synthesis reads the RTL alone and stays as it is when the bench moves
PMC_1G_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json eco/thermal/rtl.patch \
                  eco/thermal/bench.patch eco/thermal/make_source.py scripts/design_clock.py

pmc-1g-source:
	@$(PMC_1G_MAKE) pmc-1g-source-files

pmc-1g-source-files:
	@mkdir -p $(STAMPS)
	$(call stage,pmc_1g_source,$(PMC_1G_SOURCES),$(PMC_1G_SRC)/design.json $(PMC_1G_DESIGN),\
	  python3 eco/thermal/make_source.py --output $(PMC_1G_SRC) && \
	  python3 scripts/design_clock.py --design $(PMC_1G_SRC)/design.json --period-ns 1.0 --output $(PMC_1G_DESIGN))

# Layout: every stage of 1.x through global route, each saving its
# database, and the placed DEF for the early sign-off run
pmc-1g-layout: pmc-1g-source
	@$(PMC_1G_MAKE) placed-def route-probe global-route

# Everything but the early sign-off run, which takes a few minutes. The IR
# estimate is set beside release 1.0's, so 1.0 is built first.
pmc-1g-trial: pmc-1g-layout final
	@$(PMC_1G_MAKE) -k reports pmc-1g-report-files pmc-1g-sweep-files pmc-1g-picture-file

# Reports of the trial: cells, timing by path class at each stage, one
# corner a session, the floorplan check and the IR estimate
pmc-1g-reports: pmc-1g-source final
	@$(PMC_1G_MAKE) -k reports pmc-1g-report-files

PATH_CLASSES = $(call ORFS_RUN,flow/path_classes.tcl,$(1),PMC_CLASS_ODB=$(2) PMC_CLASS_MODE=$(3) \
  PMC_CLASS_CORNER=$(4) PMC_CLASS_REPORT=$(abspath $(PMC_1G_REPORTS))/$(1).txt $(5))

# $(call PATH_CLASS_STAGE,NAME,DATABASE,MODE,CORNER[,SETTINGS])
PATH_CLASS_STAGE = $(call stage,$(1),$(RESULTS)/$(2) $(SDC) flow/path_classes.tcl $(CONFIG),\
  $(PMC_1G_REPORTS)/$(1).txt,$(call PATH_CLASSES,$(1),$(2),$(3),$(4),$(5)))

# The global route's own wires, from its guides
PMC_1G_GUIDES := PMC_CLASS_GUIDES=$(abspath $(RESULTS))/route.guide

# IR: macros at the 2.0 limits' power (W), cells at the timer's power with
# every input toggling at a tenth of the clk rate. The reference run takes
# the routed 1.0 database at 1.25 ns with the 1.x macro power, to set the
# estimate beside the sign-off figure of 1.0.
PMC_1G_IR_ACTIVITY ?= 0.1
PMC_1G_IR = $(call ORFS_RUN,flow/ir_estimate.tcl,ir_$(1),PMC_IR_ODB=$(2) \
  PMC_IR_REPORT=$(abspath $(PMC_1G_REPORTS))/ir_$(1).txt PMC_IR_ACTIVITY=$(PMC_1G_IR_ACTIVITY) $(3))
PMC_1G_IR_MACROS    := PMC_IR_MACRO_256X32=1.5e-3 PMC_IR_MACRO_64X28=0.625e-3
PMC_1G_IR_REFERENCE ?= $(abspath $(BUILD))/pmc/orfs/results/asap7/$(TOP)/base
PMC_1G_IR_1X        := PMC_IR_MACRO_256X32=1.2e-3 PMC_IR_MACRO_64X28=0.5e-3 PMC_CLK_PERIOD=1250

pmc-1g-report-files:
	@mkdir -p $(PMC_1G_REPORTS)
	$(call PATH_CLASS_STAGE,classes_placed_func_slow,3_place.odb,func,slow)
	$(call PATH_CLASS_STAGE,classes_placed_mbist_slow,3_place.odb,mbist,slow)
	$(call PATH_CLASS_STAGE,classes_placed_func_fast,3_place.odb,func,fast)
	$(call PATH_CLASS_STAGE,classes_cts_func_slow,4_cts.odb,func,slow)
	$(call PATH_CLASS_STAGE,classes_cts_mbist_slow,4_cts.odb,mbist,slow)
	$(call PATH_CLASS_STAGE,classes_cts_func_fast,4_cts.odb,func,fast)
	$(call PATH_CLASS_STAGE,classes_cts_mbist_fast,4_cts.odb,mbist,fast)
	$(call PATH_CLASS_STAGE,classes_grt_func_slow,5_1_grt.odb,func,slow,$(PMC_1G_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_mbist_slow,5_1_grt.odb,mbist,slow,$(PMC_1G_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_func_fast,5_1_grt.odb,func,fast,$(PMC_1G_GUIDES))
	$(call PATH_CLASS_STAGE,classes_grt_mbist_fast,5_1_grt.odb,mbist,fast,$(PMC_1G_GUIDES))
	$(call stage,cells_cts,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/report_cells.tcl $(CONFIG),\
	  $(PMC_1G_REPORTS)/cells_cts.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_cts,\
	    PMC_CELLS_ODB=4_cts.odb PMC_CELLS_SDC=4_cts.sdc PMC_CELLS_REPORT=$(abspath $(PMC_1G_REPORTS))/cells_cts.txt))
	$(call stage,cells_grt,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/report_cells.tcl $(CONFIG),\
	  $(PMC_1G_REPORTS)/cells_grt.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_grt,\
	    PMC_CELLS_ODB=5_1_grt.odb PMC_CELLS_SDC=5_1_grt.sdc PMC_CELLS_REPORT=$(abspath $(PMC_1G_REPORTS))/cells_grt.txt))
	$(call stage,ir_placed,$(RESULTS)/3_place.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),$(PMC_1G_REPORTS)/ir_placed.txt,\
	  $(call PMC_1G_IR,placed,3_place.odb,$(PMC_1G_IR_MACROS)))
	$(call stage,ir_cts,$(RESULTS)/4_cts.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),$(PMC_1G_REPORTS)/ir_cts.txt,\
	  $(call PMC_1G_IR,cts,4_cts.odb,$(PMC_1G_IR_MACROS)))
	$(call stage,ir_reference_cts,$(PMC_1G_IR_REFERENCE)/4_cts.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),\
	  $(PMC_1G_REPORTS)/ir_reference_cts.txt,$(call PMC_1G_IR,reference_cts,$(PMC_1G_IR_REFERENCE)/4_cts.odb,\
	  $(PMC_1G_IR_1X)))
	$(call stage,ir_reference_final,$(PMC_1G_IR_REFERENCE)/6_final.odb flow/ir_estimate.tcl $(CONFIG) $(SDC),\
	  $(PMC_1G_REPORTS)/ir_reference_final.txt,$(call PMC_1G_IR,reference_final,$(PMC_1G_IR_REFERENCE)/6_final.odb,\
	  $(PMC_1G_IR_1X)))
	@$(call CHECK_FLOORPLAN,check_floorplan,$(PLACED_DEF)); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_floorplan.log > $(PMC_1G_REPORTS)/check_floorplan.txt; \
	cat $(PMC_1G_REPORTS)/check_floorplan.txt; exit $$status

# Early sign-off of the placed DEF
pmc-1g-early:
	@test -s $(PMC_1G_WORK)/placed.def || { echo "pmc-1g-early: no placed DEF, run make pmc-1g-layout"; exit 1; }
	signoff run signoff/pmc_1g.toml --early $(PMC_1G_WORK)/placed.def -j $(PMC_1G_CORES) --out $(PMC_1G_SIGNOFF_OUT)

# Picture of the global route database
pmc-1g-picture: pmc-1g-source
	@$(PMC_1G_MAKE) pmc-1g-picture-file

PMC_1G_GRT_DEF := $(WORK)/grt.def

pmc-1g-picture-file: global-route
	$(call stage,grt_def,$(RESULTS)/5_1_grt.odb,$(PMC_1G_GRT_DEF),\
	  $(ORFS_CMD) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=grt_def \
	    ODB_FILE=$(abspath $(RESULTS))/5_1_grt.odb DEF_FILE=$(abspath $(PMC_1G_GRT_DEF)) \
	    > $(LOGS)/make_grt_def.log 2>&1 && test -s $(PMC_1G_GRT_DEF))
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(PMC_1G_GRT_DEF)) PICTURE_WIDTH=800 \
	  PICTURE_FILE=$(CURDIR)/$(PMC_1G_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

# Utilization that the outline carries: the global route database grown by
# buffers on its nets to each level (%), and routed again
.PHONY: pmc-1g-sweep pmc-1g-sweep-files

pmc-1g-sweep: pmc-1g-source
	@$(PMC_1G_MAKE) -k pmc-1g-sweep-files

SWEEP_STAGE = $(call stage,sweep_$(1),$(RESULTS)/5_1_grt.odb flow/utilization_sweep.tcl $(CONFIG) flow/grt_layers.tcl,\
  $(PMC_1G_REPORTS)/sweep_$(1).txt,mkdir -p $(PMC_1G_REPORTS)/sweep_$(1) && \
  $(call ORFS_RUN,flow/utilization_sweep.tcl,sweep_$(1),PMC_SWEEP_ODB=5_1_grt.odb PMC_SWEEP_SDC=5_1_grt.sdc \
    PMC_SWEEP_UTILIZATION=$(1) PMC_SWEEP_BUFFER=BUFx4_ASAP7_75t_R PMC_SWEEP_DIR=$(abspath $(PMC_1G_REPORTS))/sweep_$(1)) && \
  grep -E 'utilization_sweep:|$(GRT_SUMMARY_PATTERN)|^Total ' $(LOGS)/sweep_$(1).log > $(PMC_1G_REPORTS)/sweep_$(1).txt)

pmc-1g-sweep-files:
	@mkdir -p $(PMC_1G_REPORTS)
	$(call SWEEP_STAGE,56)
	$(call SWEEP_STAGE,58)
	$(call SWEEP_STAGE,60)
	$(call SWEEP_STAGE,62)

# Congestion map of the global route: the guides' wires over the tracks that
# the router left free in each gcell, on the signal layers of flow/config.mk.
# It reads the saved route and builds nothing.
.PHONY: pmc-1g-congestion

PMC_1G_GRT_RESULTS    := $(PMC_1G_WORK)/orfs/results/asap7/$(TOP)/base
PMC_1G_CONGESTION_DIR ?= $(PMC_1G_REPORTS)/congestion
PMC_1G_CONGESTION     ?= doc/congestion-1g-trial.png

pmc-1g-congestion:
	@test -s $(PMC_1G_GRT_RESULTS)/5_1_grt.odb && test -s $(PMC_1G_GRT_RESULTS)/route.guide || \
	  { echo "pmc-1g-congestion: no global route of the trial, run make pmc-1g-layout"; exit 1; }
	@mkdir -p $(PMC_1G_CONGESTION_DIR)
	PMC_CONGESTION_ODB=$(abspath $(PMC_1G_GRT_RESULTS))/5_1_grt.odb \
	  PMC_CONGESTION_GRID=$(abspath $(PMC_1G_CONGESTION_DIR))/grid.txt PMC_CONGESTION_LAYERS="M2 M3 M4 M5 M6 M7" \
	  $(PNR_EXE) -no_splash -threads $(PMC_1G_CORES) -exit flow/congestion_map.tcl \
	  > $(PMC_1G_CONGESTION_DIR)/grid.log 2>&1 || { tail -5 $(PMC_1G_CONGESTION_DIR)/grid.log; exit 1; }
	python3 scripts/congestion_map.py --grid $(PMC_1G_CONGESTION_DIR)/grid.txt \
	  --guides $(PMC_1G_GRT_RESULTS)/route.guide --layer M6 --output $(PMC_1G_CONGESTION) \
	  --report $(PMC_1G_CONGESTION_DIR)/congestion.txt
