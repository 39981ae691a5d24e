# Slew at every pin of the clock trees, one mode and corner a session (ps)

set mode $::env(PMC_MODE)
set corner $::env(PMC_CORNER)
set limit $::env(PMC_CLOCK_SLEW_PS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PMC_CHECK_DB)
set block [ord::get_db_block]
read_sdc $::env(PMC_CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

# One extraction serves every corner, since the kit has one set of RC rules
if { ![file exists $::env(PMC_SPEF_OUT)] } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(PMC_SPEF_OUT)
}
read_spef $::env(PMC_SPEF_OUT)

# Tree pins: from each clock port through buffers, inverters and clock
# gates down to the clock pins of registers and macros
set pins {}
set sinks 0
set seen [dict create]
set nets {}
foreach port {clk ring_clk} {
  lappend nets [[$block findBTerm $port] getNet]
}
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { [dict exists $seen [$net getName]] } {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]] } {
      incr sinks
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
        lappend pins [$inst getName]/[[$output getMTerm] getName]
        lappend nets [$output getNet]
      }
    }
  }
}

# The clock gates' enables and test inputs are data, not tree pins
set worst 0.0
set worst_pin ""
set slews {}
set over 0
set checked 0
foreach name [lsort -unique $pins] {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    puts "clock_slew: FAIL $mode $corner pin $name not found in the timing graph"
    incr over
    continue
  }
  if { [get_property $pin direction] == "input" && [string match {*/[ES]*} $name] &&
       ![string match */CLK $name] } {
    continue
  }
  set slew [get_property $pin slew_max]
  lappend slews [list $slew $name]
  incr checked
  if { $slew > $worst } {
    set worst $slew
    set worst_pin $name
  }
  if { $slew > $limit } {
    puts [format "clock_slew: FAIL %s %s %s %.1f ps over %.0f ps" $mode $corner $name $slew $limit]
    incr over
  }
}
if { $checked == 0 || $sinks == 0 } {
  puts "clock_slew: FAIL $mode $corner found no tree pins"
  exit 1
}
foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
  puts [format "clock_slew: %s %s %.1f ps at %s" $mode $corner {*}$entry]
}
set result [expr { $over == 0 ? "PASS" : "FAIL" }]
puts [format "clock_slew: %s %s %s %d pins, %d sinks, worst %.1f ps at %s (limit %.0f ps)" $result $mode \
  $corner $checked $sinks $worst $worst_pin $limit]
exit [expr { $over > 0 }]
