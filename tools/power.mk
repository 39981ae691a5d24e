# Simulator command of the load-share run, with a value change dump of the
# whole design: $(1) arguments file, $(2) dump, $(3) log
LOAD_SHARE_SIM = poppy sim -f $(1) --top pmc_tb --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) -vcd $(2) \
  > $(3) 2>&1
