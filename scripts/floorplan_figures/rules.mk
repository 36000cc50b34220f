# partition utilization and the channels around the partitions at the top
FLOORPLAN_PARTITION_ODBS ?= build/frb_partition/3_place.odb build/frb_partition/6_final.odb
FLOORPLAN_TOP_ODB ?= build/frb_top/3_place.odb
FLOORPLAN_BUILD = build/floorplan_figures
floorplan_env = LEVEL=frb_top LEVEL_DIR=flow/top BUILD=$(FLOORPLAN_BUILD) \
	PARTITION_ODBS="$(FLOORPLAN_PARTITION_ODBS)" TOP_ODB=$(FLOORPLAN_TOP_ODB)

.PHONY: floorplan-figures check-floorplan-figures

floorplan-figures:
	@mkdir -p $(FLOORPLAN_BUILD)
	$(floorplan_env) $(OPENROAD) scripts/floorplan_figures/floorplan_figures.tcl

# a channel plan wider than the floorplan's
check-floorplan-figures:
	@mkdir -p $(FLOORPLAN_BUILD)
	scripts/expect_failure "channel u_part_a south 25.20 um below the plan's 40.00 um" \
	    $(floorplan_env) SETTINGS=tests/cases/floorplan_figures/wide_channel.tcl $(OPENROAD) scripts/floorplan_figures/floorplan_figures.tcl
