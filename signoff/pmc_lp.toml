# Power management controller, release 2.2: the function of release 2.1.1
# at 1.0 GHz, rebuilt from RTL with clock gating for power
include = ["signoff/pmc_lp.limits.toml", "signoff/pmc_lp.modes.toml"]
name = "pmc_lp"
design = "design.json"

# The build folder, and the bench run whose activity gives power; a trial
# layout is judged with -D work=FOLDER
[vars]
work = "build/pmc_lp"
workload = "test=workload"

[files]
synth = "$work/synth/pmc.v"
def = "$work/final.def"
gds = "$work/final.gds"

# BIST start held before bist_mode (design review DR-36), a whole run
# through its sessions followed by functional accesses (DR-35), resets in
# the middle of activity, the V-F tables seen through the collars in test
# mode, and the cases of release 2.3: the caps under a settle count longer
# than an interval, bist_mode stopping a run, meeting ring accesses, the
# table read-ahead and a telemetry update, its synchronizer, ring requests
# cut by rst_n, and the first start edges after the handover
[[extra_bench]]
top = "pmc_cases_tb"
files = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_64x28.sv", "tb/pmc_cases_tb.sv"]
plusargs = ["+test=held_start", "+test=sessions", "+test=reset_state", "+test=table_observe", "+test=cap_windup",
            "+test=bist_stop", "+test=bist_access", "+test=bist_table", "+test=bist_telemetry", "+test=bist_sync",
            "+test=ring_reset", "+test=bist_handover"]

# Hold arms behind clock gates: each block below is clocked only through a
# gate whose enable is its 2.1.1 load condition or reset, so the arm in which
# the condition is false never sees an edge; the register holds through the
# closed gate instead
[[coverage.exclude]]
module = "pmc_estimator"
text = ["if (counter_read[d]) begin", "if (|ring_grant) begin", "if (ring_reading) begin", "if (boundary) begin", "if (read_valid) begin", "if (copy_enable) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_event_counters"
text = ["if (rd_en) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_idle_sequencer"
text = ["if ((state == HOLD) && !wait_over) begin", "if (boundary_q) begin", "if (quiet_count != 8'hFF) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_limiter"
text = ["if (k_dom_step) begin", "if (est_valid) begin", "if (update_stage[0]) begin", "if (k_pkg_step[i]) begin", "if (swap_req) begin", "if (fetch_hit[j]) begin", "if (est_valid && limit_en) begin", "if (update_stage[2]) begin", "if (update_stage[3] && limit_en) begin", "if (ring_busy && ring_read && ring_data_due) begin", "if (rst_n) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_registers"
text = ["if (start) begin", "if (!(refuse || register_space)) begin", "if (memory_ack) begin", "if (register_cycle) begin", "if (start && memory_space) begin", "if (register_write) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_telemetry"
text = ["if (write_start) begin", "if (read_start) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"

[[coverage.exclude]]
module = "pmc_vf_command"
text = ["if (channel_free) begin", "if (limit_en && want != '0) begin"]
reason = "hold arm of a gated block: the gate is closed whenever the condition is false"
