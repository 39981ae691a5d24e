# Setup slack into and out of every macro, one mode at the slow corner

set mode $::env(PMC_MODE)
set margin $::env(PMC_MACRO_MARGIN)
set faults 0
proc verdict { ok text } {
  global faults mode
  if { $ok } {
    puts "macro_paths: PASS $mode $text"
  } else {
    puts "macro_paths: FAIL $mode $text"
    incr faults
  }
}

# Slow corner only: every standard cell library must be an SS one
foreach lib $::env(LIB_FILES) {
  if { ![string match *fakeram* $lib] && ![string match *_SS_* [file tail $lib]] } {
    verdict 0 "library [file tail $lib] is not of the slow corner"
  }
  read_liberty $lib
}
read_db $::env(PMC_CHECK_DB)
set block [ord::get_db_block]

# A tree is built once the clk pin no longer drives register clock pins itself
set direct_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential] } {
    incr direct_sinks
  }
}
set ::clock_tree_built [expr { $direct_sinks == 0 }]

read_sdc $::env(PMC_CHECK_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks "ideal, no tree yet"
}
source $::env(LAYER_PARASITICS_FILE)

# Parasitics: sign-off's SPEF where given, else extracted from the routed
# wires, else estimated from the placement
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    incr routed
  }
}
if { [info exists ::env(PMC_SPEF)] && $::env(PMC_SPEF) != "" } {
  read_spef $::env(PMC_SPEF)
  set parasitics "SPEF $::env(PMC_SPEF)"
} elseif { $routed > 0 } {
  # Timing sees the extraction only through a SPEF
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PMC_SPEF_OUT)
  read_spef $::env(PMC_SPEF_OUT)
  set parasitics "extracted from $routed routed nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "macro_paths: $mode, [file tail $::env(PMC_CHECK_DB)], clocks $clocks, parasitics $parasitics"

# {slack endpoint} of the worst path, or nothing
proc worst_path { args } {
  set worst {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if { $worst == {} || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Worst path into and out of each macro
set macros [get_cells -filter "ref_name =~ fakeram*"]
verdict [expr { [llength $macros] == 18 }] "[llength $macros] macros found, 18 expected"
foreach macro $macros {
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && name != clk"]
  set outputs [get_pins -of_objects $macro -filter "direction == output"]
  foreach direction {into "out of"} paths [list [worst_path -to $inputs] [worst_path -through $outputs]] {
    lassign $paths slack endpoint
    if { $slack == "" || abs($slack) > 1e20 } {
      verdict 0 "$direction $name: no timed path"
    } else {
      verdict [expr { $slack >= $margin }] [format "%s %s: %.1f ps at %s" $direction $name $slack $endpoint]
    }
  }
}

puts "macro_paths: $mode, $faults faults"
if { $faults > 0 } {
  exit 1
}
exit 0
