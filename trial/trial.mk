# Chip-level routing trial of the abstract

.PHONY: chip-trial chip-trial-fault chip-trial-picture

TRIAL_DIR       := $(HANDOFF_DIR)/trial/top
TRIAL_FAULT_DIR := $(HANDOFF_DIR)/trial/m7_closed
TRIAL_TOP       := pmc_trial_top
TRIAL_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TRIAL_TRACKS    := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
TRIAL_BANDS     := runs/m7_reserved_bands.txt
TRIAL_FILES     := trial/make_top.py trial/lef.py trial/route_top.tcl trial/check_trial.py $(TRIAL_BANDS)

# Top: fabric nets across the block, margins for the pin nets (um)
TRIAL_BUS_WIDTH ?= 128
TRIAL_MARGIN    ?= 8

# Routing on the block's signal layers. Both routers have round limits,
# and the whole run a time limit in seconds.
TRIAL_LAYERS         ?= M2-M7
TRIAL_GRT_ITERATIONS ?= 30
TRIAL_DRT_ITERATIONS ?= 20
TRIAL_TIMEOUT        ?= 900

# $(call TRIAL_ROUTE,LEF,DIR,LOG): top for the abstract LEF, generated and routed in DIR
TRIAL_ROUTE = python3 trial/make_top.py --lef $(1) --tech-lef $(TRIAL_TECH_LEF) --tracks $(TRIAL_TRACKS) \
  --bands $(TRIAL_BANDS) --margin $(TRIAL_MARGIN) --bus-width $(TRIAL_BUS_WIDTH) --output $(2) && \
  ( timeout $(TRIAL_TIMEOUT) $(call HANDOFF_RUN,trial/route_top.tcl,$(3),PMC_TRIAL_DIR=$(abspath $(2)) \
    PMC_TRIAL_LEF=$(abspath $(1)) PMC_TRIAL_LAYERS=$(TRIAL_LAYERS) \
    PMC_TRIAL_GRT_ITERATIONS=$(TRIAL_GRT_ITERATIONS) PMC_TRIAL_DRT_ITERATIONS=$(TRIAL_DRT_ITERATIONS)) ) || \
  { echo "trial: routing failed or ran past $(TRIAL_TIMEOUT) s, see $(HANDOFF_DIR)/logs/$(3).log"; exit 1; }

# $(call TRIAL_CHECK,LEF,DIR,LOG)
TRIAL_CHECK = python3 trial/check_trial.py --def $(2)/$(TRIAL_TOP).def --lef $(1) --tech-lef $(TRIAL_TECH_LEF) \
  --bands $(TRIAL_BANDS) --drc $(2)/drc.rpt --log $(HANDOFF_DIR)/logs/$(3).log --bus-width $(TRIAL_BUS_WIDTH)

chip-trial: $(HANDOFF_DIR)/pmc.lef $(TRIAL_FILES)
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)
	@start=$$(date +%s); $(call TRIAL_ROUTE,$<,$(TRIAL_DIR),trial_route); \
	echo "chip-trial: routed in $$(( $$(date +%s) - start )) s"
	@$(call TRIAL_CHECK,$<,$(TRIAL_DIR),trial_route) | tee $(TRIAL_DIR)/check.txt

# The same trial on an abstract with M7 closed over the whole die must fail
# on the fabric bus: either global routing cannot take it round the block,
# or it crosses nowhere or outside the bands
chip-trial-fault: $(HANDOFF_DIR)/pmc.lef trial/close_m7.py $(TRIAL_FILES)
	@rm -rf $(TRIAL_FAULT_DIR) && mkdir -p $(TRIAL_FAULT_DIR)
	python3 trial/close_m7.py $< $(TRIAL_FAULT_DIR)/pmc.lef
	@start=$$(date +%s); \
	if ( $(call TRIAL_ROUTE,$(TRIAL_FAULT_DIR)/pmc.lef,$(TRIAL_FAULT_DIR),trial_route_m7_closed) ) && \
	  $(call TRIAL_CHECK,$(TRIAL_FAULT_DIR)/pmc.lef,$(TRIAL_FAULT_DIR),trial_route_m7_closed) \
	    > $(TRIAL_FAULT_DIR)/check.txt; then \
	  cat $(TRIAL_FAULT_DIR)/check.txt; \
	  echo "chip-trial-fault: the trial passed with M7 closed over the block"; exit 1; fi; \
	echo "chip-trial-fault: ran in $$(( $$(date +%s) - start )) s"; \
	if grep -h 'ERROR GRT-0116' $(HANDOFF_DIR)/logs/trial_route_m7_closed.log; then \
	  echo "chip-trial-fault: global routing could not take the fabric bus round the block, as it must fail"; \
	elif grep -E 'FAIL .*(fabric nets have no wire over the block|outside the band openings)' \
	    $(TRIAL_FAULT_DIR)/check.txt; then \
	  echo "chip-trial-fault: the fabric bus did not cross the block through the bands, as it must fail"; \
	else \
	  cat $(TRIAL_FAULT_DIR)/check.txt 2>/dev/null; \
	  echo "chip-trial-fault: the trial failed, but not on the fabric bus"; exit 1; \
	fi

# Both take seconds, so every hand-off check runs them
handoff-check: chip-trial chip-trial-fault

# Picture of the routed top: block outline, M7 obstruction with the band
# openings, and the wires
chip-trial-picture: chip-trial
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEF=$(abspath $(HANDOFF_DIR)/pmc.lef) \
	  PICTURE_DEF=$(abspath $(TRIAL_DIR)/$(TRIAL_TOP).def) PICTURE_FILE=$(CURDIR)/doc/chip-trial.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit trial/picture.tcl > $(HANDOFF_DIR)/logs/trial_picture.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/logs/trial_picture.log; exit 1; }
