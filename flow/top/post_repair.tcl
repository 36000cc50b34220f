# drivers of the nets across a partition, near their load or slope limit on the global routes
# (flow/lib/global_route.tcl, after the full route that follows the repairs)
# A net whose pins lie on both sides of a partition runs round it. The closing round keeps such a
# net as routed (flow/top/eco_edits.tcl), so that no incremental route takes it across the
# partition, and can't repair its driver there. Their routed load also reads well above the global
# route's estimate: on run 71's routes the scan flops' outputs of these nets read up to 1.9 times
# the estimate (0.156 pF estimated, 0.297 pF extracted), where other nets read 0.88 times it
# (median). Run 69's sign-off read 314 to 366 fF against the 300 fF limit of four such outputs.
# So here each driver of a net across a partition whose pin passes (100 - 2 * grt_cap_margin)% of
# its load or slope limit takes the next larger size of its cell. Where its cell has none, or the
# driver is a partition's or macro's pin, post_repair_buffer beside it drives the net's loads.
# The changed cells are legalised with the rest held, and every net is routed again.
source $level_dir/eco_checks.tcl

set post_repair_buffer sg13g2_buf_4
set post_repair_sizes {1 2 4 8 16}
set post_repair_margin [expr {2 * $grt_cap_margin}]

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

# the partitions' outlines
set post_repair_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend post_repair_boxes [$inst getBBox]
    }
}

# whether a net's pins lie on both sides of a partition, across it east to west or north to south
proc across_partition {net} {
    global post_repair_boxes
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    foreach box $post_repair_boxes {
        if {($x0 < [$box xMin] && $x1 > [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin])
            || ($y0 < [$box yMin] && $y1 > [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin])} {
            return 1
        }
    }
    return 0
}

# the drivers of nets across a partition past the margin, as a dict of cell names
proc post_repair_drivers {} {
    global post_repair_margin
    set block [ord::get_db_block]
    set near [dict merge [near_limit_pins -max_capacitance $post_repair_margin] [near_limit_pins -max_slew $post_repair_margin]]
    set drivers {}
    dict for {name figures} $near {
        set iterm [pin_iterm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        if {![across_partition $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isPad] || [$inst isDoNotTouch]} continue
        dict set drivers [$inst getName] [list $driver $name {*}$figures]
    }
    return $drivers
}

# buffer chains of the setup repair
# The setup repair can string dozens of its rebuffer cells in series within a few micrometres and
# then fail on the path, which the chain makes slower than it was. Every run of at least
# repair_chain_length such buffers in series, each driving the next alone, is taken out again by
# name.
set repair_chain_length 4
proc repair_chain_buffers {} {
    global repair_chain_length
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]] || [$inst isDoNotTouch]} continue
        # a chain starts where the buffer's input is not driven by another rebuffer cell alone
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL"} continue
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]
            && [llength [$input getITerms]] == 2 && ![llength [$input getBTerms]]} continue
        set chain [list $inst]
        set current $inst
        while 1 {
            set output [[$current findITerm X] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] != 2 || [llength [$output getBTerms]]} break
            set next [lindex [lmap iterm [$output getITerms] {expr {[$iterm getInst] ne $current ? [$iterm getInst] : [continue]}}] 0]
            if {![string match rebuffer* [$next getName]] || [$next isDoNotTouch]} break
            lappend chain $next
            set current $next
        }
        if {[llength $chain] >= $repair_chain_length} {
            puts "post repair: chain of [llength $chain] buffers [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
            lappend names {*}[lmap inst $chain {$inst getName}]
        }
    }
    return $names
}
set chain_names [repair_chain_buffers]
if {[llength $chain_names]} {
    # remove_buffers with no names would take out every buffer, the clock trees' too
    remove_buffers {*}$chain_names
    estimate_parasitics -global_routing
}
puts "post repair: [llength $chain_names] buffers of setup repair chains taken out"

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
puts "post repair: $changed drivers of nets across a partition past ${post_repair_margin}% of margin resized or buffered"

# diodes beside the gates that the repairs put on partition outputs (flow/top/eco_checks.tcl)
set edge_diodes [edge_gate_diodes post_repair]

if {$changed || [llength $chain_names] || [llength $edge_diodes]} {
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
    puts "post repair: [dict size $left] drivers of nets across a partition still past the margin after the route"
    dict for {inst_name entry} $left {
        lassign $entry driver pin limit value
        puts [format "post repair: left %s %.4f against %.4f (%s)" $pin $value $limit [[[$driver getInst] getMaster] getName]]
    }
}
