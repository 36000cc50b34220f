# the chip's pads as built, and the committed table held to them and to the plan's sides and order
# The check reads the top's final database as it is built and builds nothing.
PINOUT_ODB ?= build/frb_top/6_final.odb
PINOUT_TABLE = doc/pinout.csv
PINOUT_BUILD = build/pinout
PINOUT_CASES = $(PINOUT_BUILD)/cases
pinout_run = ODB=$(PINOUT_ODB) OUT=$(PINOUT_BUILD)/$(1).csv $(OPENROAD) scripts/pinout/pinout.tcl

.PHONY: pinout pinout-check pinout-bad

pinout:
	@mkdir -p $(PINOUT_BUILD)
	$(call pinout_run,pinout)

pinout-check:
	@mkdir -p $(PINOUT_BUILD)
	EXPECTED=$(PINOUT_TABLE) $(call pinout_run,pinout)

# committed tables with two pads swapped: two lanes of port A, port D's first lane and the supply pad
# beside the keep-out, fclk_a and fclk_c across the die, and a lane of A with one of B
pinout-bad:
	mkdir -p $(PINOUT_CASES)
	python3 tests/cases/pinout/swap_pads.py $(PINOUT_TABLE) $(PINOUT_CASES)/lanes.csv u_pad_rx_a_data_0 u_pad_rx_a_data_1
	scripts/expect_failure "lanes.csv differs from the table built (2 pads)" \
	    EXPECTED=$(PINOUT_CASES)/lanes.csv $(call pinout_run,cases/lanes_built)
	python3 tests/cases/pinout/swap_pads.py $(PINOUT_TABLE) $(PINOUT_CASES)/keepout.csv u_pad_rx_d_data_0 u_pad_vss_east_0
	scripts/expect_failure "rx_d_data\[0\] faces the keep-out" \
	    EXPECTED=$(PINOUT_CASES)/keepout.csv $(call pinout_run,cases/keepout_built)
	python3 tests/cases/pinout/swap_pads.py $(PINOUT_TABLE) $(PINOUT_CASES)/sides.csv u_pad_fclk_a u_pad_fclk_c
	scripts/expect_failure "fclk_a on the east side, where the plan puts it on the west" \
	    EXPECTED=$(PINOUT_CASES)/sides.csv $(call pinout_run,cases/sides_built)
	python3 tests/cases/pinout/swap_pads.py $(PINOUT_TABLE) $(PINOUT_CASES)/order.csv u_pad_rx_a_data_7 u_pad_rx_b_data_0
	scripts/expect_failure "port A reaches down to 538.000 um, not north of port B" \
	    EXPECTED=$(PINOUT_CASES)/order.csv $(call pinout_run,cases/order_built)
