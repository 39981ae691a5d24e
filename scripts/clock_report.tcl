# Insertion delay and skew of each clock at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PMC_CLOCK_ODB) $::env(PMC_CLOCK_SDC)
set_propagated_clock [all_clocks]

switch $::env(PMC_CLOCK_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OBJECTS_DIR)/clock_report.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(OBJECTS_DIR)/clock_report.spef
    }
  }
}

source [file join [file dirname [info script]] .. flow clock_latency.tcl]

proc summary { values } {
  set count [llength $values]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / $count }]
  return [format "%6d %8.1f %8.1f %8.1f %8.1f" $count $low $mean $high [expr { $high - $low }]]
}

# Registers behind a clock gate, found by walking the clock net back
# through the tree's buffers to a gate or to the clock port
set block [ord::get_db_block]
proc behind_gate { net } {
  set name [$net getName]
  if { [info exists ::pmc_gated($name)] } {
    return $::pmc_gated($name)
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set driver [$iterm getInst]
    if { [string match ICG* [[$driver getMaster] getName]] } {
      set gated 1
    } else {
      set input [$driver findITerm A]
      if { $input != "NULL" && [$input getNet] != "NULL" } {
        set gated [behind_gate [$input getNet]]
      }
    }
  }
  set ::pmc_gated($name) $gated
  return $gated
}

set memories [get_cells -quiet -filter "ref_name =~ fakeram*"]
set report [open $::env(PMC_CLOCK_REPORT) w]
puts $report "database $::env(PMC_CLOCK_ODB), parasitics $::env(PMC_CLOCK_PARASITICS), times in ps"
puts $report [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s" clock corner sinks count min mean max skew]
foreach corner $::env(CORNERS) {
  foreach clock {clk ring_clk} {
    set registers {}
    set gated {}
    set free {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [string match fakeram* [get_property $cell ref_name]] } {
        continue
      }
      set latency [pin_latency $pin $clock $corner]
      if { $latency == "" } {
        continue
      }
      lappend registers $latency
      set clock_net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
      if { [behind_gate $clock_net] } {
        lappend gated $latency
      } else {
        lappend free $latency
      }
    }
    if { [llength $registers] > 0 } {
      puts $report [format "%-9s %-6s %-10s %s" $clock $corner registers [summary $registers]]
    }
    if { [llength $gated] > 0 } {
      puts $report [format "%-9s %-6s %-10s %s" $clock $corner "  gated" [summary $gated]]
      puts $report [format "%-9s %-6s %-10s %s" $clock $corner "  free" [summary $free]]
    }
    set macros {}
    foreach pin [get_pins -quiet -of_objects $memories -filter "name == clk"] {
      set latency [pin_latency $pin $clock $corner]
      if { $latency != "" } {
        lappend macros $latency
      }
    }
    if { [llength $macros] > 0 } {
      puts $report [format "%-9s %-6s %-10s %s" $clock $corner memories [summary $macros]]
    }
  }
}
close $report

# The timer's own view, with CRPR and uncertainty
foreach corner $::env(CORNERS) {
  report_clock_skew -setup -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}
