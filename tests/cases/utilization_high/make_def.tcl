#!/usr/bin/env tclsh
# Writes a copy of a placed DEF with a copy of every other placed standard
# cell on top of it, for a utilization check that must fail.
# Usage: make_def.tcl PLACED.def OUT.def

lassign $argv placed_def out_def

set input [open $placed_def]
set lines [split [read $input] "\n"]
close $input

set extra {}
set count 0
foreach line $lines {
  if { [regexp {^(\s+- )(\S+)( \S+_ASAP7_75t_\S+ .*\+ PLACED .*)$} $line -> head name tail]
       && [incr count] % 2 == 0 } {
    lappend extra "$head${name}_extra$tail"
  }
}

set output [open $out_def w]
foreach line $lines {
  if { [regexp {^COMPONENTS (\d+) ;$} $line -> components] } {
    set line "COMPONENTS [expr { $components + [llength $extra] }] ;"
  } elseif { $line == "END COMPONENTS" } {
    puts $output [join $extra "\n"]
  }
  puts $output $line
}
close $output
puts "make_def.tcl: [llength $extra] cells added"
