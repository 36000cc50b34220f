# the pad on a port is the one I/O cell whose pad pin shares its net, its bond pad aside
proc pad_of {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} {
        # bus bits split into ports of their own keep the brackets escaped
        set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $port]]
    }
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set pads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            lappend pads [[$iterm getInst] getName]
        }
    }
    if {[llength $pads] != 1} {
        error "port $port has [llength $pads] pads"
    }
    return [lindex $pads 0]
}

# the one instance of a master whose name matches a pattern
proc macro_of {master pattern} {
    set found [lmap inst [[ord::get_db_block] getInsts] {
        expr {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "[llength $found] instances of $master match $pattern"
    }
    return [lindex $found 0]
}

# the cells on a pad's core-side pin
proc pad_neighbours {pad pin} {
    set iterm [[[ord::get_db_block] findInst $pad] findITerm $pin]
    set cells {}
    foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && ![[$other getInst] isPad]} {
            lappend cells [$other getInst]
        }
    }
    return $cells
}

# the registers that a lane's pad reaches, through its edge trim and any buffer
proc lane_flops {lane} {
    set found {}
    set frontier [pad_neighbours [pad_of $lane] p2c]
    for {set hops 0} {$hops < 16 && [llength $frontier]} {incr hops} {
        set next {}
        foreach inst $frontier {
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend found $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} continue
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[$load getInst] isPad]} {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        set frontier [lsort -unique $next]
    }
    return [lsort -unique $found]
}

# the capture link's launch cells and the cells on its output pads' pins, matched by hand
proc link_cells {} {
    global link_launch_cells timing_excluded_ports
    set cells {}
    foreach name $link_launch_cells {
        set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL"} {
            error "no link cell $name"
        }
        lappend cells [$inst getName]
    }
    foreach port [get_ports $timing_excluded_ports] {
        foreach inst [pad_neighbours [pad_of [get_full_name $port]] c2p] {
            lappend cells [$inst getName]
        }
    }
    # and the lanes' edge trim cells, the capture link's and the receive ports' (flow/top/cts.tcl)
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match link_trim_* [$inst getName]] || [string match lane_trim_* [$inst getName]]} {
            lappend cells [$inst getName]
        }
    }
    # joined, so that the escaped brackets of the odb names reach the timer as bus indices
    return [join [lsort -unique $cells]]
}

# The capture link's matched cells stay as the clock tree stage left them, and so do the nets into
# its pad cells and trim cells: the resizer stops (RSZ-3006) where a hold buffer would go before such
# a cell's pin, and a buffer there would move the lanes against cap_clk.
proc hold_link_cells {} {
    global link_launch_cells
    set cells [link_cells]
    set_dont_touch [get_cells $cells]
    set launch [lmap name $link_launch_cells {string map {\\ {}} $name}]
    set nets 0
    foreach name $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL" || [string map {\\ {}} $name] in $launch} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
            if {![$net isDoNotTouch]} {
                $net setDoNotTouch 1
                lappend ::link_held_nets $net
                incr nets
            }
        }
    }
    puts "link cells kept as they are: [llength $cells], with $nets nets into them"
}

# the nets into the link cells free again once the repairs are done, for antenna diodes
proc release_link_nets {} {
    if {[info exists ::link_held_nets]} {
        foreach net $::link_held_nets {
            $net setDoNotTouch 0
        }
        unset ::link_held_nets
    }
}
