# sequential equivalence of every module that differs from release 1.1's text
EQUIV_REFERENCE = tests/cases/equiv/release_1_1
EQUIV_CASES = tests/cases/equiv
EQUIV_BUILD = build/equiv
EQUIV_JOBS ?= 3
EQUIV = python3 scripts/equiv/equiv.py --reference $(EQUIV_REFERENCE) --jobs $(EQUIV_JOBS)

.PHONY: equiv equiv-demo equiv-bad

equiv:
	$(EQUIV) --design rtl --build $(EQUIV_BUILD)/rtl

# release 1.1's text with the gated flow_stack of the cases in place, and a bad case's patch on it
define equiv_case
	rm -rf $(EQUIV_BUILD)/$(1)
	mkdir -p $(EQUIV_BUILD)/$(1)
	cp -r $(EQUIV_REFERENCE) $(EQUIV_BUILD)/$(1)/design
	cp $(EQUIV_CASES)/flow_stack_gated.sv $(EQUIV_BUILD)/$(1)/design/top/flow_stack.sv
	$(if $(2),patch -s $(EQUIV_BUILD)/$(1)/design/top/flow_stack.sv $(EQUIV_CASES)/$(2))
endef
equiv_case_proof = $(EQUIV) --design $(EQUIV_BUILD)/$(1)/design --build $(EQUIV_BUILD)/$(1)/proof

equiv-demo:
	$(call equiv_case,gated)
	$(call equiv_case_proof,gated)

# the stack's gate without update (design review R1), on the demo and on the design's own stack, a gated clock read as data, a gate clocked by
# another, an output that the reference lacks, and a new register without a reset, which only the
# reset check sees
equiv-bad: equiv-demo
	$(call equiv_case,update_left_out,update_left_out.patch)
	scripts/expect_failure "points unproven: top" $(call equiv_case_proof,update_left_out)
	$(call equiv_case,gated_clock_as_data,gated_clock_as_data.patch)
	scripts/expect_failure "gated clock of u_entries_gate.u_cell feeds pin" $(call equiv_case_proof,gated_clock_as_data)
	$(call equiv_case,gate_inside_gate,gate_inside_gate.patch)
	scripts/expect_failure "is clocked by clock gate u_entries_gate.u_cell" $(call equiv_case_proof,gate_inside_gate)
	$(call equiv_case,extra_output,extra_output.patch)
	scripts/expect_failure "ports differ from the reference: almost_full" $(call equiv_case_proof,extra_output)
	$(call equiv_case,unreset_register,unreset_register.patch)
	scripts/expect_failure "reset check: the two sides differ" $(call equiv_case_proof,unreset_register)
	rm -rf $(EQUIV_BUILD)/rtl_stack_without_update
	mkdir -p $(EQUIV_BUILD)/rtl_stack_without_update
	cp -r rtl $(EQUIV_BUILD)/rtl_stack_without_update/design
	patch -s -p1 -d $(EQUIV_BUILD)/rtl_stack_without_update/design < $(EQUIV_CASES)/rtl_stack_without_update.patch
	scripts/expect_failure "points unproven: u_loop_stack.top" $(call equiv_case_proof,rtl_stack_without_update) --only shadow_sequencer
