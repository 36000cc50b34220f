include = "signoff/frb_top.common.toml"

# The chip's DRC with the kit's extra rules as well (minimum metal areas, slits in wide metal and
# the rest of the maximal set), run on its own by make drc-extra-top with --only drc. They take
# about an hour more on the 11 mm2 chip, on one core.
[decks]
extra_rules = true
