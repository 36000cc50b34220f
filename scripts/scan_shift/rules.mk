# scan shift simulation of the gate-level netlists
# The checks read the netlists and chain lists as they were built, and never start the flow.
PARTITION_NETLIST ?= build/frb_partition/6_final.v
PARTITION_CHAIN ?= build/frb_partition/3_place.scan
TOP_NETLIST ?= build/frb_top/6_final.v
TOP_CHAINS ?= $(foreach chain,0 1 2 3,build/frb_top/3_place.chain_$(chain).scan)

SCAN_SHIFT = python3 scripts/scan_shift/shift.py
SCAN_SHIFT_BUILD = build/scan_shift
SCAN_SHIFT_CASES = $(SCAN_SHIFT_BUILD)/cases
SHIFT_PARTITION = $(SCAN_SHIFT) --top frb_partition --chain $(PARTITION_CHAIN)

.PHONY: scan-shift-partition scan-shift-top scan-shift-top-synth scan-shift-bad scan-shift-race scan-shift-lockup

scan-shift-partition:
	$(SHIFT_PARTITION) --netlist $(PARTITION_NETLIST) \
	    --out $(SCAN_SHIFT_BUILD)/frb_partition_$(basename $(notdir $(PARTITION_NETLIST)))

scan-shift-top:
	$(SCAN_SHIFT) --top frb_top --netlist $(TOP_NETLIST) --netlist $(PARTITION_NETLIST) \
	    --block frb_partition=$(PARTITION_CHAIN) $(TOP_CHAINS:%=--chain %) \
	    --out $(SCAN_SHIFT_BUILD)/frb_top_$(basename $(notdir $(TOP_NETLIST)))

# the synthesis netlist has no top segments yet, so chain k is partition k's chain between the pads
SYNTH_CHAINS = $(foreach chain,0 1 2 3,$(SCAN_SHIFT_BUILD)/frb_top_synth_chains/chain_$(chain).scan)

scan-shift-top-synth:
	mkdir -p $(SCAN_SHIFT_BUILD)/frb_top_synth_chains
	chain=0; for part in a b c d; do \
	    printf 'scan_in[%d]\nu_part_%s\nscan_out[%d]\n' $$chain $$part $$chain \
	        > $(SCAN_SHIFT_BUILD)/frb_top_synth_chains/chain_$$chain.scan; \
	    chain=$$((chain + 1)); \
	done
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=build/frb_top/1_synth.v TOP_CHAINS="$(SYNTH_CHAINS)"

# a chain one flop short of its list, and a list with two flops swapped that shifts as well as the right one
scan-shift-bad:
	mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/scan_shift/bypass_flop.py $(PARTITION_NETLIST) $(PARTITION_CHAIN) $(SCAN_SHIFT_CASES)/bypass_flop.v
	scripts/expect_failure "scan_out gave the pattern back after" \
	    $(SHIFT_PARTITION) --netlist $(SCAN_SHIFT_CASES)/bypass_flop.v --out $(SCAN_SHIFT_BUILD)/bypass_flop
	python3 tests/cases/scan_shift/swap_list.py $(PARTITION_CHAIN) $(SCAN_SHIFT_CASES)/swap_list.scan
	scripts/expect_failure "chain list and netlist differ" \
	    $(SCAN_SHIFT) --top frb_partition --chain $(SCAN_SHIFT_CASES)/swap_list.scan --netlist $(PARTITION_NETLIST) \
	    --out $(SCAN_SHIFT_BUILD)/swap_list

# flops behind a deeper clock: the kit's zero-delay models lose bits, the same with a delay on Q do not
scan-shift-race:
	mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/scan_shift/deep_clock.py $(PARTITION_NETLIST) $(PARTITION_CHAIN) $(SCAN_SHIFT_CASES)/deep_clock.v
	scripts/expect_failure "scan_out gave the pattern back after" \
	    $(SHIFT_PARTITION) --netlist $(SCAN_SHIFT_CASES)/deep_clock.v --out $(SCAN_SHIFT_BUILD)/deep_clock_plain --plain-models
	$(SHIFT_PARTITION) --netlist $(SCAN_SHIFT_CASES)/deep_clock.v --out $(SCAN_SHIFT_BUILD)/deep_clock

# a lock-up latch in the chain adds no cycle
scan-shift-lockup:
	mkdir -p $(SCAN_SHIFT_CASES)
	python3 tests/cases/scan_shift/lockup_latch.py $(PARTITION_NETLIST) $(PARTITION_CHAIN) \
	    $(SCAN_SHIFT_CASES)/lockup_latch.v $(SCAN_SHIFT_CASES)/lockup_latch.scan
	$(SCAN_SHIFT) --top frb_partition --chain $(SCAN_SHIFT_CASES)/lockup_latch.scan \
	    --netlist $(SCAN_SHIFT_CASES)/lockup_latch.v --out $(SCAN_SHIFT_BUILD)/lockup_latch
