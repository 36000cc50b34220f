kind = "block"
kit = "ihp-sg13g2"
cells = 28000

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
ir_drop_pct = 2.0

# The chip's signal ports are its bond pads on TopMetal2, and ports count against the top layer.
# Signal and clock wiring stays on Metal5 and below, which the project's own check of the routed
# layout holds.
[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = "core_clk*"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "fclk_*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mclk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cap_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [2.5, 5.5]
against = "pin"

[[timing.port]]
name = "cap_data*"
modes = ["func"]
output_ns = [0.8, -0.8]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "cap_valid"
modes = ["func"]
output_ns = [0.8, -0.8]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "cap_clk"
modes = ["func"]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [15.0, 15.0]
output_ns = [15.0, 15.0]
against = "pin"

[[goal]]
figure = "bench_link_mrecords_per_s"
min = 24.9

# die outline at RTL freeze: partitions at 52% utilization, 25 um channels, receiver
# strips, spine, link band and keep-out in a square core, inside the kit's pad ring
[[goal]]
figure = "die_area_um2"
max = 11166000
