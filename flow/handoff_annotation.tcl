# Parasitics of the hand-off netlist from the hand-off SPEF

source $::env(SCRIPTS_DIR)/util.tcl

set netlist $::env(PMC_ANNOTATION_NETLIST)
set spef $::env(PMC_ANNOTATION_SPEF)
foreach file [list $netlist $spef] {
  if { ![file exists $file] } {
    puts "handoff_spef: FAIL no file $file"
    exit 1
  }
}

# Slow corner libraries and the macros
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $::env(DESIGN_NAME)

read_spef $spef

sta::with_output_to_variable listing {
  report_parasitic_annotation -report_unannotated
}
puts $listing

# Driver pins without parasitics, and with parasitics in part. An output
# without a net or without a load has no wire and so nothing to annotate
# (the carry outputs of the adders that the synthesis left open).
set counts [dict create unannotated 0 partial 0 open 0]
set names {}
set section ""
foreach line [split $listing "\n"] {
  if { [regexp {Found \d+ unannotated drivers} $line] } {
    set section unannotated
    continue
  } elseif { [regexp {Found \d+ partially unannotated drivers} $line] } {
    set section partial
    continue
  } elseif { $section == "" || ![regexp {^\s+(\S+)\s*$} $line -> driver] } {
    continue
  }
  if { [string first / $driver] < 0 } {
    set net [get_nets -of_objects [get_ports $driver]]
  } else {
    set net [get_nets -of_objects [get_pins $driver]]
  }
  if { $net != "" && $net != "NULL" } {
    set loads [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]
  } else {
    set loads 0
  }
  if { $loads == 0 } {
    dict incr counts open
    continue
  }
  dict incr counts $section
  set net_name [get_full_name $net]
  puts "$section net $net_name (driver $driver)"
  if { [llength $names] < 10 } {
    lappend names $net_name
  }
}

set missing [expr { [dict get $counts unannotated] + [dict get $counts partial] }]
set open "[dict get $counts open] driver(s) without load left out"
if { $missing > 0 } {
  puts "handoff_spef: FAIL $missing net(s) of [file tail $netlist] lack parasitics in [file tail $spef]\
    ([dict get $counts unannotated] unannotated, [dict get $counts partial] in part, $open), such as:\
    [join $names {, }]"
  exit 1
}
puts "handoff_spef: PASS every net of [file tail $netlist] with a load is annotated from [file tail $spef]\
  ($open)"
