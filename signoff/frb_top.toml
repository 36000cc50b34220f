include = "signoff/frb_top.common.toml"

# The chip's DRC runs the kit's main rules and its density rules, as sign-off's release of a design
# of over 10,000 cells does. The kit's extra rules run in frb_top.drc_extra.toml (make drc-extra-top).
[decks]
extra_rules = false
