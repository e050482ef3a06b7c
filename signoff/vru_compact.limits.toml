# Limits of the compact derivative of the VRU block, from the specification: those of the
# released block, with the outline of a 65% starting utilization.
kind = "block"
kit = "asap7"

# planned size, about 50,000 placed instances; synthesis may give up to 1.5 times this
cells = 50000

# 3% static drop per rail at 1.25 times the workload power, expressed at the
# simulated power, since static drop is linear in current (3 / 1.25 = 2.4)
[limits]
ir_drop_pct = 2.4

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture", "bist"]
period_ns = 0.833

[[timing.clock]]
name = "ctrl_clk"
modes = ["func", "capture", "bist"]
period_ns = 1.667

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "bist"]
period_ns = 20.0

# parser, west edge
[[timing.port]]
name = "frag_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# ACL engine, north edge
[[timing.port]]
name = "acl_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

# egress queues and buffer manager, east edge
[[timing.port]]
name = "egr_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "free_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# AXI4-Lite on ctrl_clk, south edge
[[timing.port]]
name = "axi_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.833]
output_ns = [0.0, 0.833]

# TAP, 45% of the TCK period
[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "capture", "bist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "capture", "bist"]
output_pct = [0.0, 45.0]

# one fragment, verdict or evicted context every two core cycles
[[goal]]
figure = "bench_slot_cycles"
max = 2.0

# acceptance to egress for a fragment whose verdict is known, without contention
[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline of the derivative: 65% utilization at 3:2, about 208.8 x 140.0 um
[[goal]]
figure = "die_area_um2"
max = 29500
