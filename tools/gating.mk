# Clock gating of the release, register by register, against its own RTL
# with the clock gates passing the clock

GATING_RTL        ?= rtl
GATING_BUILD       = $(BUILD)/gating-proof
GATING_RUN         = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(GATING_BUILD))
GATING_JOB        := tools/eqcheck-gating.yaml.in

# Threads of the synthesis and the checker in these targets alone. The
# netlist is the same on any count, and none of them has a stage hash.
GATING_THREADS    ?= 4

# eqcheck takes word-level cells on the golden side only, and refuses them
# in a candidate, so the RTL can't be the candidate itself. Against
# the plain reference of gatesyn ref, whose registers are whole words, it
# pairs almost none of the netlist's flip-flops (exit 2). Each side is
# therefore synthesized by tools/synth.tcl with the flow's settings
# (registers kept, same polarity); a wrapper around its synthesize call
# adds -words, which writes the design as read, in word cells, with the
# flip-flops named as in the netlist. Two proofs, both with registers
# paired one to one and so on next states in every state, then cover RTL
# to RTL:
#   1. the netlist equals the RTL as read, clock gates as cells;
#   2. the same netlist, each library clock gate read as the enable of its
#      flip-flops, equals the RTL as read with every clock gate replaced by
#      a wire from clk to gclk (the golden).
# A gated flip-flop of proof 2 thus takes its D when the gate is open and
# keeps its Q when it is closed, where the golden's takes its D at every
# edge. The proof holds only where the gate is open at every edge at which
# D differs from Q, in every state: the block's own if holds the register
# wherever its gate is closed, or D equals Q whenever the gate is closed,
# as in the BIST command registers of the collars and the broadcast
# registers of the BIST controller, whose gates stay open while any of
# them or their inputs is not 0. The words take on trust the register bits
# that synthesis left out, which the register record lists; with registers
# kept these are bits that nothing reads. The equivalence target proves
# the stitched netlist against the plain reference of the RTL as well,
# from reset.
GATING_WORDS = 'rename synthesize synthesize_flow' \
  'proc synthesize {args} {synthesize_flow {*}$$args -words $$::env(SYNTH_OUT)/words.v}'

# Parameters of the top, such as ADDR_W=6 DATA_W=28 for the small collar
GATING_PARAMETERS ?=
GATING_READ = $(if $(strip $(GATING_PARAMETERS)),'rename read_rtl read_rtl_flow' \
  'proc read_rtl {args} {read_rtl_flow $(foreach parameter,$(GATING_PARAMETERS),-parameter $(parameter)) {*}$$args}')

GATING_SYNTH_CMD = $(subst tools/synth.tcl >,-e $(GATING_WORDS) $(GATING_READ) 'source tools/synth.tcl' >,$(SYNTH_CMD))

.PHONY: gating-synth gating-golden gating-release gating-proof gating-kept gating-proof-unit gating-proof-fault \
  gating-fault-write-gate gating-fault-collar-gate gating-fault-kept-gate gating-fault-macro-gate

# Synthesis with words, in a make of its own with WORK, RTL_DIR and TOP.
# It runs anew each time, in seconds, so no stale netlist is proved.
gating-synth:
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	@$(GATING_SYNTH_CMD)
	@test -s $(SYNTH_DIR)/words.v && test -s $(NETLIST) || \
	  { echo "gating-synth: synthesis of $(RTL_DIR) wrote no words or no netlist in $(SYNTH_DIR)"; exit 1; }

# $(call GATING_SYNTH,WORK,RTL FOLDER,TOP[,SDC])
GATING_SYNTH = $(MAKE) --no-print-directory gating-synth WORK=$(1) RTL_DIR=$(2) TOP=$(3) \
  GATING_PARAMETERS='$(GATING_PARAMETERS)' NUM_CORES=$(GATING_THREADS) $(if $(4),SDC=$(4))

# Claims of a job: registers paired in every state, or registers free from
# a reset of GATING_RESET_CYCLES edges on GATING_RESET
GATING_PAIRED       := registers: paired
GATING_RESET        ?= rst_n
GATING_RESET_CYCLES ?= 1
GATING_FROM_RESET    = registers: free\nmode: reset\nreset: {$(GATING_RESET): 0}\nreset_cycles: $(GATING_RESET_CYCLES)

# $(call GATING_PROVE,RUN FOLDER,GOLDEN WORDS,NETLIST,TOP,CLOCK GATES[,CLAIM]):
# the clocks are those of EQUIV_CLOCKS that the netlist has, and scan_en is
# held at 0 where it is an input. Registers are paired unless CLAIM says
# otherwise, and no reset is assumed then. A job that can't be set up ends
# with 6, apart from the checker's own exits.
GATING_PROVE = { rm -rf $(1) && mkdir -p $(1)/in && cp $(2) $(1)/in/golden.v && cp $(3) $(1)/in/net.v && \
  inputs=$$(sed -n 's/^ *input \(\[[0-9:]*\] \)\{0,1\}\([A-Za-z0-9_]*\);$$/\2/p' $(1)/in/net.v) && \
  clocks=$$(for clock in $(EQUIV_CLOCKS); do if echo "$$inputs" | grep -qx $$clock; then echo $$clock; fi; done | paste -sd,) && \
  constants=$$(if echo "$$inputs" | grep -qx scan_en; then echo 'scan_en: 0'; fi) && \
  { [ -n "$$clocks" ] || { echo "no clock of $(EQUIV_CLOCKS) is an input of $(4)"; false; }; } && \
  sed -e "s|@TOP@|$(4)|" -e "s|@CLAIM@|$(if $(6),$(6),$(GATING_PAIRED))|" -e "s|@CLOCK_GATES@|$(5)|" \
    -e "s|@CLOCKS@|$$clocks|" -e "s|@CONSTANTS@|$$constants|" \
    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(GATING_THREADS)|" $(GATING_JOB) > $(1)/job.yaml && \
  cd $(1); } || exit 6; \
  $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1

# Last lines of a run's log
GATING_EXCERPT = { grep -E 'Found difference for|diagnosis|Verdict' $(1)/eqcheck.log 2>/dev/null || true; } | \
  cut -c1-300 | tail -6

# $(call GATING_VERDICT,TARGET,CLAIM,RUN FOLDER): the checker's exit in
# status. Only 0 passes; 2 is no answer, and fails like any other.
GATING_VERDICT = $(call GATING_EXCERPT,$(3)); \
  case $$status in \
    0) echo "$(1): PASS $(2), in $$(( $$(date +%s) - start )) s";; \
    1) echo "$(1): FAIL $(2): not equivalent, see $(3)/eqcheck.log";; \
    2) echo "$(1): FAIL $(2): no answer from the checker (exit 2), see $(3)/eqcheck.log";; \
    6) echo "$(1): FAIL $(2): the job could not be set up in $(3)";; \
    *) echo "$(1): FAIL $(2): the checker refused the job or did not run (exit $$status), see $(3)/eqcheck.log";; \
  esac

# $(call GATING_OWN,TARGET,WORK,TOP,CLAIM): proof 1
GATING_OWN = run=$(GATING_RUN)/$(patsubst $(GATING_BUILD)/%,%,$(2)); \
  start=$$(date +%s); \
  ( $(call GATING_PROVE,$$run/rtl-proof,$(2)/synth/words.v,$(2)/synth/$(3).v,$(3),as_cells) ); status=$$?; \
  $(call GATING_VERDICT,$(1),$(4),$$run/rtl-proof); \
  [ $$status = 0 ]

# $(call GATING_CHAIN,TARGET,GOLDEN WORK,CANDIDATE WORK,TOP): proofs 1 and 2
GATING_CHAIN = $(call GATING_OWN,$(1),$(3),$(4),the netlist of $(4) against its own RTL) || exit 1; \
  start=$$(date +%s); \
  ( $(call GATING_PROVE,$$run/gating,$(2)/synth/words.v,$(3)/synth/$(4).v,$(4),as_enables) ); status=$$?; \
  $(call GATING_VERDICT,$(1),$(4) against its RTL with the gates transparent$(comma) registers paired$(comma) gates read as enables,$$run/gating); \
  [ $$status = 0 ]

# The SRAM macros are boxes, compared at their pins, and eqcheck reads a
# library clock gate as an enable of flip-flops alone, so the gate before
# each macro's clock pin fails proof 2 at that pin. Proofs 1 and 2 of the
# whole design therefore run on a copy of rtl/ whose two SRAM wrappers
# clock the macro from clk (scripts/bypass_macro_gates.py), which the
# golden does as well. The real netlist is proved against the real RTL
# (proof 1), and the macro gate check shows on it that each macro's gate
# opens on the macro's own chip enable, without which the macro neither
# reads nor writes; that the macro does nothing at an edge with ce_in low
# is taken from its model.
GATING_BYPASS      = python3 scripts/bypass_macro_gates.py
GATING_MACRO_CHECK = python3 scripts/check_macro_gates.py
GATING_MACROS     ?= 18

# Two gates close while the ungated design would still change their
# registers, on values that nothing reads before the gate opens again: the
# MAC lane's pipeline stages load at every edge and are read under their
# valid bits, and the idle sequencer's wait timer counts down outside HOLD
# and is loaded on the way in. They stay library cells in the golden of
# proof 2, where they are read as enables on both sides. Each one's module
# is proved on its own instead: its netlist against its RTL (proof 1),
# then against its RTL with the gates transparent, registers free, from a
# reset at its ports with every input free after it (gating-kept).
GATING_KEPT ?= pmc_mac_lane.u_clock_gate pmc_idle_sequencer.u_timer_gate
GATING_KEPT_MODULES = $(sort $(foreach gate,$(GATING_KEPT),$(firstword $(subst ., ,$(gate)))))
GATING_GOLDEN_RTL   = $(GATING_BUILD)/golden/rtl

gating-golden:
	@$(GATING_BYPASS) --all $(foreach gate,$(GATING_KEPT),--keep $(gate)) $(GATING_RTL) $(GATING_GOLDEN_RTL)
	@$(call GATING_SYNTH,$(GATING_BUILD)/golden,$(GATING_GOLDEN_RTL),$(TOP))

gating-release:
	@$(call GATING_SYNTH,$(GATING_BUILD)/release,$(GATING_RTL),$(TOP))

# The whole design against its golden, the modules of the kept gates, then
# the macro gates
gating-proof: gating-golden gating-release
	@$(GATING_BYPASS) $(GATING_RTL) $(GATING_BUILD)/bypass/rtl
	@$(call GATING_SYNTH,$(GATING_BUILD)/bypass,$(GATING_BUILD)/bypass/rtl,$(TOP))
	@status=0; \
	( $(call GATING_CHAIN,$@,$(GATING_BUILD)/golden,$(GATING_BUILD)/bypass,$(TOP)) ) || status=1; \
	( $(call GATING_OWN,$@,$(GATING_BUILD)/release,$(TOP),the netlist of $(TOP) with its macro gates against its own RTL) ) \
	  || status=1; \
	$(MAKE) --no-print-directory gating-kept || status=1; \
	$(GATING_MACRO_CHECK) --macros $(GATING_MACROS) $(GATING_BUILD)/release/synth/$(TOP).v || status=1; \
	if [ $$status = 0 ]; then echo "$@: PASS registers, kept gates and macro gates"; else echo "$@: FAIL"; fi; \
	exit $$status

# $(call GATING_OPEN,TARGET,WORK,TOP): the module's netlist in WORK/release
# against its words with the gates transparent in WORK/open, from reset
GATING_OPEN = run=$(GATING_RUN)/$(patsubst $(GATING_BUILD)/%,%,$(2)); \
  start=$$(date +%s); \
  ( $(call GATING_PROVE,$$run/open-proof,$(2)/open/synth/words.v,$(2)/release/synth/$(3).v,$(3),as_enables,$(GATING_FROM_RESET)) ); \
  status=$$?; \
  $(call GATING_VERDICT,$(1),$(3) against its RTL with the gates transparent$(comma) from reset$(comma) registers free,$$run/open-proof); \
  [ $$status = 0 ]

GATING_KEPT_BUILD = $(GATING_BUILD)/kept
GATING_KEPT_RTL  ?= $(GATING_RTL)

gating-kept:
	@rm -rf $(GATING_KEPT_BUILD) && mkdir -p $(GATING_KEPT_BUILD)
	@$(GATING_BYPASS) --all $(GATING_KEPT_RTL) $(GATING_KEPT_BUILD)/open-rtl
	@echo "# No constraints: a module is built for area" > $(GATING_KEPT_BUILD)/unit.sdc
	@failed=0; \
	for module in $(GATING_KEPT_MODULES); do \
	  $(call GATING_SYNTH,$(GATING_KEPT_BUILD)/$$module/release,$(GATING_KEPT_RTL),$$module,$(GATING_KEPT_BUILD)/unit.sdc) && \
	  $(call GATING_SYNTH,$(GATING_KEPT_BUILD)/$$module/open,$(GATING_KEPT_BUILD)/open-rtl,$$module,$(GATING_KEPT_BUILD)/unit.sdc) && \
	  ( $(call GATING_OWN,$@,$(GATING_KEPT_BUILD)/$$module/release,$$module,the netlist of $$module against its own RTL) ) && \
	  ( $(call GATING_OPEN,$@,$(GATING_KEPT_BUILD)/$$module,$$module) ) || failed=1; \
	done; \
	exit $$failed

# One module, as UNIT=pmc_limiter (GATING_PARAMETERS for a parameterised
# one), from the copy of rtl/ with the macro gates bypassed against the
# golden of the whole design, as proofs 1 and 2
GATING_UNIT_BUILD = $(GATING_BUILD)/unit/$(UNIT)

gating-proof-unit:
	@test -n "$(UNIT)" || { echo "gating-proof-unit: name the module, as UNIT=pmc_limiter"; exit 1; }
	@test -f $(GATING_RTL)/$(UNIT).sv || { echo "gating-proof-unit: no $(UNIT).sv in $(GATING_RTL)"; exit 1; }
	@rm -rf $(GATING_UNIT_BUILD) && mkdir -p $(GATING_UNIT_BUILD)
	@$(GATING_BYPASS) --all $(foreach gate,$(GATING_KEPT),--keep $(gate)) $(GATING_RTL) $(GATING_UNIT_BUILD)/golden-rtl
	@$(GATING_BYPASS) $(GATING_RTL) $(GATING_UNIT_BUILD)/release-rtl
	@echo "# No constraints: a module is built for area" > $(GATING_UNIT_BUILD)/unit.sdc
	@$(call GATING_SYNTH,$(GATING_UNIT_BUILD)/golden,$(GATING_UNIT_BUILD)/golden-rtl,$(UNIT),$(GATING_UNIT_BUILD)/unit.sdc)
	@$(call GATING_SYNTH,$(GATING_UNIT_BUILD)/release,$(GATING_UNIT_BUILD)/release-rtl,$(UNIT),$(GATING_UNIT_BUILD)/unit.sdc)
	@$(call GATING_CHAIN,$@,$(GATING_UNIT_BUILD)/golden,$(GATING_UNIT_BUILD)/release,$(UNIT))

# Every deliberate failure must fail as it must
gating-proof-fault: gating-fault-write-gate gating-fault-collar-gate gating-fault-kept-gate gating-fault-macro-gate
	@echo "$@: PASS every fault was found"

# The bypassed copy of rtl/ whose register file write gate no longer opens
# for reset must fail the proof with a difference (exit 1) on the register
# file, and on no macro's clock pin. The first difference that eqcheck
# reports may lie downstream, on a macro's address, so its suspect cell,
# the write gate, counts as well.
GATING_FAULT := tests/cases/gate_enable_missing

gating-fault-write-gate: gating-golden
	@$(GATING_BYPASS) $(GATING_RTL) $(GATING_BUILD)/fault/bypass-rtl
	@python3 $(GATING_FAULT)/make_rtl.py $(GATING_BUILD)/fault/bypass-rtl $(GATING_BUILD)/fault/rtl
	@$(call GATING_SYNTH,$(GATING_BUILD)/fault,$(GATING_BUILD)/fault/rtl,$(TOP))
	@run=$(GATING_RUN)/fault/gating; start=$$(date +%s); \
	( $(call GATING_PROVE,$$run,$(GATING_BUILD)/golden/synth/words.v,$(GATING_BUILD)/fault/synth/$(TOP).v,$(TOP),as_enables) ); \
	status=$$?; $(call GATING_EXCERPT,$$run); \
	if [ $$status != 1 ]; then \
	  echo "$@: FAIL the proof did not find the missing reset term (exit $$status), see $$run"; \
	  exit 1; fi; \
	grep -qE 'Found difference for PO: u_registers\.|diagnosis: suspect: u_registers\.u_write_gate\.' $$run/eqcheck.log || \
	  { echo "$@: FAIL the proof failed, but not on the register file, see $$run"; exit 1; }; \
	! grep -qE '(Found difference for PO|points that differ|suspect).*\.u_ram\.clk' $$run/eqcheck.log || \
	  { echo "$@: FAIL the proof failed on a macro's clock pin as well, see $$run"; exit 1; }; \
	echo "$@: PASS the proof failed on the register file's write registers, as it must"

# The bypassed copy of rtl/ whose collar command gate opens for the
# collar's own access alone (the collar gate fault of the bench) must fail
# the proof with next states that differ on the command registers of a
# collar. Where no run from power-up reaches such a state soon, as behind
# the memory handover, the checker ends without a trace (exit 2), and the
# points that it lists as differing count instead: with registers paired
# by name in one RTL, a next state that differs refutes the claim.
GATING_COLLAR_FAULT := tests/cases/collar_gate_access_only
GATING_COLLAR_POINTS := (Found difference for PO|points that differ[^:]*):? g_[a-z]+\[[0-9]+\]\.u_collar\.bist_[a-z]+_q

gating-fault-collar-gate: gating-golden
	@$(GATING_BYPASS) $(GATING_RTL) $(GATING_BUILD)/fault-collar/rtl
	@python3 $(GATING_COLLAR_FAULT)/make_rtl.py $(GATING_RTL)/pmc_mem_collar.sv \
	  $(GATING_BUILD)/fault-collar/rtl/pmc_mem_collar.sv
	@$(call GATING_SYNTH,$(GATING_BUILD)/fault-collar,$(GATING_BUILD)/fault-collar/rtl,$(TOP))
	@run=$(GATING_RUN)/fault-collar/gating; start=$$(date +%s); \
	( $(call GATING_PROVE,$$run,$(GATING_BUILD)/golden/synth/words.v,$(GATING_BUILD)/fault-collar/synth/$(TOP).v,$(TOP),as_enables) ); \
	status=$$?; $(call GATING_EXCERPT,$$run); \
	if [ $$status != 1 ] && [ $$status != 2 ]; then \
	  echo "$@: FAIL the proof did not find the collar gate closing with the access (exit $$status), see $$run"; \
	  exit 1; fi; \
	grep -qE '$(GATING_COLLAR_POINTS)' $$run/eqcheck.log || \
	  { echo "$@: FAIL the proof failed (exit $$status), but not on a collar's command registers, see $$run"; exit 1; }; \
	echo "$@: PASS the proof failed on a collar's command registers (exit $$status), as it must"

# A copy of rtl/ whose MAC lane gate closes while the last stage still
# holds a slot must fail the lane's proof from reset (exit 1)
GATING_KEPT_FAULT := ^(  assign lane_enable = .*) \|\| m2_valid;$$

gating-fault-kept-gate:
	@rm -rf $(GATING_BUILD)/fault-kept && mkdir -p $(GATING_BUILD)/fault-kept && \
	  cp -r $(GATING_RTL) $(GATING_BUILD)/fault-kept/rtl
	@sed -E -i 's/$(GATING_KEPT_FAULT)/\1;/' $(GATING_BUILD)/fault-kept/rtl/pmc_mac_lane.sv
	@! cmp -s $(GATING_RTL)/pmc_mac_lane.sv $(GATING_BUILD)/fault-kept/rtl/pmc_mac_lane.sv || \
	  { echo "$@: FAIL no '|| m2_valid' term ends the lane gate's enable in $(GATING_RTL)/pmc_mac_lane.sv"; exit 1; }
	@$(MAKE) --no-print-directory gating-kept GATING_KEPT=pmc_mac_lane.u_clock_gate \
	  GATING_KEPT_RTL=$(GATING_BUILD)/fault-kept/rtl GATING_KEPT_BUILD=$(GATING_BUILD)/fault-kept/kept \
	  > $(GATING_BUILD)/fault-kept/kept.log 2>&1; cat $(GATING_BUILD)/fault-kept/kept.log
	@grep -q '^gating-kept: PASS the netlist of pmc_mac_lane against its own RTL' $(GATING_BUILD)/fault-kept/kept.log && \
	  grep -q '^gating-kept: FAIL pmc_mac_lane against its RTL with the gates transparent.*: not equivalent' \
	    $(GATING_BUILD)/fault-kept/kept.log || \
	  { echo "$@: FAIL the lane's proof from reset did not find its gate closing on the last stage"; exit 1; }
	@echo "$@: PASS the lane's proof from reset failed, as it must"

# A copy of the netlist in which one macro's gate opens on the macro's
# write enable must fail the macro gate check on that macro alone
GATING_MACRO_FAULT := tests/cases/macro_gate_enable

gating-fault-macro-gate: gating-release
	@mkdir -p $(GATING_BUILD)/fault/macro
	@fault=$$(python3 $(GATING_MACRO_FAULT)/make_netlist.py $(GATING_BUILD)/release/synth/$(TOP).v \
	    $(GATING_BUILD)/fault/macro/$(TOP).v) || exit 1; echo "$$fault"; \
	macro=$$(echo "$$fault" | sed -n 's/^make_netlist: \([^ ]*\): the enable of its clock gate .*/\1/p'); \
	[ -n "$$macro" ] || { echo "$@: FAIL the fault names no macro"; exit 1; }; \
	$(GATING_MACRO_CHECK) --macros $(GATING_MACROS) $(GATING_BUILD)/fault/macro/$(TOP).v \
	  > $(GATING_BUILD)/fault/macro/check.log; status=$$?; cat $(GATING_BUILD)/fault/macro/check.log; \
	if [ $$status != 1 ]; then echo "$@: FAIL the check passed a macro gate on the write enable"; exit 1; fi; \
	found=$$(grep -v ': FAIL ' $(GATING_BUILD)/fault/macro/check.log); \
	[ "$$(echo "$$found" | wc -l)" = 1 ] && echo "$$found" | grep -qF "check_macro_gates: $$macro: the enable of its clock gate" || \
	  { echo "$@: FAIL the check failed, but not on the enable of $$macro alone"; exit 1; }; \
	echo "$@: PASS the check failed on the enable of $$macro's gate, as it must"
