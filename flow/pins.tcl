# Pins of release 1.1.1

# Release 2.0 drops into the place of 1.1.1, so every signal pin is placed
# at the centre, layer and size that 1.1.1's layout gave it, and fixed.
# The placer would put them elsewhere, since the thermal logic moves the
# cells that it places the pins against.
set reference [open $::env(PMC_REFERENCE_PINS)]
set units 0
set placed 0
while { [gets $reference line] >= 0 } {
  set fields [split [string trim $line]]
  switch -- [lindex $fields 0] {
    units {
      set units [lindex $fields 1]
    }
    pin {
      set use([lindex $fields 1]) [lindex $fields 3]
    }
    shape {
      lassign [lrange $fields 1 end] name layer x1 y1 x2 y2
      if { $use($name) != "SIGNAL" } {
        continue
      }
      if { [info exists shape($name)] } {
        error "pin $name has more than one shape in the reference"
      }
      set shape($name) [list $layer $x1 $y1 $x2 $y2]
    }
  }
}
close $reference
if { $units == 0 } {
  error "the reference $::env(PMC_REFERENCE_PINS) gives no units"
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  if { ![info exists shape($name)] } {
    error "pin $name is not in the reference"
  }
  lassign $shape($name) layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer \
    -location [list [expr { ($x1 + $x2) / 2.0 / $units }] [expr { ($y1 + $y2) / 2.0 / $units }]] \
    -pin_size [list [expr { ($x2 - $x1) / double($units) }] [expr { ($y2 - $y1) / double($units) }]]
  incr placed
}
if { $placed != [array size shape] } {
  error "placed $placed pins, the reference holds [array size shape]"
}
puts "Pins: $placed signal pins placed as in the reference"
