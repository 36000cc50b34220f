set shift [expr {$mode eq "shift"}]

# core clock
set period [expr {$shift ? 40.0 : 8.695}]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan enable
# in shift, scan_en stays free so that shift and capture are both timed
if {!$shift} {
    # the chip drives this port from scan_en qualified by test_mode, so it is 0 in normal operation
    set_case_analysis 0 [get_ports scan_en]
}

# drive and load at the edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# The clock pin is driven too, except while the timing views are written. write_timing_model
# counts the clock pin's driving cell into every arc, and before the tree that cell drives the
# whole unbuffered clock net.
if {![info exists ::writing_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports core_clk]
}
set_load 0.02 [all_outputs]

# port budgets
# every port is registered in the partition and again at the spine or the
# receiver strip. the top's register and its wire to this edge take 5 ns of
# the functional period, and 20 ns of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set top_share [expr {$shift ? 20.0 : 5.0}]
set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0.2 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
