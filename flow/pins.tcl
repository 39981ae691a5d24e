# Pin regions by edge, from the placed macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr { [$core dx] / double($dbu) }]

proc bus_bits { name first count } {
  set bits {}
  for { set bit $first } { $bit < $first + $count } { incr bit } {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# North: each domain over its half of its slice, in domain order
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [regexp {g_weight\\?\[([0-9]+)\\?\]} [$inst getName] -> domain] } {
    set box [$inst getBBox]
    set macro_x_min($domain) [expr { [$box xMin] / double($dbu) }]
    set macro_x_max($domain) [expr { [$box xMax] / double($dbu) }]
  }
}

for { set domain 0 } { $domain < 8 } { incr domain } {
  set even [expr { $domain - $domain % 2 }]
  set west $macro_x_min($even)
  set east $macro_x_max([expr { $even + 1 }])
  set middle [expr { ($west + $east) / 2 }]
  if { $domain % 2 == 0 } {
    set region [format "top:%.3f-%.3f" $west $middle]
  } else {
    set region [format "top:%.3f-%.3f" $middle $east]
  }
  set pins [bus_bits evt_count [expr { 32 * $domain }] 32]
  foreach handshake {idle_clkstop_req idle_clkstop_ack idle_flush_req idle_flush_ack idle_pgate_req
    idle_pgate_ack} {
    lappend pins "$handshake\[$domain\]"
  }
  set_io_pin_constraint -pin_names $pins -region $region
}

# East: V-F and regulator ports
set_io_pin_constraint -region right:* -pin_names [concat \
  [bus_bits vf_index 0 40] [bus_bits vf_ratio 0 64] [bus_bits vf_valid 0 8] \
  [bus_bits vreg_cmd 0 16] vreg_valid vreg_ready]

# South: the east region only, ring ports and ring_clk at its west end,
# clk in its middle, thermal inputs towards the south-east corner
set east_x [expr { $macro_x_max(7) + 1.0 }]
set clock_x [expr { ($east_x + $core_width) / 2 }]
set ring_end [expr { $east_x + 12.0 }]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $east_x $ring_end] -pin_names [concat \
  [bus_bits ring_in_data 0 8] ring_in_frame ring_in_valid \
  [bus_bits ring_out_data 0 8] ring_out_frame ring_out_valid ring_clk ring_rst_n]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $ring_end [expr { $clock_x - 1.0 }]] \
  -pin_names [concat rst_n test_mode scan_en [bus_bits scan_in 0 8] [bus_bits scan_out 0 8] \
  bist_mode bist_start bist_done bist_fail]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr { $clock_x - 0.5 }] \
  [expr { $clock_x + 0.5 }]] -pin_names clk
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr { $clock_x + 1.0 }] \
  [expr { $core_width - 1.0 }]] -pin_names [bus_bits therm_temp 0 80]
