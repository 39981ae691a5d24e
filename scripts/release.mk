# Release 1.1.1, which 2.0 must replace

RELEASE_COMMIT    := eced38b
RELEASE_DIR       := $(BUILD)/release-1.1.1
RELEASE_SRC       := $(RELEASE_DIR)/src
RELEASE_DEF       := $(RELEASE_DIR)/build/eco/thermal/final.def
RELEASE_LEF       := $(RELEASE_DIR)/build/eco/thermal/handoff/pmc.lef
RELEASE_REFERENCE := $(RELEASE_DIR)/pmc-1.1.1.txt
REFERENCE_PINS    := flow/reference/pmc-1.1.1.txt

.PHONY: release-1.1.1 reference-check check-floorplan-pin-fault abstract-compare abstract-compare-fault

# The release's own targets in a tree of its commit, with build/ beside
# the tree. Make hands its command-line variables to every recipe in the
# environment, where the release's make would take BUILD or WORK from them
# and build into this tree's folders, so they are cleared with MAKEFLAGS.
RELEASE_CLEARED = MAKEFLAGS MFLAGS MAKELEVEL BUILD WORK \
  $(foreach variable,$(.VARIABLES),$(if $(filter command line,$(origin $(variable))),$(variable)))
RELEASE_MAKE = cd $(RELEASE_SRC) && env $(addprefix -u ,$(sort $(RELEASE_CLEARED))) make --no-print-directory

# The reference was written from a build on 4 threads. The count is part of
# every stage's hash there, so another one would rebuild the release.
RELEASE_CORES := 4

release-1.1.1:
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null || \
	  { echo "release-1.1.1: commit $(RELEASE_COMMIT) is not in this checkout, which has no history or a" \
	    "shallow one; clone the repository with its history to build release 1.1.1"; exit 1; }
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC) $(RELEASE_DIR)/build
	git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC)
	ln -s "$$(realpath $(RELEASE_DIR))/build" $(RELEASE_SRC)/build
	$(RELEASE_MAKE) thermal NUM_CORES=$(RELEASE_CORES)
	$(RELEASE_MAKE) thermal-handoff NUM_CORES=$(RELEASE_CORES)
	@test -s $(RELEASE_DEF) && test -s $(RELEASE_LEF) || \
	  { echo "release-1.1.1: the build left no $(RELEASE_DEF) or $(RELEASE_LEF)"; exit 1; }

# The committed reference must equal the one written from that build
reference-check: release-1.1.1
	python3 scripts/reference_pins.py --def $(RELEASE_DEF) --lef $(RELEASE_LEF) --commit $(RELEASE_COMMIT) \
	  --output $(RELEASE_REFERENCE)
	@if cmp -s $(RELEASE_REFERENCE) $(REFERENCE_PINS); then \
	  echo "reference-check: PASS $(REFERENCE_PINS) equals the reference of the $(RELEASE_COMMIT) build"; \
	else \
	  diff $(REFERENCE_PINS) $(RELEASE_REFERENCE) | head -20; \
	  echo "reference-check: FAIL $(REFERENCE_PINS) differs from $(RELEASE_REFERENCE)"; exit 1; \
	fi

# The floorplan check on a DEF with one signal pin moved four M4 tracks
# along the east edge must fail on that pin alone
PIN_FAULT_PIN := vf_valid[5]
PIN_FAULT_DEF := $(CHECK_DIR)/moved_pin.def
PIN_FAULT_LOG := $(LOGS)/check_floorplan_pin_fault.log

ci-flow: check-floorplan-pin-fault

check-floorplan-pin-fault: placed-def
	@mkdir -p $(CHECK_DIR)
	tclsh tests/cases/moved_pin/make_def.tcl $(PLACED_DEF) $(PIN_FAULT_DEF) '$(PIN_FAULT_PIN)' 0 192
	@if $(call CHECK_FLOORPLAN,check_floorplan_pin_fault,$(PIN_FAULT_DEF)); then \
	  echo "check-floorplan-pin-fault: the check passed a DEF with a moved pin"; exit 1; fi; \
	grep 'check_floorplan:' $(PIN_FAULT_LOG); \
	grep -qF 'FAIL pin $(PIN_FAULT_PIN) moved by 0.000, 0.192 um' $(PIN_FAULT_LOG) && \
	test $$(grep -c 'check_floorplan: FAIL' $(PIN_FAULT_LOG)) = 1 || \
	  { echo "check-floorplan-pin-fault: the check failed, but not on $(PIN_FAULT_PIN) alone"; exit 1; }; \
	echo "check-floorplan-pin-fault: the check failed on the moved pin $(PIN_FAULT_PIN) alone, as it must"

# Abstract of 2.0 against that of 1.1.1. The release is a whole build of
# its own commit, so the comparison asks only that its abstract be there.
ABSTRACT_COMPARE = python3 scripts/compare_abstract.py --reference $(1) --lef $(2) --bands $(ABSTRACT_BANDS)

abstract-compare: $(HANDOFF_DIR)/pmc.lef
	@test -s $(RELEASE_LEF) || \
	  { echo "abstract_compare: FAIL no abstract $(RELEASE_LEF) of release 1.1.1; make release-1.1.1 builds it"; exit 1; }
	@$(call ABSTRACT_COMPARE,$(RELEASE_LEF),$(HANDOFF_DIR)/pmc.lef)

# The same comparison on a copy with the fault pin moved must fail on that
# pin alone; as above, the unmoved abstract is the reference
ABSTRACT_MOVED_LEF := $(HANDOFF_DIR)/faults/moved_pin.lef
ABSTRACT_MOVED_LOG := $(HANDOFF_DIR)/logs/abstract_compare_fault.txt

abstract-compare-fault: $(HANDOFF_DIR)/pmc.lef
	@mkdir -p $(dir $(ABSTRACT_MOVED_LEF))
	python3 tests/cases/moved_pin/make_lef.py $< $(ABSTRACT_MOVED_LEF) '$(PIN_FAULT_PIN)' 0 0.192
	@if $(call ABSTRACT_COMPARE,$<,$(ABSTRACT_MOVED_LEF)) > $(ABSTRACT_MOVED_LOG); then \
	  cat $(ABSTRACT_MOVED_LOG); \
	  echo "abstract-compare-fault: the comparison passed an abstract with a moved pin"; exit 1; fi; \
	cat $(ABSTRACT_MOVED_LOG); \
	grep -qF 'abstract_compare: FAIL pin $(PIN_FAULT_PIN) moved by 0, 0.192 um' $(ABSTRACT_MOVED_LOG) && \
	test $$(grep -c '^abstract_compare: FAIL' $(ABSTRACT_MOVED_LOG)) = 2 || \
	  { echo "abstract-compare-fault: the comparison failed, but not on $(PIN_FAULT_PIN) alone"; exit 1; }; \
	echo "abstract-compare-fault: the comparison failed on the moved pin $(PIN_FAULT_PIN) alone, as it must"
