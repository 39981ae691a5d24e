# PMC timing constraints (ps, fF)

# Mode
# Sign-off sets PMC_MODE to func, mbist, shift or capture. The flow leaves it
# unset and reads the merged view: functional clocks with test_mode and
# scan_en left free, so that the scan paths are repaired as well. Its last
# repair reads the test view, shift and capture together with scan_en left
# free. bist_mode passes a synchronizer, and the memory select that follows
# it is a register, so the BIST and functional paths into the macros are
# timed in every functional mode.
set pmc_mode merged
if {[info exists ::PMC_MODE]} {
  set pmc_mode $::PMC_MODE
} elseif {[info exists ::env(PMC_MODE)]} {
  set pmc_mode $::env(PMC_MODE)
}
if {$pmc_mode ni {merged test func mbist shift capture}} {
  error "PMC_MODE is $pmc_mode, expected func, mbist, shift or capture"
}
set scan_modes {shift capture test}

# Main clock period in ps, read like PMC_MODE: 1000 for the 1.0 GHz grade
# (release 2.0, the default), 1250 for the 800 MHz releases
set main_period 1000
if {[info exists ::PMC_CLK_PERIOD]} {
  set main_period $::PMC_CLK_PERIOD
} elseif {[info exists ::env(PMC_CLK_PERIOD)]} {
  set main_period $::env(PMC_CLK_PERIOD)
}
if {$main_period ni {1250 1000}} {
  error "PMC_CLK_PERIOD is $main_period, expected 1250 or 1000"
}

# Clocks
# clk and ring_clk are asynchronous in func and mbist. Instead of clock
# groups, every crossing gets a maximum delay below, so that any other path
# between the two clocks stays timed and shows up.
# In shift and capture the tester runs both clocks in phase at 100 MHz, and
# every path between them is timed as an ordinary one.
set shift_period 10000
if {$pmc_mode in $scan_modes} {
  set clk_period $shift_period
  set ring_period $shift_period
} else {
  set clk_period $main_period
  set ring_period 4000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Case analysis by mode
switch $pmc_mode {
  func {
    # Functional mode: scan and its reset bypass are off
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: no shift
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # BIST mode: resets pass their synchronizers
    set_case_analysis 0 [get_ports test_mode]
    # BIST mode: no shift
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # Shift mode: reset synchronizers bypassed, collars read the observation registers
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flip-flop takes its scan input and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the tester keeps BIST off while shifting
    set_case_analysis 0 [get_ports bist_mode]
  }
  capture {
    # Capture mode: reset synchronizers bypassed, collars read the observation registers
    set_case_analysis 1 [get_ports test_mode]
    # Capture mode: every scan flip-flop takes its functional input
    set_case_analysis 0 [get_ports scan_en]
    # Capture mode: the tester keeps BIST off
    set_case_analysis 0 [get_ports bist_mode]
  }
  test {
    # Test view: shift and capture with the reset bypass on
    set_case_analysis 1 [get_ports test_mode]
    # Test view: the tester keeps BIST off
    set_case_analysis 0 [get_ports bist_mode]
  }
}

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port delays count from the mean clock arrival at the registers. They stay
# the same at either period, because the SoC's wires to the block do not
# change with the clock.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# North: event buses and idle handshakes
set north_inputs [get_ports {evt_count[*] idle_clkstop_ack[*] idle_flush_ack[*] idle_pgate_ack[*]}]
set_input_delay {*}$clk_outside -max 680 $north_inputs
set_input_delay {*}$clk_outside -min 0 $north_inputs

set north_outputs [get_ports {idle_clkstop_req[*] idle_flush_req[*] idle_pgate_req[*]}]
set_output_delay {*}$clk_outside -max 625 $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# East: clock ratio and regulator commands
set east_outputs [get_ports {vf_index[*] vf_ratio[*] vf_valid[*] vreg_cmd[*] vreg_valid}]
set_output_delay {*}$clk_outside -max 560 $east_outputs
set_output_delay {*}$clk_outside -min 0 $east_outputs

set_input_delay {*}$clk_outside -max 500 [get_ports vreg_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports vreg_ready]

# South: BIST handshake, half a clk period outside
set test_budget [expr {$clk_period / 2}]
set_input_delay {*}$clk_outside -max $test_budget [get_ports bist_start]
set_input_delay {*}$clk_outside -min 0 [get_ports bist_start]

set_output_delay {*}$clk_outside -max $test_budget [get_ports {bist_done bist_fail}]
set_output_delay {*}$clk_outside -min 0 [get_ports {bist_done bist_fail}]

# South: scan chains, half a clk period outside
set_input_delay {*}$clk_outside -max $test_budget [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]

set_output_delay {*}$clk_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]

# South: register ring on ring_clk
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame ring_in_valid}]
set_input_delay {*}$ring_outside -max 1600 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_frame ring_out_valid}]
set_output_delay {*}$ring_outside -max 1600 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Crossings and asynchronous inputs
# Each one is bounded by one functional clk period from the launching
# register, or the pin, to the stage that takes it, without clock latency.
# Hold is not checked on them, because the taking stage is a synchronizer
# or the data has been held for several cycles of the taking clock. In
# shift and capture both clocks run in phase and the tester drives the
# asynchronous pins like any other input, so none of this applies there.
# The bound follows the period: a signal that reaches a first stage within
# one clk period adds at most one clk cycle to its synchronizer, and the
# held words below are taken two clk edges, or two ring_clk edges, after
# their toggle is first sampled, so one period leaves a cycle to spare at
# 1000 ps as at 1250 ps.
set crossing_bound $main_period
set async_inputs [get_ports {therm_temp[*] rst_n ring_rst_n bist_mode}]
if {$pmc_mode in $scan_modes} {
  set_input_delay {*}$clk_outside -max $test_budget $async_inputs
  set_input_delay {*}$clk_outside -min 0 $async_inputs
} else {
  # Thermal readings are quasi-static and enter the synchronizer first stages
  set thermal_pins [get_ports {therm_temp[*]}]
  set thermal_first [get_cells *u_thermal?u_sync?sync_meta*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $thermal_pins -to $thermal_first
  # Thermal readings: synchronized, so no hold check
  set_false_path -hold -from $thermal_pins -to $thermal_first

  # BIST mode pin into its synchronizer
  set bist_mode_first [get_cells *u_bist_mode_sync?sync_meta*]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports bist_mode] -to $bist_mode_first
  # BIST mode pin: synchronized, so no hold check
  set_false_path -hold -from [get_ports bist_mode] -to $bist_mode_first

  # Main reset pin into its synchronizers in clk and ring_clk
  set main_reset_first [get_cells {*u_main_reset?sync_meta* *u_main_reset_ring?sync_meta*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n] -to $main_reset_first
  # Main reset pin: synchronized, so no hold check
  set_false_path -hold -from [get_ports rst_n] -to $main_reset_first

  # Ring reset pin into its synchronizers in ring_clk and clk
  set ring_reset_first [get_cells {*u_ring_reset?sync_meta* *u_ring_reset_main?sync_meta*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_first
  # Ring reset pin: synchronized, so no hold check
  set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_first

  # Ring bridge request toggle, ring_clk into the clk synchronizer
  set request_toggle [get_cells *u_ring_bridge?request_toggle*]
  set request_first [get_cells *u_ring_bridge?u_request_sync?sync_meta*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $request_toggle -to $request_first
  # Request toggle: synchronized, so no hold check
  set_false_path -hold -from $request_toggle -to $request_first

  # Ring bridge acknowledge toggle, clk into the ring_clk synchronizer
  set ack_toggle [get_cells *u_ring_bridge?ack_toggle*]
  set ack_first [get_cells *u_ring_bridge?u_ack_sync?sync_meta*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $ack_toggle -to $ack_first
  # Acknowledge toggle: synchronized, so no hold check
  set_false_path -hold -from $ack_toggle -to $ack_first

  # Ring half in reset, ring_clk into the clk synchronizer that the main
  # reset waits on
  set ring_reset_flag [get_cells *u_ring_bridge?ring_reset_flag*]
  set ring_reset_seen_first [get_cells *u_ring_bridge?u_ring_reset_sync?sync_meta*]
  set_max_delay $crossing_bound -ignore_clock_latency -from $ring_reset_flag -to $ring_reset_seen_first
  # Ring half reset flag: synchronized, so no hold check
  set_false_path -hold -from $ring_reset_flag -to $ring_reset_seen_first

  # Held request words, ring_clk into the clk copy, which is loaded only after
  # the request toggle has passed its synchronizer. Words and toggle leave on
  # one ring_clk edge, and the copy loads on the second clk edge after the
  # toggle's first stage, so a word within one clk period has a cycle spare.
  set held_request [get_cells {*u_ring_bridge?held_write* *u_ring_bridge?held_addr* *u_ring_bridge?held_wdata*}]
  set request_copy [get_cells {*u_ring_bridge?reg_write* *u_ring_bridge?reg_addr* *u_ring_bridge?reg_wdata*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $held_request -to $request_copy
  # Held request words: stable while the copy is loaded, so no hold check
  set_false_path -hold -from $held_request -to $request_copy

  # Held response, clk into the ring_clk result, which is loaded only after
  # the acknowledge toggle has passed its synchronizer, two ring_clk edges
  # after its first stage, so one clk period is well inside that
  set held_response [get_cells {*u_ring_bridge?response_rdata* *u_ring_bridge?response_error*}]
  set response_copy [get_cells {*u_ring_bridge?result_rdata* *u_ring_bridge?result_state*}]
  set_max_delay $crossing_bound -ignore_clock_latency -from $held_response -to $response_copy
  # Held response: stable while the result is loaded, so no hold check
  set_false_path -hold -from $held_response -to $response_copy
}

# Scan paths outside shift and capture
# Once scan is inserted, chain 7 still has timing arcs between the two
# clocks outside shift: from clk through its lockup latch into the scan
# input of the first ring_clk register, and from the last ring_clk register
# to its scan_out pin, which is timed on clk. Only shift moves data on them,
# so we bound each like a crossing. Before scan insertion there is no
# lockup latch and these lines set nothing.
if {$pmc_mode ni $scan_modes && [llength [get_cells -quiet scan_lockup_latch]]} {
  set ring_chain_in [get_fanout -from [get_pins scan_lockup_latch/Q] -endpoints_only -flat]
  set ring_clock_pins [lmap pin [all_registers -clock ring_clk -edge_triggered -clock_pins] {get_full_name $pin}]
  set ring_chain_out {}
  foreach port [get_ports {scan_out[*]}] {
    foreach start [get_fanin -to $port -startpoints_only -flat] {
      if {[get_full_name $start] in $ring_clock_pins} {
        lappend ring_chain_out $port
        break
      }
    }
  }

  # Lockup latch into the first ring_clk register: bounded like a crossing
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $ring_chain_in
  # Lockup latch into the ring_clk registers: shift data only, so no hold check here
  set_false_path -hold -from [get_clocks clk] -to $ring_chain_in
  # Last ring_clk register to its scan_out pin: bounded like a crossing
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $ring_chain_out
  # Last ring_clk register out of the chain: shift data only, so no hold check here
  set_false_path -hold -from [get_clocks ring_clk] -to $ring_chain_out
}

# Test-mode reset bypass in the merged view
if {$pmc_mode eq "merged"} {
  # With test_mode free both reset pins also reach the logic past the
  # synchronizers, with the functional clocks. Shift and capture time these
  # paths at their own period, so here we only bound them by it.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  # Reset pins through the bypass: timed for hold in shift and capture, not here
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# Test inputs in the merged view
if {$pmc_mode eq "merged"} {
  # Sign-off holds test_mode by case analysis in every mode. The tester sets
  # it before a test and leaves it, so one shift period bounds it.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports test_mode]
  # Static test input: held across every edge that uses it, so no hold check
  set_false_path -hold -from [get_ports test_mode]
}

# The tester switches scan_en against clk between shift and capture
if {$pmc_mode in {merged test}} {
  set_input_delay {*}$clk_outside -max $test_budget [get_ports scan_en]
  set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
}
