source flow/lib/common.tcl

set handoff $::env(HANDOFF)
set step $::env(HANDOFF_STEP)
file mkdir $handoff

# constraints of one mode as the timer holds them on the final layout
# The SDC files source the sign-off tool's clock arrival helpers and branch on the mode, so each mode
# is written out by the timer as plain SDC. Parasitics are read ahead of the constraints, since the
# port budgets take their reference register from the propagated clock arrivals.
if {$step eq "sdc"} {
    set mode $::env(MODE)
    set ::clock_tree_built 1
    read_views
    read_db $build/6_final.odb
    set_parasitics_model
    foreach corner $corners {
        read_spef -corner $corner $build/6_final.spef
    }
    read_constraints $mode
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $handoff/$design.$mode.sdc
    puts "saved $handoff/$design.$mode.sdc"
    exit
}

if {$step ne "netlist"} {
    fail "no hand-off step $step"
}

# netlist with supply pins
read_db $build/6_final.odb
write_verilog -include_pwr_gnd $handoff/$design.pg.v
puts "saved $handoff/$design.pg.v"

# parasitics by the flow's extraction rules, nominal
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $handoff/${design}_typ.spef
puts "saved $handoff/${design}_typ.spef"

# slow and fast corners
# The kit's rules hold one corner, so the slow and fast files take the nominal extraction with every
# capacitance scaled by the SPEF's C_UNIT, 1.12 and 0.88 pF, as sign-off's own parasitics do.
set stream [open $handoff/${design}_typ.spef]
set nominal [read $stream]
close $stream
foreach {corner unit} {slow 1.12 fast 0.88} {
    if {[regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled] != 1} {
        fail "$handoff/${design}_typ.spef has no header line *C_UNIT 1 PF"
    }
    set stream [open $handoff/${design}_$corner.spef w]
    puts -nonewline $stream $scaled
    close $stream
    puts "saved $handoff/${design}_$corner.spef"
}
