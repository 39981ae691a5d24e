# Simulator command of a random start: $(1) arguments file, $(2) log, $(3)
# start number. The design runs in two states from the start's random
# values, and the bench in four.
STARTS_SIM = poppy sim -f $(1) --top $(STARTS_TOP) --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) \
  --two-state=random:$(3) --two-state-module $(TOP) > $(2) 2>&1
