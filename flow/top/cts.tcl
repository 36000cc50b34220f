# the stage as the level's setup sees it, so that it reads the partition's views with their insertion
set ::env(STAGE) 4_cts
source flow/lib/common.tcl
source $level_dir/query.tcl
source $level_dir/clocks.tcl

load_stage $build/3_place.odb func
set_routing_layers -signal [join $routing_layers -]
apply_dont_use
estimate_parasitics -placement
set block [ord::get_db_block]
set slow [lindex $corners 0]

# placement regions
# The strip and partition edge regions served placement and go now. The legaliser keeps every cell
# outside a region's group out of it, so the tree buffers, repeaters and trunks below would be
# pushed out of the strips. A sink's strip part is the strip region that held it, noted first.
set strip_member [dict create]
foreach group [$block getGroups] {
    if {[regexp {^strip_(\w)$} [$group getName] -> port]} {
        foreach inst [$group getInsts] {
            dict set strip_member [$inst getName] port_$port
        }
    }
}
if {![dict size $strip_member]} {
    fail "no strip region holds a cell"
}
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# tie cells beside the SRAM inputs that they hold
# Placement keeps a tie cell in its module's strip region, away from the SRAM pin that it alone
# drives: each such net would run a long way on its own and need an antenna diode at the pin. Each
# tie cell whose only load is a macro's input moves to just outside the macro's edge at that pin,
# where its own output protects the pin, and is legalised there before the tree is built.
set ties_moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [set net [$output getNet]] eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {$iterm eq $output ? [continue] : $iterm}}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} continue
    set load [lindex $loads 0]
    set macro [$load getInst]
    if {![$macro isBlock] || [[$macro getMaster] getName] eq $partition} continue
    lassign [$load getAvgXY] found x y
    if {!$found} continue
    set box [$macro getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - 4000}] }
        1 { set x [expr {[$box xMax] + 2000}] }
        2 { set y [expr {[$box yMin] - 8000}] }
        3 { set y [expr {[$box yMax] + 4000}] }
    }
    $inst setLocation $x $y
    incr ties_moved
}
if {$ties_moved} {
    detailed_placement
}
puts "tie cells moved beside the SRAM inputs that they hold: $ties_moved"

# sides of the core
set core [$block getCoreArea]
set strip_edge(west) [expr {[um [$core xMin]] + $strip_width}]
set strip_edge(east) [expr {[um [$core xMax]] - $strip_width}]
proc db_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no cell $name"
    }
    return $inst
}
proc x_side {inst} {
    global strip_edge
    set x [um [lindex [$inst getLocation] 0]]
    return [expr {$x < $strip_edge(west) ? "west" : $x > $strip_edge(east) ? "east" : "spine"}]
}

# pins kept off the tool's trees
# The partitions' clock pins are driven early by the partition's own insertion, the capture link's
# launch cells hang on one leaf level straight from the mclk root, and the clock muxes' shift
# inputs take core_clk from the tree where it matches their own tree's insertion. All three are
# built by hand once the tool's trees stand.
set partition_pins [lmap inst [get_cells -filter "ref_name == $partition"] {
    odb_iterm [get_full_name $inst]/core_clk
}]
set link_pins [lmap name $link_launch_cells {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        fail "no link cell $name"
    }
    set iterm [$inst findITerm CLK]
    expr {$iterm eq "NULL" ? [$inst findITerm A] : $iterm}
}]
set shift_pins [lmap {mux clock} $clock_muxes {
    [$block findInst $mux] findITerm A1
}]
set core_root [[lindex $partition_pins 0] getNet]
set mclk_root [[lindex $link_pins 0] getNet]
foreach iterm [concat $partition_pins $link_pins $shift_pins] {
    $iterm disconnect
}

# strip parts
# Each port's part of a strip gets a core_clk root and tree of its own, joined to core_clk's root by
# a trunk later. The tool's tree would gather in the spine and reach the strips over long wires, and
# one tree over a whole strip leaves its ends too far apart for the shift taps.
set strip_parts {}
foreach {mux clock} $clock_muxes {
    set side [x_side [$block findInst $mux]]
    if {$side eq "spine"} continue
    set part port_[string map {fclk_ {}} $clock]
    set ys {}
    foreach pin [clock_sinks $clock] {
        lappend ys [um [lindex [[db_inst [get_full_name [$pin instance]]] getLocation] 1]]
    }
    set part_side($part) $side
    set part_y($part) [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set part_clock($part) $clock
    lappend strip_parts $part
}
# A port's Gray crossing ends in a strip join its own part, so that both ends of a crossing share
# their clock path in shift.
gray_crossings [lindex $corners 0]
set part_override {}
foreach {mux clock} $clock_muxes {
    set tap [lindex [split $mux .] 0]
    set side [x_side [$block findInst $mux]]
    if {$side eq "spine"} continue
    foreach {key index} {into_core 2 from_core 0} {
        if {![info exists crossings($tap,$key)]} continue
        foreach crossing $crossings($tap,$key) {
            set inst [[odb_iterm [lindex $crossing $index]] getInst]
            if {[dict exists $strip_member [$inst getName]] && [x_side $inst] eq $side} {
                dict set part_override [$inst getName] port_[string map {fclk_ {}} $clock]
            }
        }
    }
}
# a sink's part: its strip region's, or the spine's for a cell that placement held in no strip
proc part_of {inst} {
    global strip_parts strip_member part_override
    set name [$inst getName]
    if {[dict exists $part_override $name]} {
        return [dict get $part_override $name]
    }
    if {[dict exists $strip_member $name] && [dict get $strip_member $name] in $strip_parts} {
        return [dict get $strip_member $name]
    }
    return spine
}
set strip_nets {}
foreach part $strip_parts {
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$core_root getITerms] {
        if {![$iterm isInputSignal] || [part_of [$iterm getInst]] ne $part} continue
        lassign [$iterm getAvgXY] - x y
        lappend loads $iterm
        lappend xs [um $x]
        lappend ys [um $y]
    }
    if {![llength $loads]} {
        fail "no core_clk sinks in the strip part $part"
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    lappend strip_nets [drive_loads $clock_root_buffer core_clk_${part}_root $core_root $loads $x $y]
    [[$block findInst core_clk_${part}_root] findITerm A] disconnect
    puts [format "core_clk %s strip root at %.1f %.1f um for %d sinks" $part $x $y [llength $loads]]
}

# trees
# Fanout is limited to 8 in the kit's Liberty, clock nets included, so leaves cluster by 8 at most.
# The SRAMs share each tree with the registers rather than a macro tree of their own.
set tree_nets [list [$core_root getName] {*}[lmap net $strip_nets {$net getName}]]
foreach {mux clock} $clock_muxes {
    lappend tree_nets [[[[$block findInst $mux] findITerm X] getNet] getName]
}
# Each gated clock gets a tree of its own, which the tool counts into its gate's clock pin as an
# insertion delay, so that the gated registers arrive with the free ones. The names keep their
# escaped brackets and go to the tool as one string.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit_clock_gate} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set_wire_rc -clock -layers $clock_rc_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none \
    -clk_nets [join $tree_nets]
set_propagated_clock [all_clocks]

# spine root at the pad
# The tool's root buffers stand among the spine's sinks, far from core_clk's pad, and the pad roots
# that end this stage would speed the spine alone. A root buffer beside the pad drives them from
# the start, so that every balance below sees the spine as it will be driven.
lassign [[[$core_root getFirstOutput] getInst] getLocation] pad_x -
set spine_loads [lmap iterm [$core_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set spine_root [drive_loads $clock_root_buffer core_clk_spine_root $core_root $spine_loads [um $pad_x] [um [[$block getCoreArea] yMin]]]

# leaf repeaters
# The fclk and mclk trees are too small for the tool's sink clustering, so their last level spreads
# wide with slow slopes. core_clk's tree keeps its leaves as built, since repeaters there would add
# a buffer to some sinks and not their neighbours, except for a lone sink far from its driver.
proc split_leaves {} {
    global leaf_reach leaf_buffer core_leaf_reach
    set block [ord::get_db_block]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set reach [ord::microns_to_dbu [expr {[string match *core_clk* [$net getName]] ? $core_leaf_reach : $leaf_reach}]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] - x0 y0
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} continue
            # a repeater would push a lock-up latch's insertion past the tree's limit
            if {[string match scan_lockup_* [$inst getName]]} continue
            lassign [$iterm getAvgXY] - x y
            if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
            dict lappend groups "[expr {$x / $reach}] [expr {$y / $reach}]" $iterm
        }
        if {![dict size $groups]} continue
        incr nets
        dict for {key loads} $groups {
            set xs 0
            set ys 0
            foreach iterm $loads {
                lassign [$iterm getAvgXY] - x y
                incr xs $x
                incr ys $y
            }
            set n [llength $loads]
            drive_loads $leaf_buffer clkleaf_$count $net $loads [um [expr {$xs / $n}]] [um [expr {$ys / $n}]]
            incr count
        }
    }
    puts "leaf repeaters: $count on $nets tree nets"
}
split_leaves

# strip branch repeaters
# The strip trees are tall and narrow, and a branch that runs far up the strip reaches its far loads
# late, so those loads get a repeater of their own.
proc split_branches {} {
    global branch_reach clock_root_buffer
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $branch_reach]
    set count 0
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^clkbuf_.*(core_clk_port_\w_root_net|fclk_\w_root)$} [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] - x0 y0
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            if {abs($x - $x0) + abs($y - $y0) <= $reach} continue
            dict lappend groups "[expr {$x / $reach}] [expr {$y / $reach}]" $iterm
        }
        dict for {key loads} $groups {
            set xs 0
            set ys 0
            foreach iterm $loads {
                lassign [$iterm getAvgXY] - x y
                incr xs $x
                incr ys $y
            }
            set n [llength $loads]
            drive_loads $clock_root_buffer clkbranch_$count $net $loads [um [expr {$xs / $n}]] [um [expr {$ys / $n}]]
            incr count
        }
    }
    puts "strip branch repeaters: $count"
}
split_branches
split_clock_fanout $clock_root_buffer 8 clkbuf_*

# gated branches
# The tool counts each gate's subtree into the gate's clock pin by its own estimate, which left the
# top's gated registers about 0.3 ns ahead of the free ones of their clock. A gate whose registers
# are early takes delay buffers at its clock input, one for each balance step of the difference.
proc gate_above {iterm} {
    global kit_clock_gate
    for {set hops 0} {$hops < 32} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $kit_clock_gate} {
            return $inst
        }
        if {[set iterm [$inst findITerm A]] eq "NULL"} {
            return ""
        }
    }
    return ""
}
estimate_parasitics -placement
set gate_delays 0
set gates_raised 0
foreach clock [concat core_clk [lmap {mux clock} $clock_muxes {set clock}]] {
    set free {}
    array unset gated
    foreach pin [clock_sinks $clock] {
        set iterm [[db_inst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
        set arrival [rise_arrival $pin $clock [lindex $corners 0]]
        set gate [gate_above $iterm]
        if {$gate eq ""} {
            lappend free $arrival
        } else {
            lappend gated($gate) $arrival
        }
    }
    if {![llength $free]} continue
    lassign [spread $free] - - free_mean -
    foreach gate [array names gated] {
        lassign [spread $gated($gate)] - - mean -
        set stages [expr {int(round(($free_mean - $mean) / $clock_balance_step))}]
        set input [$gate findITerm CLK]
        lassign [$gate getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name [$gate getName]_delay_$stage
            drive_loads $clock_balance_buffer [string map {. _ \\ {} [ _ ] _} $name] [$input getNet] [list $input] [um $x] [um $y]
            incr gate_delays
        }
        if {$stages > 0} {
            puts [format "%s: gate %s %.3f ns against %.3f ns, %d delay buffers" $clock [$gate getName] $mean $free_mean $stages]
        }
        # A late gate takes its clock from a tree level higher, up to its tree's root, while that
        # leaves it nearer the free registers than it was: a level saves the arrival between the two
        # nets, which is often more than one balance step, so a level that would leave the gate
        # earlier than it is late stays.
        # A leaf repeater that drives the gate alone moves up with it and keeps its slope.
        set levels 0
        set late [expr {$mean - $free_mean}]
        set driver [[$input getNet] getFirstOutput]
        while {$driver ne "NULL" && [string match clkleaf_* [[$driver getInst] getName]]
                && [llength [[$input getNet] getITerms]] == 2} {
            set input [[$driver getInst] findITerm A]
            set driver [[$input getNet] getFirstOutput]
        }
        set input_arrival [rise_arrival [$input getName] $clock [lindex $corners 0]]
        while {$stages < 0 && $late > $clock_balance_step / 2 && $input_arrival ne ""} {
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^clk(buf|leaf)_} [[$driver getInst] getName]]} break
            set above [[[$driver getInst] findITerm A] getNet]
            set upper [$above getFirstOutput]
            if {$upper eq "NULL" || ![regexp {^clk(buf|leaf)_} [[$upper getInst] getName]]} break
            # the kit's fanout limit of 8 binds the tree nets too
            if {[llength [lmap iterm [$above getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] >= 8} break
            set upper_arrival [rise_arrival [[[$driver getInst] findITerm A] getName] $clock [lindex $corners 0]]
            if {$upper_arrival eq ""} break
            set saved [expr {$input_arrival - $upper_arrival}]
            if {$saved >= 2 * $late} break
            $input disconnect
            $input connect $above
            set late [expr {$late - $saved}]
            set input_arrival $upper_arrival
            incr levels
        }
        if {$levels > 0} {
            puts [format "%s: gate %s %.3f ns against %.3f ns, %d levels up, %.3f ns late left" $clock [$gate getName] $mean $free_mean $levels $late]
            incr gates_raised
        } elseif {$stages < 0} {
            puts [format "%s: gate %s %.3f ns against %.3f ns, late and left" $clock [$gate getName] $mean $free_mean]
        }
    }
}
puts "gated branches: $gate_delays delay buffers, $gates_raised late gates raised"
estimate_parasitics -placement

# strip trunks
# Each trunk runs from core_clk's pad up the spine to the channel between the partitions, through
# the channel and along the strip to its root, with a buffer at every trunk step.
# The first buffer stands at the start, so that core_clk's pad drives short wires only.
proc trunk {name net points} {
    global clock_root_buffer clock_trunk_step
    set stage 0
    set travelled $clock_trunk_step
    lassign [lindex $points 0] x y
    foreach point [lrange $points 1 end] {
        lassign $point next_x next_y
        set length [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set done 0.0
        while {$length - $done + $travelled >= $clock_trunk_step} {
            set done [expr {$done + $clock_trunk_step - $travelled}]
            set travelled 0.0
            set fraction [expr {$length > 0 ? $done / $length : 0.0}]
            set net [drive_loads $clock_root_buffer ${name}_$stage $net {} \
                [expr {$x + $fraction * ($next_x - $x)}] [expr {$y + $fraction * ($next_y - $y)}]]
            incr stage
        }
        set travelled [expr {$travelled + $length - $done}]
        lassign $point x y
    }
    return $net
}
set root_driver [[$core_root getFirstOutput] getInst]
lassign [$root_driver getLocation] root_x -
set root_x [um $root_x]
set channel {}
foreach iterm $partition_pins {
    set box [[$iterm getInst] getBBox]
    lappend channel [um [$box yMin]] [um [$box yMax]]
}
set channel [lsort -unique -real $channel]
set channel_y [expr {([lindex $channel 1] + [lindex $channel 2]) / 2.0}]
set strip_trunks {}
foreach side $strip_parts {
    set strip_root [$block findInst core_clk_${side}_root]
    lassign [$strip_root getLocation] x y
    set x [um $x]
    set y [um $y]
    set net [trunk core_clk_${side}_trunk $core_root [list [list $root_x [um [$core yMin]]] \
        [list $root_x $channel_y] [list $x $channel_y] [list $x $y]]]
    [$strip_root findITerm A] connect $net
    set first [$block findInst core_clk_${side}_trunk_0]
    lappend strip_trunks [expr {$first eq "NULL" ? [$strip_root findITerm A] : [$first findITerm A]}]
}
estimate_parasitics -placement

# partition branch
# From the core_clk root a trunk runs up the spine to the middle of the four clock pins and splits
# there into one branch for each pair of partitions at the height of their pins.
set pin_xs [lmap iterm $partition_pins {ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]}]
set pin_ys [lmap iterm $partition_pins {ord::dbu_to_microns [lindex [$iterm getAvgXY] 2]}]
set trunk_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set root_driver [[$core_root getFirstOutput] getInst]
lassign [$root_driver getLocation] root_x root_y
set y [ord::dbu_to_microns $root_y]
set net $core_root
set stage 0
while {$middle_y - $y > $clock_trunk_step} {
    set y [expr {$y + $clock_trunk_step}]
    set net [drive_loads $clock_root_buffer partition_trunk_$stage $net {} $trunk_x $y]
    incr stage
}
set trunk $net
set middle [drive_loads $clock_root_buffer partition_trunk_$stage $trunk {} $trunk_x $middle_y]
set branch 0
foreach row [lsort -unique -real $pin_ys] {
    set loads [lmap iterm $partition_pins y $pin_ys {expr {$y == $row ? $iterm : [continue]}}]
    drive_loads $clock_root_buffer partition_branch_$branch $middle $loads $trunk_x $row
    incr branch
}

# link leaves
# A band root next to the mclk mux drives the link's leaf buffers, so that the path up to it is
# common to cap_clk and the lanes. Sinks split from west to east into groups of at most six, each
# with its buffer at the group's centre one row below the band's top row.
lassign [[[$mclk_root getFirstOutput] getInst] getLocation] x y
set band [drive_loads $link_band_buffer link_band $mclk_root {} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
set order [lsort -integer -index 0 [lmap iterm $link_pins {
    list [lindex [[$iterm getInst] getLocation] 0] $iterm
}]]
set groups [expr {([llength $order] + $link_leaf_fanout - 1) / $link_leaf_fanout}]
set per_group [expr {([llength $order] + $groups - 1) / $groups}]
set core [$block getCoreArea]
set leaf_y [ord::dbu_to_microns [expr {[$core yMax] - 3 * [[[lindex [$block getRows] 0] getBBox] dy] / 2}]]
for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $order [expr {$g * $per_group}] [expr {($g + 1) * $per_group - 1}]]
    set xs [lmap member $members {lindex $member 0}]
    set centre [ord::dbu_to_microns [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]]
    drive_loads $link_leaf_buffer link_leaf_$g $band [lmap member $members {lindex $member 1}] $centre $leaf_y
}
estimate_parasitics -placement

# lane edge trim
# The output pads pass a rising lane more slowly than a falling one into 10 pF. Each lane's buffer
# gives way to a NOR and a NAND, whose stacked devices both slow the falling edge, so that the
# cap_clk lead can centre both edges in the window.
if {[llength $link_lane_trim]} {
    lassign $link_lane_trim nor_master nand_master
    set db [ord::get_db]
    set lane 0
    foreach port [lsort -dictionary [lmap port [get_ports $timing_excluded_ports] {get_full_name $port}]] {
        set c2p [[$block findInst [pad_of $port]] findITerm c2p]
        set out [$c2p getNet]
        set driver [[$out getFirstOutput] getInst]
        lassign [$driver getLocation] x y
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            # the lane's buffer from placement gives way to the two cells
            set in [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
        } else {
            set in $out
            $c2p disconnect
            set out [odb::dbNet_create $block link_trim_${lane}_out]
            $c2p connect $out
        }
        set name link_trim_$lane
        set nor [odb::dbInst_create $block [$db findMaster $nor_master] ${name}_nor]
        set nand [odb::dbInst_create $block [$db findMaster $nand_master] ${name}_nand]
        set low [odb::dbInst_create $block [$db findMaster [lindex $kit_tie_low 0]] ${name}_low]
        set high [odb::dbInst_create $block [$db findMaster [lindex $kit_tie_high 0]] ${name}_high]
        set middle [odb::dbNet_create $block ${name}_middle]
        set low_net [odb::dbNet_create $block ${name}_low_net]
        set high_net [odb::dbNet_create $block ${name}_high_net]
        [$low findITerm [lindex $kit_tie_low 1]] connect $low_net
        [$high findITerm [lindex $kit_tie_high 1]] connect $high_net
        foreach mterm [[$nor getMaster] getMTerms] {
            set pin [$mterm getName]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            switch $pin {
                A { [$nor findITerm A] connect $in }
                Y { [$nor findITerm Y] connect $middle }
                default { [$nor findITerm $pin] connect $low_net }
            }
        }
        [$nand findITerm A] connect $middle
        [$nand findITerm B] connect $high_net
        [$nand findITerm Y] connect $out
        foreach inst [list $nor $nand $low $high] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        incr lane
    }
    global_connect
    puts "lane edge trim on $lane lanes: $nor_master and $nand_master"
}

# receive lane edge trim
# The input pads pass a falling lane about 0.8 ns later than a rising one at the slow corner, and
# lanes switch both ways at one fclk edge. Each lane passes NAND and NOR stages with their other
# inputs tied off, whose stacked devices slow a rising lane alone.
# Each new net's name differs from every cell's, since a SPEF reader takes a node such as
# lane_trim_a_0_1:12 for the pin of a cell of that name and drops the node.
if {[llength $rx_lane_trim]} {
    set db [ord::get_db]
    set lanes 0
    foreach port {a b c d} {
        set names [list rx_${port}_frame]
        for {set i 0} {$i < 8} {incr i} {
            lappend names rx_${port}_data\[$i\]
        }
        set index 0
        foreach lane $names {
            set name lane_trim_${port}_$index
            set p2c [[$block findInst [pad_of $lane]] findITerm p2c]
            set out [$p2c getNet]
            set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {![llength $loads]} {
                fail "$lane has no load on its pad"
            }
            # inward of the lane flop, which stays anchored in front of its pad
            lassign [[lindex $loads 0] getAvgXY] - x y
            set inward [expr {$x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
            set x [expr {$x + $inward * [ord::microns_to_dbu $lane_trim_offset]}]
            $p2c disconnect
            set previous [odb::dbNet_create $block ${name}_in]
            $p2c connect $previous
            set high [odb::dbInst_create $block [$db findMaster [lindex $kit_tie_high 0]] ${name}_high]
            set low [odb::dbInst_create $block [$db findMaster [lindex $kit_tie_low 0]] ${name}_low]
            set high_net [odb::dbNet_create $block ${name}_high_net]
            set low_net [odb::dbNet_create $block ${name}_low_net]
            [$high findITerm [lindex $kit_tie_high 1]] connect $high_net
            [$low findITerm [lindex $kit_tie_low 1]] connect $low_net
            set cells [list $high $low]
            set stage 0
            foreach master $rx_lane_trim {
                set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$stage]
                set tie [expr {[string match *nand* $master] ? $high_net : $low_net}]
                set next [expr {$stage == [llength $rx_lane_trim] - 1 ? $out : [odb::dbNet_create $block ${name}_${stage}_net]}]
                foreach mterm [[$inst getMaster] getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND}} continue
                    switch [$mterm getName] {
                        A { [$inst findITerm A] connect $previous }
                        Y { [$inst findITerm Y] connect $next }
                        default { [$inst findITerm [$mterm getName]] connect $tie }
                    }
                }
                lappend cells $inst
                set previous $next
                incr stage
            }
            foreach inst $cells {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            incr index
            incr lanes
        }
    }
    global_connect
    puts "receive lane edge trim on $lanes lanes: [join $rx_lane_trim { }]"
}

# cap_clk lead
# cap_clk must reach its pad's input a set lead after the lanes reach theirs, so that the pads'
# outputs straddle its falling edge. The cap_clk cell is sized to drive its pad like the lanes'
# buffers, and a chain of delay buffers ahead of it makes the lead. The chain's length is read
# off the link window reports, one corner a session, since a session with both corners loaded
# mixes them in cap_clk's latency.
set cap_cell [[lindex $link_pins 0] getInst]
$cap_cell swapMaster [[ord::get_db] findMaster $cap_clock_cell]
lassign [$cap_cell getLocation] x y
for {set stage 0} {$stage < $link_lead_stages} {incr stage} {
    set input [$cap_cell findITerm A]
    drive_loads $link_lead_buffer cap_clk_delay_$stage [$input getNet] [list $input] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}
estimate_parasitics -placement

# core_clk balance
# The top's leaves must arrive with the partitions' own leaves, a partition's insertion after its
# pin. Buffers go in at the root of whichever side is early until the top's mean arrival is
# within half a buffer of the partitions' leaves.
set partition_insertion [view_insertion $partition_views/${partition}_slow.lib core_clk]
set partition_cells [lmap iterm $partition_pins {[$iterm getInst] getName}]
set top_sinks [clock_sinks core_clk $partition_cells]
set tree_root [lmap iterm [$spine_root getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getInst] getSourceType] eq "TIMING" ? $iterm : [continue]}
}]

# strips against the spine
# Each strip's trunk or the spine's tree root takes delay buffers, whichever is early, until the
# strips' mean arrivals are within half a buffer of the spine's.
proc sink_side {pin} {
    return [part_of [db_inst [get_full_name [$pin instance]]]]
}
foreach side [concat spine $strip_parts] {
    set side_sinks($side) {}
}
foreach pin [clock_sinks core_clk $partition_cells] {
    lappend side_sinks([sink_side $pin]) $pin
}
proc side_mean {side} {
    lassign [spread [lmap pin $::side_sinks($side) {rise_arrival $pin core_clk [lindex $::corners 0]}]] - - mean -
    return $mean
}
set head(spine) $tree_root
foreach side $strip_parts trunk $strip_trunks {
    set head($side) [list $trunk]
}
set delay_stage 0
while {$delay_stage < 2 * $clock_balance_limit} {
    set spine_mean [side_mean spine]
    set late [list spine $spine_mean]
    set early {}
    foreach side $strip_parts {
        set mean [side_mean $side]
        puts [format "core_clk %s strip mean %.3f ns, spine %.3f ns" $side $mean $spine_mean]
        if {$mean < $spine_mean - $clock_balance_step / 2} {
            lappend early $side
        } elseif {$mean > $spine_mean + $clock_balance_step / 2} {
            set early [list spine]
            break
        }
    }
    if {![llength $early]} break
    foreach side $early {
        set pins $head($side)
        lassign [[[lindex $pins 0] getInst] getLocation] x y
        set name core_clk_${side}_delay_$delay_stage
        drive_loads $clock_balance_buffer $name [[lindex $pins 0] getNet] $pins [um $x] [um $y]
        set head($side) [list [[$block findInst $name] findITerm A]]
        incr delay_stage
    }
    estimate_parasitics -placement
}
set tree_root [concat $head(spine) {*}[lmap side $strip_parts {set head($side)}]]
set trunk_root [[$block findInst partition_trunk_0] findITerm A]
set delay_stage 0
while 1 {
    lassign [spread [lmap pin $top_sinks {rise_arrival $pin core_clk $slow}]] count least mean most
    set partition_arrival [tcl::mathfunc::max {*}[lmap iterm $partition_pins {
        rise_arrival [$iterm getName] core_clk $slow
    }]]
    set target [expr {$partition_arrival + $partition_insertion}]
    puts [format "core_clk top leaves %d, %.3f to %.3f, mean %.3f ns; partition pins %.3f ns, their leaves %.3f ns" \
        $count $least $most $mean $partition_arrival $target]
    if {abs($mean - $target) <= $clock_balance_step / 2 || $delay_stage >= $clock_balance_limit} {
        break
    }
    # a buffer at each head of the early side, so that one step is one buffer's delay
    set heads [expr {$mean < $target ? $tree_root : [list $trunk_root]}]
    set next {}
    foreach pin $heads {
        lassign [[$pin getInst] getLocation] x y
        set name core_clk_delay_${delay_stage}_[llength $next]
        drive_loads $clock_balance_buffer $name [$pin getNet] [list $pin] [um $x] [um $y]
        lappend next [[$block findInst $name] findITerm A]
    }
    if {$mean < $target} {
        set tree_root $next
    } else {
        set trunk_root [lindex $next 0]
    }
    estimate_parasitics -placement
    incr delay_stage
}

# shift clock taps
# In shift each Gray crossing is a path on core_clk, and the derates charge hold with the clock path
# that its two ends do not share. Each tap therefore branches from core_clk's tree as deep as its
# crossings' core_clk ends share a path, a strip tap at its strip part's trunk end and a spine tap
# at the deepest shared node that is not late.
lassign [$root_driver getLocation] root_x root_y
set root_x [um $root_x]
set root_y [um $root_y]
foreach {mux clock} $clock_muxes {
    set name [lindex [split $mux .] 0]
    set output [rise_arrival $mux/X $clock $slow]
    set mux_delay [expr {$output - [rise_arrival $mux/A0 $clock $slow]}]
    lassign [spread [lmap sink [clock_sinks $clock] {rise_arrival $sink $clock $slow}]] - - clock_mean -
    set offset($name) [expr {$clock_mean - $output + $mux_delay}]
}

proc core_mean {} {
    global top_sinks slow
    lassign [spread [lmap pin $top_sinks {rise_arrival $pin core_clk $slow}]] - - mean -
    return $mean
}

# A tap aims shift_tap_lead ahead of the arrival at which its crossings balance, since the fclk trees
# read later routed than placed. A clock without crossings both ways aims at the trees' means.
gray_crossings $slow
proc tap_target {tap} {
    global offset slow shift_tap_lead
    set wanted [tap_wanted $tap $slow]
    if {$wanted eq ""} {
        return [expr {[core_mean] - $offset($tap)}]
    }
    return [expr {$wanted - $shift_tap_lead}]
}

# the cells above a clock pin in core_clk's tree, from the pad down to the pin's driver, a clock gate
# passed by its clock input
proc clock_path {iterm} {
    set path {}
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} break
        set inst [$driver getInst]
        set path [linsert $path 0 $inst]
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm CLK]
        }
        if {$iterm eq "NULL"} break
    }
    return $path
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "no output on [$inst getName]"
}

# the core_clk ends of a tap's crossings on the same side as its mux, and the cells above them all
proc tap_common_path {tap side} {
    global crossings
    set paths {}
    foreach {key index} {into_core 2 from_core 0} {
        if {![info exists crossings($tap,$key)]} continue
        foreach crossing $crossings($tap,$key) {
            set iterm [odb_iterm [lindex $crossing $index]]
            if {[part_of [$iterm getInst]] eq $side} {
                lappend paths [clock_path $iterm]
            }
        }
    }
    if {![llength $paths]} {
        return {}
    }
    set common {}
    for {set i 0} {$i < [llength [lindex $paths 0]]} {incr i} {
        set node [lindex $paths 0 $i]
        foreach path $paths {
            if {[lindex $path $i] ne $node} {
                return $common
            }
        }
        lappend common $node
    }
    return $common
}

# a tap's trunk from a branch net at a point to its mux, and the tap's cells taken out again
proc build_tap {name pin net points} {
    global block tap_head
    $pin connect [trunk ${name}_shift_trunk $net $points]
    set first [$block findInst ${name}_shift_trunk_0]
    set tap_head($name) [expr {$first eq "NULL" ? $pin : [$first findITerm A]}]
}
proc clear_tap {name pin} {
    global block
    $pin disconnect
    foreach inst [$block getInsts] {
        if {![string match ${name}_shift_trunk_* [$inst getName]] && ![string match ${name}_shift_delay_* [$inst getName]]} continue
        set net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
proc point_of {inst} {
    lassign [$inst getLocation] x y
    return [list [um $x] [um $y]]
}

# strip taps from their strip parts' trunk ends
foreach side $strip_parts {
    set strip_cell($side) [$block findInst core_clk_${side}_root]
    set strip_end($side) [[$strip_cell($side) findITerm A] getNet]
    set strip_head($side) [$strip_cell($side) findITerm A]
}
set spine_taps {}
foreach {mux clock} $clock_muxes pin $shift_pins {
    set name [lindex [split $mux .] 0]
    set tap_pin($name) $pin
    set side [expr {[x_side [$pin getInst]] eq "spine" ? "spine" : "port_[string map {fclk_ {}} $clock]"}]
    set tap_side($name) $side
    if {$side eq "spine"} {
        lappend spine_taps $name
        continue
    }
    set common [tap_common_path $name $side]
    if {$strip_cell($side) ni $common} {
        puts "$name: its crossings' core_clk ends in the strip part $side do not all hang from the part's root"
    }
    lassign [point_of $strip_cell($side)] x0 y0
    lassign [$pin getAvgXY] - x y
    build_tap $name $pin $strip_end($side) [list [list $x0 $y0] [list $x0 [um $y]] [list [um $x] [um $y]]]
    set tap_branch($name) "the strip part $side's trunk end"
}
estimate_parasitics -placement

# core delay behind the branch points while a strip tap is late
set spine_heads [lrange $tree_root 0 end-[llength $strip_parts]]
set delay_stage 0
while {$delay_stage < 2 * $clock_balance_limit} {
    set late -1e9
    foreach name [array names tap_pin] {
        if {$tap_side($name) eq "spine"} continue
        set late [expr {max($late, [rise_arrival [$tap_pin($name) getName] core_clk $slow] - [tap_target $name])}]
    }
    puts [format "core_clk leaves %.3f ns, latest strip tap %.3f ns late" [core_mean] $late]
    if {$late <= $clock_balance_step / 2} break
    for {set stages [expr {max(1, int($late / $clock_balance_step))}]} {$stages > 0} {incr stages -1} {
        set next {}
        foreach pin [concat $spine_heads [list $trunk_root] [lmap side $strip_parts {set strip_head($side)}]] {
            lassign [[$pin getInst] getLocation] x y
            set cell core_clk_shift_delay_${delay_stage}_[llength $next]
            drive_loads $clock_balance_buffer $cell [$pin getNet] [list $pin] [um $x] [um $y]
            lappend next [[$block findInst $cell] findITerm A]
        }
        set parts [llength $strip_parts]
        set spine_heads [lrange $next 0 end-[expr {$parts + 1}]]
        set trunk_root [lindex $next end-$parts]
        foreach side $strip_parts pin [lrange $next end-[expr {$parts - 1}] end] {
            set strip_head($side) $pin
        }
        incr delay_stage
    }
    estimate_parasitics -placement
}

# spine taps from the deepest shared node that is not late
foreach name $spine_taps {
    set pin $tap_pin($name)
    set common [tap_common_path $name spine]
    if {![llength $common]} {
        set common [list [[$core_root getFirstOutput] getInst]]
    }
    lassign [$pin getAvgXY] - x y
    set x [um $x]
    set y [um $y]
    for {set index [expr {[llength $common] - 1}]} {$index >= 0} {incr index -1} {
        set node [lindex $common $index]
        set node_output [output_of $node]
        if {$index > 0 && [rise_arrival [$node_output getName] core_clk $slow] > [tap_target $name]} continue
        lassign [point_of $node] x0 y0
        build_tap $name $pin [$node_output getNet] \
            [list [list $x0 $y0] [list $root_x $y0] [list $root_x $y] [list $x $y]]
        estimate_parasitics -placement
        set late [expr {[rise_arrival [$pin getName] core_clk $slow] - [tap_target $name]}]
        puts [format "%s from %s: %.3f ns late" $name [$node getName] $late]
        if {$late <= $clock_balance_step / 2 || $index == 0} break
        clear_tap $name $pin
    }
    set tap_branch($name) [$node getName]
}

set core_mean [core_mean]
foreach name [lsort [array names tap_pin]] {
    set target [tap_target $name]
    set tap_input $tap_head($name)
    lassign [[$tap_input getInst] getLocation] x y
    set delay_stage 0
    while {[rise_arrival [$tap_pin($name) getName] core_clk $slow] < $target - $clock_balance_step / 2 && $delay_stage < $clock_balance_limit} {
        drive_loads $clock_balance_buffer ${name}_shift_delay_$delay_stage [$tap_input getNet] [list $tap_input] [um $x] [um $y]
        set tap_input [[$block findInst ${name}_shift_delay_$delay_stage] findITerm A]
        estimate_parasitics -placement
        incr delay_stage
    }
    puts [format "%s shift input from %s at %.3f ns, %.3f ns wanted (the trees' means would want %.3f ns)" $name \
        $tap_branch($name) [rise_arrival [$tap_pin($name) getName] core_clk $slow] $target [expr {$core_mean - $offset($name)}]]
}

# pad roots
# core_clk's pad drives the heads of the delay chains and any tap branched at the pad. A root buffer
# at the trunks' start takes each group of up to eight of them, the kit's fanout limit, so that the
# pad drives short wires only; each delays its branches alike and leaves the balance as it stands.
set pad_loads [lmap iterm [$core_root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set groups [expr {([llength $pad_loads] + 7) / 8}]
for {set index 0} {$index < $groups} {incr index} {
    set group [lrange $pad_loads [expr {$index * 8}] [expr {$index * 8 + 7}]]
    drive_loads $clock_root_buffer core_clk_pad_root_$index $core_root $group $root_x [um [$core yMin]]
    puts "core_clk pad root $index drives [llength $group] pins"
}
detailed_placement

# timing repair against the built tree
# The link's launch cells, leaves and lane buffers are matched by hand and judged by the link
# window reports, so repair leaves them alone.
set ::clock_tree_built 1
read_constraints func
free_test_inputs
estimate_parasitics -placement
set link_cells [concat [lmap iterm $link_pins {[$iterm getInst] getName}] \
    [lmap port [get_ports $timing_excluded_ports] {
        set pad [pad_of [get_full_name $port]]
        lmap inst [pad_neighbours $pad c2p] {$inst getName}
    }] [lmap inst [$block getInsts] {expr {[string match link_trim_* [$inst getName]] || [string match lane_trim_* [$inst getName]] ? [$inst getName] : [continue]}}]]
set_dont_touch [get_cells [lsort -unique [join $link_cells]]]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
unset_dont_touch [get_cells [lsort -unique [join $link_cells]]]

check_constraints
check_supplies
save_stage 4_cts
