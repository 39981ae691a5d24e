# Scan swap after the floorplan

source [file join [file dirname [info script]] scan_cells.tcl]

# SE and SI stay open for the stitcher. The twins keep the QN output, so a
# chain from QN to SI inverts the shifted data at every stage.
proc swap_to_scan { block inst twin_master } {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  return $scan_inst
}

set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin_name [[$inst getMaster] getName]]
  if { $twin == "" } {
    continue
  }
  swap_to_scan $block $inst [$db findMaster $twin]
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![string match SDF* [$master getName]] } {
    puts "Scan swap: [$inst getName] ([$master getName]) has no scan twin"
    incr plain_left
  }
}
puts "Scan swap: $swapped flip-flops swapped, $plain_left sequential cells without a twin"
