# shift tap trim
# The tree stage sets each clock mux's shift tap ahead of the balance that its Gray crossings want,
# by shift_tap_lead (flow/top/cts.tcl), since the fclk trees read later routed than placed. On the
# routed layout's extraction each tap then takes delay buffers at its mux, one for every step of
# clock_balance_step that it is still early by. The count is read off the arrivals as extracted,
# ahead of the edits, since a net whose pins change loses its extracted wire.
source $level_dir/clocks.tcl
set slow [lindex $corners 0]
gray_crossings $slow
foreach {mux clock} $clock_muxes {
    set tap [lindex [split $mux .] 0]
    set wanted [tap_wanted $tap $slow]
    if {$wanted eq ""} {
        puts "$tap shift tap: no crossings of both directions, left as built"
        continue
    }
    set inst [$block findInst $mux]
    set pin [$inst findITerm A1]
    lassign [$inst getLocation] x y
    set arrival [rise_arrival $mux/A1 core_clk $slow]
    set count [expr {min($shift_tap_trim_limit, max(0, int(($wanted - $arrival) / $clock_balance_step + 0.5)))}]
    for {set added 0} {$added < $count} {incr added} {
        drive_loads $clock_balance_buffer ${tap}_shift_trim_$added [$pin getNet] [list $pin] [um $x] [um $y]
        set pin [[$block findInst ${tap}_shift_trim_$added] findITerm A]
    }
    puts [format "%s shift tap at %.3f ns, %.3f ns wanted: %d trim buffers" $tap $arrival $wanted $count]
    if {$wanted - $arrival < -$clock_balance_step / 2} {
        puts [format "%s shift tap late by %.3f ns, which no trim buffer can take back" $tap [expr {$arrival - $wanted}]]
    }
}
