# the chip with scan_en toggling in function mode, against a second chip that holds it at 0
SCAN_EN_BUILD = build/scan_en_bench
SCAN_EN_CASES = tests/cases/scan_en
SCAN_EN_RUN = scripts/scan_en_bench/run
SCAN_EN_RTL_FILES = $(shell jq -r '.files[]' designs/frb_top.json)
SCAN_EN_BENCH_FILES = tb/frb_tb_pkg.sv tb/frb_scan_en_tb.sv

# kit models, read in place
SCAN_EN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_EN_SRAMS = 2P_core_behavioral_bm_bist_ideal 1P_core_behavioral_bm_bist 2P_512x16_c2_bm_bist 2P_512x32_c2_bm_bist \
	2P_256x32_c2_bm_bist 1P_512x64_c2_bm_bist
SCAN_EN_MODELS = $(SCAN_EN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_EN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_EN_KIT)/sg13g2_io/verilog/sg13g2_io.v $(SCAN_EN_SRAMS:%=$(SCAN_EN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_%.v)

# The kit's pad models declare the pad pin inout, which Verilator takes as a write to the chip's
# input ports (ASSIGNIN).
SCAN_EN_VERILATOR = verilator --binary --timing -j 3 --timescale 1ns/1ps -DFUNCTIONAL \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
	--top-module frb_scan_en_tb -o bench

# build the bench on the RTL folder $(1) in the folder $(2)
# MAKEFLAGS is emptied, so that this make's goals and job server stay out of Verilator's own make.
define scan_en_build
	@test -n "$(PDK_ROOT)" || { echo "scan_en bench: PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(2)
	@echo "scan_en bench: building on $(1)"
	@start=$$(date +%s); \
	MAKEFLAGS= $(SCAN_EN_VERILATOR) --Mdir $(2)/obj $(SCAN_EN_MODELS) $(patsubst rtl/%,$(1)/%,$(SCAN_EN_RTL_FILES)) \
	    $(SCAN_EN_BENCH_FILES) > $(2)/build.log 2>&1 || { tail -30 $(2)/build.log; exit 1; }; \
	echo "scan_en bench: built in $$(( $$(date +%s) - start )) s"
endef

.PHONY: bench-scan-en bench-scan-en-bad

$(SCAN_EN_BUILD)/rtl/obj/bench: $(SCAN_EN_RTL_FILES) $(SCAN_EN_BENCH_FILES) designs/frb_top.json scripts/scan_en_bench/rules.mk
	$(call scan_en_build,rtl,$(SCAN_EN_BUILD)/rtl)

bench-scan-en: $(SCAN_EN_BUILD)/rtl/obj/bench
	$(SCAN_EN_RUN) $(SCAN_EN_BUILD)/rtl

# the RTL with scan_en passed to the clock gates unqualified
bench-scan-en-bad:
	rm -rf $(SCAN_EN_BUILD)/unqualified
	mkdir -p $(SCAN_EN_BUILD)/unqualified
	cp -r rtl $(SCAN_EN_BUILD)/unqualified/rtl
	patch -s -p1 -d $(SCAN_EN_BUILD)/unqualified/rtl < $(SCAN_EN_CASES)/unqualified_scan_en.patch
	$(call scan_en_build,$(SCAN_EN_BUILD)/unqualified/rtl,$(SCAN_EN_BUILD)/unqualified)
	scripts/expect_failure "toggled chip: [0-9]* status records for 12 STATUS frames" $(SCAN_EN_RUN) $(SCAN_EN_BUILD)/unqualified
	scripts/expect_failure "run: fail record [0-9]* of the toggled chip is" $(SCAN_EN_RUN) $(SCAN_EN_BUILD)/unqualified
