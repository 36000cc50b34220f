include = "signoff/frb_top.common.toml"

# The chip's DRC runs the kit's main rules and its density rules, as sign-off's release of a design
# of over 10,000 cells does. The kit's extra rules run in frb_top.drc_extra.toml (make drc-extra-top).
[decks]
extra_rules = false

# release 1.2's power target: the chip less its pads at most 85% of release 1.1's 200.56 - 57.99 =
# 142.57 mW on the same workload (run 57)
[[goal]]
figure = "core_power_mw"
value = "power_mw - pad_power_mw"
max = 121.18
