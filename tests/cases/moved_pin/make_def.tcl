#!/usr/bin/env tclsh
# Writes a copy of a placed DEF in which one pin has moved by DX, DY
# database units, for a floorplan check that must fail on that pin alone.
# Usage: make_def.tcl PLACED.def OUT.def PIN DX DY

lassign $argv placed_def out_def pin dx dy

set input [open $placed_def]
set output [open $out_def w]
set in_pin 0
set moved 0
while { [gets $input line] >= 0 } {
  if { [regexp {^\s+- (\S+) } $line -> name] } {
    set in_pin [expr { $name eq $pin }]
  }
  if { $in_pin && [regexp {^(\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+ ;)$} $line -> head x y tail] } {
    set line "$head[expr { $x + $dx }] [expr { $y + $dy }]$tail"
    set in_pin 0
    incr moved
  }
  puts $output $line
}
close $input
close $output

if { $moved != 1 } {
  puts stderr "make_def.tcl: pin $pin not found in $placed_def"
  exit 1
}
puts "make_def.tcl: pin $pin moved by $dx, $dy in $out_def"
