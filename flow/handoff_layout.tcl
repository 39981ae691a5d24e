# Abstract and netlist of the final layout

source $::env(SCRIPTS_DIR)/util.tcl

set out_dir $::env(PMC_HANDOFF_DIR)
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Netlist without taps and fill
write_verilog -remove_cells [find_physical_only_masters] $out_dir/pmc.v

# Supply pins
# The grid builder leaves slivers of every strap layer at the die edge as
# the supply pins. The chip joins the block from M9 and M8, so the pins
# are rebuilt from the straps on those layers alone. The database is not
# saved.
set supply_layers {M8 M9}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [$sbox getTechLayer]
      if { [$layer getName] ni $supply_layers } {
        continue
      }
      odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      incr shapes
    }
  }
  $bpin setPlacementStatus FIRM
  puts "handoff: $net_name supply pin, $shapes shapes on $supply_layers"
}

set raw_lef $out_dir/pmc.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# Obstructions
# The abstract blocks every layer in use over the whole die, the supply
# layers and implants too. Only M1 to M7 are kept, because an obstruction
# over the M8 and M9 pins would hide them from the chip's router.
set obstructed {M1 M2 M3 M4 M5 M6 M7}
set source [open $raw_lef r]
set target [open $out_dir/pmc.lef w]
set in_obs 0
set keep 1
while { [gets $source line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
    set keep 1
  } elseif { $in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    set keep [expr { $layer in $obstructed }]
  }
  if { !$in_obs || $keep || [regexp {^\s*OBS\s*$} $line] } {
    puts $target $line
  }
}
close $source
close $target
file delete $raw_lef
