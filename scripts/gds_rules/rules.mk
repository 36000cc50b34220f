# rules of the kit that sign-off does not read on the GDS
# Antenna ratios with the wiring and gates inside the SRAMs and partitions, which check_antennas
# can't see, from a strict run-time copy of the kit's antenna deck; and TopMetal2's space beside
# wide lines (the kit's recommended rule TM2.bR). Each reads a level's final GDS and builds nothing.
GDS_RULES_BUILD = build/gds_rules
GDS_RULES_THREADS ?= 8
export GDS_RULES_THREADS

.PHONY: antenna-gds-partition antenna-gds-top topmetal2-space-top check-gds-rules

antenna-gds-partition:
	scripts/gds_rules/antenna_gds build/frb_partition/6_final.gds frb_partition $(GDS_RULES_BUILD)/frb_partition \
	    build/frb_partition/6_final.odb

antenna-gds-top:
	scripts/gds_rules/antenna_gds build/frb_top/6_final.gds frb_top $(GDS_RULES_BUILD)/frb_top build/frb_top/6_final.odb

topmetal2-space-top:
	scripts/gds_rules/topmetal2_space build/frb_top/6_final.gds frb_top $(GDS_RULES_BUILD)/frb_top

# both checks on small layouts that break their rules (tests/cases/gds_rules/make_cases.py)
check-gds-rules:
	python3 tests/cases/gds_rules/make_cases.py $(GDS_RULES_BUILD)/cases
	scripts/expect_failure "FAIL antenna: 1 gates" scripts/gds_rules/antenna_gds \
	    $(GDS_RULES_BUILD)/cases/long_gate_wire.gds case $(GDS_RULES_BUILD)/cases/antenna
	scripts/expect_failure "FAIL TM2.bR: 1 markers" scripts/gds_rules/topmetal2_space \
	    $(GDS_RULES_BUILD)/cases/wide_topmetal2_pair.gds case $(GDS_RULES_BUILD)/cases/topmetal2
