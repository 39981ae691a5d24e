# Worst paths by class, one mode at one corner: setup at the slow corner,
# hold at the fast one

set mode $::env(PMC_CLASS_MODE)
set corner $::env(PMC_CLASS_CORNER)
if { $corner == "slow" } {
  set libraries $::env(SLOW_LIB_FILES)
  set check max
} elseif { $corner == "fast" } {
  set libraries $::env(FAST_LIB_FILES)
  set check min
} else {
  error "PMC_CLASS_CORNER is $corner, expected slow or fast"
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PMC_CLASS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A tree is built once the clk pin no longer drives register clock pins itself
set direct_sinks 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if { [[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential] } {
    incr direct_sinks
  }
}
set ::clock_tree_built [expr { $direct_sinks == 0 }]
set ::PMC_MODE $mode
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
  set clocks propagated
} else {
  set clocks ideal
}

# Wires from sign-off's extraction on a routed database, from the global
# route where its guides are given, else from the placement
if { [info exists ::env(PMC_CLASS_SPEF)] && $::env(PMC_CLASS_SPEF) != "" } {
  read_spef $::env(PMC_CLASS_SPEF)
  set wires "extracted ([file tail $::env(PMC_CLASS_SPEF)])"
} elseif { [info exists ::env(PMC_CLASS_GUIDES)] && $::env(PMC_CLASS_GUIDES) != "" } {
  read_guides $::env(PMC_CLASS_GUIDES)
  estimate_parasitics -global_routing
  set wires "estimated from the global route"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}

set report [open $::env(PMC_CLASS_REPORT) w]
proc say { text } {
  global report
  puts $report $text
  puts "path_classes: $text"
}
say [format "%s, mode %s, corner %s, %s check, clocks %s, wires %s, clk %s ps" \
  $::env(PMC_CLASS_ODB) $mode $corner [expr { $check == "max" ? "setup" : "hold" }] $clocks $wires $::clk_period]

# Register data pins of the cells that match a pattern
proc data_pins { pattern } {
  set cells [get_cells -quiet $pattern -filter "is_sequential == 1"]
  if { [llength $cells] == 0 } {
    return {}
  }
  return [get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK && name != SE && name != SI"]
}

set memories [get_cells -filter "ref_name =~ fakeram*"]
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk"]
set memory_outputs [get_pins -of_objects $memories -filter "direction == output"]

# Classes: name, then the path options that select them
set classes [list \
  lane_accumulate     [list -to [data_pins *u_lane?total*]] \
  lane_product        [list -to [data_pins {*u_lane?m1_* *u_lane?m2_product*}]] \
  package_sample      [list -to [data_pins {*u_limiter?pair_sum* *u_limiter?pkg_sample*}]] \
  package_average     [list -to [data_pins {*u_limiter?pkg_accum* *u_limiter?pkg_avg*}]] \
  domain_average      [list -to [data_pins {*u_limiter?dom_accum* *u_limiter?domain_avg*}]] \
  throttle_step_down  [list -to [data_pins *u_limiter?step_down*]] \
  throttle_step_up    [list -to [data_pins *u_limiter?step_up*]] \
  vreg_ready          [list -from [get_ports vreg_ready]] \
  north_in_counters   [list -from [get_ports evt_count*] -to [data_pins *u_counters?*]] \
  north_in_idle       [list -from [get_ports {idle_clkstop_ack* idle_flush_ack* idle_pgate_ack*}]] \
  north_outputs       [list -to [get_ports {idle_clkstop_req* idle_flush_req* idle_pgate_req*}]] \
  east_outputs        [list -to [get_ports {vf_index* vf_ratio* vf_valid* vreg_cmd* vreg_valid}]] \
  into_macros         [list -to $memory_inputs] \
  out_of_macros       [list -through $memory_outputs] \
  ring_clk            [list -from [get_clocks ring_clk] -to [get_clocks ring_clk]] \
  crossings           [list -from [get_clocks clk] -to [get_clocks ring_clk]] \
  crossings_back      [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
]

# Path figures: launch, cell and wire delay, depth, buffers, span and box
proc location { pin } {
  global dbu block
  if { [get_property $pin is_port] } {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc describe { path } {
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set cell 0.0
  set wire 0.0
  set depth 0
  set buffers 0
  set span 0.0
  set previous_arrival $launch
  set previous_place [location [get_property [lindex $points 0] pin]]
  set xs [list [lindex $previous_place 0]]
  set ys [list [lindex $previous_place 1]]
  set masters {}
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr { $arrival - $previous_arrival }]
    set place [location $pin]
    if { [get_property $pin direction] == "output" && ![get_property $pin is_port] } {
      set cell [expr { $cell + $step }]
      incr depth
      set master [get_property [get_cells -of_objects $pin] ref_name]
      lappend masters [regsub {_ASAP7_75t_} $master {_}]
      if { [regexp {^(BUF|INV|HB)} $master] } {
        incr buffers
      }
    } else {
      set wire [expr { $wire + $step }]
      set span [expr { $span + abs([lindex $place 0] - [lindex $previous_place 0])
                       + abs([lindex $place 1] - [lindex $previous_place 1]) }]
    }
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
    set previous_arrival $arrival
    set previous_place $place
  }
  set start [location [get_property [lindex $points 0] pin]]
  set end [location [get_property [lindex $points end] pin]]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [dict create slack [get_property $path slack] required [get_property $path required] launch $launch cell $cell wire $wire depth $depth \
    buffers $buffers span $span start $start end $end \
    box [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]] masters $masters \
    from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]]
}

proc path_list { check options count } {
  set paths [find_timing_paths -path_delay $check -group_path_count $count -endpoint_path_count 1 \
    -unique_paths_to_endpoint {*}$options]
  return [lsort -real -command {apply {{a b} {
    expr { [get_property $a slack] < [get_property $b slack] ? -1 : 1 }
  }}} $paths]
}

proc report_path { title figures } {
  dict with figures {
    say [format "  %s: slack %.1f ps, from %s to %s" $title $slack $from $to]
    say [format "    start %.1f ps, cells %.1f ps, wires %.1f ps, required %.1f ps, depth %d (%d buffers or inverters), span %.1f um" \
      $launch $cell $wire $required $depth $buffers $span]
    say [format "    start (%.1f, %.1f), end (%.1f, %.1f), box (%.1f, %.1f) to (%.1f, %.1f) um" \
      {*}$start {*}$end {*}$box]
    say "    cells [join $masters { }]"
  }
}

# Whole design
set all_paths [path_list $check {} 1000000]
set tns 0.0
set failing 0
foreach path $all_paths {
  set slack [get_property $path slack]
  if { $slack < 0 } {
    set tns [expr { $tns + $slack }]
    incr failing
  }
}
say [format "design: worst %.1f ps, negative sum %.1f ps, %d of %d endpoints failing" \
  [get_property [lindex $all_paths 0] slack] $tns $failing [llength $all_paths]]

# Each class, with its worst path in full
foreach {name options} $classes {
  if { [lsearch -exact $options {}] >= 0 } {
    say "class $name: no pins match"
    continue
  }
  set paths [path_list $check $options 1000000]
  if { [llength $paths] == 0 } {
    say "class $name: no timed path"
    continue
  }
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if { $slack < 0 } {
      set tns [expr { $tns + $slack }]
      incr failing
    }
  }
  set worst [lindex $paths 0]
  say [format "class %s: worst %.1f ps, negative sum %.1f ps, %d of %d endpoints failing" $name \
    [get_property $worst slack] $tns $failing [llength $paths]]
  report_path worst [describe $worst]
}

# Worst endpoints of the whole design, to show what the classes leave out
say "worst 40 endpoints of the design"
foreach path [lrange $all_paths 0 39] {
  say [format "  %8.1f  %s <- %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
close $report
