# Copy of a database with a chain of buffers in front of address bit 0 of
# weight macro 3, for a macro path check that must fail

read_db $::env(PMC_FAULT_SOURCE)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set length 60

set macro ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_weight\\?\[3\\?\]} [$inst getName]] } {
    set macro $inst
  }
}
if { $macro == "" } {
  utl::error FLW 940 "No weight macro 3 in $::env(PMC_FAULT_SOURCE)"
}
set pin [$macro findITerm "addr_in\[0\]"]
set previous [$pin getNet]
lassign [$pin getAvgXY] found x y
$pin disconnect

# The buffers sit on the pin, so the wires add next to nothing
for { set index 0 } { $index < $length } { incr index } {
  set buffer [odb::dbInst_create $block $buffer_master slow_path_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block slow_path_net_$index]
  [$buffer findITerm Y] connect $previous
}
$pin connect $previous

# The buffers overlap the routing, which extraction refuses, so the wires
# go and the check estimates them from the placement
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

write_db $::env(PMC_FAULT_DB)
puts "slow_macro_path: $length buffers before [$macro getName]/addr_in\[0\]"
