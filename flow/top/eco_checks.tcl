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

# antenna diodes beside the top's gates on the partitions' outputs
# The partition's abstract has no antenna areas, so a top gate at the end of a long net from a
# partition output breaks the ratio on the GDS unless a diode beside it joins its net on the lowest
# metals (flow/top/diodes.tcl). A repair that puts a buffer on such a net after those diodes gives
# the net a new gate with no diode beside it. Each load gate of a partition output net without a
# diode on its net within edge_diode_reach gets one at its location, to be legalised by the caller;
# the new diodes are returned.
set edge_diode_reach 15.0
proc edge_gate_diodes {prefix} {
    global partition kit_diode edge_diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $kit_diode]
    set reach [ord::microns_to_dbu $edge_diode_reach]
    set diodes [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm A] getNet]
        if {$net ne "NULL"} {
            dict lappend diodes [$net getName] [$inst getLocation]
        }
    }
    set added {}
    foreach part [$block getInsts] {
        if {[[$part getMaster] getName] ne $partition} continue
        foreach iterm [$part getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {$load eq $iterm || ![$load isInputSignal] || [$inst isBlock] || [$inst isPad]
                    || [$inst getMaster] eq $master} continue
                lassign [$inst getLocation] x y
                set near 0
                foreach point [expr {[dict exists $diodes [$net getName]] ? [dict get $diodes [$net getName]] : {}}] {
                    lassign $point dx dy
                    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
                        set near 1
                        break
                    }
                }
                if {$near} continue
                set name ${prefix}_edge_diode_[llength $added]
                if {[$block findInst $name] ne "NULL"} {
                    fail "edge diode $name exists already"
                }
                set diode [odb::dbInst_create $block $master $name]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                dict lappend diodes [$net getName] [list $x $y]
                lappend added $diode
            }
        }
    }
    puts "$prefix: [llength $added] antenna diodes beside gates on partition outputs without one"
    return $added
}
