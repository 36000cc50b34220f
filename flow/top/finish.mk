# chip finishing: the kit's seal ring, density fill and the pad ring's joints
# Until the top is routed, an earlier stage with filler cells stands in for the final layout.
FINISH_BUILD = build/finish
# the decks write their reports beside the layout unless given a whole path
FINISH_REPORTS = $(abspath $(FINISH_BUILD))
FINISH_STAGE ?= 4_cts
FINISH_TRIAL = $(FINISH_BUILD)/$(FINISH_STAGE)_finished.gds
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2
KIT_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
FINISH_CASES = $(FINISH_BUILD)/cases

.PHONY: finish-trial finish-density finish-drc pad-joints check-finish

finish-trial: $(FINISH_TRIAL)

# The trial reads the stage and the partition's layout as they are, and builds neither.
$(FINISH_TRIAL): flow/top/finish_trial.tcl flow/top/finish.py flow/lib/stream.py
	@test -f build/frb_top/$(FINISH_STAGE).odb -a -f build/frb_partition/6_final.gds \
	    || { echo "finish: build/frb_top/$(FINISH_STAGE).odb or build/frb_partition/6_final.gds is missing"; exit 1; }
	@mkdir -p $(FINISH_BUILD)
	LEVEL=frb_top LEVEL_DIR=flow/top BUILD=build/frb_top STAGE=$(FINISH_STAGE) FINISH_BUILD=$(FINISH_BUILD) THREADS=$(THREADS) \
	    $(OPENROAD) flow/top/finish_trial.tcl > $(FINISH_BUILD)/$(FINISH_STAGE)_finished.log 2>&1 \
	    || { tail -20 $(FINISH_BUILD)/$(FINISH_STAGE)_finished.log; exit 1; }
	@grep "^finish:" $(FINISH_BUILD)/$(FINISH_STAGE)_finished.log

# the kit's density deck, and its main deck with the fill, seal ring and pad rules, on the finished layout
# The deck runs its whole front or back end unless both are switched off, and then only the tables named.
FINISH_TABLES = activfiller gatpolyfiller metalnfiller topmetal1filler topmetal2filler sealring pad
FINISH_TABLES_ONLY = $(foreach part,feol beol offgrid angle pin forbidden,-rd no_$(part)=true)
finish-density: $(FINISH_TRIAL)
	klayout -b -r $(KIT_DECKS)/rule_decks/density.drc -rd input=$< -rd topcell=frb_top -rd run_mode=deep \
	    -rd threads=$(THREADS) -rd report=$(FINISH_REPORTS)/density.lyrdb -rd log=$(FINISH_REPORTS)/density.log \
	    > $(FINISH_BUILD)/density.out 2>&1
	python3 flow/top/markers.py $(FINISH_BUILD)/density.lyrdb $(FINISH_BUILD)/density.out

finish-drc: $(FINISH_TRIAL)
	klayout -b -r $(KIT_DECKS)/ihp-sg13g2.drc -rd input=$< -rd topcell=frb_top -rd run_mode=deep \
	    -rd threads=$(THREADS) -rd tables="$(FINISH_TABLES)" $(FINISH_TABLES_ONLY) -rd report=$(FINISH_REPORTS)/main.lyrdb \
	    -rd log=$(FINISH_REPORTS)/main.log > $(FINISH_BUILD)/main.out 2>&1
	python3 flow/top/markers.py $(FINISH_BUILD)/main.lyrdb $(FINISH_BUILD)/main.out

pad-joints: $(FINISH_BUILD)/$(FINISH_STAGE).gds
	klayout -b -r flow/top/pad_joints.py -rd gds=$< -rd top=frb_top -rd work=$(FINISH_BUILD)/pad_joints \
	    -rd threads=$(THREADS)

$(FINISH_BUILD)/$(FINISH_STAGE).gds: $(FINISH_TRIAL)

# each check seen to fail on a bad input
check-finish:
	@mkdir -p $(FINISH_CASES)
	klayout -b -r tests/cases/finish/make_cases.py -rd io=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds \
	    -rd out=$(FINISH_CASES)
	scripts/expect_failure "has no top cell" $(KIT_KLAYOUT) -zz -r flow/top/finish.py \
	    -rd streamed=$(FINISH_CASES)/no_top.gds -rd out=$(FINISH_CASES)/no_top_finished.gds
	scripts/expect_failure "Metal1 density" $(KIT_KLAYOUT) -zz -r flow/top/finish.py \
	    -rd streamed=$(FINISH_CASES)/metal1_plate.gds -rd out=$(FINISH_CASES)/metal1_plate_finished.gds
	scripts/expect_failure "sg13g2_IOPadIOVdd | sg13g2_IOPadVdd breaks" klayout -b -r flow/top/pad_joints.py \
	    -rd gds=$(FINISH_CASES)/supply_joint.gds -rd top=supply_joint -rd work=$(FINISH_CASES)/pad_joints \
	    -rd threads=$(THREADS)
	scripts/expect_failure "holds markers of M2Fil.h" python3 flow/top/markers.py tests/cases/finish/density_window.lyrdb
