# Synthesis, with settings from tools/flow.mk

set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# Libraries: standard cells of every threshold first, macros last,
# because the first library fixes the time unit
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Cells without a scan twin are barred, so that every flip-flop can be
# swapped to a scan flip-flop after the floorplan. Cells that the RTL
# places itself (clock gates, reset synchronizers) are kept.
set_dont_use $::env(SYNTH_DONT_USE)

read_rtl -top $::env(SYNTH_TOP) -include $::env(SYNTH_INCLUDE) {*}$::env(SYNTH_SOURCES)

# Registers as written, in their own polarity, for the register check of
# sign-off and for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The constraints source the sign-off helper for port delays
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv
write_netlist $out/$::env(SYNTH_TOP).v
