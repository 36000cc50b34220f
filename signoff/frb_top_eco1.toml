# release 1.1: release 1.0's chip with ECO 1, status record bit 50 (link back-pressure)
include = ["signoff/frb_top_eco1.limits.toml", "signoff/frb_top.chip.toml"]
name = "frb_top_eco1"
design = "$eco1_design"
patience = 4

# the patched bench is also run on the released RTL (make eco1-bench-on-release)
[vars]
eco1_design = "designs/frb_top_eco1.json"
eco1_build = "build/frb_top_eco1"

# synth is the patched RTL's synthesis, which equiv compares with the ECO'd netlist
[files]
synth = "$eco1_build/1_synth.v"
odb = "$eco1_build/6_final.odb"
gds = "$eco1_build/6_final.gds"

[decks]
extra_rules = false

# The ECO adds two flops and seven gates to the logic, so netlist and logic change, and the flops
# join the clock tree's leaf net clknet_leaf_239_core_clk_in as two new sinks (clock_tree). The new
# cells stand where filler cells stood, so base_layers changes too. The placement comparison does
# not count the 60 filler cells taken out of the new cells' sites (cells_removed 0), and an except
# entry that names them fails as matching no change, so build/frb_top_eco1/eco1.changes lists them.
[frozen]
start = "build/frb_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
