set_clock_uncertainty -setup 4.0 [get_clocks core_clk]
