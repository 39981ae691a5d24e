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
DESIGN_JSON  ?= design.json
MACRO_LIBS   := $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef

# Build folders
BUILD        ?= build
WORK         ?= $(BUILD)/pmc_lp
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

# Every stage hashes the repair settings of flow/backend.mk too, because the
# placement's own repair reads the same margins
CONFIG    := flow/config.mk flow/setRC.tcl flow/backend.mk

.PHONY: all synth synth-odb floorplan global-place place reports ci-checks route-probe placed-def \
        check-floorplan check-floorplan-fault ci-flow equivalence stitched-netlist cts clock-report \
        global-route route eco spares final check-routed layout-picture signoff signoff-release signoff-quick clean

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
	$(call stage,place_skip_io,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) \
	  flow/scan_stitch.tcl,$(RESULTS)/3_1_place_gp_skip_io.odb,$(call ORFS_STEP,3_1_place_gp_skip_io))
	$(call stage,place_pins,$(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/2_floorplan.sdc $(CONFIG) \
	  flow/pins.tcl flow/reference/pmc-1.1.1.txt,$(RESULTS)/3_2_place_iop.odb,$(call ORFS_STEP,3_2_place_iop))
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
  RUN_LOG_NAME_STEM=$(1) PMC_CHECK_DEF=$(abspath $(2)) $(3) > $(LOGS)/make_$(1).log 2>&1

check-floorplan: placed-def
	@$(call CHECK_FLOORPLAN,check_floorplan,$(CHECK_DEF)); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_floorplan.log; exit $$status

# The same checks on the routed DEF: chains, M7 bands and signal layers
check-routed: final
	@$(call CHECK_FLOORPLAN,check_routed,$(FINAL_DEF),PMC_CHECK_ROUTED=1); status=$$?; \
	grep 'check_floorplan:' $(LOGS)/check_routed.log; exit $$status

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

BACKEND := $(CONFIG)
FINAL_DEF := $(WORK)/final.def
FINAL_GDS := $(WORK)/final.gds

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BACKEND) $(SDC) flow/cts_prepare.tcl flow/clock_latency.tcl \
	  flow/cts_finish.tcl,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc,\
	  $(call ORFS_STEP,4_1_cts) && $(call ORFS_STEP,4_cts))

# Insertion delay and skew by clock and corner, after the tree and at the end
CLOCK_REPORT = $(call ORFS_RUN,scripts/clock_report.tcl,$(1),PMC_CLOCK_ODB=$(2) PMC_CLOCK_SDC=$(3) \
  PMC_CLOCK_PARASITICS=$(4) PMC_CLOCK_REPORT=$(abspath $(CHECK_DIR))/$(1).txt) && cat $(CHECK_DIR)/$(1).txt

clock-report: cts
	@mkdir -p $(CHECK_DIR)
	$(call stage,clock_cts,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc scripts/clock_report.tcl flow/clock_latency.tcl $(BACKEND),\
	  $(CHECK_DIR)/clock_cts.txt,$(call CLOCK_REPORT,clock_cts,4_cts.odb,4_cts.sdc,placement))

global-route: cts
	$(call stage,global_route,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(BACKEND) flow/grt_layers.tcl,\
	  $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc,$(call ORFS_STEP,5_1_grt))

route: global-route
	$(call stage,detail_route,$(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(BACKEND) flow/route_fill.tcl,\
	  $(RESULTS)/5_2_route.odb,$(call ORFS_STEP,5_2_route))
	$(call stage,fill_cells,$(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.sdc $(BACKEND),\
	  $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc,\
	  $(call ORFS_STEP,5_3_fillcell) && $(call ORFS_STEP,5_route) && $(call ORFS_STEP,5_route.sdc))

# Last repairs on the routed database, in the shift constraints
eco: route
	$(call stage,eco,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SDC) flow/eco.tcl $(BACKEND),\
	  $(RESULTS)/6_0_eco.odb,$(call ORFS_RUN,flow/eco.tcl,eco))

# Spare-cell clusters on the repaired database, then fill, written where
# the finish expects its input
SPARE_TYPES      := flow/spare_types.txt
PMC_SPARE_PITCH  ?= 10
PMC_SPARE_REACH  ?= 18.5
PMC_SPARE_SEARCH ?= 4

spares: eco
	$(call stage,spares,$(RESULTS)/6_0_eco.odb $(RESULTS)/5_route.sdc $(SDC) flow/spares.tcl $(SPARE_TYPES) $(BACKEND),\
	  $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc,\
	  $(call ORFS_RUN,flow/spares.tcl,spares,PMC_SPARE_TYPES=$(CURDIR)/$(SPARE_TYPES) \
	    PMC_SPARE_PITCH=$(PMC_SPARE_PITCH) PMC_SPARE_REACH=$(PMC_SPARE_REACH) PMC_SPARE_SEARCH=$(PMC_SPARE_SEARCH)) && \
	  cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc && grep '^spares:' $(LOGS)/spares.log)

# Final database, report, GDS merge, and the files that sign-off reads
final: spares
	@mkdir -p $(CHECK_DIR)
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

# Picture of the routed layout for the documents
LAYOUT_PICTURE ?= doc/layout-2.0.png

layout-picture: final
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(abspath $(FINAL_DEF)) PICTURE_WIDTH=800 \
	  PICTURE_FILE=$(CURDIR)/$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit scripts/layout_picture.tcl > $(LOGS)/layout_picture.log 2>&1

# Sign-off of the whole design, from RTL to GDS, with the project's own
# checks on the final database. The quick run judges slack and electrical
# rules alone, between layouts. SIGNOFF_FLAGS=--record writes the figures
# to runs/signoff.csv; signoff-release runs the release bars on the same
# build. Older releases are built from their own commit (see the README).
SIGNOFF_CONFIG ?= signoff/pmc_lp.toml
SIGNOFF_NAME   := pmc_lp
SIGNOFF_CORES  ?= 4
SIGNOFF_FLAGS  ?=

signoff: final synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(SIGNOFF_NAME); status=$$?; \
	$(MAKE) --no-print-directory -k own-checks own-checks-fault check-floorplan check-routed \
	  spare-check spare-check-fault gating-proof gating-proof-fault collar-gate-fault || status=1; \
	exit $$status

signoff-release: final synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --release --out $(BUILD)/signoff/release

signoff-quick: final synth
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only slack,electrical --out $(BUILD)/signoff/quick

# Netlist of the placed design, with its scan chains
STITCHED := $(WORK)/stitched.v

stitched-netlist: place
	$(call stage,stitched_netlist,$(RESULTS)/3_place.odb flow/write_netlist.tcl,$(STITCHED),\
	  $(call ORFS_RUN,flow/write_netlist.tcl,stitched_netlist,PMC_NETLIST_ODB=3_place.odb \
	    PMC_NETLIST_OUT=$(abspath $(STITCHED))))

# Equivalence of the stitched netlist with the RTL, shift held off and the
# scan outputs left out on both sides
equivalence: synth stitched-netlist
	$(call stage,equivalence,$(STITCHED) $(RTL_SOURCES) $(EQUIV_JOB) tools/flow.mk,$(EQUIV_RUN)/report.json,\
	  rm -rf $(EQUIV_RUN) && mkdir -p $(EQUIV_RUN)/in && ( $(call EQUIV_NET_CMD,$(STITCHED)) ) && \
	  cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages && ( $(EQUIV_REF_CMD) ) && ( $(EQUIV_JOB_CMD) ) && \
	  ( $(EQUIV_CMD) ))

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(ORFS_WORK) $(CHECK_DIR) $(EQUIV_RUN) $(PLACED_DEF) $(STITCHED) \
	  $(FINAL_DEF) $(FINAL_GDS)

# Every bench run in the simulator, in four states and with the RTL's own
# assertions, which the sign-off bench leaves out. BENCH_PERIOD_NS sets the
# clk period of the runs, by default that of the design description.
DESIGN_CLK_NS   := $(shell python3 -c 'import json; print(next(clock["period_ns"] \
                     for clock in json.load(open("$(DESIGN_JSON)"))["clocks"] if clock["port"] == "clk"))')
BENCH_PERIOD_NS ?= $(DESIGN_CLK_NS)
BENCH_PERIODS   := 0.8 0.9 1.0 1.25 2.0
BENCH_DIR       ?= $(WORK)/bench/clk-$(BENCH_PERIOD_NS)
BENCH_RUNS       = $(shell python3 -c 'import json; print(" ".join(run.replace(" ", ",") \
                     for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

bench-sim:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR); status=0; \
	for run in $(BENCH_RUNS); do \
	  plusargs="$${run//,/ }"; name=$$(echo "$$run" | tr -c 'A-Za-z0-9_\n' '_'); \
	  python3 scripts/mbist_description.py bench --design $(DESIGN_JSON) --run "$$plusargs" \
	    --period-ns $(BENCH_PERIOD_NS) --output $(BENCH_DIR)/$$name.f || status=1; \
	  if ( $(call BENCH_SIM,$(BENCH_DIR)/$$name.f,$(BENCH_DIR)/$$name.log) ) && \
	     grep -q '^BENCH PASS' $(BENCH_DIR)/$$name.log; then \
	    echo "bench_sim: PASS $$plusargs at $(BENCH_PERIOD_NS) ns"; \
	  else \
	    echo "bench_sim: FAIL $$plusargs at $(BENCH_PERIOD_NS) ns, see $(BENCH_DIR)/$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# The same bench on a ring bridge whose held data toggles while a request
# is outstanding must stop on the bridge's assertion
bench-sim-fault:
	@mkdir -p $(BENCH_DIR)/fault
	python3 tests/cases/bridge_held_toggle/make_rtl.py rtl/pmc_ring_bridge.sv $(BENCH_DIR)/fault/pmc_ring_bridge.sv
	python3 scripts/mbist_description.py bench --run +test=ring --period-ns $(BENCH_PERIOD_NS) --output $(BENCH_DIR)/fault/ring.f
	sed -i 's|^rtl/pmc_ring_bridge.sv$$|$(BENCH_DIR)/fault/pmc_ring_bridge.sv|' $(BENCH_DIR)/fault/ring.f
	@grep -q '^$(BENCH_DIR)/fault/pmc_ring_bridge.sv$$' $(BENCH_DIR)/fault/ring.f || \
	  { echo "bench-sim-fault: the bridge copy is not in the file list"; exit 1; }
	@if ( $(call BENCH_SIM,$(BENCH_DIR)/fault/ring.f,$(BENCH_DIR)/fault/ring.log) ); then \
	  echo "bench-sim-fault: the bench passed a bridge whose held data toggles"; exit 1; fi; \
	grep -m 1 -i 'pmc_ring_bridge.sv:[0-9]*:.*assert' $(BENCH_DIR)/fault/ring.log || \
	  { echo "bench-sim-fault: the bench failed, but not on the bridge's assertion"; exit 1; }; \
	echo "bench-sim-fault: the bench stopped on the held-word assertion, as it must"

# Every bench run at each period of BENCH_PERIODS, in the four-state
# simulator and in the sign-off command's Verilator bench
bench-periods:
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	  $(MAKE) --no-print-directory bench-sim BENCH_PERIOD_NS=$$period || status=1; \
	  $(MAKE) --no-print-directory bench-signoff BENCH_PERIOD_NS=$$period || status=1; \
	done; exit $$status

# CI: the function checks of the sign-off command (coverage since RTL
# freeze), the bench in the four-state simulator at every period of
# BENCH_PERIODS, the fault cases and random starts, the flow through
# detailed placement with its checks, the equivalence check, the early
# sign-off run on the placed DEF, the paired proof that every clock gate is
# transparent, the bench of the BIST cases and the failing cases of each
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci: bench-sim bench-sim-fault bench-cases bench-cases-fault bench-faults random-starts random-starts-fault \
    collar-gate-fault ci-flow equivalence gating-proof gating-proof-fault
	@status=0; \
	for period in $(filter-out $(BENCH_PERIOD_NS),$(BENCH_PERIODS)); do \
	  $(MAKE) --no-print-directory bench-sim BENCH_PERIOD_NS=$$period || status=1; \
	done; exit $$status
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci-function
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/ci-early

.PHONY: ci bench-sim bench-sim-fault bench-periods

include scripts/checks.mk
include scripts/bench.mk
include flow/handoff.mk
include flow/closure.mk
include scripts/release.mk
include scripts/spares.mk
include scripts/power.mk
include tools/gating.mk
include scripts/gating_faults.mk
include scripts/cases.mk
include scripts/faults.mk
include scripts/starts.mk
