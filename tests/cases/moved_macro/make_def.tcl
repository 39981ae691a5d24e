#!/usr/bin/env tclsh
# Writes a copy of a placed DEF in which the weight macro of domain 3 has
# moved 4 um west into its lane channel, for a floorplan check that must
# fail. Usage: make_def.tcl PLACED.def OUT.def

lassign $argv placed_def out_def
set shift_dbu 4000

set input [open $placed_def]
set output [open $out_def w]
set moved 0
while { [gets $input line] >= 0 } {
  if { [regexp {^(\s+- g_weight\\\[3\\\]\S* fakeram\S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+ ;)$} $line \
        -> head x y tail] } {
    set line "$head[expr { $x - $shift_dbu }] $y$tail"
    incr moved
  }
  puts $output $line
}
close $input
close $output

if { $moved != 1 } {
  puts stderr "make_def.tcl: weight macro 3 not found in $placed_def"
  exit 1
}
