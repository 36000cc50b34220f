# ECO 1 on release 1.0's routed chip: status record bit 50, link back-pressure
# The released RTL, testbench and scripts stay as they are. The change is a patch applied to a copy,
# and the layout change is a script on build/frb_top/6_final.odb.
ECO1 = build/frb_top_eco1
ECO1_START = build/frb_top
ECO1_STAMPS = $(ECO1)/stamps
ECO1_JSON = designs/frb_top_eco1.json
ECO1_PATCHES = $(wildcard eco/eco1/*.patch)
ECO1_ENV = LEVEL=frb_top LEVEL_DIR=flow/top BUILD=$(ECO1) ECO_START=$(ECO1_START) DESIGN_JSON=$(ECO1_JSON)
ECO1_COMMON = flow/lib/common.tcl flow/lib/kit.tcl flow/top/setup.tcl flow/top/query.tcl flow/top/clocks.tcl $(SDC_TOP)
SDC_TOP = $(wildcard sdc/frb_top*.sdc)

.PHONY: eco1-sources eco1-synth eco1 layout-eco1 eco1-timing eco1-interface-reports

# run a step of the ECO, keep its log, show its end when it fails
define eco1_step
	@mkdir -p $(ECO1)/logs
	@echo "frb_top_eco1: $(1)"
	@start=$$(date +%s); \
	$(2) > $(ECO1)/logs/$(1).log 2>&1 || { tail -30 $(ECO1)/logs/$(1).log; exit 1; }; \
	echo "frb_top_eco1: $(1) took $$(( $$(date +%s) - start )) s"
endef

# content stamps, as for the levels
$(ECO1_STAMPS)/%: $$(eco1_inputs_$$*) FORCE
	+@mkdir -p $(@D); sha256sum $(eco1_inputs_$*) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "frb_top_eco1: $* inputs changed"; fi

# patched copies of the RTL and the testbench
eco1-sources: $(ECO1)/src/patched

eco1_inputs_sources = $(sort $(wildcard rtl/*/*.sv tb/*.sv)) $(ECO1_PATCHES)
$(ECO1)/src/patched: $(ECO1_STAMPS)/sources
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb $(ECO1)/src/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1)/src < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, which sign-off's equivalence reads
eco1-synth: $(ECO1)/1_synth.v

eco1_inputs_1_synth = $(ECO1)/src/patched $(ECO1_JSON) $(SYNTH_SCRIPT) $(wildcard flow/lib/abc*.script) flow/lib/kit.tcl \
	flow/top/setup.tcl
$(ECO1)/1_synth.v: $(ECO1_STAMPS)/1_synth
	$(call eco1_step,1_synth,$(ECO1_ENV) $(YOSYS) -l $(ECO1)/logs/1_synth.yosys.log -c $(SYNTH_SCRIPT))

# the partition's views as the released top's tree stages read them
$(ECO1)/partition_views/frb_partition.lef: $(ECO1_START)/partition_views/frb_partition.lef
	mkdir -p $(ECO1)/partition_views
	cp $(ECO1_START)/partition_views/* $(ECO1)/partition_views/

# the change on the routed chip: new cells in the fill, connections, incremental routing
eco1: $(ECO1)/6_final.odb

eco1_inputs_5_3_eco = $(ECO1_START)/6_final.odb $(ECO1_START)/3_place.chain_0.scan flow/eco1/eco.tcl $(ECO1_COMMON)
$(ECO1)/5_3_eco.odb: $(ECO1_STAMPS)/5_3_eco $(ECO1)/partition_views/frb_partition.lef
	$(call eco1_step,5_3_eco,$(ECO1_ENV) $(OPENROAD) flow/eco1/eco.tcl)
	@cat $(ECO1)/5_3_eco.drc_count
	@grep "^eco1:" $(ECO1)/logs/5_3_eco.log

# the final database, netlist, parasitics and finished GDS, as for the released chip
eco1_inputs_6_final = $(ECO1)/5_3_eco.odb $(FINAL_SCRIPT) flow/lib/stream.py flow/top/finish.tcl flow/top/finish.py $(ECO1_COMMON)
$(ECO1)/6_final.odb: $(ECO1_STAMPS)/6_final
	$(call eco1_step,6_final,$(ECO1_ENV) $(OPENROAD) $(FINAL_SCRIPT))

# timing and interface reports of the ECO'd chip, each mode and corner in a session
ECO1_TIMING = $(MODES:%=$(ECO1)/6_final.%.summary)
eco1-timing: $(ECO1_TIMING)
eco1_inputs_timing = $(ECO1)/6_final.odb $(TIMING_SCRIPT) $(ECO1_COMMON)
$(ECO1_TIMING): $(ECO1)/6_final.%.summary: $(ECO1_STAMPS)/timing
	$(call eco1_step,6_final.$*.timing,STAGE=6_final MODE=$* $(ECO1_ENV) $(OPENROAD) $(TIMING_SCRIPT))
	@cat $@

ECO1_CORNERS = slow fast
ECO1_INTERFACE = $(foreach report,link lanes gray,$(ECO1_CORNERS:%=$(ECO1)/6_final.$(report)_%.summary))
eco1-interface-reports: $(ECO1_INTERFACE)
eco1_inputs_interface = $(ECO1)/6_final.odb flow/top/link_window.tcl flow/top/lane_spread.tcl flow/top/gray_skew.tcl $(ECO1_COMMON)
$(ECO1)/6_final.link_%.summary: $(ECO1_STAMPS)/interface
	$(call eco1_step,6_final.link_$*,CORNER=$* STAGE=6_final $(ECO1_ENV) $(OPENROAD) flow/top/link_window.tcl)
	@cat $@
$(ECO1)/6_final.lanes_%.summary: $(ECO1_STAMPS)/interface
	$(call eco1_step,6_final.lanes_$*,CORNER=$* STAGE=6_final $(ECO1_ENV) $(OPENROAD) flow/top/lane_spread.tcl)
	@cat $@
$(ECO1)/6_final.gray_%.summary: $(ECO1_STAMPS)/interface
	$(call eco1_step,6_final.gray_$*,CORNER=$* STAGE=6_final $(ECO1_ENV) $(OPENROAD) flow/top/gray_skew.tcl)
	@cat $@

# The ECO routes at a thread count of its own, beside the released chip's sign-off run.
ECO1_THREADS = 6

layout-eco1:
	$(MAKE) -k THREADS=$(ECO1_THREADS) eco1-sources eco1-synth eco1 eco1-timing eco1-interface-reports

# sign-off of the ECO'd chip, and its release bars
SIGNOFF_ECO1 = signoff/frb_top_eco1.toml
.PHONY: signoff-eco1 release-eco1 handoff-eco1 eco1-bench-on-release

signoff-eco1:
	$(SIGNOFF) run $(SIGNOFF_ECO1) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_RUN_ARGS) --out build/signoff-eco1 \
	    > build/signoff-eco1.log 2>&1; status=$$?; cat build/signoff-eco1.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/signoff-eco1.log | grep -q '^SIGNOFF PASS '

release-eco1:
	$(SIGNOFF) run $(SIGNOFF_ECO1) --release -j $(SIGNOFF_FULL_CORES) --out build/release-eco1 \
	    > build/release-eco1.log 2>&1; status=$$?; cat build/release-eco1.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/release-eco1.log | grep -q '^SIGNOFF PASS '

# the own checks on the ECO'd chip, each in a folder of its own
ECO1_CHAINS = $(foreach chain,0 1 2 3,$(ECO1)/chain_$(chain).scan)
ECO1_CHECKS = scan-shift-eco1 four-state-eco1 flat-timing-eco1 clock-trees-eco1 routed-layers-eco1 pinout-check-eco1
.PHONY: $(ECO1_CHECKS)

scan-shift-eco1:
	$(MAKE) --no-print-directory scan-shift-top TOP_NETLIST=$(ECO1)/6_final.v TOP_CHAINS="$(ECO1_CHAINS)" \
	    SCAN_SHIFT_BUILD=build/scan_shift/eco1

four-state-eco1:
	$(MAKE) --no-print-directory four-state-top TOP_NETLIST=$(ECO1)/6_final.v FOUR_STATE_BUILD=build/four_state/eco1

flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_NETLIST=$(ECO1)/6_final.v FLAT_TOP_SPEF=$(ECO1)/6_final.spef \
	    FLAT_BUILD=build/flat_timing/eco1

clock-trees-eco1:
	$(MAKE) --no-print-directory clock-trees FLAT_TOP_NETLIST=$(ECO1)/6_final.v FLAT_TOP_SPEF=$(ECO1)/6_final.spef \
	    FLAT_BUILD=build/flat_timing/eco1

routed-layers-eco1:
	$(MAKE) --no-print-directory routed-layers ROUTED_LAYERS_ODB=$(ECO1)/6_final.odb

pinout-check-eco1:
	$(MAKE) --no-print-directory pinout-check PINOUT_ODB=$(ECO1)/6_final.odb PINOUT_BUILD=build/pinout/eco1

# hand-off of the ECO'd chip, from its final database as the ECO left it
handoff-eco1: $(ECO1)/6_final.odb
	$(MAKE) --no-print-directory LEVEL=frb_top BUILD=$(ECO1) HANDOFF=build/handoff/frb_top_eco1 \
	    HANDOFF_README=scripts/handoff/frb_top_eco1.readme -o $(ECO1)/6_final.odb handoff

# the patched bench on the released RTL, where the back-pressure cases must fail
ECO1_RELEASE_RTL = $(ECO1)/release_rtl
eco1-bench-on-release:
	rm -rf $(ECO1_RELEASE_RTL)
	mkdir -p $(ECO1_RELEASE_RTL)
	cp -r rtl tb $(ECO1_RELEASE_RTL)/
	patch -s -p1 -d $(ECO1_RELEASE_RTL) < eco/eco1/tb.patch
	sed 's|$(ECO1)/src/|$(ECO1_RELEASE_RTL)/|' $(ECO1_JSON) > $(ECO1_RELEASE_RTL).json
	scripts/expect_failure "link back-pressure bit" $(SIGNOFF) run $(SIGNOFF_ECO1) -D eco1_design=$(ECO1_RELEASE_RTL).json \
	    --only design,bench -j 12 --out build/signoff-eco1-release-rtl
	for run in overflow chip_reset soft_reset; do \
	    grep -q "BENCH FAIL" build/signoff-eco1-release-rtl/bench/run.test=$$run.log \
	        || { echo "eco1-bench-on-release: test=$$run passed on the released RTL"; exit 1; }; \
	done
