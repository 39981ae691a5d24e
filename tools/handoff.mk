# Layout tool runs of the hand-off views: $(call HANDOFF_RUN,SCRIPT,LOG,SETTINGS)
# runs an OpenROAD script in the flow's environment on the final results,
# logs in HANDOFF_DIR/logs. NUM_CORES comes again after ORFS_CMD's, so the
# runs take HANDOFF_THREADS whatever the flow's stages use.
HANDOFF_THREADS ?= 4

HANDOFF_RUN = $(ORFS_CMD) NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(abspath $(HANDOFF_DIR))/logs \
  REPORTS_DIR=$(abspath $(HANDOFF_DIR))/logs OBJECTS_DIR=$(abspath $(HANDOFF_DIR))/logs \
  PMC_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) $(3) run RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=$(2) \
  > $(HANDOFF_DIR)/logs/make_$(2).log 2>&1 \
  || { grep -E 'ERROR|Error' $(HANDOFF_DIR)/logs/$(2).log | tail -20; exit 1; }
