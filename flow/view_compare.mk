# Timing views against the flat layout

VIEW_COMPARE_DIR      := $(HANDOFF_DIR)/view_compare
VIEW_COMPARE_CORNERS  := $(HANDOFF_CORNERS)
VIEW_COMPARE_FUNC_SDC := $(HANDOFF_DIR)/pmc_func.sdc
VIEW_COMPARE_INPUTS   := $(HANDOFF_DIR)/pmc.v $(HANDOFF_SPEF) $(VIEW_COMPARE_FUNC_SDC)
VIEW_COMPARE_PREPARED := $(addprefix $(VIEW_COMPARE_DIR)/,boundary.sdc inner.sdc pmc_view_top.v)

# Slack of the view against the flat layout, in ps. The view gives each
# input one lumped pin capacitance where the layout has the port wire's RC,
# which costs up to about 4 ps on the long unbuffered input wires.
VIEW_COMPARE_TOLERANCE ?= 5

.PHONY: view-compare view-compare-prepare view-compare-fault

handoff-check: view-compare view-compare-fault

# $(call VIEW_COMPARE_RUN,SESSION,CORNER,VIEW,REPORT,LOG)
VIEW_COMPARE_RUN = $(call HANDOFF_RUN,flow/view_compare.tcl,$(5),PMC_VIEW_SESSION=$(1) PMC_VIEW_CORNER=$(2) \
  PMC_VIEW_DIR=$(abspath $(VIEW_COMPARE_DIR)) PMC_VIEW_LIB=$(abspath $(3)) PMC_VIEW_REPORT=$(abspath $(4)))

# $(call VIEW_COMPARE_FLAT,CORNER)
VIEW_COMPARE_FLAT = $(call stage,view_compare_flat_$(1),$(VIEW_COMPARE_INPUTS) $(VIEW_COMPARE_PREPARED) \
  flow/view_compare.tcl $(CONFIG),$(VIEW_COMPARE_DIR)/flat_$(1).rpt,\
  $(call VIEW_COMPARE_RUN,flat,$(1),,$(VIEW_COMPARE_DIR)/flat_$(1).rpt,view_compare_flat_$(1)))

# $(call VIEW_COMPARE_VIEW,CORNER,VIEW CORNER,NAME)
VIEW_COMPARE_VIEW = $(call stage,view_compare_$(3),$(HANDOFF_DIR)/pmc_$(2).lib $(VIEW_COMPARE_PREPARED) \
  flow/view_compare.tcl $(CONFIG),$(VIEW_COMPARE_DIR)/$(3).rpt,\
  $(call VIEW_COMPARE_RUN,view,$(1),$(HANDOFF_DIR)/pmc_$(2).lib,$(VIEW_COMPARE_DIR)/$(3).rpt,view_compare_$(3)))

VIEW_COMPARE_CHECK = python3 scripts/compare_views.py compare --func $(VIEW_COMPARE_FUNC_SDC) \
  --tolerance $(VIEW_COMPARE_TOLERANCE) $(foreach pair,$(1),--pair $(subst :, $(VIEW_COMPARE_DIR)/,$(pair)))

# The comparison keeps its stamps with its files in the hand-off folder
view-compare-prepare view-compare view-compare-fault: STAMPS = $(VIEW_COMPARE_DIR)/stamps

$(shell mkdir -p $(VIEW_COMPARE_DIR)/stamps)

# The port delays of the hand-off SDC count from an inner clock pin, which
# the view lacks, so both sessions take them from the clock ports instead
view-compare-prepare: $(VIEW_COMPARE_INPUTS)
	$(call stage,view_compare_prepare,$(VIEW_COMPARE_INPUTS) scripts/compare_views.py,$(VIEW_COMPARE_PREPARED),\
	  python3 scripts/compare_views.py sdc --func $(VIEW_COMPARE_FUNC_SDC) \
	    --boundary $(VIEW_COMPARE_DIR)/boundary.sdc --inner $(VIEW_COMPARE_DIR)/inner.sdc && \
	  python3 scripts/compare_views.py wrapper --netlist $(HANDOFF_DIR)/pmc.v --output $(VIEW_COMPARE_DIR)/pmc_view_top.v)

view-compare: view-compare-prepare $(HANDOFF_TIMING)
	$(foreach corner,$(VIEW_COMPARE_CORNERS),$(call VIEW_COMPARE_FLAT,$(corner)) \
	  $(call VIEW_COMPARE_VIEW,$(corner),$(corner),view_$(corner)))
	@$(call VIEW_COMPARE_CHECK,$(foreach corner,$(VIEW_COMPARE_CORNERS),$(corner):flat_$(corner).rpt:view_$(corner).rpt)) \
	  | tee $(VIEW_COMPARE_DIR)/compare.txt

# The fast view against the slow layout must fail on ports outside the
# tolerance, and on nothing else
VIEW_FAULT_CORNER ?= slow
VIEW_FAULT_VIEW   ?= fast

view-compare-fault: view-compare-prepare $(HANDOFF_DIR)/pmc_$(VIEW_FAULT_VIEW).lib
	$(call VIEW_COMPARE_FLAT,$(VIEW_FAULT_CORNER))
	$(call VIEW_COMPARE_VIEW,$(VIEW_FAULT_CORNER),$(VIEW_FAULT_VIEW),fault)
	@if $(call VIEW_COMPARE_CHECK,$(VIEW_FAULT_CORNER):flat_$(VIEW_FAULT_CORNER).rpt:fault.rpt) \
	  > $(VIEW_COMPARE_DIR)/fault.txt; then \
	  cat $(VIEW_COMPARE_DIR)/fault.txt; \
	  echo "view-compare-fault: the $(VIEW_FAULT_VIEW) view passed against the $(VIEW_FAULT_CORNER) layout"; exit 1; fi; \
	cat $(VIEW_COMPARE_DIR)/fault.txt; \
	grep -q 'FAIL [1-9][0-9]* port check(s) outside .*, 0 other problem(s)' $(VIEW_COMPARE_DIR)/fault.txt || \
	  { echo "view-compare-fault: the comparison failed, but not on ports outside the tolerance alone"; exit 1; }; \
	echo "view-compare-fault: the $(VIEW_FAULT_VIEW) view failed against the $(VIEW_FAULT_CORNER) layout, as it must"
