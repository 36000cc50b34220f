LEVEL ?= frb_partition
LEVEL_DIR = flow/$(LEVEL:frb_%=%)
BUILD = build/$(LEVEL)
STAMPS = $(BUILD)/stamps
DESIGN_JSON = designs/$(LEVEL).json
SETTINGS ?=
THREADS = 4
MODES = func shift

export LEVEL LEVEL_DIR BUILD DESIGN_JSON SETTINGS

# a stage that fails leaves no output behind to pass for current
.DELETE_ON_ERROR:

SYNTH_SCRIPT = flow/lib/synth.tcl
FLOORPLAN_SCRIPT = flow/lib/floorplan.tcl
PLACE_SCRIPT = flow/lib/place.tcl
TIMING_SCRIPT = flow/lib/timing.tcl

# the top level's own rules and scripts
-include flow/top/top.mk

# the project's own checks, each folder with its rules
-include $(wildcard scripts/*/rules.mk)
.DEFAULT_GOAL := all

YOSYS = yosys -q
OPENROAD = openroad -no_splash -exit -threads $(THREADS)
SIGNOFF = signoff

RTL = $(shell jq -r '.files[]' $(DESIGN_JSON))
KIT = flow/lib/kit.tcl
COMMON = flow/lib/common.tcl $(KIT) $(LEVEL_DIR)/setup.tcl $(wildcard $(LEVEL_DIR)/query.tcl $(LEVEL_DIR)/clocks.tcl) \
	$(SETTINGS) $(LEVEL_VIEWS)

# each stage's own steps at a level
FLOORPLAN_HOOKS = flow/lib/scan_replace.tcl $(wildcard $(addprefix $(LEVEL_DIR)/,floorplan.tcl pads.tcl macros.tcl power.tcl pad_straps.tcl)) \
	$(if $(filter frb_top,$(LEVEL)),doc/pinout.csv)
PLACE_HOOKS = flow/lib/scan_stitch.tcl $(wildcard $(addprefix $(LEVEL_DIR)/,place.tcl scan_stitch.tcl))
ROUTE_HOOKS = flow/lib/diodes.tcl $(wildcard $(LEVEL_DIR)/diodes.tcl $(LEVEL_DIR)/pre_route.tcl $(LEVEL_DIR)/post_repair.tcl $(LEVEL_DIR)/eco_checks.tcl)
FINAL_HOOKS = $(wildcard $(LEVEL_DIR)/final_edits.tcl $(LEVEL_DIR)/closing_extract.tcl $(LEVEL_DIR)/detours.tcl $(LEVEL_DIR)/finish.tcl $(LEVEL_DIR)/finish.py)
ECO_HOOKS = $(wildcard $(LEVEL_DIR)/eco_edits.tcl $(LEVEL_DIR)/eco_checks.tcl)
# a level's hold repair in function and in shift on the closing round's layout as extracted, in
# sessions of its own after the round
ECO_HOLD_SCRIPT = $(wildcard $(LEVEL_DIR)/eco_hold.tcl)
# a level's sessions that time candidate settings of a forwarded clock's delay chain, one corner
# each, for the closing round to choose from
LINK_TRIM_SCRIPT = $(wildcard $(LEVEL_DIR)/link_trim.tcl)
SDC = $(wildcard sdc/$(LEVEL)*.sdc)

# run a stage script, keep its log, show its end when it fails
define stage
	@mkdir -p $(BUILD)/logs
	@echo "$(LEVEL): $(1)"
	@start=$$(date +%s); \
	$(2) > $(BUILD)/logs/$(1).log 2>&1 || { tail -30 $(BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(LEVEL): $(1) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: all synth floorplan place timing views picture doc-pictures check-floorplan check-strips check-strips-bad \
	clean-level FORCE

# every level through placement, the partition's views before the top that reads them
all:
	@$(MAKE) --no-print-directory LEVEL=frb_partition timing views
	@$(MAKE) --no-print-directory LEVEL=frb_top timing

# content stamps
# A stage depends on a stamp holding the hash of its inputs' contents, and the stamp is rewritten
# only when that hash changes. A fresh clone, a touched file or an edit that was undone then
# leaves the stage as it is, where make's dates alone would run it again. Stamps are made under
# make -n too, so that it lists only the stages that would run.
.SECONDEXPANSION:
$(STAMPS)/%: $$(inputs_$$*) FORCE
	+@mkdir -p $(@D); sha256sum $(inputs_$*) > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(LEVEL): $* inputs changed"; fi

FORCE:

# stages
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
place: $(BUILD)/3_place.odb
timing: $(MODES:%=$(BUILD)/3_place.%.summary)

inputs_1_synth = $(RTL) $(DESIGN_JSON) $(SYNTH_SCRIPT) $(wildcard flow/lib/abc*.script) $(KIT) $(LEVEL_DIR)/setup.tcl $(LEVEL_VIEWS)
$(BUILD)/1_synth.v: $(STAMPS)/1_synth
	$(call stage,1_synth,$(YOSYS) -l $(BUILD)/logs/1_synth.yosys.log -c $(SYNTH_SCRIPT))
	@cat $(BUILD)/1_synth.cells

inputs_2_floorplan = $(BUILD)/1_synth.v $(FLOORPLAN_SCRIPT) $(FLOORPLAN_HOOKS) $(COMMON) $(SDC)
$(BUILD)/2_floorplan.odb: $(STAMPS)/2_floorplan
	$(call stage,2_floorplan,$(OPENROAD) $(FLOORPLAN_SCRIPT))
	@cat $(BUILD)/2_floorplan.area

inputs_3_place = $(BUILD)/2_floorplan.odb $(PLACE_SCRIPT) $(PLACE_HOOKS) $(COMMON) $(SDC)
$(BUILD)/3_place.odb: $(STAMPS)/3_place
	$(call stage,3_place,$(OPENROAD) $(PLACE_SCRIPT))

inputs_3_place.timing = $(BUILD)/3_place.odb $(TIMING_SCRIPT) $(COMMON) $(SDC)
$(MODES:%=$(BUILD)/3_place.%.summary): $(BUILD)/3_place.%.summary: $(STAMPS)/3_place.timing
	$(call stage,3_place.$*.timing,STAGE=3_place MODE=$* $(OPENROAD) $(TIMING_SCRIPT))
	@cat $@

# clock tree, routing and the final layout
CTS_SCRIPT ?= flow/lib/cts.tcl
GLOBAL_ROUTE_SCRIPT = flow/lib/global_route.tcl
DETAIL_ROUTE_SCRIPT = flow/lib/detail_route.tcl
ECO_SCRIPT = flow/lib/eco.tcl
FINAL_SCRIPT = flow/lib/final.tcl

# a level whose setup sets eco_stage closes on the routed layout's parasitics before the final stage
ECO_STAGE := $(shell grep -Eqs '^set eco_stage +1' $(LEVEL_DIR)/setup.tcl && echo 5_3_eco)
ROUTED_STAGE = $(or $(ECO_STAGE),5_route)

.PHONY: cts global-route route eco final

cts: $(BUILD)/4_cts.odb
global-route: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb

inputs_4_cts = $(BUILD)/3_place.odb $(CTS_SCRIPT) $(CTS_SHIFT_SCRIPT) $(COMMON) $(SDC) $(TREE_VIEWS)
$(BUILD)/4_cts.odb: $(STAMPS)/4_cts
	$(call stage,4_cts,$(OPENROAD) $(CTS_SCRIPT))
	$(if $(CTS_SHIFT_SCRIPT),$(call stage,4_cts.shift_hold,$(OPENROAD) $(CTS_SHIFT_SCRIPT)))

inputs_5_1_grt = $(BUILD)/4_cts.odb $(GLOBAL_ROUTE_SCRIPT) $(ROUTE_HOOKS) $(COMMON) $(SDC)
$(BUILD)/5_1_grt.odb: $(STAMPS)/5_1_grt
	$(call stage,5_1_grt,$(OPENROAD) $(GLOBAL_ROUTE_SCRIPT))
	@grep -A9 "Final congestion report" $(BUILD)/logs/5_1_grt.log | tail -8
	@cat $(BUILD)/5_1_grt.congestion

inputs_5_route = $(BUILD)/5_1_grt.odb $(DETAIL_ROUTE_SCRIPT) $(COMMON)
$(BUILD)/5_route.odb: $(STAMPS)/5_route
	$(call stage,5_route,$(OPENROAD) $(DETAIL_ROUTE_SCRIPT))
	@cat $(BUILD)/5_route.drc_count

# the routed layout extracted in one session, repaired and routed again in the next
inputs_5_3_eco = $(BUILD)/5_route.odb $(ECO_SCRIPT) $(ECO_HOOKS) $(ECO_HOLD_SCRIPT) $(LINK_TRIM_SCRIPT) $(COMMON) $(SDC)
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco
	$(call stage,5_3_eco.extract,ECO_STEP=extract $(OPENROAD) $(ECO_SCRIPT))
	$(if $(LINK_TRIM_SCRIPT),$(call stage,5_3_eco.link_slow,CORNER=slow $(OPENROAD) $(LINK_TRIM_SCRIPT)))
	$(if $(LINK_TRIM_SCRIPT),$(call stage,5_3_eco.link_fast,CORNER=fast $(OPENROAD) $(LINK_TRIM_SCRIPT)))
	$(call stage,5_3_eco,$(OPENROAD) $(ECO_SCRIPT))
	$(if $(ECO_HOLD_SCRIPT),$(call stage,5_3_eco.func_extract,ECO_STEP=func_extract $(OPENROAD) $(ECO_HOLD_SCRIPT)))
	$(if $(ECO_HOLD_SCRIPT),$(call stage,5_3_eco.func_hold,ECO_STEP=func_hold $(OPENROAD) $(ECO_HOLD_SCRIPT)))
	$(if $(ECO_HOLD_SCRIPT),$(call stage,5_3_eco.shift_extract,ECO_STEP=shift_extract $(OPENROAD) $(ECO_HOLD_SCRIPT)))
	$(if $(ECO_HOLD_SCRIPT),$(call stage,5_3_eco.shift_hold,ECO_STEP=shift_hold $(OPENROAD) $(ECO_HOLD_SCRIPT)))
	@cat $(BUILD)/5_3_eco.drc_count

# the final database with its DEF, netlist, SPEF and GDS
FINAL_FILES = $(addprefix $(BUILD)/6_final,.def .v .spef .gds)
inputs_6_final = $(BUILD)/$(ROUTED_STAGE).odb $(FINAL_SCRIPT) flow/lib/stream.py $(FINAL_HOOKS) $(COMMON) $(SDC)
$(BUILD)/6_final.odb: $(STAMPS)/6_final
	$(call stage,6_final,$(OPENROAD) $(FINAL_SCRIPT))
$(FINAL_FILES): $(BUILD)/6_final.odb

# timing summaries of the later stages, each mode in a session
define stage_timing
inputs_$(1).timing = $(BUILD)/$(1).odb $(TIMING_SCRIPT) $(COMMON) $(SDC) $(TREE_VIEWS)
$(MODES:%=$(BUILD)/$(1).%.summary): $(BUILD)/$(1).%.summary: $(STAMPS)/$(1).timing
	$$(call stage,$(1).$$*.timing,STAGE=$(1) MODE=$$* $(OPENROAD) $(TIMING_SCRIPT))
	@cat $$@
timing-$(1): $(MODES:%=$(BUILD)/$(1).%.summary)
.PHONY: timing-$(1)
endef
$(foreach stage,4_cts 5_1_grt 5_route 6_final,$(eval $(call stage_timing,$(stage))))

# abstract and timing views for the level above, from the latest stage
LATEST_STAGE_frb_partition = 6_final
LATEST_STAGE_frb_top = 6_final
LATEST_STAGE = $(LATEST_STAGE_$(LEVEL))
VIEW_STAGE ?= $(LATEST_STAGE)
VIEWS = $(BUILD)/views

VIEW_CORNERS = slow fast typ

views: $(VIEWS)/$(LEVEL).lef $(VIEW_CORNERS:%=$(VIEWS)/$(LEVEL)_%.lib)

inputs_views = $(BUILD)/$(VIEW_STAGE).odb flow/lib/views.tcl $(COMMON) $(SDC)
$(VIEW_CORNERS:%=$(VIEWS)/$(LEVEL)_%.lib): $(VIEWS)/$(LEVEL)_%.lib: $(STAMPS)/views
	$(call stage,views_$*,CORNER=$* STAGE=$(VIEW_STAGE) $(OPENROAD) flow/lib/views.tcl)

$(VIEWS)/$(LEVEL).lef: $(VIEWS)/$(LEVEL)_slow.lib

# hand-off views of a level: scripts/handoff/rules.mk

# layout picture of the latest stage
picture: $(BUILD)/$(LATEST_STAGE).png

inputs_picture = $(BUILD)/$(LATEST_STAGE).odb flow/lib/picture.tcl flow/lib/picture.py $(COMMON)
$(BUILD)/$(LATEST_STAGE).png: $(STAMPS)/picture
	$(call stage,picture,STAGE=$(LATEST_STAGE) $(OPENROAD) flow/lib/picture.tcl)

# the pictures in the documents, placed and final
doc-pictures:
	$(MAKE) LEVEL=frb_partition LATEST_STAGE=3_place picture
	$(MAKE) LEVEL=frb_partition picture
	$(MAKE) LEVEL=frb_top LATEST_STAGE=3_place picture
	$(MAKE) LEVEL=frb_top picture
	cp build/frb_partition/3_place.png doc/images/frb_partition_placed.png
	cp build/frb_partition/6_final.png doc/images/frb_partition_final.png
	cp build/frb_top/3_place.png doc/images/frb_top_placed.png
	cp build/frb_top/6_final.png doc/images/frb_top_final.png

# floorplan and scan targets on the placed design
CHECK_FLOORPLAN = ODB=$(BUILD)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/3_place.odb
	$(CHECK_FLOORPLAN)

# the top's strips and partition edges on its placed database
CHECK_STRIPS = LEVEL=frb_top LEVEL_DIR=flow/top BUILD=build/frb_top $(OPENROAD) scripts/check_strips.tcl
STRIPS_CASE = build/frb_top/case_sink_outside_strip.odb

check-strips: build/frb_top/3_place.odb
	ODB=build/frb_top/3_place.odb $(CHECK_STRIPS)

# a copy of the placed top with one fclk_b sink moved into the spine
check-strips-bad: build/frb_top/3_place.odb
	ODB=build/frb_top/3_place.odb COPY=$(STRIPS_CASE) $(OPENROAD) tests/cases/floorplan/sink_outside_strip.tcl
	scripts/expect_failure "FAIL fclk_b sinks" ODB=$(STRIPS_CASE) $(CHECK_STRIPS)

clean-level:
	rm -rf $(BUILD)

# sign-off
SIGNOFF_PARTITION = signoff/frb_partition.toml
SIGNOFF_TOP = signoff/frb_top.toml
TOP_EARLY_INPUT ?= build/frb_top/1_synth.v

.PHONY: signoff-design signoff-design-partition signoff-design-top signoff-early early-partition early-top

# both levels side by side, each with half the machine for its mutant runs
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
SIGNOFF_CORES ?= 7

signoff-design: signoff-design-partition signoff-design-top

signoff-design-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff-partition-design

signoff-design-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_CORES) --out build/signoff-top-design

early-partition: build/frb_partition/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_PARTITION) --early build/frb_partition/3_place.odb --out build/signoff-partition-early

PARTITION_VIEW_SET = $(addprefix build/frb_partition/views/frb_partition,.lef _slow.lib _fast.lib _typ.lib)

early-top: $(TOP_EARLY_INPUT) $(PARTITION_VIEW_SET)
	$(SIGNOFF) run $(SIGNOFF_TOP) --early $(TOP_EARLY_INPUT) --out build/signoff-top-early

signoff-early: early-partition early-top

# every level from its sources to GDS, sign-off on each, then the project's own checks
# It runs outside CI. Every step runs even when one before it fails, and the failed steps listed
# at the end are the next work.
SIGNOFF_FULL_CORES ?= 8
# each level's flow at a fixed thread count, since the flow repeats exactly only at one count
PARTITION_THREADS ?= 8
TOP_THREADS ?= 12
OWN_CHECKS ?= scan-shift-partition scan-shift-top four-state-partition four-state-top flat-timing \
	clock-trees floorplan-figures pinout-check routed-layers antenna-gds-partition antenna-gds-top topmetal2-space-top
SIGNOFF_STEPS = layout-partition layout-top signoff-partition signoff-top $(OWN_CHECKS)

.PHONY: signoff layout-partition layout-top signoff-partition signoff-top own-checks

signoff:
	@failed=; for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

layout-partition:
	$(MAKE) LEVEL=frb_partition THREADS=$(PARTITION_THREADS) final views timing-6_final

layout-top:
	$(MAKE) -k LEVEL=frb_top THREADS=$(TOP_THREADS) final timing-6_final interface-reports

# A level's step passes only on SIGNOFF PASS, since SIGNOFF OPEN exits 0 but signs nothing off.
# SIGNOFF_RUN_ARGS=--record renews runs/signoff.csv from the run
SIGNOFF_RUN_ARGS ?=

signoff-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_RUN_ARGS) --out build/signoff-partition \
	    > build/signoff-partition.log 2>&1; status=$$?; cat build/signoff-partition.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/signoff-partition.log | grep -q '^SIGNOFF PASS '

signoff-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_RUN_ARGS) --out build/signoff-top \
	    > build/signoff-top.log 2>&1; status=$$?; cat build/signoff-top.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/signoff-top.log | grep -q '^SIGNOFF PASS '

own-checks: $(OWN_CHECKS)

# the release bars on a level already built and signed off by make signoff, nothing open
.PHONY: release-partition release-top
release-partition:
	$(SIGNOFF) run $(SIGNOFF_PARTITION) --release -j $(SIGNOFF_FULL_CORES) --out build/release-partition \
	    > build/release-partition.log 2>&1; status=$$?; cat build/release-partition.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/release-partition.log | grep -q '^SIGNOFF PASS '

release-top:
	$(SIGNOFF) run $(SIGNOFF_TOP) --release -j $(SIGNOFF_FULL_CORES) --out build/release-top \
	    > build/release-top.log 2>&1; status=$$?; cat build/release-top.log; \
	    [ $$status -eq 0 ] && tail -n 1 build/release-top.log | grep -q '^SIGNOFF PASS '

# the chip's DRC with the kit's extra rules as well, outside make signoff, which keeps the release
# setting
.PHONY: drc-extra-top
drc-extra-top:
	$(SIGNOFF) run signoff/frb_top.drc_extra.toml --only drc -j $(SIGNOFF_FULL_CORES) --out build/signoff-top-drc-extra

# a level's step seen to fail on a run that ends SIGNOFF OPEN
.PHONY: signoff-open-bad
signoff-open-bad:
	@mkdir -p build
	scripts/expect_failure "signoff-top] Error" $(MAKE) --no-print-directory signoff-top SIGNOFF=tests/cases/signoff_verdict/open_signoff

# another level's files come from a make of that level, which decides whether they are current
ifneq ($(LEVEL),frb_partition)
build/frb_partition/%: FORCE
	@$(MAKE) --no-print-directory LEVEL=frb_partition $@
endif
ifneq ($(LEVEL),frb_top)
build/frb_top/%: FORCE
	@$(MAKE) --no-print-directory LEVEL=frb_top $@
endif

# continuous integration
.PHONY: ci ci-check-floorplan

# CI stops at placement, so the top's early check and placement read the partition's placed views
ci:
	$(MAKE) equiv equiv-bad
	$(MAKE) bench-scan-en bench-scan-en-bad
	$(MAKE) check-gds-rules
	$(MAKE) -j2 signoff-design
	$(MAKE) LEVEL=frb_partition timing check-floorplan
	$(MAKE) ci-check-floorplan
	$(MAKE) signoff-early VIEW_STAGE=3_place
	$(MAKE) check-strips VIEW_STAGE=3_place
	$(MAKE) check-strips-bad VIEW_STAGE=3_place

ci-check-floorplan: build/frb_partition/3_place.odb
	SETTINGS=tests/cases/floorplan/wrong_top_layer.tcl scripts/expect_failure "FAIL routing top layer" $(CHECK_FLOORPLAN)

