# Bench of the extra cases of release 2.2

# Each case in the four-state simulator with the RTL's assertions, as
# bench-sim runs the design bench. The simulator command is bench-sim's,
# with this bench's top in place of the design bench's.
CASES_TOP   := pmc_cases_tb
CASES_BENCH := tb/pmc_cases_tb.sv
CASES_RUNS  := +test=held_start +test=sessions +test=reset_state +test=table_observe \
               +test=cap_windup +test=bist_stop +test=bist_access +test=bist_table +test=bist_telemetry \
               +test=bist_sync +test=ring_reset +test=bist_handover
CASES_DIR    = $(WORK)/bench/cases/clk-$(BENCH_PERIOD_NS)
CASES_SIM    = $(subst $(space)pmc_tb$(space),$(space)$(CASES_TOP)$(space),$(BENCH_SIM))
CASES_FILES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))') \
               $(sort $(wildcard tb/models/*.sv)) $(CASES_BENCH)

# $(call CASES_LIST,FILE,RUN,SOURCES): arguments file of one run
CASES_LIST = printf '%s\n' $(3) $(2) +period_ns=$(BENCH_PERIOD_NS) > $(1)

.PHONY: bench-cases bench-cases-fault

bench-cases:
	@case '$(call CASES_SIM,FILES,LOG)' in *' $(CASES_TOP) '*) ;; \
	  *) echo "bench-cases: the simulator command names no bench top to replace"; exit 1;; esac
	@rm -rf $(CASES_DIR) && mkdir -p $(CASES_DIR); status=0; \
	for run in $(CASES_RUNS); do \
	  name=$${run#+test=}; \
	  $(call CASES_LIST,$(CASES_DIR)/$$name.f,$$run,$(CASES_FILES)); \
	  if ( $(call CASES_SIM,$(CASES_DIR)/$$name.f,$(CASES_DIR)/$$name.log) ) && \
	     grep -q '^BENCH PASS' $(CASES_DIR)/$$name.log; then \
	    echo "bench_cases: PASS $$run at $(BENCH_PERIOD_NS) ns"; \
	  else \
	    echo "bench_cases: FAIL $$run at $(BENCH_PERIOD_NS) ns, see $(CASES_DIR)/$$name.log"; status=1; \
	  fi; \
	done; exit $$status

# The held start case on a BIST controller whose start detector takes the
# level of bist_start must fail, and on its own checks alone
CASES_FAULT_DIR  = $(CASES_DIR)/held_start_level
CASES_FAULT_RTL  = $(CASES_FAULT_DIR)/pmc_mbist_controller.sv
CASES_FAULT_LOG  = $(CASES_FAULT_DIR)/held_start.log

bench-cases-fault:
	@rm -rf $(CASES_FAULT_DIR) && mkdir -p $(CASES_FAULT_DIR)
	python3 tests/cases/held_start_level/make_rtl.py rtl/pmc_mbist_controller.sv $(CASES_FAULT_RTL)
	@$(call CASES_LIST,$(CASES_FAULT_DIR)/held_start.f,+test=held_start,\
	  $(patsubst rtl/pmc_mbist_controller.sv,$(CASES_FAULT_RTL),$(CASES_FILES)))
	@grep -qx '$(CASES_FAULT_RTL)' $(CASES_FAULT_DIR)/held_start.f && \
	  ! grep -qx 'rtl/pmc_mbist_controller.sv' $(CASES_FAULT_DIR)/held_start.f || \
	  { echo "bench-cases-fault: the controller copy is not in the file list"; exit 1; }
	@( $(call CASES_SIM,$(CASES_FAULT_DIR)/held_start.f,$(CASES_FAULT_LOG)) ); \
	if grep -q '^BENCH PASS' $(CASES_FAULT_LOG); then \
	  echo "bench-cases-fault: the held start case passed a level start"; exit 1; fi; \
	grep -q '^BENCH FAIL .*held start: BIST_RESULT' $(CASES_FAULT_LOG) || \
	  { echo "bench-cases-fault: the case failed, but not on the run started by the held level, see $(CASES_FAULT_LOG)"; \
	    exit 1; }; \
	if grep '^BENCH FAIL ' $(CASES_FAULT_LOG) | grep -qv 'held start:'; then \
	  echo "bench-cases-fault: the case failed on other checks too, see $(CASES_FAULT_LOG)"; exit 1; fi; \
	grep -m 3 '^BENCH FAIL' $(CASES_FAULT_LOG); \
	echo "bench-cases-fault: the held start case failed on a level start, as it must"

# Each fault below is a copy of RTL files made by tests/cases/NAME/make_rtl.py
# (the originals, then the copies), on which the named run must fail on
# checks whose message holds the given text, and on no other check
CASES_FAULTS := reset_counter_kept reset_known_kept table_wdata_both

FAULT_RUN_reset_counter_kept  := +test=reset_state
FAULT_RTL_reset_counter_kept  := rtl/pmc_event_counters.sv rtl/pmc.sv
FAULT_FAIL_reset_counter_kept := reset of domain 3: ESTIMATE 3 read

FAULT_RUN_reset_known_kept    := +test=reset_state
FAULT_RTL_reset_known_kept    := rtl/pmc_vf_command.sv
FAULT_FAIL_reset_known_kept   := reset: first regulator command of domain 7 after reset

FAULT_RUN_table_wdata_both    := +test=table_observe
FAULT_RTL_table_wdata_both    := rtl/pmc_limiter.sv
FAULT_FAIL_table_wdata_both   := the observed table word gives

# $(call CASES_SWAP,FOLDER,FILES): the bench's sources with FILES taken from FOLDER
CASES_SWAP = $(foreach file,$(CASES_FILES),$(if $(filter $(file),$(2)),$(1)/$(notdir $(file)),$(file)))

bench-cases-fault: $(addprefix bench-cases-fault-,$(CASES_FAULTS))

bench-cases-fault-%:
	@test -n '$(FAULT_RUN_$*)' || { echo "bench-cases-fault: no fault named $*"; exit 1; }
	@rm -rf $(CASES_DIR)/$* && mkdir -p $(CASES_DIR)/$*
	python3 tests/cases/$*/make_rtl.py $(FAULT_RTL_$*) $(addprefix $(CASES_DIR)/$*/,$(notdir $(FAULT_RTL_$*)))
	@$(call CASES_LIST,$(CASES_DIR)/$*/case.f,$(FAULT_RUN_$*),$(call CASES_SWAP,$(CASES_DIR)/$*,$(FAULT_RTL_$*)))
	@for file in $(FAULT_RTL_$*); do \
	  grep -qx "$(CASES_DIR)/$*/$${file##*/}" $(CASES_DIR)/$*/case.f && ! grep -qx "$$file" $(CASES_DIR)/$*/case.f || \
	    { echo "bench-cases-fault: the copy of $$file is not in the file list"; exit 1; }; \
	done
	@log=$(CASES_DIR)/$*/case.log; \
	( $(call CASES_SIM,$(CASES_DIR)/$*/case.f,$$log) ); \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "bench-cases-fault: $(FAULT_RUN_$*) passed the $* copy"; exit 1; fi; \
	grep -q '^BENCH FAIL .*$(FAULT_FAIL_$*)' $$log || \
	  { echo "bench-cases-fault: $(FAULT_RUN_$*) failed on the $* copy, but not where it should, see $$log"; exit 1; }; \
	if grep '^BENCH FAIL ' $$log | grep -qv '$(FAULT_FAIL_$*)'; then \
	  echo "bench-cases-fault: $(FAULT_RUN_$*) failed on other checks too, see $$log"; exit 1; fi; \
	grep -m 3 '^BENCH FAIL' $$log; \
	echo "bench-cases-fault: $(FAULT_RUN_$*) failed on the $* copy, as it must"
