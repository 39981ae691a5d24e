# Clock latency of register pins

# Latency of a clock pin: midway between its early and late arrival of the
# rising edge, derates included
proc pin_latency { pin clock corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if { $at < 0 } {
    return ""
  }
  if { [scan [string range $text [expr { $at + [string length $head] }] end] %f:%f early late] != 2 } {
    return ""
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Mean latency over the clock's registers, macros left out, taking every
# step-th register pin
proc mean_latency { clock corner { step 1 } } {
  set total 0.0
  set count 0
  set index 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [incr index] % $step != 0 } {
      continue
    }
    if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
      continue
    }
    set latency [pin_latency $pin $clock $corner]
    if { $latency != "" } {
      set total [expr { $total + $latency }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register of $clock has a latency at $corner"
  }
  return [expr { $total / $count }]
}
