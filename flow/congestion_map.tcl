# Gcell grid of a global route database, for the congestion map

read_db $::env(PMC_CONGESTION_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if { $grid == "NULL" } {
  error "congestion_map: $::env(PMC_CONGESTION_ODB) has no gcell grid"
}

set out [open $::env(PMC_CONGESTION_GRID) w]

# Outline, gcell edges and macros, in database units
set die [$block getDieArea]
puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Capacity and usage of each gcell. The router counts blocked and reserved
# tracks as used, so the map takes the guides' wires from the usage to find
# the free tracks.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set total_capacity 0
foreach name $::env(PMC_CONGESTION_LAYERS) {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" } {
    error "congestion_map: no layer $name"
  }
  puts $out "layer $name [$layer getDirection]"
  for {set x 0} {$x < $columns} {incr x} {
    set values {}
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      lappend values [expr { int($capacity) }] [expr { int([$grid getUsage $layer $x $y]) }]
      set total_capacity [expr { $total_capacity + $capacity }]
    }
    puts $out "column $name $x $values"
  }
}
close $out

if { $total_capacity == 0 } {
  error "congestion_map: the gcell grid holds no capacity, so the database has no global route"
}
puts "congestion_map: $columns x $rows gcells on $::env(PMC_CONGESTION_LAYERS), capacity $total_capacity tracks"
