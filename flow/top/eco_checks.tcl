# the capture link's lane NOR as the closing round leaves it (flow/top/eco_edits.tcl)
set link_trim_nor sg13g2_nor3_1

# delay of one shift tap trim buffer at a clock mux's shift input, as measured at each corner
set shift_trim_step [dict create slow 0.106 fast 0.046]

# the pins of the design whose load (-max_capacitance) or slope (-max_slew) passes (100 - margin)%
# of its limit at the worst corner, as a dict of pin names, from the timer's full list of checks
proc near_limit_pins {check margin} {
    sta::redirect_string_begin
    report_check_types $check -max_count 5000 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    set lines 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit value]} {
            incr lines
            if {$value > $limit * (100.0 - $margin) / 100.0} {
                dict set pins [string map {\\ {}} $name] [list $limit $value]
            }
        }
    }
    if {!$lines} {
        fail "no $check checks read from the timer"
    }
    return $pins
}

# the database pin of a timer's pin name
# The timer reports a cell such as u_event_fifo_a.dropped_count[4] without escapes, while the
# database names it u_event_fifo_a.dropped_count\[4\], so its brackets are escaped for the look-up.
# A macro's pin keeps its own brackets (A_DOUT[3]).
proc pin_iterm {name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
        set slash [string last / $name]
        set inst [string range $name 0 [expr {$slash - 1}]]
        set iterm [$block findITerm "[string map {[ \\[ ] \\]} $inst][string range $name $slash end]"]
    }
    return $iterm
}

# the capture link's lane NORs to the closing round's size, their dont-touch kept
proc link_lane_nors {} {
    global link_trim_nor
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^link_trim_\d+_nor$} [$inst getName]] || [[$inst getMaster] getName] eq $link_trim_nor} continue
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell [get_cells [$inst getName]] $link_trim_nor
        $inst setDoNotTouch $held
        incr swapped
    }
    return $swapped
}
