# Power management controller, release 2.2: the 1.0 GHz grade with the
# function of release 2.1.1, its power recovered. The outline, pins,
# clocks, port budgets and every other target are those of the 1.0 GHz
# grade (release 2.0); only the standard cells' power goal is new.
kind = "block"
kit = "asap7"

# Planned size 48,000 cells; this is the ceiling, twice the estimate,
# held by the synthesized count itself
cells = 96000

[limits]
size_ratio = 1.0
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR, each macro accessed every cycle at 1.0 GHz
# (1.2 mW and 0.5 mW at 800 MHz, scaled with the clock)
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x28 = 0.625

# Main and ring clocks, functional and MBIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# North: event buses and idle handshakes, over the same wires as 1.1.1
[[timing.port]]
name = ["evt_count", "idle_clkstop_ack", "idle_flush_ack", "idle_pgate_ack"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["idle_clkstop_req", "idle_flush_req", "idle_pgate_req"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.625]

# East: clock and voltage control, over the same wires as 1.1.1
[[timing.port]]
name = ["vf_index", "vf_ratio", "vf_valid", "vreg_cmd", "vreg_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["vreg_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

# South: register ring, on its own unchanged clock
[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_in_valid"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.600]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame", "ring_out_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 1.600]

# Every port, clocks too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput and latency from the workload run, in cycles as in 1.1.1
[[goal]]
figure = "bench_estimate_cycles"
max = 8

[[goal]]
figure = "bench_close_to_command_cycles"
max = 40

# March C- on all 18 macros, at speed
[[goal]]
figure = "bench_mbist_cycles"
max = 9000

# The outline of release 1.1.1, 193.266 x 129.060 um, so the grade drops
# into the same place on the chip
[[goal]]
figure = "die_area_um2"
min = 24942
max = 24943

# Power of the standard cells on the workload at TT: the sign-off power
# less the macros' (the constant macro estimate above and the macro
# Liberty's clock energy). Release 2.1.1 spends 13.4 mW; the goal is 60 %
# of that.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 8.0
