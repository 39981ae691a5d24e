# Random starts

# The held start run of the cases bench from random start states, in the
# four-state simulator and in Verilator, with the RTL's assertions. The run
# holds both resets from its first edge, then reads over the ring and runs
# BIST, so every assertion is judged from the first edges of both clocks.
# No assertion may fire, before the reset has acted or after, and every run
# must end with BENCH PASS.
include tools/starts.mk

STARTS_TOP        := pmc_cases_tb
STARTS_RUN        := +test=held_start
STARTS_FOUR_STATE ?= 12
STARTS_VERILATOR  ?= 30
STARTS_DIR         = $(WORK)/starts/clk-$(BENCH_PERIOD_NS)

# Verilator build of the bench with the assertions on and every variable
# of random value: $(call STARTS_BUILD,FOLDER,SOURCES)
STARTS_BUILD = verilator --binary --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -j $(NUM_CORES) --top-module $(STARTS_TOP) -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(1)/obj $(2) > $(1)/build.log 2>&1

# The error limit lets a Verilator run go on past a failed assertion, so
# that every assertion of a start is counted
STARTS_VERILATOR_RUN = $(1)/obj/V$(STARTS_TOP) $(STARTS_RUN) +period_ns=$(BENCH_PERIOD_NS) \
  +verilator+rand+reset+2 +verilator+seed+$(2) +verilator+error+limit+1000 > $(3) 2>&1

# $(call STARTS_RUNS,FOLDER,SOURCES): every start in both simulators, a log
# each in FOLDER; fails when the bench doesn't build or a run ends without
# BENCH PASS
STARTS_RUNS = rm -rf $(1) && mkdir -p $(1)/obj && \
  $(call CASES_LIST,$(1)/run.f,$(STARTS_RUN),$(2)) && status=0 && \
  for start in $$(seq 1 $(STARTS_FOUR_STATE)); do \
    ( $(call STARTS_SIM,$(1)/run.f,$(1)/four-state-$$start.log,$$start) ); \
    grep -q '^BENCH PASS' $(1)/four-state-$$start.log || \
      { echo "random-starts: four-state start $$start did not end with BENCH PASS, see $(1)/four-state-$$start.log"; \
        status=1; }; \
  done && \
  { $(call STARTS_BUILD,$(1),$(2)) || { echo "random-starts: the Verilator bench did not build, see $(1)/build.log"; \
      exit 1; }; } && \
  for start in $$(seq 1 $(STARTS_VERILATOR)); do \
    $(call STARTS_VERILATOR_RUN,$(1),$$start,$(1)/verilator-$$start.log); \
    grep -q '^BENCH PASS' $(1)/verilator-$$start.log || \
      { echo "random-starts: Verilator start $$start did not end with BENCH PASS, see $(1)/verilator-$$start.log"; \
        status=1; }; \
  done && [ $$status = 0 ]

# Logs of the starts in FOLDER, both simulators
STARTS_LOGS = $(foreach start,$(shell seq 1 $(STARTS_FOUR_STATE)),$(1)/four-state-$(start).log) \
              $(foreach start,$(shell seq 1 $(STARTS_VERILATOR)),$(1)/verilator-$(start).log)

.PHONY: random-starts random-starts-fault

random-starts:
	@$(call STARTS_RUNS,$(STARTS_DIR),$(CASES_FILES)); status=$$?; \
	python3 scripts/fired_assertions.py --title random-starts $(call STARTS_LOGS,$(STARTS_DIR)) || status=1; \
	if [ $$status = 0 ]; then \
	  echo "random-starts: PASS no assertion fired in $(STARTS_FOUR_STATE) four-state and $(STARTS_VERILATOR) Verilator starts"; \
	else echo "random-starts: FAIL"; fi; exit $$status

# The same starts on a copy of rtl/ whose BIST session assertion has lost
# its guard must fire that assertion in both simulators, and no other
STARTS_FAULT     := tests/cases/start_guard_removed
STARTS_FAULT_DIR  = $(STARTS_DIR)/fault
STARTS_FAULT_LINE := pmc_mbist_controller.sv:212

random-starts-fault:
	@rm -rf $(STARTS_FAULT_DIR)/tree && mkdir -p $(STARTS_FAULT_DIR)/tree && cp -r rtl $(STARTS_FAULT_DIR)/tree/
	@patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(STARTS_FAULT_DIR)/tree -i $(CURDIR)/$(STARTS_FAULT)/change.patch \
	  > $(STARTS_FAULT_DIR)/patch.log 2>&1 || \
	  { echo "random-starts-fault: the patch does not apply, see $(STARTS_FAULT_DIR)/patch.log"; exit 1; }
	@$(call STARTS_RUNS,$(STARTS_FAULT_DIR)/runs,$(patsubst rtl/%,$(STARTS_FAULT_DIR)/tree/rtl/%,$(CASES_FILES))) || \
	  { echo "random-starts-fault: the starts did not all run"; exit 1; }
	@report=$(STARTS_FAULT_DIR)/fired.txt; \
	python3 scripts/fired_assertions.py --title random-starts-fault $(call STARTS_LOGS,$(STARTS_FAULT_DIR)/runs) > $$report; \
	status=$$?; cat $$report; \
	if [ $$status != 1 ]; then echo "random-starts-fault: FAIL no assertion fired without the guard"; exit 1; fi; \
	if [ "$$(grep -c '^  ' $$report)" != 1 ] || ! grep -q '^  $(STARTS_FAULT_LINE) ' $$report; then \
	  echo "random-starts-fault: FAIL the starts fired other assertions than $(STARTS_FAULT_LINE)"; exit 1; fi; \
	for simulator in four-state verilator; do \
	  grep '^  $(STARTS_FAULT_LINE) ' $$report | grep -q " $$simulator-[0-9]" || \
	    { echo "random-starts-fault: FAIL $(STARTS_FAULT_LINE) did not fire in any $$simulator start"; exit 1; }; \
	done; \
	echo "random-starts-fault: PASS $(STARTS_FAULT_LINE) fired without its guard, in both simulators, as it must"
