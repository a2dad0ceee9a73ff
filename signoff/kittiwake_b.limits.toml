kind = "block"
kit = "ihp-sg13g2"
cells = 62000                   # twice the planned 31,000

[limits]
ir_drop_pct = 1.6               # 2% at 1.25 times the workload's power

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.6, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 0.3]

# link pins against link_clk at its pad: valid 12 ns after the edge, held 2 ns
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [2.0, 12.0]
output_ns = [-2.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# worst link direction, core cycles per token in the sustained workload
[[goal]]
figure = "bench_link_token_cycles"
max = 4.0

# token visible in a link buffer to the woken thread's first issue
[[goal]]
figure = "bench_wake_latency_cycles"
max = 10

# die outline at RTL freeze, 2530 by 2530 um, set by the core at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6400900
