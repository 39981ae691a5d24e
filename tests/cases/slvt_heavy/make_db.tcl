# Copy of a database with every second RVT or LVT logic cell turned into its
# SLVT twin, for an SLVT share check that must fail

read_db $::env(PMC_FAULT_SOURCE)
set db [ord::get_db]

set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt] || [string match TAPCELL* $name] } {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if { [incr turn] % 2 == 0 && $twin != "NULL" } {
    $inst swapMaster $twin
    incr swapped
  }
}

write_db $::env(PMC_FAULT_DB)
puts "slvt_heavy: $swapped cells turned into SLVT"
