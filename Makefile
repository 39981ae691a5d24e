# PMC build

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES   := 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Design inputs
TOP          := pmc
RTL_DIR      ?= rtl
RTL_INCLUDE  ?= $(RTL_DIR)
RTL_SOURCES  ?= $(wildcard $(RTL_DIR)/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
SDC          ?= constraints/pmc.sdc
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Build folders
BUILD        ?= build
WORK         ?= $(BUILD)/pmc
STAMPS       := $(WORK)/stamps
SYNTH_DIR    := $(WORK)/synth
NETLIST      := $(SYNTH_DIR)/$(TOP).v
ORFS_WORK    := $(WORK)/orfs
RESULTS      := $(ORFS_WORK)/results/asap7/$(TOP)/base
LOGS         := $(ORFS_WORK)/logs/asap7/$(TOP)/base
REPORTS      := $(ORFS_WORK)/reports/asap7/$(TOP)/base
CHECK_DIR    := $(WORK)/checks
PLACED_DEF   := $(WORK)/placed.def
FLOW_SETTINGS ?=

comma := ,
space := $(subst ,, )

include tools/flow.mk

$(shell mkdir -p $(STAMPS))

# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND): runs COMMAND unless the hash
# of INPUTS, COMMAND and the tool versions matches the last good run and
# all OUTPUTS are there
define stage
	$(file >$(STAMPS)/$(1).command,$(4) $(TOOL_VERSIONS))
	@sum=$$(sha256sum $(2) $(STAMPS)/$(1).command | sha256sum | cut -c1-64) || exit 1; \
	if [ "$$(cat $(STAMPS)/$(1).sha256 2>/dev/null)" = "$$sum" ] $(foreach out,$(3),&& [ -e $(out) ]); then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256; \
	  echo "$(1): running"; start=$$(date +%s); \
	  ( $(4) ) || exit 1; \
	  echo "$$sum" > $(STAMPS)/$(1).sha256; \
	  echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

ORFS_STEP = $(ORFS_CMD) do-$(1) > $(LOGS)/make_$(1).log 2>&1 || { tail -30 $(LOGS)/make_$(1).log; exit 1; }
CONFIG    := flow/config.mk flow/setRC.tcl

.PHONY: all synth synth-odb floorplan global-place place reports ci-checks route-probe placed-def \
        check-floorplan check-floorplan-fault ci-flow eqcheck clean

all: place

# CI: synthesis, floorplan and placement with their checks, and the placed
# DEF held to the floorplan targets
ci-flow: ci-checks placed-def check-floorplan check-floorplan-fault

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL_SOURCES) $(SDC) tools/synth.tcl,$(NETLIST),$(SYNTH_CMD))

# Netlist into the layout database; a constraint that matches nothing fails
synth-odb: synth
	@mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	$(call stage,synth_odb,$(NETLIST) $(SDC) $(CONFIG),$(RESULTS)/1_synth.odb,\
	  cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp $(SDC) $(RESULTS)/1_2_yosys.sdc && \
	  $(call ORFS_STEP,1_synth) && \
	  { ! grep -E '$(SDC_UNMATCHED_PATTERN)' $(LOGS)/1_synth.log || \
	    { echo "A constraint matches nothing in the netlist"; exit 1; }; })

floorplan: synth-odb
	$(call stage,floorplan_init,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc $(CONFIG) flow/outline.tcl \
	  flow/scan_swap.tcl flow/scan_cells.tcl,$(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_floorplan.sdc,\
	  $(call ORFS_STEP,2_1_floorplan) && $(call ORFS_STEP,2_floorplan.sdc))
	$(call stage,floorplan_macros,$(RESULTS)/2_1_floorplan.odb $(RESULTS)/2_1_floorplan.sdc $(CONFIG) \
	  flow/floorplan.tcl,$(RESULTS)/2_2_floorplan_macro.odb,$(call ORFS_STEP,2_2_floorplan_macro))
	$(call stage,floorplan_taps,$(RESULTS)/2_2_floorplan_macro.odb $(RESULTS)/2_1_floorplan.sdc $(CONFIG) \
	  flow/tapcell.tcl,$(RESULTS)/2_3_floorplan_tapcell.odb,$(call ORFS_STEP,2_3_floorplan_tapcell))
	$(call stage,floorplan_pdn,$(RESULTS)/2_3_floorplan_tapcell.odb $(RESULTS)/2_1_floorplan.sdc $(CONFIG) \
	  flow/pdn.tcl flow/pdn_stacks.tcl flow/m7_bands.tcl,$(RESULTS)/2_floorplan.odb,\
	  $(call ORFS_STEP,2_4_floorplan_pdn) && $(call ORFS_STEP,2_floorplan))

global-place: floorplan
	$(call stage,place_skip_io,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG),\
	  $(RESULTS)/3_1_place_gp_skip_io.odb,$(call ORFS_STEP,3_1_place_gp_skip_io))
	$(call stage,place_pins,$(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) \
	  flow/pins.tcl,$(RESULTS)/3_2_place_iop.odb,$(call ORFS_STEP,3_2_place_iop))
	$(call stage,place_global,$(RESULTS)/3_2_place_iop.odb $(RESULTS)/2_floorplan.sdc $(CONFIG),\
	  $(RESULTS)/3_3_place_gp.odb,$(call ORFS_STEP,3_3_place_gp))

place: global-place
	$(call stage,place_resize,$(RESULTS)/3_3_place_gp.odb $(RESULTS)/2_floorplan.sdc $(CONFIG),\
	  $(RESULTS)/3_4_place_resized.odb,$(call ORFS_STEP,3_4_place_resized))
	$(call stage,place_detail,$(RESULTS)/3_4_place_resized.odb $(RESULTS)/2_floorplan.sdc $(CONFIG),\
	  $(RESULTS)/3_place.odb,\
	  $(call ORFS_STEP,3_5_place_dp) && $(call ORFS_STEP,3_place) && $(call ORFS_STEP,3_place.sdc))

# Checks of the placed database: constraints, macros, supplies, and the
# cell counts with the SLVT share
ORFS_RUN = $(ORFS_CMD) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) $(3) > $(LOGS)/make_$(2).log 2>&1 \
  || { grep -E 'fault|ERROR|Error' $(LOGS)/$(2).log | tail -20; exit 1; }

reports: place
	@mkdir -p $(CHECK_DIR)
	$(call stage,cells_synth,$(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/report_cells.tcl $(CONFIG),\
	  $(CHECK_DIR)/cells_synth.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_synth,\
	    PMC_CELLS_ODB=1_synth.odb PMC_CELLS_SDC=1_synth.sdc PMC_CELLS_REPORT=$(abspath $(CHECK_DIR))/cells_synth.txt))
	$(call stage,cells_placed,$(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.sdc flow/report_cells.tcl \
	  $(CONFIG),$(CHECK_DIR)/cells_placed.txt,$(call ORFS_RUN,flow/report_cells.tcl,cells_placed,\
	    PMC_CELLS_ODB=3_place.odb PMC_CELLS_SDC=2_floorplan.sdc \
	    PMC_CELLS_REPORT=$(abspath $(CHECK_DIR))/cells_placed.txt))
	$(call stage,timing_placed,$(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.sdc flow/report_timing.tcl $(CONFIG),\
	  $(CHECK_DIR)/timing_placed.txt,$(call ORFS_RUN,flow/report_timing.tcl,timing_placed,\
	    PMC_TIMING_ODB=3_place.odb PMC_TIMING_REPORT=$(abspath $(CHECK_DIR))/timing_placed.txt))
	@cat $(CHECK_DIR)/cells_synth.txt $(CHECK_DIR)/cells_placed.txt
	@head -4 $(CHECK_DIR)/timing_placed.txt

ci-checks: reports
	$(call stage,ci_checks,$(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.sdc flow/ci_checks.tcl $(CONFIG),\
	  $(CHECK_DIR)/check_setup.rpt,$(call ORFS_RUN,flow/ci_checks.tcl,ci_checks,\
	    PMC_CHECK_ODB=3_place.odb PMC_CHECK_DIR=$(abspath $(CHECK_DIR))) && grep 'CI check' $(LOGS)/ci_checks.log)

# Global routing of the placed design, for congestion in the channels
route-probe: place
	@mkdir -p $(CHECK_DIR)/route_probe
	$(call stage,route_probe,$(RESULTS)/3_place.odb $(RESULTS)/2_floorplan.sdc flow/route_probe.tcl $(CONFIG),\
	  $(CHECK_DIR)/route_probe/congestion.rpt,$(call ORFS_RUN,flow/route_probe.tcl,route_probe,\
	    PMC_PROBE_ODB=3_place.odb PMC_PROBE_DIR=$(abspath $(CHECK_DIR))/route_probe))
	@grep -E 'GRT-0(096|101|102|103|104|105|106|107|115|1)' $(LOGS)/route_probe.log | tail -20

# Placed DEF, after detailed placement, for the early sign-off run
placed-def: place
	$(call stage,placed_def,$(RESULTS)/3_place.odb,$(PLACED_DEF),\
	  $(ORFS_CMD) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=placed_def \
	    ODB_FILE=$(abspath $(RESULTS))/3_place.odb DEF_FILE=$(abspath $(PLACED_DEF)) \
	    > $(LOGS)/make_placed_def.log 2>&1 && test -s $(PLACED_DEF))

# Floorplan targets on the placed DEF, by OpenROAD itself
OPENROAD  ?= $(shell command -v openroad)
CHECK_DEF ?= $(PLACED_DEF)
CHECK_FLOORPLAN = $(ORFS_CMD) OPENROAD_EXE=$(OPENROAD) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
  RUN_LOG_NAME_STEM=$(1) PMC_CHECK_DEF=$(abspath $(2)) > $(LOGS)/make_$(1).log 2>&1

check-floorplan: placed-def
	@$(call CHECK_FLOORPLAN,check_floorplan,$(CHECK_DEF)); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_floorplan.log; exit $$status

# The same check on a DEF with a moved macro must fail
FAULT_DEF := $(CHECK_DIR)/moved_macro.def

check-floorplan-fault: placed-def
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/moved_macro/make_def.tcl $(PLACED_DEF) $(FAULT_DEF)
	@if $(call CHECK_FLOORPLAN,check_floorplan_fault,$(FAULT_DEF)); then \
	  echo "check-floorplan-fault: the check passed a DEF with a moved macro"; exit 1; fi; \
	grep 'check_floorplan:' $(LOGS)/check_floorplan_fault.log; \
	grep -q 'gap between weight macros 2 and 3' $(LOGS)/check_floorplan_fault.log || \
	  { echo "check-floorplan-fault: the check failed, but not on the moved macro"; exit 1; }; \
	echo "check-floorplan-fault: the check failed on the moved macro, as it must"

# Equivalence of the synthesized netlist with the RTL
eqcheck: synth
	$(call stage,equivalence,$(NETLIST) $(RTL_SOURCES) $(EQUIV_JOB),$(EQUIV_RUN)/report.json,\
	  rm -rf $(EQUIV_RUN) && mkdir -p $(EQUIV_RUN)/in && cp $(NETLIST) $(EQUIV_RUN)/in/net.v && \
	  cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages && ( $(EQUIV_REF_CMD) ) && ( $(EQUIV_JOB_CMD) ) && \
	  ( $(EQUIV_CMD) ))

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(ORFS_WORK) $(CHECK_DIR) $(EQUIV_RUN) $(PLACED_DEF)
