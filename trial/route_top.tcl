# Chip-level routing trial: the block from its abstract alone, in a small top

set trial_dir $::env(PMC_TRIAL_DIR)
set top pmc_trial_top

read_lef $::env(TECH_LEF)
read_lef $::env(PMC_TRIAL_LEF)
read_verilog $trial_dir/$top.v
link_design $top
source $trial_dir/${top}_floorplan.tcl

# Outline and tracks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu { microns } {
  return [expr { round($microns * $::dbu) }]
}
lassign $trial_die x0 y0 x1 y1
$block setDieArea [odb::Rect [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
source $::env(MAKE_TRACKS)

# Block and pins
lassign $trial_block instance block_x block_y
place_inst -name $instance -location [list $block_x $block_y] -orientation R0 -status FIRM
foreach pin $trial_pins {
  lassign $pin name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer -location [list [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }]] \
    -pin_size [list [expr { $x1 - $x0 }] [expr { $y1 - $y0 }]]
}

# Routing
# Both routers have bounds, so that a top that cannot route stops with
# violations or an error instead of running on.
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(PMC_TRIAL_LAYERS)
global_route -congestion_iterations $::env(PMC_TRIAL_GRT_ITERATIONS)
detailed_route -droute_end_iter $::env(PMC_TRIAL_DRT_ITERATIONS) -output_drc $trial_dir/drc.rpt -verbose 1

set bare 0
foreach net [$block getNets] {
  if { [$net getWire] == "NULL" } {
    incr bare
  }
}
puts "trial: [llength [$block getNets]] nets, $bare without wiring"
write_def $trial_dir/$top.def
