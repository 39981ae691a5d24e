# Checks of the final layout and netlist that the sign-off command leaves out

include tools/checks.mk

OWN_DIR  := $(WORK)/own-checks
OWN_FROM ?= final

# The final database and its netlist. OWN_FROM=placed takes the detailed
# placement and a stitched copy of its netlist until the chains exist.
FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(RESULTS)/6_final.v
ifeq ($(OWN_FROM),placed)
OWN_DB      := $(RESULTS)/3_place.odb
OWN_NETLIST := $(OWN_DIR)/placed/pmc_stitched.v
else
OWN_DB      := $(FINAL_ODB)
OWN_NETLIST := $(FINAL_NETLIST)
endif
# Sign-off's SPEF, where there is one; otherwise the parasitics are extracted
OWN_SPEF ?=

MACRO_SLACK_PS := 60
# Constraints that the cell report loads with the database
OWN_SDC        ?= $(RESULTS)/2_floorplan.sdc
OWN_PLACED     := $(if $(filter placed,$(OWN_FROM)),$(OWN_NETLIST))

.PHONY: own-checks own-checks-fault macro-paths macro-paths-fault macro-gates scan-shift scan-shift-fault \
        scan-capture scan-capture-fault reset-check reset-check-fault slvt-share slvt-share-fault \
        utilization-fault clock-slew clock-slew-fault

own-checks: macro-paths macro-gates scan-shift scan-capture reset-check slvt-share clock-slew
own-checks-fault: macro-paths-fault scan-shift-fault scan-capture-fault reset-check-fault slvt-share-fault \
  utilization-fault clock-slew-fault

$(shell mkdir -p $(OWN_DIR)/logs $(OWN_DIR)/faults)

# $(call OWN_RUN,SCRIPT,LOG,SETTINGS): an OpenROAD script in the flow's
# environment (slow corner libraries), logs and outputs in OWN_DIR
OWN_RUN = $(ORFS_CMD) LOG_DIR=$(abspath $(OWN_DIR))/logs REPORTS_DIR=$(abspath $(OWN_DIR))/reports \
  OBJECTS_DIR=$(abspath $(OWN_DIR))/objects $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
  > $(OWN_DIR)/logs/make_$(2).log 2>&1

# Netlist of the placed design, stitched by name where the layout has no
# chains yet
$(OWN_DIR)/placed/pmc_stitched.v: $(RESULTS)/3_place.odb tests/cases/stitched_copy/stitch_netlist.py
	@mkdir -p $(@D)
	$(call OWN_RUN,tests/cases/stitched_copy/write_netlist.tcl,placed_netlist,\
	  PMC_NETLIST_DB=$(abspath $<) PMC_NETLIST=$(abspath $(@D))/pmc_placed.v)
	python3 tests/cases/stitched_copy/stitch_netlist.py $(@D)/pmc_placed.v $@

# Macro paths: $(call MACRO_PATHS,DATABASE,TAG)
MACRO_PATHS = test -e $(1) || { echo "macro_paths: FAIL no database $(1)"; exit 1; }; \
  status=0; for mode in func mbist; do \
    $(call OWN_RUN,scripts/check_macro_paths.tcl,macro_paths_$(2)$$mode,PMC_CHECK_DB=$(abspath $(1)) \
      PMC_MODE=$$mode PMC_CHECK_SDC=$(abspath $(SDC)) PMC_MACRO_MARGIN=$(MACRO_SLACK_PS) \
      PMC_SPEF=$(OWN_SPEF) PMC_SPEF_OUT=$(abspath $(OWN_DIR))/logs/macro_paths_$(2)$$mode.spef) || status=1; \
    grep -h '^macro_paths:' $(OWN_DIR)/logs/macro_paths_$(2)$$mode.log || \
      { echo "macro_paths: FAIL $$mode timing did not run"; status=1; }; \
  done; exit $$status

macro-paths:
	@$(call MACRO_PATHS,$(OWN_DB),)

macro-paths-fault:
	@test -e $(OWN_DB) || { echo "macro-paths-fault: no database $(OWN_DB)"; exit 1; }
	$(call OWN_RUN,tests/cases/slow_macro_path/make_db.tcl,slow_macro_path,\
	  PMC_FAULT_SOURCE=$(abspath $(OWN_DB)) PMC_FAULT_DB=$(abspath $(OWN_DIR))/faults/slow_macro_path.odb)
	@if ( $(call MACRO_PATHS,$(OWN_DIR)/faults/slow_macro_path.odb,fault_) ) > $(OWN_DIR)/logs/macro_paths_fault.txt; \
	then echo "macro-paths-fault: the check passed a database with a slow macro path"; exit 1; fi; \
	grep FAIL $(OWN_DIR)/logs/macro_paths_fault.txt; \
	grep -q 'FAIL func into g_weight\[3\]' $(OWN_DIR)/logs/macro_paths_fault.txt || \
	  { echo "macro-paths-fault: the check failed, but not on weight macro 3"; exit 1; }; \
	echo "macro-paths-fault: the check failed on the slow path into weight macro 3, as it must"

# Every macro clocked through its own gate on its chip enable, in the
# final netlist with its clock and scan_en trees
macro-gates:
	python3 scripts/check_macro_gates.py $(FINAL_NETLIST)

# Scan simulations in Verilator, with cell models built from the slow
# Liberty files and our own models of the macros, the clock gate, INV and AO22
SCAN_MODELS := $(addprefix tb/models/,ICGx1_ASAP7_75t_R.sv ICGx4_ASAP7_75t_R.sv INVx1_ASAP7_75t_R.sv AO22x1_ASAP7_75t_R.sv \
                 fakeram7_256x32.sv fakeram7_64x28.sv)

$(OWN_DIR)/cells/liberty_cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(filter-out %fakeram7_256x32.lib %fakeram7_64x28.lib,$(SYNTH_LIBS)),\
	  read_liberty -ignore_miss_func $(lib);) delete INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R; \
	  write_verilog -noattr $@" > $(@D)/liberty_cells.log 2>&1

# Cells without pins in the netlist (taps, fill) become empty modules:
# $(call EMPTY_CELLS,NETLIST,OUTPUT)
EMPTY_CELLS = { grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' $(1) || true; } | awk '{print $$1}' | sort -u | \
  sed 's/.*/module &; endmodule/' > $(2)

# Scan description of the netlist under check: the file handed off, or one
# written for the stitched placed netlist
ifeq ($(OWN_FROM),placed)
SCAN_DESCRIPTION ?= $(OWN_DIR)/placed/pmc_scan.txt
else
SCAN_DESCRIPTION ?= $(WORK)/handoff/pmc_scan.txt
endif

$(OWN_DIR)/placed/pmc_scan.txt: $(OWN_DIR)/placed/pmc_stitched.v scripts/scan_description.py scripts/netlist.py
	python3 scripts/scan_description.py $< $@

# $(call GATE_SIM,NETLIST,FOLDER,TESTBENCH,CHECK): Verilator build of a
# netlist with a testbench of tb/gate and the files written into FOLDER
GATE_SIM = $(call EMPTY_CELLS,$(1),$(2)/empty_cells.v) && \
  { verilator --binary --timing -j $(NUM_CORES) --top-module $(3) -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Mdir $(2)/obj +incdir+$(2) $(OWN_DIR)/cells/liberty_cells.v $(2)/empty_cells.v $(SCAN_MODELS) $(1) \
      tb/gate/$(3).sv > $(2)/build.log 2>&1 || \
    { echo "$(4): FAIL the simulation did not build, see $(2)/build.log"; exit 1; }; }

# $(call SCAN_INPUTS,NETLIST,FOLDER,CHECK)
SCAN_INPUTS = test -e $(1) || { echo "$(3): FAIL no netlist $(1)"; exit 1; }; \
  test -e $(SCAN_DESCRIPTION) || { echo "$(3): FAIL no scan description $(SCAN_DESCRIPTION)"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2)

# Shift of patterns loaded and unloaded by the scan description, with the
# cells' values read after each load: $(call SCAN_SHIFT,NETLIST,FOLDER)
SCAN_SHIFT = $(call SCAN_INPUTS,$(1),$(2),scan_shift) && \
  { python3 scripts/check_scan_shift.py prepare $(SCAN_DESCRIPTION) $(2) > $(2)/prepare.log 2>&1 || \
    { echo "scan_shift: FAIL the scan description could not be read, see $(2)/prepare.log"; exit 1; }; } && \
  $(call GATE_SIM,$(1),$(2),pmc_scan_tb,scan_shift) && \
  { $(2)/obj/Vpmc_scan_tb +vectors=$(2)/vectors.txt +verilator+rand+reset+2 +verilator+seed+7 \
      > $(2)/shift.log 2>&1 || \
    { echo "scan_shift: FAIL the simulation did not run, see $(2)/shift.log"; exit 1; }; } && \
  python3 scripts/check_scan_shift.py compare $(SCAN_DESCRIPTION) $(2)

scan-shift: $(OWN_DIR)/cells/liberty_cells.v $(OWN_PLACED) $(SCAN_DESCRIPTION)
	@$(call SCAN_SHIFT,$(OWN_NETLIST),$(OWN_DIR)/scan)

# The broken netlist is shifted by the description of the good one
scan-shift-fault: $(OWN_DIR)/cells/liberty_cells.v $(OWN_PLACED) $(SCAN_DESCRIPTION)
	@test -e $(OWN_NETLIST) || { echo "scan-shift-fault: no netlist $(OWN_NETLIST)"; exit 1; }
	python3 tests/cases/broken_chain/make_netlist.py $(OWN_NETLIST) $(OWN_DIR)/faults/broken_chain.v
	@if ( $(call SCAN_SHIFT,$(OWN_DIR)/faults/broken_chain.v,$(OWN_DIR)/scan_fault) ) \
	  > $(OWN_DIR)/logs/scan_shift_fault.txt; then \
	  echo "scan-shift-fault: the check passed a netlist with broken chains"; exit 1; fi; \
	cat $(OWN_DIR)/logs/scan_shift_fault.txt; \
	grep -q 'FAIL chain 2:' $(OWN_DIR)/logs/scan_shift_fault.txt && \
	grep -q 'FAIL chain 5:' $(OWN_DIR)/logs/scan_shift_fault.txt && \
	test $$(grep -c FAIL $(OWN_DIR)/logs/scan_shift_fault.txt) = 2 || \
	  { echo "scan-shift-fault: the check did not fail exactly on chains 2 and 5"; exit 1; }; \
	echo "scan-shift-fault: the check failed on chain 2 and on chain 5, which lost a flop, as it must"

# Capture through the memory collars: each macro's inputs reach its
# observation register, and the word loaded there reaches the register that
# reads the memory. $(call SCAN_CAPTURE,NETLIST,FOLDER)
SCAN_CAPTURE = $(call SCAN_INPUTS,$(1),$(2),scan_capture) && \
  { python3 scripts/check_scan_capture.py prepare $(SCAN_DESCRIPTION) $(1) $(2) > $(2)/prepare.log 2>&1 || \
    { echo "scan_capture: FAIL the patterns could not be written, see $(2)/prepare.log"; exit 1; }; } && \
  $(call GATE_SIM,$(1),$(2),pmc_capture_tb,scan_capture) && \
  { $(2)/obj/Vpmc_capture_tb +vectors=$(2)/vectors.txt +forces=$(2)/read_force.hex \
      +verilator+rand+reset+2 +verilator+seed+7 > $(2)/capture.log 2>&1 || \
    { echo "scan_capture: FAIL the simulation did not run, see $(2)/capture.log"; exit 1; }; } && \
  python3 scripts/check_scan_capture.py compare $(SCAN_DESCRIPTION) $(2)

scan-capture: $(OWN_DIR)/cells/liberty_cells.v $(OWN_PLACED) $(SCAN_DESCRIPTION)
	@$(call SCAN_CAPTURE,$(OWN_NETLIST),$(OWN_DIR)/capture)

# One collar whose read data select passes the macro's output in test mode
CAPTURE_FAULT_COLLAR := g_weight[5]

scan-capture-fault: $(OWN_DIR)/cells/liberty_cells.v $(OWN_PLACED) $(SCAN_DESCRIPTION)
	@test -e $(OWN_NETLIST) || { echo "scan-capture-fault: no netlist $(OWN_NETLIST)"; exit 1; }
	python3 tests/cases/collar_select_tied/make_netlist.py $(OWN_NETLIST) $(OWN_DIR)/faults/collar_select_tied.v \
	  '$(CAPTURE_FAULT_COLLAR)'
	@if ( $(call SCAN_CAPTURE,$(OWN_DIR)/faults/collar_select_tied.v,$(OWN_DIR)/capture_fault) ) \
	  > $(OWN_DIR)/logs/scan_capture_fault.txt; then \
	  echo "scan-capture-fault: the check passed a netlist with a tied read data select"; exit 1; fi; \
	grep FAIL $(OWN_DIR)/logs/scan_capture_fault.txt; \
	grep -qF 'FAIL $(CAPTURE_FAULT_COLLAR): not controllable' $(OWN_DIR)/logs/scan_capture_fault.txt && \
	test $$(grep -c FAIL $(OWN_DIR)/logs/scan_capture_fault.txt) = 2 || \
	  { echo "scan-capture-fault: the check did not fail on the controllability of $(CAPTURE_FAULT_COLLAR) alone"; \
	    exit 1; }; \
	echo "scan-capture-fault: the check failed on the controllability of $(CAPTURE_FAULT_COLLAR) alone, as it must"

# Four-state reset check with the kit's cell models, one copy for each
# threshold, and our own macro models
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(OWN_DIR)/kit_cells/cells.f: $(KIT_MODELS)
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  for vt in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); \
	  done; \
	done
	ls $(abspath $(@D))/*_asap7sc7p5t_*.v > $@

# $(call RESET_CHECK,NETLIST,FOLDER). The clocks run at the functional
# periods of the sign-off configuration.
RESET_CHECK = test -e $(1) || { echo "reset_check: FAIL no netlist $(1)"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && \
  $(call EMPTY_CELLS,$(1),$(2)/empty_cells.v) && \
  python3 scripts/reset_periods.py $(SIGNOFF_CONFIG) > $(2)/periods.f && \
  { cat $(OWN_DIR)/kit_cells/cells.f; echo $(2)/empty_cells.v; cat $(2)/periods.f; \
    echo tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv $(1) tb/gate/pmc_reset_tb.sv; } \
    > $(2)/files.f && \
  { $(call RESET_SIM,$(2)/files.f,$(2)/sim.log); status=$$?; \
    grep '^reset_check: \(PASS\|FAIL\|rst_n\)' $(2)/sim.log || \
      { echo "reset_check: FAIL the simulation did not run, see $(2)/sim.log"; exit 1; }; \
    exit $$status; }

reset-check: $(OWN_DIR)/kit_cells/cells.f $(OWN_PLACED)
	@$(call RESET_CHECK,$(OWN_NETLIST),$(OWN_DIR)/reset)

reset-check-fault: $(OWN_DIR)/kit_cells/cells.f $(OWN_PLACED)
	@test -e $(OWN_NETLIST) || { echo "reset-check-fault: no netlist $(OWN_NETLIST)"; exit 1; }
	python3 tests/cases/reset_removed/make_netlist.py $(OWN_NETLIST) $(OWN_DIR)/faults/reset_removed.v
	@if ( $(call RESET_CHECK,$(OWN_DIR)/faults/reset_removed.v,$(OWN_DIR)/reset_fault) ) \
	  > $(OWN_DIR)/logs/reset_check_fault.txt; then \
	  echo "reset-check-fault: the check passed a netlist with a reset removed"; exit 1; fi; \
	grep FAIL $(OWN_DIR)/logs/reset_check_fault.txt; \
	grep -q 'FAIL bist_done' $(OWN_DIR)/logs/reset_check_fault.txt || \
	  { echo "reset-check-fault: the check failed, but not on bist_done"; exit 1; }; \
	echo "reset-check-fault: the check failed on bist_done, as it must"
	python3 tests/cases/ack_load_dropped/make_netlist.py $(OWN_NETLIST) $(OWN_DIR)/faults/ack_load_dropped.v
	@if ( $(call RESET_CHECK,$(OWN_DIR)/faults/ack_load_dropped.v,$(OWN_DIR)/reset_ack_fault) ) \
	  > $(OWN_DIR)/logs/reset_check_ack_fault.txt; then \
	  echo "reset-check-fault: the check passed a netlist whose gated domain loses its power-gate request"; \
	  exit 1; fi; \
	grep FAIL $(OWN_DIR)/logs/reset_check_ack_fault.txt; \
	grep -q 'FAIL idle_pgate_req differs' $(OWN_DIR)/logs/reset_check_ack_fault.txt || \
	  { echo "reset-check-fault: the check failed, but not on idle_pgate_req"; exit 1; }; \
	echo "reset-check-fault: the check failed on idle_pgate_req, as it must"

# SLVT share of the logic cells, by the flow's cell report, which stops
# over PMC_SLVT_LIMIT: $(call SLVT_SHARE,DATABASE,FOLDER)
SLVT_SHARE = test -e $(1) || { echo "slvt_share: FAIL no database $(1)"; exit 1; }; \
  test -e $(OWN_SDC) || { echo "slvt_share: FAIL no constraints $(OWN_SDC)"; exit 1; }; \
  mkdir -p $(2) && ln -sf $(abspath $(1)) $(2)/check.odb && \
  ln -sf $(abspath $(OWN_SDC)) $(2)/check.sdc && rm -f $(2)/cells.txt && \
  if $(call OWN_RUN,flow/report_cells.tcl,$(notdir $(2)),RESULTS_DIR=$(abspath $(2)) PMC_CELLS_ODB=check.odb \
       PMC_CELLS_SDC=check.sdc PMC_CELLS_REPORT=$(abspath $(2))/cells.txt) && grep -q SLVT $(2)/cells.txt; then \
    echo "slvt_share: PASS $$(grep -h '^logic cells' $(2)/cells.txt), $$(grep -h SLVT $(2)/cells.txt | xargs)"; \
  else \
    grep -h -m 1 'ERROR FLW-0920' $(OWN_DIR)/logs/$(notdir $(2)).log | sed 's/^/slvt_share: FAIL /' | grep . || \
      echo "slvt_share: FAIL the cell report did not run, see $(OWN_DIR)/logs/$(notdir $(2)).log"; \
    exit 1; \
  fi

slvt-share:
	@$(call SLVT_SHARE,$(OWN_DB),$(OWN_DIR)/slvt_share)

slvt-share-fault:
	@test -e $(OWN_DB) || { echo "slvt-share-fault: no database $(OWN_DB)"; exit 1; }
	$(call OWN_RUN,tests/cases/slvt_heavy/make_db.tcl,slvt_heavy,\
	  PMC_FAULT_SOURCE=$(abspath $(OWN_DB)) PMC_FAULT_DB=$(abspath $(OWN_DIR))/faults/slvt_heavy.odb)
	@if ( $(call SLVT_SHARE,$(OWN_DIR)/faults/slvt_heavy.odb,$(OWN_DIR)/slvt_share_fault) ) \
	  > $(OWN_DIR)/logs/slvt_share_fault.txt; then \
	  echo "slvt-share-fault: the check passed a database with too many SLVT cells"; exit 1; fi; \
	cat $(OWN_DIR)/logs/slvt_share_fault.txt; \
	grep -q 'FAIL.*SLVT cells are' $(OWN_DIR)/logs/slvt_share_fault.txt || \
	  { echo "slvt-share-fault: the check failed, but not on the SLVT share"; exit 1; }; \
	echo "slvt-share-fault: the check failed on the SLVT share, as it must"

# Utilization at the first placement is held by the floorplan check on the
# placed DEF; it must fail on a copy with extra cells
utilization-fault: placed-def
	@test -e $(PLACED_DEF) || { echo "utilization-fault: no placed DEF $(PLACED_DEF)"; exit 1; }
	tclsh tests/cases/utilization_high/make_def.tcl $(PLACED_DEF) $(OWN_DIR)/faults/utilization_high.def
	@if $(call OWN_RUN,scripts/check_floorplan.tcl,utilization_fault,OPENROAD_EXE=$(OPENROAD) \
	  PMC_CHECK_DEF=$(abspath $(OWN_DIR))/faults/utilization_high.def); then \
	  echo "utilization-fault: the check passed a DEF with extra cells"; exit 1; fi; \
	grep 'check_floorplan:' $(OWN_DIR)/logs/utilization_fault.log; \
	grep -q 'FAIL utilization .* is over the ceiling' $(OWN_DIR)/logs/utilization_fault.log || \
	  { echo "utilization-fault: the check failed, but not on the utilization"; exit 1; }; \
	echo "utilization-fault: the check failed on the utilization, as it must"

# Clock-path slew at every pin of the trees, at each corner and mode:
# $(call CLOCK_SLEW,DATABASE,TAG,LIMIT_PS). The limit is a tenth of the
# clk period at every corner; sign-off itself holds the clock pins of the
# registers to 60 ps at the typical corner.
CLOCK_SLEW_PS      ?= 100
CLOCK_SLEW_CORNERS := WC TC BC
CLOCK_SLEW_MODES   := func mbist shift capture
CLOCK_SLEW = test -e $(1) || { echo "clock_slew: FAIL no database $(1)"; exit 1; }; \
  rm -f $(OWN_DIR)/logs/clock_slew_$(2).spef; status=0; \
  for corner in $(CLOCK_SLEW_CORNERS); do for mode in $(CLOCK_SLEW_MODES); do \
    $(call OWN_RUN,scripts/check_clock_slew.tcl,clock_slew_$(2)$${mode}_$$corner,CORNER=$$corner \
      PMC_CHECK_DB=$(abspath $(1)) PMC_MODE=$$mode PMC_CORNER=$$corner PMC_CHECK_SDC=$(abspath $(SDC)) \
      PMC_CLOCK_SLEW_PS=$(3) PMC_SPEF_OUT=$(abspath $(OWN_DIR))/logs/clock_slew_$(2).spef) || status=1; \
    grep -h '^clock_slew:' $(OWN_DIR)/logs/clock_slew_$(2)$${mode}_$$corner.log | tail -4 || \
      { echo "clock_slew: FAIL $$mode $$corner did not run"; status=1; }; \
  done; done; exit $$status

clock-slew:
	@$(call CLOCK_SLEW,$(OWN_DB),,$(CLOCK_SLEW_PS))

# The same check with a limit just under the worst slew that the real
# check reads must fail
clock-slew-fault:
	@worst=$$(grep -h '^clock_slew: PASS' $(OWN_DIR)/logs/clock_slew_*.log 2>/dev/null | \
	  sed -E 's/.* worst ([0-9.]+) ps.*/\1/' | sort -g | tail -1); \
	test -n "$$worst" || { echo "clock-slew-fault: run make clock-slew first, no passing slew report"; exit 1; }; \
	limit=$$(python3 -c "import math; print(math.floor($$worst) - 1)"); \
	if ( $(call CLOCK_SLEW,$(OWN_DB),fault_,$$limit) ) > $(OWN_DIR)/logs/clock_slew_fault.txt; then \
	  echo "clock-slew-fault: the check passed with a limit of $$limit ps under the worst $$worst ps"; exit 1; fi; \
	grep -m 3 FAIL $(OWN_DIR)/logs/clock_slew_fault.txt; \
	echo "clock-slew-fault: the check failed with a limit of $$limit ps under the worst slew of $$worst ps, as it must"
