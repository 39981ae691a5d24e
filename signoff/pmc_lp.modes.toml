# Modes, ports, macros, scan, crossings and power of the 1.0 GHz grade:
# release 2.2, as releases 2.0 to 2.1.1 had them

# Modes: one constraint file, the mode chosen by PMC_MODE; the main clock
# takes the constraints' default period of 1.0 ns
[[mode]]
name = "func"
sdc = ["constraints/pmc.sdc"]
vars = { PMC_MODE = "func" }

[[mode]]
name = "mbist"
sdc = ["constraints/pmc.sdc"]
vars = { PMC_MODE = "mbist" }

[[mode]]
name = "shift"
sdc = ["constraints/pmc.sdc"]
vars = { PMC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/pmc.sdc"]
vars = { PMC_MODE = "capture" }

# Capture runs at the tester's shift rate, like shift, whatever the grade
[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Test ports, which the specification leaves to us: half a clk period
# outside, so 0.5 ns at 1.0 ns
[[timing.port]]
name = ["bist_start", "scan_in"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["bist_done", "bist_fail", "scan_out"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.5]

# In shift and capture the tester's 10 ns period sets the test ports, as in 1.x
[[timing.port]]
name = ["bist_start", "scan_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["bist_done", "bist_fail", "scan_out"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

# The tester drives the reset and thermal pins like any other input in
# shift and capture, half a period outside
[[timing.port]]
name = ["rst_n", "ring_rst_n", "therm_temp"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

# Functional ports in shift and capture keep their functional budgets,
# which the grade leaves as they were
[[timing.port]]
name = ["evt_count", "idle_clkstop_ack", "idle_flush_ack", "idle_pgate_ack"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = ["idle_clkstop_req", "idle_flush_req", "idle_pgate_req"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["vf_index", "vf_ratio", "vf_valid", "vreg_cmd", "vreg_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["vreg_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_in_valid"]
modes = ["shift", "capture"]
input_ns = [0.0, 1.600]

[[timing.port]]
name = ["ring_out_data", "ring_out_frame", "ring_out_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 1.600]

# SRAM macros: the kit's views with our own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan, inserted by the layout as in 1.x
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after the first global placement, so scan_in is unread and scan_out tied low before it. With scan_en low every scan flip-flop takes its functional input."

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "Lockup latch between the clk part of scan chain 7 and its ring_clk flops; it holds the last clk bit for half a cycle so that shift across the two clock trees has no hold race. Shift runs at 10 ns in every grade, so the latch is the same at 1.0 ns."

# Crossings. Each is bounded by one clk period in the constraints, 1.0 ns
# here, which still leaves a cycle spare (see the constraints' crossing
# section)
[[crossing]]
scheme = "synchroniser"
from = ["therm_temp"]
reason = "Quasi-static thermal readings from outside, each bit through a two-flop synchronizer and then a two-sample agreement filter. At 1.0 ns the bound of one clk period keeps the bits of a reading within one sample of each other, as at 1.25 ns."

[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "BIST mode from the tester, through a two-flop synchronizer in clk; every use takes the synchronized copy, and the memories pass to BIST only at a later edge with no functional access in flight. Bounded by one clk period (1.0 ns) to the first stage, which adds at most one cycle to the synchronizer."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "mbist"]
reason = "Both reset pins are sampled by two-flop synchronizers in clk and in ring_clk, so assertion and release reach the logic synchronously. The bound of one clk period (1.0 ns) to every first stage holds the halves within a cycle of each other, which the ring bridge's three wait cycles cover."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "In capture test_mode bypasses the reset synchronizers, and the tester drives both reset pins as data in phase with both clocks; the SDC times them as inputs at the shift period, which the grade does not change"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge*request_toggle*", "u_ring_bridge*ack_toggle*"]
reason = "Ring bridge handshake: the request toggle passes a synchronizer into clk and the acknowledge toggle one into ring_clk. Bounded by one clk period (1.0 ns), each adds at most one cycle of the taking clock to its synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge*ring_reset_flag*"]
reason = "Ring half of the bridge in reset, a ring_clk flop, through a two-flop synchronizer into clk, where the main reset from rst_n waits for it. Bounded by one clk period (1.0 ns), it adds at most one cycle to the synchronizer and so to the reset's entry."

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge*held_*", "u_ring_bridge*response_*"]
reason = "Ring bridge words: the request is held in ring_clk registers and copied in clk two clk edges after its toggle is first sampled, and the response is held in clk and taken in ring_clk two ring_clk edges after the acknowledge toggle is first sampled. A bound of one clk period (1.0 ns) leaves at least one cycle of the taking clock spare."

[[crossing]]
scheme = "other"
from = ["u_*ring*"]
to = ["scan_out"]
modes = ["func", "mbist", "capture"]
reason = "The scan chain that ends in the ring_clk registers leaves through a scan_out pin timed on clk. In func and mbist that pin carries no data and is bounded like a crossing by one clk period (1.0 ns); in capture and shift both clocks run in phase at the shift period, and the SDC times the path like any other."

# Power: the workload run gives the activity; the integration notes take
# other runs with -D workload=RUN
[power]
workload = "$workload"
