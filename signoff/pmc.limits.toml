# Power management controller: the specification's targets
kind = "block"
kit = "asap7"

# Planned size 48,000 cells; this is the ceiling, twice the estimate.
cells = 96000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR, each macro accessed every cycle
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x28 = 0.5

# Main and ring clocks, functional and MBIST
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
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

# North: event buses and idle handshakes
[[timing.port]]
name = ["evt_count", "idle_clkstop_ack", "idle_flush_ack", "idle_pgate_ack"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["idle_clkstop_req", "idle_flush_req", "idle_pgate_req"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.625]

# East: clock and voltage control
[[timing.port]]
name = ["vf_index", "vf_ratio", "vf_valid", "vreg_cmd", "vreg_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["vreg_ready"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.500]

# South: register ring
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

# Throughput and latency from the workload run. One lane takes one event
# pair a cycle, so 64 pairs take 16 cycles at four lanes and 8 at eight.
[[goal]]
figure = "bench_estimate_cycles"
max = 8

[[goal]]
figure = "bench_close_to_command_cycles"
max = 40

# March C- on all 18 macros
[[goal]]
figure = "bench_mbist_cycles"
max = 9000

# Outline fixed at RTL freeze: 193.266 x 129.060 um, 3:2, 52 % at first placement
[[goal]]
figure = "die_area_um2"
min = 24942
max = 24943
