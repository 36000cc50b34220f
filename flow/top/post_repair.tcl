# drivers near their load or slope limit on the global routes after the repairs
# (flow/lib/global_route.tcl, after the full route that follows the repairs)
# Design repair judges each net on the global routes ahead of it, but the full route after the
# repairs can lead a net round a partition by a longer way than before, and the closing round keeps
# a net across a partition as routed, so it can't buffer it. Run 69's sign-off read 314 to 366 fF
# against the 300 fF limit of four scan flops' outputs whose nets run round partition A or B.
# Here every driver whose pin passes (100 - grt_cap_margin)% of its load or slope limit on these
# routes, the margin that the design repair worked to, takes the next larger size of its cell.
# Where its cell has none (or is a macro's or partition's pin), post_repair_buffer beside the
# driver drives its loads. The changed cells are legalised with the rest held, and every net is
# routed again.
source $level_dir/eco_checks.tcl

set post_repair_buffer sg13g2_buf_4
set post_repair_sizes {1 2 4 8 16}

# the next larger size of a kit cell that mapping and repair may use, or "" where it has none
proc larger_size {master} {
    global post_repair_sizes kit_dont_use
    if {![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> family size]} {
        return ""
    }
    foreach larger $post_repair_sizes {
        if {$larger <= $size} continue
        set name ${family}_$larger
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set barred 0
        foreach pattern $kit_dont_use {
            if {[string match $pattern $name]} {
                set barred 1
            }
        }
        if {!$barred} {
            return $name
        }
    }
    return ""
}

proc post_repair_drivers {} {
    global grt_cap_margin
    set block [ord::get_db_block]
    set near [dict merge [near_limit_pins -max_capacitance $grt_cap_margin] [near_limit_pins -max_slew $grt_cap_margin]]
    set drivers {}
    dict for {name figures} $near {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isPad] || [$inst isDoNotTouch]} continue
        dict set drivers [$inst getName] [list $driver $name {*}$figures]
    }
    return $drivers
}

set block [ord::get_db_block]
set drivers [post_repair_drivers]
set before [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
set changed 0
dict for {inst_name entry} $drivers {
    lassign $entry driver pin limit value
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [expr {[[$inst getMaster] isBlock] ? "" : [larger_size $master]}]
    if {$larger ne ""} {
        set cell [get_cells -quiet $inst_name]
        if {[llength $cell] != 1} {
            fail "post repair: no single cell named $inst_name"
        }
        replace_cell $cell $larger
        puts [format "post repair: %s %.4f against %.4f; %s from %s to %s" $pin $value $limit $inst_name $master $larger]
    } else {
        set net [$driver getNet]
        set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver && [$iterm isInputSignal] ? $iterm : [continue]}}]
        lassign [$driver getAvgXY] - x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $post_repair_buffer] post_repair_buffer_$changed]
        set out [odb::dbNet_create $block post_repair_buffer_${changed}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "post repair: %s %.4f against %.4f; post_repair_buffer_%d beside %s (%s) drives its %d loads" \
            $pin $value $limit $changed $inst_name $master [llength $loads]]
    }
    incr changed
}
puts "post repair: $changed drivers near their limits on the repaired routes resized or buffered"

if {$changed} {
    global_connect
    # the changed cells legalised round the rest as placed
    foreach inst $before {
        if {![dict exists $drivers [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $before {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -congestion_iterations $route_iterations -congestion_report_file $build/5_1_grt.congestion_after_check.rpt \
        -allow_congestion
    estimate_parasitics -global_routing
    set left [post_repair_drivers]
    puts "post repair: [dict size $left] drivers still near their limits after the route"
    dict for {inst_name entry} $left {
        lassign $entry driver pin limit value
        puts [format "post repair: left %s %.4f against %.4f (%s)" $pin $value $limit [[[$driver getInst] getMaster] getName]]
    }
}
