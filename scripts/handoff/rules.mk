# hand-off views of a level from its final database
# The manifest names the checkout's commit, marked -dirty when the tree holds changes, because the
# content stamps tie the build to the files as they stand and not to a commit.
HANDOFF ?= build/handoff/$(LEVEL)
HANDOFF_FINAL = $(addprefix $(BUILD)/6_final,.odb .def .v .spef .gds)
HANDOFF_VIEWS = $(BUILD)/views/$(LEVEL).lef $(foreach corner,slow typ fast,$(BUILD)/views/$(LEVEL)_$(corner).lib)
HANDOFF_README ?= scripts/handoff/$(LEVEL).readme
HANDOFF_SCRIPTS = scripts/handoff/handoff.tcl $(HANDOFF_README)
handoff_step = HANDOFF=$(HANDOFF) HANDOFF_STEP=$(1) MODE=$(2) $(OPENROAD) scripts/handoff/handoff.tcl

# the chip's hand-off carries its pinout as built
ifeq ($(LEVEL),frb_top)
HANDOFF_SCRIPTS += scripts/pinout/pinout.tcl
handoff_pinout = ODB=$(BUILD)/6_final.odb OUT=$(HANDOFF)/frb_top_pinout.csv $(OPENROAD) scripts/pinout/pinout.tcl
endif

.PHONY: handoff

handoff: $(HANDOFF_FINAL) $(HANDOFF_VIEWS) $(HANDOFF_SCRIPTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.gds $(HANDOFF)/$(LEVEL).gds
	cp $(BUILD)/6_final.def $(HANDOFF)/$(LEVEL).def
	cp $(BUILD)/6_final.v $(HANDOFF)/$(LEVEL).v
	cp $(HANDOFF_VIEWS) $(HANDOFF)/
	cp $(HANDOFF_README) $(HANDOFF)/README
	$(call stage,handoff.netlist,$(call handoff_step,netlist))
	$(call stage,handoff.func,$(call handoff_step,sdc,func))
	$(call stage,handoff.shift,$(call handoff_step,sdc,shift))
	$(if $(handoff_pinout),$(call stage,handoff.pinout,$(handoff_pinout)))
	@commit=$$(git rev-parse HEAD) || exit 1; \
	    if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	    cd $(HANDOFF) && { printf 'file\tsha256\tcommit\n'; \
	    for file in $$(ls | grep -vx MANIFEST); do \
	        printf '%s\t%s\t%s\n' $$file $$(sha256sum $$file | cut -d ' ' -f 1) $$commit; \
	    done; } > MANIFEST
	@cat $(HANDOFF)/MANIFEST
