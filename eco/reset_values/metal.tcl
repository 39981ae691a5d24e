# Release 2.1.1: seven reset values changed with spare cells, metal only

# Each changed bit is a scan flip-flop whose functional data input takes
# the register's next value, held at 0 while the register file is in
# reset. A spare inverter and NAND2 ahead of the data pin make it
#   D = NAND2(INV(next), main_rst_n) = next | !main_rst_n
# so the bit loads 1 in reset and its old next value outside it. No cell
# is added, removed, moved or resized; only tie connections and wires
# change.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_base.odb
set ::clock_tree_built 1
set ::PMC_MODE func
read_sdc $::env(PMC_CONSTRAINTS)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted wires at each corner
proc read_extracted_wires { tag } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/reset_values_$tag.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Slack at the data pins of the changed flip-flops, and the worst of all
proc report_bits { title } {
  foreach corner $::env(CORNERS) {
    puts [format "reset_values: %s, corner %s, worst setup %.1f ps, worst hold %.1f ps" $title $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  foreach flop $::changed {
    set pin [get_pins [string map {[ \\[ ] \\]} [$flop getName]]/D]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    puts [format "reset_values: %s, %s/D setup at slow %.1f ps, hold at fast %.1f ps" $title \
      [$flop getName] $setup $hold]
  }
}

# The seven flip-flops, by query of their register names
set bits {settle[6] idle_timers[2] idle_timers[14] idle_timers[26] idle_timers[38] idle_timers[50]
  idle_timers[62]}
set changed {}
foreach bit $bits {
  set found {}
  foreach inst [$block getInsts] {
    if { [string first "u_registers.$bit\$" [string map {\\ {}} [$inst getName]]] == 0 } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "reset_values: [llength $found] flip-flops match u_registers.$bit"
  }
  lappend changed [lindex $found 0]
}

read_extracted_wires before
report_bits "2.1 before the change"

# main_rst_n leaves the reset synchronizer's bypass gate and reaches the
# registers through buffers and inverters. Its nets of the same polarity
# are the candidates for the NAND2's reset input.
proc reset_nets { } {
  set root [[[ord::get_db_block] findInst u_main_reset.u_bypass] findITerm Y]
  set nets {}
  set queue [list [list [$root getNet] 0]]
  while { $queue != {} } {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if { !$inverted } {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName]] } {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend queue [list [$output getNet] [expr { $inverted ^ [string match INV* [$master getName]] }]]
      }
    }
  }
  return $nets
}
set candidates [reset_nets]
puts "reset_values: [llength $candidates] nets carry main_rst_n"

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Nearest pin of a candidate reset net to a point
proc nearest_reset_net { point } {
  set best {}
  foreach net $::candidates {
    foreach iterm [$net getITerms] {
      set d [distance $point [centre [$iterm getInst]]]
      if { $best == {} || $d < [lindex $best 0] } {
        set best [list $d $net]
      }
    }
  }
  return $best
}

# Nearest unused spare of a type
set used {}
proc nearest_spare { type point } {
  set best {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { ![regexp "^spare_c\[0-9\]+_${type}\[0-9\]+\$" $name] || [lsearch -exact $::used $name] >= 0 } {
      continue
    }
    set d [distance $point [centre $inst]]
    if { $best == {} || $d < [lindex $best 0] } {
      set best [list $d $inst]
    }
  }
  if { $best == {} } {
    error "reset_values: no unused spare $type"
  }
  lappend ::used [[lindex $best 1] getName]
  return $best
}

# A spare's input leaves its tie net for a signal
proc retie { iterm net } {
  set old [$iterm getNet]
  if { $old == "NULL" || ![string match spare_c* [$old getName]] } {
    error "reset_values: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on a tie net"
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$old getName] $old
  dict set ::touched [$net getName] $net
}

global_route -start_incremental

set touched [dict create]
set record {}
set index 0
foreach flop $changed {
  set point [centre $flop]
  set data_pin [$flop findITerm D]
  set next [$data_pin getNet]
  lassign [nearest_spare inv $point] inv_distance inverter
  lassign [nearest_spare nand2 $point] nand_distance nand
  lassign [nearest_reset_net [centre $nand]] reset_distance reset

  set inverted [odb::dbNet_create $block reset_value_${index}_next_n]
  set data [odb::dbNet_create $block reset_value_${index}_d]
  retie [$inverter findITerm A] $next
  [$inverter findITerm Y] connect $inverted
  retie [$nand findITerm A] $inverted
  retie [$nand findITerm B] $reset
  [$nand findITerm Y] connect $data
  $data_pin disconnect
  $data_pin connect $data
  foreach net [list $next $inverted $data $reset] {
    dict set touched [$net getName] $net
  }

  puts [format "reset_values: %s/D from %s: %s at %.2f um, %s at %.2f um, reset net %s at %.2f um" \
    [$flop getName] [$next getName] [$inverter getName] [expr { double($inv_distance) / $dbu }] \
    [$nand getName] [expr { double($nand_distance) / $dbu }] [$reset getName] \
    [expr { double($reset_distance) / $dbu }]]
  lappend record [list [$flop getName] [$inverter getName] $inv_distance [$nand getName] $nand_distance]
  incr index
}

# Slack ahead of the route: the unchanged nets keep their extracted
# wires, and the new nets count their pins alone
report_bits "2.1.1 connected, before the route"

# The changed nets lose their wires and are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "reset_values: [llength $used] spares used, [dict size $touched] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/reset_values_drc.rpt -verbose 1
check_placement

read_extracted_wires after
report_bits "2.1.1 routed"

set file [open $::env(RESULTS_DIR)/reset_values_spares.txt w]
puts $file "# Spares used by the 2.1.1 change: flip-flop, inverter, distance um, NAND2, distance um"
foreach line $record {
  lassign $line flop inverter inv_distance nand nand_distance
  puts $file [format "%s %s %.2f %s %.2f" $flop $inverter [expr { double($inv_distance) / $dbu }] $nand \
    [expr { double($nand_distance) / $dbu }]]
}
close $file
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
