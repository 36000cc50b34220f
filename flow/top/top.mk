PARTITION_VIEWS ?= build/frb_partition/views
export PARTITION_VIEWS

# the top reads the pads and the hardened partition besides the kit's views
ifeq ($(LEVEL),frb_top)
LEVEL_VIEWS = $(PARTITION_VIEWS)/frb_partition.lef $(PARTITION_VIEWS)/frb_partition_slow.lib \
	$(PARTITION_VIEWS)/frb_partition_fast.lib $(PARTITION_VIEWS)/frb_partition_typ.lib

# clock tree
# Until the partition's tree is built, the tree stages read its views with an insertion estimated
# from that tree at each corner, and one buffer's load on the pin.
CTS_SCRIPT = flow/top/cts.tcl
CTS_SHIFT_SCRIPT = flow/top/shift_hold.tcl
PARTITION_INSERTION = slow=1.13 fast=0.53 typ=0.72
TREE_VIEWS = $(addprefix $(BUILD)/partition_views/frb_partition,.lef _slow.lib _fast.lib _typ.lib)

$(TREE_VIEWS) &: $(LEVEL_VIEWS) flow/top/partition_estimate.py
	python3 flow/top/partition_estimate.py $(PARTITION_VIEWS) $(BUILD)/partition_views core_clk 0.02 $(PARTITION_INSERTION)

# the capture link's window, one corner a session
LINK_CORNERS = slow fast
timing: $(LINK_CORNERS:%=$(BUILD)/3_place.link_%.summary)

inputs_3_place.link = $(BUILD)/3_place.odb flow/top/link_window.tcl $(COMMON) $(SDC)
$(LINK_CORNERS:%=$(BUILD)/3_place.link_%.summary): $(BUILD)/3_place.link_%.summary: $(STAMPS)/3_place.link
	$(call stage,3_place.link_$*,CORNER=$* STAGE=3_place $(OPENROAD) flow/top/link_window.tcl)
	@cat $@

# interface reports on the clock tree and on the final layout: link window, lane spread and Gray bit
# skew, one corner a session
INTERFACE_REPORTS = link lanes gray
interface_script = flow/top/$(word $(1),link_window lane_spread gray_skew).tcl
define interface_report
inputs_$(3).$(1) = $(BUILD)/$(3).odb $(call interface_script,$(2)) flow/top/clocks.tcl $$(COMMON) $$(SDC) $$(TREE_VIEWS)
$(LINK_CORNERS:%=$(BUILD)/$(3).$(1)_%.summary): $(BUILD)/$(3).$(1)_%.summary: $(STAMPS)/$(3).$(1)
	$$(call stage,$(3).$(1)_$$*,CORNER=$$* STAGE=$(3) $$(OPENROAD) $(call interface_script,$(2)))
	@cat $$@
interface-reports-$(3): $(LINK_CORNERS:%=$(BUILD)/$(3).$(1)_%.summary)
endef
$(foreach stage,4_cts 6_final,$(eval $(call interface_report,link,1,$(stage))) \
	$(eval $(call interface_report,lanes,2,$(stage))) $(eval $(call interface_report,gray,3,$(stage))))
timing-4_cts: interface-reports-4_cts
interface-reports: interface-reports-6_final
.PHONY: interface-reports interface-reports-4_cts interface-reports-6_final

# each report seen to fail on a bad input: the tree stage without cap_clk's lead and the lanes' edge
# trim, and limits below the figures
CASE_BUILD = $(BUILD)/case_bare_tree
check-interface-reports: $(BUILD)/4_cts.odb $(TREE_VIEWS)
	mkdir -p $(CASE_BUILD)
	cp $(BUILD)/3_place.odb $(CASE_BUILD)/
	cp -r $(BUILD)/partition_views $(CASE_BUILD)/
	BUILD=$(CASE_BUILD) SETTINGS=tests/cases/interface/bare_tree.tcl $(OPENROAD) $(CTS_SCRIPT) > $(CASE_BUILD)/4_cts.log 2>&1
	BUILD=$(CASE_BUILD) scripts/expect_failure "capture link window missed at the slow corner" \
	    STAGE=4_cts CORNER=slow SETTINGS=tests/cases/interface/bare_tree.tcl $(OPENROAD) flow/top/link_window.tcl
	BUILD=$(CASE_BUILD) scripts/expect_failure "lane spread above 0.4 ns at the slow corner" \
	    STAGE=4_cts CORNER=slow SETTINGS=tests/cases/interface/bare_tree.tcl $(OPENROAD) flow/top/lane_spread.tcl
	scripts/expect_failure "lane spread above 0.01 ns" \
	    STAGE=4_cts CORNER=slow SETTINGS=tests/cases/lanes/tight_limit.tcl $(OPENROAD) flow/top/lane_spread.tcl
	scripts/expect_failure "Gray bit skew above 0.02 ns" \
	    STAGE=4_cts CORNER=slow SETTINGS=tests/cases/gray/tight_limit.tcl $(OPENROAD) flow/top/gray_skew.tcl
endif

.PHONY: top top-floorplan top-place top-early check-interface-reports

top:
	$(MAKE) LEVEL=frb_top timing

top-floorplan:
	$(MAKE) LEVEL=frb_top floorplan

top-place:
	$(MAKE) LEVEL=frb_top place

top-early:
	$(MAKE) LEVEL=frb_top place
	$(SIGNOFF) run signoff/frb_top.toml --early build/frb_top/3_place.odb -D partition_views=$(PARTITION_VIEWS) \
	    --out build/signoff-top-early-place
