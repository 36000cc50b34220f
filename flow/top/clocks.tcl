# latest arrival at a pin of an edge launched by a clock's rising edge, at one corner, in ns
proc rise_arrival {pin clock corner {edge rise}} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set latest {}
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]
            && $path_corner eq $corner && $path_clock eq $clock} {
            set time [sta::time_sta_ui [$path arrival]]
            set latest [expr {$latest eq "" ? $time : max($latest, $time)}]
        }
    }
    $paths finish
    return $latest
}

# register and macro clock pins that a clock reaches, other than those of the given cells
proc clock_sinks {clock {except {}}} {
    set sinks {}
    foreach pin [sta::all_registers -clock_pins] {
        if {[get_name [$pin instance]] ni $except && [rise_arrival $pin $clock [lindex $::corners 0]] ne ""} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# count, least, mean and most of a list
proc spread {values} {
    set values [lsort -real $values]
    return [list [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

proc odb_iterm {pin} {
    return [[ord::get_db_block] findITerm $pin]
}

# a placed cell on a net's loads, driving the given loads on a new net
proc drive_loads {master name net loads x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm [lindex [lmap mterm [[$inst getMaster] getMTerms] {
        expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}
    }] 0]] connect $out
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $out
}

# the insertion that a block's timing view gives from its clock pin, the latest of its clock tree paths
proc view_insertion {liberty pin} {
    set stream [open $liberty]
    set text [read $stream]
    close $stream
    if {![regexp "pin\\(\"$pin\"\\) \\{(.*?)\\n    \\}" $text -> body]} {
        fail "no pin $pin in $liberty"
    }
    set values [regexp -all -inline {values\("([-0-9.]+)"\)} $body]
    if {![llength $values]} {
        fail "no clock tree path on $pin in $liberty"
    }
    return [tcl::mathfunc::max {*}[lmap {- value} $values {set value}]]
}

# Gray crossings in shift
# In shift the crossings become paths on core_clk through each clock mux's shift input (its tap),
# and hold repair at the Gray first stages is bounded by their 1 ns skew limit. A tap is wanted where
# the earliest data at a capture comes as far after its clock in one direction as in the other.

# the register that launches the data at an input, through buffers and delay cells
proc launch_of {iterm} {
    for {set hops 0} {$hops < 8} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

# earliest arrival at a pin of data launched by a clock's rising edge, at one corner, in ns
proc early_arrival {pin clock corner} {
    sta::worst_slack_cmd min
    set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
    set earliest {}
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge min]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock]
                && $path_corner eq $corner && $path_clock eq $clock} {
                set time [sta::time_sta_ui [$path arrival]]
                set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
            }
        }
        $paths finish
    }
    return $earliest
}

# each tap's crossings into core_clk and out of it, as launch clock pin, capture data pin and
# capture clock pin, in ::crossings(TAP,into_core) and ::crossings(TAP,from_core)
proc gray_crossings {corner} {
    global clock_muxes gray_stage_patterns crossings
    array unset crossings
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![llength [lmap pattern $gray_stage_patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
        set launch [launch_of [$inst findITerm D]]
        if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
            fail "no launch register found for $name"
        }
        set capture_pin $name/CLK
        set launch_pin [$launch getName]/CLK
        foreach {mux clock} $clock_muxes {
            set tap [lindex [split $mux .] 0]
            if {[rise_arrival $capture_pin core_clk $corner] ne "" && [rise_arrival $launch_pin $clock $corner] ne ""} {
                lappend crossings($tap,into_core) [list $launch_pin $name/D $capture_pin]
            } elseif {[rise_arrival $launch_pin core_clk $corner] ne "" && [rise_arrival $capture_pin $clock $corner] ne ""} {
                lappend crossings($tap,from_core) [list $launch_pin $name/D $capture_pin]
            }
        }
    }
    foreach {mux clock} $clock_muxes {
        set tap [lindex [split $mux .] 0]
        puts [format "%s crossings: %d into core_clk, %d from it" $tap \
            [llength [expr {[info exists crossings($tap,into_core)] ? $crossings($tap,into_core) : {}}]] \
            [llength [expr {[info exists crossings($tap,from_core)] ? $crossings($tap,from_core) : {}}]]]
    }
}

# time from a launch register's clock pin to the earliest data at the capture's input
proc data_delay {launch data clock corner} {
    set early [early_arrival $data $clock $corner]
    if {$early eq ""} {
        fail "no data from $launch at $data"
    }
    return [expr {$early - [rise_arrival $launch $clock $corner]}]
}

# a tap's crossings in shift as {into from}, or nothing for a tap without crossings of both
# directions. A register of the tap's clock arrives in shift at the tap's arrival at its mux input
# plus its tree's delay from the mux; each side is the earliest data at a capture less that
# capture's clock, so that into core_clk the margin is the tap's arrival plus into, and out of it
# from less the tap's arrival.
proc tap_sides {tap corner} {
    global crossings clock_muxes
    if {![info exists crossings($tap,into_core)] || ![info exists crossings($tap,from_core)]} {
        return ""
    }
    foreach {mux clock} $clock_muxes {
        if {[lindex [split $mux .] 0] eq $tap} break
    }
    set base [rise_arrival $mux/A0 $clock $corner]
    set into [tcl::mathfunc::min {*}[lmap crossing $crossings($tap,into_core) {
        lassign $crossing launch data capture
        expr {[rise_arrival $launch $clock $corner] - $base + [data_delay $launch $data $clock $corner] \
            - [rise_arrival $capture core_clk $corner]}
    }]]
    set from [tcl::mathfunc::min {*}[lmap crossing $crossings($tap,from_core) {
        lassign $crossing launch data capture
        expr {[rise_arrival $launch core_clk $corner] + [data_delay $launch $data core_clk $corner] \
            - [rise_arrival $capture $clock $corner] + $base}
    }]]
    return [list $into $from]
}

# the core_clk arrival wanted at a tap's mux input, where both sides' margins are equal, or nothing
# for a tap without crossings of both directions
proc tap_wanted {tap corner} {
    set sides [tap_sides $tap $corner]
    if {$sides eq ""} {
        return ""
    }
    lassign $sides into from
    return [expr {($from - $into) / 2.0}]
}
