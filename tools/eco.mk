# Tool commands of the thermal ECO

# Register-by-register comparison of the 1.0 and the patched synthesized
# netlists. New registers have no partner, so the check cannot pass; its
# diagnosis lists the points that differ, which eco_points.py writes out.
# $(1) run folder (real path, inputs in $(1)/in), $(2) frozen netlist,
# $(3) patched netlist, $(4) list of changed points
ECO_DIFF_CMD = rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/frozen.v && cp $(3) $(1)/in/patched.v && \
  cd $(1) && { $(EQUIV_EXE) in/frozen.v in/patched.v --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
    --paired $(foreach clock,$(EQUIV_CLOCKS),--clock $(clock)) --report report.json --log eqcheck.log \
    --threads $(NUM_CORES) --wall $(EQUIV_BUDGET_S) > eqcheck.out 2>&1; \
  status=$$?; [ $$status -le 2 ] || { tail -5 eqcheck.out; exit 1; }; } && \
  cd $(CURDIR) && python3 tools/eco_points.py $(1)/report.json $(4)
