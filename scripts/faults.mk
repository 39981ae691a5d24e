# Fault cases of tests/faults

# Each folder tests/faults/NAME holds change.patch, a diff from the
# repository root, run, the bench top and plusargs of one run, and expect, a
# regular expression. The patch goes onto a copy of rtl/, tb/ and the design
# description, and the run, in the four-state simulator with the RTL's
# assertions as bench-sim runs it, must fail with a log that matches expect.
FAULTS      ?= $(notdir $(patsubst %/,%,$(wildcard tests/faults/*/)))
FAULTS_DIR   = $(WORK)/bench/faults/clk-$(BENCH_PERIOD_NS)
FAULTS_TREE := rtl tb $(DESIGN_JSON)

# $(call FAULTS_SIM,FILES,LOG,TOP): the bench-sim command with TOP for its bench top
FAULTS_SIM = $(subst $(space)pmc_tb$(space),$(space)$(3)$(space),$(BENCH_SIM))

# Sources of a run of TOP, from the design description in the current
# folder: the RTL, the cell and macro models, then the design bench's own
# files for its top, or tb/TOP.sv for another bench
FAULTS_SOURCES = python3 -c 'import json, glob, sys; design = json.load(open("$(notdir $(DESIGN_JSON))")); \
  models = sorted(glob.glob("tb/models/*.sv")); bench = design["bench"]; top = sys.argv[1]; \
  own = [f for f in bench["files"] if f not in models] if top == bench["top"] else ["tb/" + top + ".sv"]; \
  print("\n".join(design["files"] + models + own))'

.PHONY: bench-faults

bench-faults:
	@case '$(call FAULTS_SIM,FILES,LOG,$$top)' in *' $$top '*) ;; \
	  *) echo "bench-faults: the simulator command names no bench top to replace"; exit 1;; esac
	@test -n '$(FAULTS)' || { echo "bench-faults: no case in tests/faults"; exit 1; }
	@rm -rf $(FAULTS_DIR) && mkdir -p $(FAULTS_DIR); status=0; \
	for name in $(FAULTS); do \
	  case=tests/faults/$$name; dir=$(FAULTS_DIR)/$$name; log=$$dir/run.log; \
	  if ! [ -s $$case/change.patch ] || [ "$$(grep -c . $$case/run 2>/dev/null)" != 1 ] || \
	     [ "$$(grep -c . $$case/expect 2>/dev/null)" != 1 ]; then \
	    echo "bench-faults: FAIL $$name: change.patch, or run or expect of one line, missing"; status=1; continue; fi; \
	  read -r top plusargs < $$case/run; expect=$$(cat $$case/expect); \
	  mkdir -p $$dir/tree && cp -r $(FAULTS_TREE) $$dir/tree/; \
	  if ! patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $$dir/tree -i $(CURDIR)/$$case/change.patch \
	       > $$dir/patch.log 2>&1; then \
	    echo "bench-faults: FAIL $$name: the patch does not apply, see $$dir/patch.log"; status=1; continue; fi; \
	  { ( cd $$dir/tree && $(FAULTS_SOURCES) $$top ) && ( set -f; printf '%s\n' $$plusargs +period_ns=$(BENCH_PERIOD_NS) ); } \
	    > $$dir/run.f || { echo "bench-faults: FAIL $$name: no file list for $$top"; status=1; continue; }; \
	  ( cd $$dir/tree && $(call FAULTS_SIM,../run.f,../run.log,$$top) ); run_status=$$?; \
	  if [ $$run_status = 0 ] && grep -q '^BENCH PASS' $$log; then \
	    echo "bench-faults: FAIL $$name: $$top $$plusargs passed with the change, see $$log"; status=1; \
	  elif ! grep -Eq -e "$$expect" $$log; then \
	    echo "bench-faults: FAIL $$name: $$top $$plusargs failed, but its log lacks '$$expect', see $$log"; status=1; \
	  else \
	    echo "bench-faults: PASS $$name: $$top $$plusargs failed with the change: $$(grep -Em 1 -e "$$expect" $$log)"; \
	  fi; \
	done; exit $$status
