# the top's constraints with a setup uncertainty that no core_clk path can meet
dict lappend sdc_files func tests/cases/flat_timing/late_core_clock.sdc
