# Power by unit and kind of cell, and the load-condition share of every
# register group in the workload run

include tools/power.mk

POWER_DIR ?= $(BUILD)/power

.PHONY: power-split power-split-fault load-share

# Split of a sign-off power table with the netlist of its layout, by
# default the sign-off run of the final database
POWER_SIGNOFF   ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
POWER_TABLE     ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_DEF       ?= $(FINAL_DEF)
# The sign-off report beside the table, whose figures are shown with the
# split; empty leaves them out
POWER_REPORT    ?= $(patsubst %/power/instances.tsv,%/report.json,$(filter %/power/instances.tsv,$(POWER_TABLE)))
POWER_SPLIT_OUT ?= $(POWER_DIR)/power-split.rst
POWER_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
POWER_SPLIT = python3 scripts/power_split.py --table $(1) --def $(POWER_DEF) --lef $(POWER_LEFS) \
  $(if $(POWER_REPORT),--report $(POWER_REPORT)) --output $(2)

power-split:
	@mkdir -p $(POWER_DIR)
	@$(call POWER_SPLIT,$(POWER_TABLE),$(POWER_SPLIT_OUT))

# The same split of a copy of the table without its leakage column must stop
POWER_FAULT_DIR := $(POWER_DIR)/faults
POWER_FAULT_LOG := $(POWER_FAULT_DIR)/missing_column.log

power-split-fault:
	@mkdir -p $(POWER_FAULT_DIR)
	python3 tests/cases/power_split_missing_column/make_table.py $(POWER_TABLE) \
	  $(POWER_FAULT_DIR)/missing_column.tsv leakage_w
	@if $(call POWER_SPLIT,$(POWER_FAULT_DIR)/missing_column.tsv,$(POWER_FAULT_DIR)/missing_column.rst) \
	  > $(POWER_FAULT_LOG); then \
	  cat $(POWER_FAULT_LOG); echo "power-split-fault: the split passed a table without leakage_w"; exit 1; fi; \
	cat $(POWER_FAULT_LOG); \
	grep -q '^power_split: FAIL .*no column leakage_w' $(POWER_FAULT_LOG) || \
	  { echo "power-split-fault: the split failed, but not on the missing column"; exit 1; }; \
	echo "power-split-fault: the split stopped on the missing leakage_w column, as it must"

# Load-condition share: the first bench run, the workload, in the
# simulator with a dump of the whole design, read against the register
# groups and clock gates of the synthesized netlist. The dump is deleted
# after counting unless LOAD_SHARE_KEEP_DUMP is set.
LOAD_SHARE_DIR       ?= $(BUILD)/load-share
LOAD_SHARE_NETLIST   ?= $(NETLIST)
LOAD_SHARE_RUN       := $(subst $(comma),$(space),$(firstword $(BENCH_RUNS)))
LOAD_SHARE_KEEP_DUMP ?=
LOAD_SHARE_DUMP      := $(LOAD_SHARE_DIR)/workload.vcd

load-share: $(if $(filter $(NETLIST),$(LOAD_SHARE_NETLIST)),synth)
	@rm -rf $(LOAD_SHARE_DIR) && mkdir -p $(LOAD_SHARE_DIR); start=$$(date +%s); \
	test -e $(LOAD_SHARE_NETLIST) || { echo "load_share: FAIL no netlist $(LOAD_SHARE_NETLIST)"; exit 1; }; \
	python3 scripts/mbist_description.py bench --design $(DESIGN_JSON) --run "$(LOAD_SHARE_RUN)" \
	  --output $(LOAD_SHARE_DIR)/workload.f || exit 1; \
	if ! ( $(call LOAD_SHARE_SIM,$(LOAD_SHARE_DIR)/workload.f,$(LOAD_SHARE_DUMP),$(LOAD_SHARE_DIR)/workload.log) ) || \
	   ! grep -q '^BENCH PASS' $(LOAD_SHARE_DIR)/workload.log; then \
	  echo "load_share: FAIL the run $(LOAD_SHARE_RUN) did not pass, see $(LOAD_SHARE_DIR)/workload.log"; exit 1; fi; \
	echo "load_share: $(LOAD_SHARE_RUN) ran in $$(( $$(date +%s) - start )) s," \
	  "dump of $$(du -m $(LOAD_SHARE_DUMP) | cut -f1) MB"; \
	python3 scripts/load_share.py --netlist $(LOAD_SHARE_NETLIST) --dump $(LOAD_SHARE_DUMP) \
	  --output $(LOAD_SHARE_DIR)/load-share.rst --values $(LOAD_SHARE_DIR)/load-share.tsv || exit 1; \
	$(if $(LOAD_SHARE_KEEP_DUMP),,rm -f $(LOAD_SHARE_DUMP);) \
	echo "load_share: done in $$(( $$(date +%s) - start )) s"
