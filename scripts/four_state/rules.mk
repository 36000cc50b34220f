# four-state reset simulation of the gate-level netlists
# The checks read the netlists as they were built, and never start the flow.
PARTITION_NETLIST ?= build/frb_partition/6_final.v
TOP_NETLIST ?= build/frb_top/6_final.v

FOUR_STATE = python3 scripts/four_state/reset.py
FOUR_STATE_BUILD = build/four_state
RESET_PARTITION = $(FOUR_STATE) --top frb_partition --settings scripts/four_state/frb_partition.toml

.PHONY: four-state-partition four-state-top four-state-top-synth four-state-bad

four-state-partition:
	$(RESET_PARTITION) --netlist $(PARTITION_NETLIST) \
	    --out $(FOUR_STATE_BUILD)/frb_partition_$(basename $(notdir $(PARTITION_NETLIST)))

four-state-top:
	$(FOUR_STATE) --top frb_top --settings scripts/four_state/frb_top.toml \
	    --netlist $(TOP_NETLIST) --netlist $(PARTITION_NETLIST) \
	    --out $(FOUR_STATE_BUILD)/frb_top_$(basename $(notdir $(TOP_NETLIST)))

four-state-top-synth:
	$(MAKE) --no-print-directory four-state-top TOP_NETLIST=build/frb_top/1_synth.v

# the horizon's lowest flop without its reset
four-state-bad:
	mkdir -p $(FOUR_STATE_BUILD)/cases
	python3 tests/cases/four_state/unreset_flop.py $(PARTITION_NETLIST) "port_horizon[0]" \
	    $(FOUR_STATE_BUILD)/cases/unreset_horizon.v
	scripts/expect_failure "FAIL port_horizon is X or Z" \
	    $(RESET_PARTITION) --netlist $(FOUR_STATE_BUILD)/cases/unreset_horizon.v --out $(FOUR_STATE_BUILD)/unreset_horizon
