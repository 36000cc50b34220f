# core clock
create_clock -name core_clk -period 8.695 [get_ports core_clk]

# forwarded receive clocks
create_clock -name fclk_a -period 10.0 [get_ports fclk_a]
create_clock -name fclk_b -period 10.0 [get_ports fclk_b]
create_clock -name fclk_c -period 10.0 [get_ports fclk_c]
create_clock -name fclk_d -period 10.0 [get_ports fclk_d]

# capture memory clock and the forwarded capture clock, mclk inverted by one cell
create_clock -name mclk -period 10.0 [get_ports mclk]
create_generated_clock -name cap_clk -source [get_ports mclk] -master_clock mclk -divide_by 1 -invert [get_ports cap_clk]

# clock trees, propagated once they are built
source /opt/signoff/sdc.tcl
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board drivers, which the PE devices, the capture memory controller and the tester match to the kit's 16 mA output pad
set_driving_cell -lib_cell sg13g2_IOPadOut16mA -pin pad -from_pin c2p [all_inputs]

# function mode
# The input pads have no logic function, so each constant is set on the pin and again on the pad's core side.
# test_mode is 0 in function, so every clock mux passes its functional clock and every reset its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# test_mode at 0, carried past its pad, which has no function to pass it.
set_case_analysis 0 [get_pins u_pad_test_mode/p2c]
# scan_en is free: the scan enable gate (u_scan_enable) passes it only while test_mode is 1, so
# test_mode's case holds every clock gate's test enable and every scan flop's scan enable at 0.
# Scan shift and capture are timed in the shift mode.
# scan_in only feeds scan inputs, which the scan enable at 0 leaves unselected.
set_case_analysis 0 [get_ports scan_in*]
# scan_in at 0, carried past its pads.
set_case_analysis 0 [get_pins {u_pad_scan_in_0/p2c u_pad_scan_in_1/p2c u_pad_scan_in_2/p2c u_pad_scan_in_3/p2c}]

# receive ports, valid at the pins from 4.5 ns before to 2.5 ns after the rising fclk edge
foreach port {a b c d} {
    set lanes [get_ports [list rx_${port}_data* rx_${port}_frame]]
    set_input_delay -clock fclk_$port -max 5.5 $lanes
    set_input_delay -clock fclk_$port -min 2.5 $lanes
}

# capture link, lanes within 0.8 ns of the cap_clk falling edge at the pins into 10 pF
set link [get_ports {cap_data* cap_valid}]
set_load 10.0 [get_ports {cap_clk cap_data* cap_valid}]
set_output_delay -clock cap_clk -clock_fall -max -0.8 $link
set_output_delay -clock cap_clk -clock_fall -min 0.8 $link
# The lanes launch on the mclk rising edge that also makes the cap_clk falling edge, so setup and hold are both checked on that one edge.
set_multicycle_path -setup 0 -from [get_clocks mclk] -to $link
# The hold check moves with the setup check onto the launching edge, which turns the window into [-0.8, 0.8] about it.
set_multicycle_path -hold -1 -from [get_clocks mclk] -to $link

# scan outputs
set_load 10.0 [get_ports {scan_out*}]
# In function scan_out shows each chain's last flop and nothing samples it, so it is only bounded to one core
# period from the launching flop's clock pin.
set_max_delay 8.695 -ignore_clock_latency -to [get_ports {scan_out*}]

# chip reset
# rst_n asserts asynchronously and every domain releases it through its own synchronizer, so the pin is only bounded.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
# The release is resynchronized in each domain, so the pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# receive ports into the core
# Pointers, drop notices, counters and configuration frames cross by synchronizer or are held until a synchronized flag takes them, so one core period bounds every path.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks {fclk_a fclk_b fclk_c fclk_d}] -to [get_clocks core_clk]
# Every path from a receive clock into the core is a crossing, which has no hold relation.
set_false_path -hold -from [get_clocks {fclk_a fclk_b fclk_c fclk_d}] -to [get_clocks core_clk]

# core into the receive ports
# Read pointers, acknowledges and soft reset requests reach the ports through synchronizers, so one fclk period bounds them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {fclk_a fclk_b fclk_c fclk_d}]
# Every path from the core into a receive clock is a crossing, which has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {fclk_a fclk_b fclk_c fclk_d}]

# core into the capture link
# The record FIFO write pointer and the link reset request reach mclk through synchronizers, so one mclk period bounds them.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mclk]
# Every path from the core into mclk is a crossing, which has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mclk]

# capture link into the core
# The record FIFO read pointer and the reset acknowledge reach the core through synchronizers, so one core period bounds them.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks core_clk]
# Every path from mclk into the core is a crossing, which has no hold relation.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks core_clk]

# Gray codes
set gray_first_stages [get_pins [list \
    u_event_fifo_*.u_write_gray_sync.stage1*/D \
    u_event_fifo_*.u_dropped_sync.stage1*/D \
    u_port_*.u_read_gray_sync.stage1*/D \
    u_config_fifo.u_write_gray_sync.stage1*/D \
    u_config_fifo.u_read_gray_sync.stage1*/D \
    u_record_fifo.u_write_gray_sync.stage1*/D \
    u_record_fifo.u_read_gray_sync.stage1*/D]]
# Each Gray bit leaves a register and reaches its first synchronizer stage within 1 ns, so the bits of one code arrive within 1 ns of one another.
set_max_delay 1.0 -ignore_clock_latency -to $gray_first_stages
