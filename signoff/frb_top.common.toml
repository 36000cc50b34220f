# the chip's sign-off configuration, shared by frb_top.toml (the release setting of the DRC
# rules) and frb_top.drc_extra.toml (the kit's extra rules as well)
include = ["signoff/frb_top.limits.toml", "signoff/frb_top.chip.toml"]
name = "frb_top"
design = "designs/frb_top.json"
patience = 4

[files]
synth = "build/frb_top/1_synth.v"
odb = "build/frb_top/$stage.odb"
gds = "build/frb_top/$stage.gds"
