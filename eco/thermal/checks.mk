# Clock source of every register of the ECO's final netlist against the
# patched synthesis. Both targets read the ECO's build as it stands, so
# `make thermal` comes first.

THERMAL_WORK      ?= $(BUILD)/eco/thermal
ECO_CLOCK_SYNTH    = $(THERMAL_WORK)/synth/$(TOP).v
ECO_CLOCK_FINAL    = $(THERMAL_WORK)/orfs/results/asap7/$(TOP)/base/6_final.v
ECO_CLOCK_PATCH    = $(THERMAL_WORK)/patch/patch.txt
ECO_CLOCK_DIR      = $(THERMAL_WORK)/checks
ECO_CLOCK_CHECK    = python3 eco/thermal/check_clocks.py --synth $(ECO_CLOCK_SYNTH) --patch $(ECO_CLOCK_PATCH)

.PHONY: eco-clock-check eco-clock-check-fault

eco-clock-check:
	@mkdir -p $(ECO_CLOCK_DIR)
	@$(ECO_CLOCK_CHECK) --final $(ECO_CLOCK_FINAL) > $(ECO_CLOCK_DIR)/eco_clock.txt; status=$$?; \
	  cat $(ECO_CLOCK_DIR)/eco_clock.txt; exit $$status

# The same check on a copy with THERM_LIMIT bit 3 hung on a free clk leaf
# must fail on that flop
ECO_CLOCK_FAULT_BIT ?= 3
ECO_CLOCK_FAULT      = $(ECO_CLOCK_DIR)/eco_clock_moved.v

eco-clock-check-fault:
	@mkdir -p $(ECO_CLOCK_DIR)
	python3 tests/cases/eco_clock_moved/move_clock.py $(ECO_CLOCK_FINAL) $(ECO_CLOCK_FAULT) $(ECO_CLOCK_FAULT_BIT)
	@if $(ECO_CLOCK_CHECK) --final $(ECO_CLOCK_FAULT) > $(ECO_CLOCK_DIR)/eco_clock_fault.txt; then \
	  echo "eco-clock-check-fault: the check passed a flop on the wrong clock"; exit 1; fi; \
	grep -F -e 'mismatch u_registers.therm_trip[$(ECO_CLOCK_FAULT_BIT)]' -e 'eco_clock_check:' \
	  $(ECO_CLOCK_DIR)/eco_clock_fault.txt; \
	grep -q -F 'mismatch u_registers.therm_trip[$(ECO_CLOCK_FAULT_BIT)]' $(ECO_CLOCK_DIR)/eco_clock_fault.txt || \
	  { echo "eco-clock-check-fault: the check failed, but not on the moved flop"; exit 1; }; \
	echo "eco-clock-check-fault: the check failed on the moved flop, as it must"
