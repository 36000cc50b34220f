# a level rebuilt elsewhere (REBUILT, a clean checkout's build folder) against this build
REBUILT ?= /var/cache/frb/clean/main/build
REPRODUCE_FILES_frb_partition = 1_synth.v 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_3_eco.odb \
	6_final.odb 6_final.v 6_final.spef 6_final.gds views/frb_partition.lef \
	views/frb_partition_slow.lib views/frb_partition_fast.lib views/frb_partition_typ.lib
REPRODUCE_FILES_frb_top = 1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 5_3_eco.odb \
	6_final.odb 6_final.v 6_final.def 6_final.spef 6_final.gds
REPRODUCE = python3 scripts/reproduce/compare.py

.PHONY: reproduce reproduce-bad

reproduce:
	$(REPRODUCE) build/$(LEVEL) $(REBUILT)/$(LEVEL) $(REPRODUCE_FILES_$(LEVEL))

# one shape of the partition's GDS moved by one database unit
reproduce-bad: build/frb_partition/6_final.gds
	mkdir -p build/reproduce/moved/frb_partition
	python3 tests/cases/reproduce/move_shape.py build/frb_partition/6_final.gds build/reproduce/moved/frb_partition/6_final.gds
	scripts/expect_failure "6_final.gds FAIL differs" \
	    $(REPRODUCE) build/frb_partition build/reproduce/moved/frb_partition 6_final.gds
