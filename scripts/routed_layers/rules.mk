# the routed chip's signal and clock wiring against the plan's top routing layer
# Sign-off counts the ports on their bond pads against its top layer, so it can't hold the core's
# wiring to Metal5. This check reads the final database and builds nothing.
ROUTED_LAYERS_ODB ?= build/frb_top/6_final.odb
ROUTED_LAYERS_BUILD = build/routed_layers
ROUTED_LAYERS = $(OPENROAD) scripts/routed_layers/routed_layers.tcl

.PHONY: routed-layers check-routed-layers

routed-layers:
	ODB=$(ROUTED_LAYERS_ODB) $(ROUTED_LAYERS)

# a copy of the chip with one net's wiring moved to TopMetal1
check-routed-layers:
	@mkdir -p $(ROUTED_LAYERS_BUILD)
	ODB=$(ROUTED_LAYERS_ODB) COPY=$(ROUTED_LAYERS_BUILD)/wire_on_topmetal1.odb \
	    $(OPENROAD) tests/cases/routed_layers/wire_on_topmetal1.tcl
	scripts/expect_failure "wire on TopMetal1" ODB=$(ROUTED_LAYERS_BUILD)/wire_on_topmetal1.odb $(ROUTED_LAYERS)
