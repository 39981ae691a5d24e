# Memory BIST description for the SoC test program

MBIST_DESCRIPTION := $(HANDOFF_DIR)/pmc_mbist.txt
MBIST_DIR         := $(HANDOFF_DIR)/mbist
MBIST_INPUTS      := scripts/mbist_description.py $(RTL_SOURCES) $(DESIGN_JSON) doc/interface.rst $(SDC)

.PHONY: mbist-description mbist-description-check mbist-description-check-fault

# The description is one of the hand-off views
handoff-views: $(MBIST_DESCRIPTION)

mbist-description: $(MBIST_DESCRIPTION)

# $(call MBIST_WRITE,NETLIST,OUTPUT)
MBIST_WRITE = python3 scripts/mbist_description.py write --netlist $(1) --output $(2) --rtl $(RTL_DIR) \
  --design $(DESIGN_JSON) --constraints $(SDC)

$(MBIST_DESCRIPTION): $(FINAL_NETLIST) $(MBIST_INPUTS)
	@$(call MBIST_WRITE,$<,$@)

# The testbench's BIST run in a folder of its own, and the cycles it prints
# against the description's total: $(call MBIST_CHECK,DESCRIPTION,FOLDER)
MBIST_CHECK = test -e $(1) || { echo "mbist_description: FAIL no description $(1)"; exit 1; }; \
  rm -rf $(2) && mkdir -p $(2) && \
  python3 scripts/mbist_description.py bench --design $(DESIGN_JSON) --output $(2)/bench.f && \
  { $(call BENCH_SIM,$(2)/bench.f,$(2)/sim.log) || \
    { echo "mbist_description: FAIL the testbench run stopped, see $(2)/sim.log"; exit 1; }; } && \
  python3 scripts/mbist_description.py check --description $(1) --log $(2)/sim.log

# The testbench runs take the hand-off's thread count, not the flow's
mbist-description-check mbist-description-check-fault: override NUM_CORES = $(HANDOFF_THREADS)

mbist-description-check: $(MBIST_DESCRIPTION)
	@$(call MBIST_CHECK,$<,$(MBIST_DIR)/bench)

# The generator must refuse a netlist without one memory and leave no file,
# and the check must fail on a description one cycle off
MBIST_FAULT_DIR    := $(MBIST_DIR)/faults
MBIST_FAULT_MEMORY := g_telem[5].u_collar.g_sram.u_sram.u_ram

mbist-description-check-fault: $(MBIST_DESCRIPTION)
	@test -e $(FINAL_NETLIST) || { echo "mbist-description-check-fault: no netlist $(FINAL_NETLIST)"; exit 1; }
	@mkdir -p $(MBIST_FAULT_DIR)
	python3 tests/cases/mbist_description/make_netlist.py $(FINAL_NETLIST) $(MBIST_FAULT_DIR)/memory_removed.v \
	  '$(MBIST_FAULT_MEMORY)'
	@cp $(MBIST_DESCRIPTION) $(MBIST_FAULT_DIR)/memory_removed.txt; \
	if $(call MBIST_WRITE,$(MBIST_FAULT_DIR)/memory_removed.v,$(MBIST_FAULT_DIR)/memory_removed.txt) \
	  > $(MBIST_FAULT_DIR)/memory_removed.log; then \
	  echo "mbist-description-check-fault: the generator took a netlist without $(MBIST_FAULT_MEMORY)"; exit 1; fi; \
	cat $(MBIST_FAULT_DIR)/memory_removed.log; \
	grep -qF 'lacks 1 memory that the RTL expects: $(MBIST_FAULT_MEMORY)' $(MBIST_FAULT_DIR)/memory_removed.log && \
	test $$(grep -c FAIL $(MBIST_FAULT_DIR)/memory_removed.log) = 1 || \
	  { echo "mbist-description-check-fault: the generator failed, but not on $(MBIST_FAULT_MEMORY) alone"; exit 1; }; \
	test ! -e $(MBIST_FAULT_DIR)/memory_removed.txt || \
	  { echo "mbist-description-check-fault: the generator failed, but left a description behind"; exit 1; }
	python3 tests/cases/mbist_description/make_description.py $(MBIST_DESCRIPTION) $(MBIST_FAULT_DIR)/off_by_one.txt
	@if ( $(call MBIST_CHECK,$(MBIST_FAULT_DIR)/off_by_one.txt,$(MBIST_FAULT_DIR)/bench) ) \
	  > $(MBIST_FAULT_DIR)/off_by_one.log; then \
	  echo "mbist-description-check-fault: the check passed a description one cycle off"; exit 1; fi; \
	cat $(MBIST_FAULT_DIR)/off_by_one.log; \
	grep -q "FAIL the description's total of [0-9]* cycles differs from the testbench's" \
	  $(MBIST_FAULT_DIR)/off_by_one.log && test $$(grep -c FAIL $(MBIST_FAULT_DIR)/off_by_one.log) = 1 || \
	  { echo "mbist-description-check-fault: the check failed, but not on the total alone"; exit 1; }; \
	echo "mbist-description-check-fault: the generator failed on the missing memory and the check on the total," \
	  "as they must"
