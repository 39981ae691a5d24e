# Port slacks of the block at one corner, flat or through its timing view

source $::env(SCRIPTS_DIR)/util.tcl

set session $::env(PMC_VIEW_SESSION)
set corner $::env(PMC_VIEW_CORNER)
set handoff_dir $::env(PMC_HANDOFF_DIR)
set compare_dir $::env(PMC_VIEW_DIR)
set corner_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
if { $session ni {flat view} || ![dict exists $corner_libs $corner] } {
  error "view_compare: no $session session at corner $corner"
}

# One corner loaded, as when the views were written
define_corners $corner
set cell_libs $::env([dict get $corner_libs $corner])

if { $session == "flat" } {
  set view_lib ""
  foreach lib [concat $cell_libs $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
  read_verilog $handoff_dir/pmc.v
  link_design pmc
} else {
  # The cell libraries give the driving cell of the inputs
  set view_lib $::env(PMC_VIEW_LIB)
  foreach lib [concat $cell_libs [list $view_lib]] {
    read_liberty -corner $corner $lib
  }
  read_verilog $compare_dir/pmc_view_top.v
  link_design pmc_view_top
}

# Boundary constraints, the same in both sessions. Their global derates
# also scale the view's arcs, which is what a top does with the block.
read_sdc $compare_dir/boundary.sdc
if { $session == "flat" } {
  read_sdc $compare_dir/inner.sdc
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

if { $session == "flat" } {
  read_spef -corner $corner $handoff_dir/pmc.spef
}

# Worst late and early slack at each port, by edge
proc slack_text { port property } {
  set value [get_property $port $property]
  if { [string is double -strict $value] } {
    return [format %.3f $value]
  }
  if { [string toupper $value] in {INF -INF} } {
    return [string tolower $value]
  }
  error "view_compare: $property of [get_full_name $port] reads $value"
}

set ports {}
foreach port [get_ports *] {
  lappend ports [list [get_full_name $port] $port]
}

set report [open $::env(PMC_VIEW_REPORT) w]
puts $report "session $session $corner [file tail $handoff_dir] [file tail $view_lib]"
set count 0
foreach entry [lsort -index 0 $ports] {
  lassign $entry name port
  if { $session == "view" && [llength [get_pins -quiet "u_pmc/$name"]] == 0 } {
    puts $report "missing $name"
    continue
  }
  set line "port $name [get_property $port direction]"
  foreach check {max_rise max_fall min_rise min_fall} {
    append line " $check [slack_text $port slack_$check]"
  }
  puts $report $line
  incr count
}
puts $report "end $count"
close $report
puts "view_compare: $session session at $corner, $count ports"
