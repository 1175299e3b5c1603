# Morioka-IRT chip level
kind = "block"
kit = "ihp-sg13g2"
cells = 64000   # a ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 1.6   # 2% per rail at 1.25 times full load, and static drop scales with current

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# functional and memory BIST
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_rmii"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

# scan capture: every domain on the test clock at the tester's 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# scan shift: 100 MHz at the pad, four group clocks of 25 MHz a quarter period apart
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_scan*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# RMII, against the reference clock at its pad
[[timing.port]]
name = "port*"
modes = ["func", "bist"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 8.0]
against = "pin"

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func", "bist"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
against = "pin"

# every other clock in every mode
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.225]

# printed by the workload run
[[goal]]
figure = "bench_decision_cycles"
max = 8

[[goal]]
figure = "bench_window_latency_cycles"
max = 9

# the outline fixed at RTL freeze: 56% core utilization gives a 2,776 um square die
[[goal]]
figure = "die_area_um2"
max = 7706176
