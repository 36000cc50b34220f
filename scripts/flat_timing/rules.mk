# flat timing over both levels, one mode and corner a session
# The checks read the levels as they are built and build nothing. With FLAT_TOP_STAGE=4_cts they read
# the top's clock tree database instead, with parasitics estimated from placement, which gives
# development figures only.
FLAT_TOP_STAGE ?= 6_final
FLAT_BUILD = build/flat_timing/$(FLAT_TOP_STAGE)
FLAT_PARTITION_NETLIST ?= build/frb_partition/6_final.v
FLAT_PARTITION_SPEF ?= build/frb_partition/6_final.spef
ifeq ($(FLAT_TOP_STAGE),6_final)
FLAT_TOP_NETLIST ?= build/frb_top/6_final.v
FLAT_TOP_SPEF ?= build/frb_top/6_final.spef
else
FLAT_TOP_ODB ?= build/frb_top/$(FLAT_TOP_STAGE).odb
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/frb_top.v
FLAT_TOP_SPEF ?= $(FLAT_BUILD)/frb_top.spef
endif
FLAT_SCRIPT = scripts/flat_timing/flat_timing.tcl

# the session's environment: mode, corner and reports
flat_env = LEVEL=frb_top LEVEL_DIR=flow/top BUILD=$(FLAT_BUILD) MODE=$(1) CORNER=$(2) REPORTS=$(3) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF)
flat_sta = sta -threads $(THREADS) -no_splash -exit $(FLAT_SCRIPT)

# every session runs, and the target fails after the last if any failed
define flat_sessions
	@mkdir -p $(FLAT_BUILD)/logs
	@failed=0; for session in $(1); do \
	    rm -f $(FLAT_BUILD)/$(2).$$session.summary; \
	    env $(call flat_env,$${session%.*},$${session#*.},$(2)) $(flat_sta) > $(FLAT_BUILD)/logs/$(2).$$session.log 2>&1 || failed=1; \
	    cat $(FLAT_BUILD)/$(2).$$session.summary 2>/dev/null || tail -5 $(FLAT_BUILD)/logs/$(2).$$session.log | grep -v '^flat_timing:'; \
	    grep -h '^flat_timing:' $(FLAT_BUILD)/logs/$(2).$$session.log; \
	done; exit $$failed
endef

.PHONY: flat-timing clock-trees flat-views check-flat-timing check-clock-trees

flat-timing: flat-views
	$(call flat_sessions,func.slow func.fast shift.slow shift.fast,timing)

clock-trees: flat-views
	$(call flat_sessions,func.slow func.fast,clocks)

# the top's netlist and estimated parasitics, where its routed views are not asked for
flat-views:
ifneq ($(FLAT_TOP_STAGE),6_final)
	@mkdir -p $(FLAT_BUILD)/logs
	LEVEL=frb_top LEVEL_DIR=flow/top BUILD=$(FLAT_BUILD) CORNER=slow TOP_ODB=$(FLAT_TOP_ODB) \
	    $(OPENROAD) scripts/flat_timing/top_views.tcl > $(FLAT_BUILD)/logs/top_views.log 2>&1 \
	    || { tail -20 $(FLAT_BUILD)/logs/top_views.log; exit 1; }
endif

# each check seen to fail on a bad input: a missing SPEF, the top's netlist in place of the partition's,
# a partition port renamed in the top's netlist, a top SPEF cut short as by an extraction that
# stopped, and constraints that no crossing path meets
FLAT_CASES = tests/cases/flat_timing
check-flat-timing: flat-views
	scripts/expect_failure "PARTITION_SPEF $(FLAT_BUILD)/missing.spef does not exist" \
	    $(call flat_env,func,slow,timing) PARTITION_SPEF=$(FLAT_BUILD)/missing.spef $(flat_sta)
	scripts/expect_failure "unlinked cells, first u_part_a (frb_partition)" \
	    $(call flat_env,func,slow,timing) PARTITION_NETLIST=$(FLAT_TOP_NETLIST) $(flat_sta)
	sed '/frb_partition u_part_a /,/;/s/\.port_enable(/.port_enables(/' $(FLAT_TOP_NETLIST) > $(FLAT_BUILD)/renamed_port.v
	scripts/expect_failure "instance u_part_a port port_enables not found" \
	    $(call flat_env,func,slow,timing) TOP_NETLIST=$(FLAT_BUILD)/renamed_port.v $(flat_sta)
	awk '/^\*D_NET/ {nets++} nets <= 20000' $(FLAT_TOP_SPEF) > $(FLAT_BUILD)/cut_short.spef
	scripts/expect_failure "loaded nets without parasitics" \
	    $(call flat_env,func,slow,timing) TOP_SPEF=$(FLAT_BUILD)/cut_short.spef $(flat_sta)
	scripts/expect_failure "setup slack into u_part_a -" \
	    $(call flat_env,func,slow,timing) SETTINGS=$(FLAT_CASES)/late_core_clock.tcl $(flat_sta)

# and a limit on the fclk_b insertion that its tree cannot meet
check-clock-trees: flat-views
	scripts/expect_failure "fclk_b insertion above 1.000 ns" \
	    $(call flat_env,func,slow,clocks) SETTINGS=$(FLAT_CASES)/short_fclk_b_insertion.tcl $(flat_sta)
