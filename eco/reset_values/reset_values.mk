# Release 2.1.1: the reset values of SETTLE and the six idle waits, patched
# into copies of the 2.0 sources

RESET_VALUES_DIR     := eco/reset_values
RESET_VALUES_BUILD   ?= $(BUILD)/reset-values
RESET_VALUES_DESIGN  := $(RESET_VALUES_DIR)/design.json

# The design file names the patched copy by this path, so it is fixed even
# against an assignment on the command line
override RESET_VALUES_SRC := build/reset-values/src
RESET_VALUES_PATCHES := $(RESET_VALUES_DIR)/rtl.patch $(RESET_VALUES_DIR)/model.patch $(RESET_VALUES_DIR)/bench.patch
RESET_VALUES_INPUTS  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tb/gate/*.sv))

# The seven register bits whose reset value changes, by their names in the
# synthesized netlist: bit 6 of SETTLE and bit 2 of each 12-bit idle wait
RESET_VALUES_BITS := u_registers.settle[6] u_registers.idle_timers[2] u_registers.idle_timers[14] \
                     u_registers.idle_timers[26] u_registers.idle_timers[38] u_registers.idle_timers[50] \
                     u_registers.idle_timers[62]

.PHONY: reset-values-src reset-values-bench reset-values-bench-fault reset-values-synth reset-values-proof \
        reset-values-proof-fault reset-values-rtl-proof reset-values-paired-proof reset-values-ci

# $(call RESET_VALUES_COPY,FOLDER,PATCHES): rtl/ and tb/ copied into FOLDER
# with the patches applied in order. A patch that needs an offset or fuzz
# stops the copy, and so does a changed file that the patches do not name.
define RESET_VALUES_COPY
	@rm -rf $(1) && mkdir -p $(1) && cp -r rtl tb $(1)/
	@for patch in $(2); do \
	  out=$$(patch -d $(1) -p1 --forward --no-backup-if-mismatch -F0 -i $(CURDIR)/$$patch) && \
	    ! echo "$$out" | grep -q offset || { echo "$$out"; echo "$(1): $$patch does not apply exactly"; exit 1; }; \
	done
	@named=$$(sed -n 's|^+++ b/||p' $(2) | sort -u); \
	changed=$$(diff -rq rtl $(1)/rtl | sed 's|^Files rtl/\([^ ]*\) and .*|rtl/\1|'; \
	           diff -rq tb $(1)/tb | sed 's|^Files tb/\([^ ]*\) and .*|tb/\1|'); \
	[ "$$(echo "$$changed" | sort -u)" = "$$named" ] || \
	  { echo "$(1): the copy differs in"; echo "$$changed"; echo "the patches name"; echo "$$named"; exit 1; }
	@touch $(1)/applied
endef

$(RESET_VALUES_SRC)/applied: $(RESET_VALUES_INPUTS) $(RESET_VALUES_PATCHES)
	$(call RESET_VALUES_COPY,$(RESET_VALUES_SRC),$(RESET_VALUES_PATCHES))
	@echo "reset-values-src: $(RESET_VALUES_SRC) holds the 2.1.1 sources"

reset-values-src: $(RESET_VALUES_SRC)/applied

# Bench runs: the twelve of the design file and reset_values on its own, in
# the four-state simulator with the RTL's assertions, as bench-sim does
RESET_VALUES_BENCH_DIR = $(RESET_VALUES_BUILD)/bench/clk-$(BENCH_PERIOD_NS)
RESET_VALUES_RUN       := +test=reset_values

# $(call RESET_VALUES_RUNS,FOLDER): every run listed in FOLDER/runs.txt
define RESET_VALUES_RUNS
	@status=0; while IFS=$$'\t' read -r name plusargs; do \
	  if ( $(call BENCH_SIM,$(1)/$$name.f,$(1)/$$name.log) ) && grep -q '^BENCH PASS' $(1)/$$name.log; then \
	    echo "reset_values_bench: PASS $$plusargs at $(BENCH_PERIOD_NS) ns"; \
	  else \
	    echo "reset_values_bench: FAIL $$plusargs at $(BENCH_PERIOD_NS) ns, see $(1)/$$name.log"; status=1; \
	  fi; \
	done < $(1)/runs.txt; exit $$status
endef

reset-values-bench: reset-values-src
	@rm -rf $(RESET_VALUES_BENCH_DIR)
	python3 $(RESET_VALUES_DIR)/bench_args.py --design $(RESET_VALUES_DESIGN) --also $(RESET_VALUES_RUN) \
	  --period-ns $(BENCH_PERIOD_NS) --output $(RESET_VALUES_BENCH_DIR)
	$(call RESET_VALUES_RUNS,$(RESET_VALUES_BENCH_DIR))

# Both runs with the reset checks, on the 2.0 RTL and the 2.0 model, must
# fail on each of the three reset value checks and on nothing else: every
# error of the run is one of theirs. The 2.0 model keeps the bench's other
# checks in step with the 2.0 RTL, which the 2.1.1 model would fail as well.
RESET_VALUES_CHECKS := reset_value_read settle_wait_from_reset idle_wait_from_reset
RESET_VALUES_FAULT_BENCH = $(RESET_VALUES_BUILD)/bench-fault/clk-$(BENCH_PERIOD_NS)

reset-values-bench-fault: reset-values-src
	@rm -rf $(RESET_VALUES_FAULT_BENCH)
	python3 $(RESET_VALUES_DIR)/bench_args.py --design $(RESET_VALUES_DESIGN) --also $(RESET_VALUES_RUN) \
	  --run $(RESET_VALUES_RUN) --run +test=reset --rtl rtl --model tb/pmc_model.sv \
	  --period-ns $(BENCH_PERIOD_NS) --output $(RESET_VALUES_FAULT_BENCH)
	@status=0; while IFS=$$'\t' read -r name plusargs; do \
	  log=$(RESET_VALUES_FAULT_BENCH)/$$name.log; \
	  if ! ( $(call BENCH_SIM,$(RESET_VALUES_FAULT_BENCH)/$$name.f,$$log) ); then \
	    echo "reset-values-bench-fault: $$plusargs stopped on an assertion or crashed, see $$log"; status=1; continue; fi; \
	  if grep -q '^BENCH PASS' $$log; then \
	    echo "reset-values-bench-fault: $$plusargs passed on the 2.0 RTL"; status=1; continue; fi; \
	  missing=; counted=0; \
	  for check in $(RESET_VALUES_CHECKS); do \
	    failed=$$(sed -n 's/^CHECK '"$$check"' passed [0-9]*, failed \([1-9][0-9]*\)$$/\1/p' $$log); \
	    if [ -z "$$failed" ]; then missing="$$missing $$check"; else counted=$$((counted + failed)); fi; \
	  done; \
	  errors=$$(sed -n 's/^BENCH FAIL: \([0-9]*\) errors$$/\1/p' $$log); \
	  if [ -n "$$missing" ]; then \
	    echo "reset-values-bench-fault:$$missing did not fail in $$plusargs, see $$log"; status=1; \
	  elif [ "$$errors" != "$$counted" ]; then \
	    echo "reset-values-bench-fault: $$plusargs has $${errors:-no count of} errors, $$counted from the reset value checks, see $$log"; \
	    status=1; \
	  else \
	    echo "reset-values-bench-fault: $$plusargs failed on the reset value checks alone ($$errors errors)"; \
	  fi; \
	done < $(RESET_VALUES_FAULT_BENCH)/runs.txt; exit $$status

# Synthesis of a source folder with the flow's script and settings, in a
# make of its own whose WORK is the copy's folder
RESET_VALUES_MAKE = $(MAKE) --no-print-directory NUM_CORES=$(NUM_CORES)

# $(call RESET_VALUES_SYNTH,WORK,RTL FOLDER)
RESET_VALUES_SYNTH = $(RESET_VALUES_MAKE) synth WORK=$(1) RTL_DIR=$(2)

reset-values-synth: reset-values-src
	@$(call RESET_VALUES_SYNTH,$(RESET_VALUES_BUILD)/base,rtl)
	@$(call RESET_VALUES_SYNTH,$(RESET_VALUES_BUILD)/patched,$(RESET_VALUES_SRC)/rtl)

# Proofs in a make of their own, whose WORK sets the run folder. Without
# scan chains scan_out is tied low on both sides, so no port is left out.
RESET_VALUES_NETLIST ?=
RESET_VALUES_GOLDEN  ?=

# The run folder is emptied first, so it must lie in our own build folder
RESET_VALUES_OWN_WORK = case "$(WORK)" in $(RESET_VALUES_BUILD)/*) ;; \
  *) echo "$@: WORK=$(WORK) lies outside $(RESET_VALUES_BUILD)"; exit 1;; esac

# The synthesized netlist of WORK against the RTL in RTL_DIR, from reset,
# as the flow proves its own netlist
reset-values-rtl-proof:
	@$(RESET_VALUES_OWN_WORK)
	rm -rf $(EQUIV_RUN) && mkdir -p $(EQUIV_RUN)/in && cp $(NETLIST) $(EQUIV_RUN)/in/net.v && \
	  cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages && ( $(EQUIV_REF_CMD) ) && ( $(EQUIV_JOB_CMD) ) && \
	  ( $(EQUIV_CMD) )

# RESET_VALUES_NETLIST against RESET_VALUES_GOLDEN, register by register
reset-values-paired-proof:
	@$(RESET_VALUES_OWN_WORK)
	@test -n "$(EQUIV_JOB)" && test -f "$(EQUIV_JOB)" || \
	  { echo "reset-values-paired-proof: no job template for the paired proof (EQUIV_PAIRED_JOB)"; exit 1; }
	@test -s $(RESET_VALUES_GOLDEN) && test -s $(RESET_VALUES_NETLIST) || \
	  { echo "reset-values-paired-proof: no netlist $(RESET_VALUES_GOLDEN) or $(RESET_VALUES_NETLIST)"; exit 1; }
	rm -rf $(EQUIV_RUN) && mkdir -p $(EQUIV_RUN)/in && cp $(RESET_VALUES_GOLDEN) $(EQUIV_RUN)/in/golden.v && \
	  cp $(RESET_VALUES_NETLIST) $(EQUIV_RUN)/in/net.v && ( $(EQUIV_JOB_CMD) ) && ( $(EQUIV_CMD) )

# $(call RESET_VALUES_RTL_PROOF,WORK,RTL FOLDER)
RESET_VALUES_RTL_PROOF = $(RESET_VALUES_MAKE) reset-values-rtl-proof WORK=$(1) RTL_DIR=$(2) EQUIV_REMOVED_PORTS=

# $(call RESET_VALUES_PAIRED_PROOF,WORK,GOLDEN NETLIST,NETLIST)
RESET_VALUES_PAIRED_PROOF = $(RESET_VALUES_MAKE) reset-values-paired-proof WORK=$(1) \
  RESET_VALUES_GOLDEN=$(abspath $(2)) RESET_VALUES_NETLIST=$(abspath $(3)) EQUIV_JOB=$(EQUIV_PAIRED_JOB) \
  EQUIV_CONSTANTS=

# $(call RESET_VALUES_MASK,NETLIST,MASKED NETLIST,BITS): each bit's
# flip-flop loads 0, its 2.0 value, while the register file is in reset
RESET_VALUES_MASK = python3 $(RESET_VALUES_DIR)/mask_bits.py --netlist $(1) --output $(2) \
  $(foreach bit,$(3),--bit '$(bit)')

# DR-31. Each synthesis equals its own RTL, and the patched netlist with
# the seven bits held at their 2.0 value in reset equals the 2.0 netlist
# register by register. Every other register thus has the next state of
# 2.0 in every state, reset included, and the seven bits whenever reset is
# not asserted.
RESET_VALUES_BASE    = $(RESET_VALUES_BUILD)/base/synth/pmc.v
RESET_VALUES_PATCHED = $(RESET_VALUES_BUILD)/patched/synth/pmc.v

reset-values-proof: reset-values-synth
	@$(call RESET_VALUES_RTL_PROOF,$(RESET_VALUES_BUILD)/base,rtl) || \
	  { echo "reset-values-proof: FAIL the 2.0 synthesis is not proved equal to the 2.0 RTL"; exit 1; }
	@$(call RESET_VALUES_RTL_PROOF,$(RESET_VALUES_BUILD)/patched,$(RESET_VALUES_SRC)/rtl) || \
	  { echo "reset-values-proof: FAIL the patched synthesis is not proved equal to the patched RTL"; exit 1; }
	@$(call RESET_VALUES_MASK,$(RESET_VALUES_PATCHED),$(RESET_VALUES_BUILD)/paired/masked.v,$(RESET_VALUES_BITS))
	@$(call RESET_VALUES_PAIRED_PROOF,$(RESET_VALUES_BUILD)/paired,$(RESET_VALUES_BASE),\
	  $(RESET_VALUES_BUILD)/paired/masked.v) || \
	  { echo "reset-values-proof: FAIL the patched netlist is not proved equal to 2.0 outside the seven reset bits"; exit 1; }
	@echo "reset-values-proof: PASS every next state equals that of 2.0, the seven bits whenever reset is not asserted"

# The paired proof on a copy with one more changed reset bit must fail,
# and pass once that bit is held in reset too
RESET_VALUES_FAULT     := tests/cases/reset_values_extra_bit
RESET_VALUES_EXTRA_BIT := u_registers.settle[5]
RESET_VALUES_FAULT_DIR  = $(RESET_VALUES_BUILD)/extra-bit

$(RESET_VALUES_FAULT_DIR)/src/applied: $(RESET_VALUES_INPUTS) $(RESET_VALUES_DIR)/rtl.patch $(RESET_VALUES_FAULT)/extra_bit.patch
	$(call RESET_VALUES_COPY,$(RESET_VALUES_FAULT_DIR)/src,$(RESET_VALUES_DIR)/rtl.patch $(RESET_VALUES_FAULT)/extra_bit.patch)

reset-values-proof-fault: reset-values-synth $(RESET_VALUES_FAULT_DIR)/src/applied
	@$(call RESET_VALUES_SYNTH,$(RESET_VALUES_FAULT_DIR),$(RESET_VALUES_FAULT_DIR)/src/rtl)
	@$(call RESET_VALUES_MASK,$(RESET_VALUES_FAULT_DIR)/synth/pmc.v,$(RESET_VALUES_FAULT_DIR)/seven/masked.v,\
	  $(RESET_VALUES_BITS))
	@if $(call RESET_VALUES_PAIRED_PROOF,$(RESET_VALUES_FAULT_DIR)/seven,$(RESET_VALUES_BASE),\
	    $(RESET_VALUES_FAULT_DIR)/seven/masked.v); then \
	  echo "reset-values-proof-fault: the proof passed a copy with $(RESET_VALUES_EXTRA_BIT) changed too"; exit 1; fi
	@$(call RESET_VALUES_MASK,$(RESET_VALUES_FAULT_DIR)/synth/pmc.v,$(RESET_VALUES_FAULT_DIR)/eight/masked.v,\
	  $(RESET_VALUES_BITS) $(RESET_VALUES_EXTRA_BIT))
	@$(call RESET_VALUES_PAIRED_PROOF,$(RESET_VALUES_FAULT_DIR)/eight,$(RESET_VALUES_BASE),\
	  $(RESET_VALUES_FAULT_DIR)/eight/masked.v) || \
	  { echo "reset-values-proof-fault: the proof failed, but not on $(RESET_VALUES_EXTRA_BIT) alone"; exit 1; }
	@echo "reset-values-proof-fault: the proof failed on $(RESET_VALUES_EXTRA_BIT), as it must"

# CI: the bench at the design's period and at CI_PERIOD_NS, the proof, and
# both faults
reset-values-ci: reset-values-bench reset-values-bench-fault reset-values-proof reset-values-proof-fault
	@$(MAKE) --no-print-directory reset-values-bench BENCH_PERIOD_NS=$(CI_PERIOD_NS)
