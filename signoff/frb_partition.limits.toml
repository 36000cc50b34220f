kind = "block"
kit = "ihp-sg13g2"
cells = 32000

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

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal4"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "bench_event_core_cycles"
max = 3.0

# partition outline at RTL freeze, 52% utilization
[[goal]]
figure = "die_area_um2"
max = 794700
