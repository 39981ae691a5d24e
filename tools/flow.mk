# Tool commands: gatesyn, laypnr in the ORFS flow, eqcheck

SYNTH_EXE ?= gatesyn
PNR_EXE   ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Versions go into every stage hash, so a new tool reruns the stages
TOOL_VERSIONS := $(shell $(SYNTH_EXE) --version 2>/dev/null; $(PNR_EXE) -version 2>/dev/null; \
                   $(EQUIV_EXE) --version 2>/dev/null)

# Main clock period for the constraints (ps). It goes into the commands
# only where it is set, so that a build at the default period keeps its
# commands and stage hashes.
PMC_CLK_PERIOD ?=
PERIOD_SETTING  = $(if $(PMC_CLK_PERIOD),PMC_CLK_PERIOD=$(PMC_CLK_PERIOD) )

# Synthesis
SYNTH_VTS      ?= RVT LVT SLVT
SYNTH_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS     := $(foreach vt,$(SYNTH_VTS), \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                  $(MACRO_LIBS)
SYNTH_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(MACRO_LEFS)
SDC_HELPER_DIR ?= /opt/signoff
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_ASAP7* \
                  DLLx*_ASAP7* SDF* ICG*

SYNTH_CMD = SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=$(TOP) SYNTH_SOURCES='$(RTL_SOURCES)' \
  SYNTH_INCLUDE=$(RTL_INCLUDE) SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
  NUM_CORES=$(NUM_CORES) \
  $(PERIOD_SETTING)$(SYNTH_EXE) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
  || { grep -E '^(ERROR|Warning: \[SDC)' $(SYNTH_DIR)/synth.log | head -20; tail -3 $(SYNTH_DIR)/synth.log; exit 1; }

# laypnr's tree builder trades skew for setup slack unless -max_skew
# bounds it (ps); the flow's CTS_ARGS append these options
PNR_CTS_ARGS ?= -max_skew 25

# Layout: the stock ORFS makefile, one step at a time, on laypnr.
# ORFS_CMD_IN runs it in another work folder, for the ECOs on the final
# database.
ORFS_CMD = $(call ORFS_CMD_IN,$(ORFS_WORK))
ORFS_CMD_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(1)) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) PMC_NETLIST=$(abspath $(NETLIST)) \
  PMC_SDC=$(abspath $(SDC)) PNR_CTS_ARGS='$(PNR_CTS_ARGS)' $(PERIOD_SETTING)$(FLOW_SETTINGS)

# Messages that mean a constraint matched nothing when the layout tool read it
SDC_UNMATCHED_PATTERN := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Global route summary lines: overflow by round and the tightest area
GRT_SUMMARY_PATTERN := GRT-9038|GRT-9011

# Equivalence of the synthesized netlist with the RTL. eqcheck refuses
# paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/.
EQUIV_RUN        = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(WORK))/equivalence
EQUIV_JOB        := tools/eqcheck.yaml.in
EQUIV_CLOCKS    ?= clk ring_clk
EQUIV_CONSTANTS ?= scan_en: 0
EQUIV_BUDGET_S  ?= 1800
EQUIV_GOLDEN_X  ?= dont_care
EQUIV_RESETS    ?= rst_n: 0, ring_rst_n: 0
EQUIV_RESET_CYCLES ?= 8
EQUIV_THREADS ?= $(NUM_CORES)
EQUIV_REF_CMD = $(SYNTH_EXE) ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) -I $(RTL_INCLUDE) \
  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
  --findings $(EQUIV_RUN)/in/ref.findings -o $(EQUIV_RUN)/in/ref.v $(RTL_SOURCES) \
  > $(EQUIV_RUN)/ref.log 2>&1 || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }
EQUIV_JOB_CMD = sed -e "s|@TOP@|$(TOP)|" \
  -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))|" \
  -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))|" -e "s|@CONSTANTS@|$(EQUIV_CONSTANTS)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@GOLDEN_X@|$(EQUIV_GOLDEN_X)|" \
  -e "s|@RESETS@|$(EQUIV_RESETS)|" -e "s|@RESET_CYCLES@|$(EQUIV_RESET_CYCLES)|" \
  $(EQUIV_JOB) > $(EQUIV_RUN)/job.yaml
# The scan outputs carry the chains, which the RTL lacks: the reference
# drops them, and the netlist's copy keeps them as internal wires
EQUIV_REMOVED_PORTS ?= scan_out
EQUIV_NET_CMD = sed -E $(foreach port,$(EQUIV_REMOVED_PORTS),-e '/^ *$(port),$$/d' \
  -e 's/^ *output (\[[0-9]+:0\] )?$(port);/ wire \1$(port);/') $(1) > $(EQUIV_RUN)/in/net.v && \
  { ! grep -qE '^ *($(subst $(space),|,$(EQUIV_REMOVED_PORTS)))[,)]|^ *output .*($(subst $(space),|,$(EQUIV_REMOVED_PORTS)));' \
    $(EQUIV_RUN)/in/net.v || { echo "A removed port is still a port of the netlist"; exit 1; }; }

EQUIV_CMD = cd $(EQUIV_RUN) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  tail -5 $(EQUIV_RUN)/eqcheck.log; exit $$status
