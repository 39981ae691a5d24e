# Simulator command of the four-state reset check: $(1) file list, $(2) log
RESET_SIM = poppy sim -f $(1) --top pmc_reset_tb --timescale 1ps/1ps -nospecify --seed 1 \
  --threads $(NUM_CORES) > $(2) 2>&1

# Simulator command of a testbench run: $(1) arguments file (sources and
# plusargs), $(2) log
BENCH_SIM = poppy sim -f $(1) --top pmc_tb --timescale 1ns/1ps --seed 1 --threads $(NUM_CORES) > $(2) 2>&1
