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

# strip registers
# Placement left each port's dropped-notice counter, its Gray copy and its clock's reset
# synchroniser in the spine, beside the core's synchroniser of that copy and the logic that reads
# it: 17 registers of every fclk tree 0.9 to 1.3 mm from their strip (run 27's placement). Each
# fclk tree then reached into the spine, where fclk_a's insertion came to 3.656 ns at a lock-up
# latch (limit 3.5), scan_lockup_1_1 hung 967 um from its leaf buffer (435 ps of slope against
# 150), and the deeper fclk trees asked core_clk for 1.7 ns of delay to meet them in shift. Those
# registers move into their strip beside their tree's other registers, drawn together about their
# own centre, and with them the core's synchroniser stages that take their Gray copy and the tie
# cells that hold their pins, so that every fclk tree stays in its strip as planned. The logic
# between them stays where placement put it and is buffered by the repairs below.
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
set moved_cells 0
foreach {mux clock} $clock_muxes {
    set side [x_side [$block findInst $mux]]
    if {$side eq "spine"} continue
    set inside {}
    set strays {}
    foreach pin [clock_sinks $clock] {
        set inst [db_inst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        if {[x_side $inst] eq $side} {
            lappend inside $inst
        } else {
            lappend strays $inst
        }
    }
    if {![llength $strays]} continue
    # the core's synchroniser stages on a stray register's output
    set partners {}
    foreach inst $strays {
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        foreach iterm [[$q getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "D"} continue
            set load [$iterm getInst]
            set name [$load getName]
            if {![regexp {^(.*\.stage)1(\\?\[.*)?$} $name -> prefix]} continue
            foreach other [$block getInsts] {
                if {[string match [string map {[ \\[ ] \\] \\ \\\\} $prefix]* [$other getName]] && $other ni $partners} {
                    lappend partners $other
                }
            }
        }
    }
    set cells [concat $strays $partners]
    # tie cells on the moving cells' inputs go with them
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]
                && [$driver getInst] ni $cells} {
                lappend cells [$driver getInst]
            }
        }
    }
    set xs 0.0
    set ys 0.0
    foreach inst $inside {
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set to_x [expr {$xs / [llength $inside]}]
    set to_y [expr {$ys / [llength $inside]}]
    set xs 0.0
    set ys 0.0
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set from_x [expr {$xs / [llength $cells]}]
    set from_y [expr {$ys / [llength $cells]}]
    foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {int($to_x + $strip_register_spread * ($x - $from_x))}] \
            [expr {int($to_y + $strip_register_spread * ($y - $from_y))}]
    }
    incr moved_cells [llength $cells]
    puts [format "%s: %d registers outside the %s strip, %d synchroniser stages and %d tie cells with them, to %.1f %.1f um" \
        $clock [llength $strays] $side [llength $partners] [expr {[llength $cells] - [llength $strays] - [llength $partners]}] \
        [um $to_x] [um $to_y]]
}
if {$moved_cells} {
    detailed_placement
    estimate_parasitics -placement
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
# The partitions stand between the spine and the receiver strips, and the tool's tree gathers its
# branches in the spine, so that a strip's leaves hang off wires of up to 2 mm, 1.1 ns late at the
# slow corner. Each strip holds two ports, and each port's part of its strip gets a root and a tree
# of its own for its core_clk sinks, and a trunk that joins that root to core_clk's root once the
# trees stand. With one root a strip, the tree spanned the strip's 1.3 mm of height and its leaves
# at the strip's ends came 0.4 ns after those near the root at the fast corner, which the shift taps
# could not share out (the first trial of the strip taps). A sink belongs to the part of the port
# whose fclk registers' mean height lies nearest its own in its strip.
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
# The core_clk ends of a port's Gray crossings in its strip belong to its part wherever they lie:
# u_event_fifo_a's read pointer sits at the middle of the west strip, nearer port B's registers, and
# on port B's tree the crossing's two ends in shift shared only the pad (run 28's global route).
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
            if {[x_side $inst] eq $side} {
                dict set part_override [$inst getName] port_[string map {fclk_ {}} $clock]
            }
        }
    }
}
proc part_of {inst} {
    global strip_parts part_side part_y part_override
    set side [x_side $inst]
    if {$side eq "spine"} {
        return spine
    }
    if {[dict exists $part_override [$inst getName]]} {
        return [dict get $part_override [$inst getName]]
    }
    set y [um [lindex [$inst getLocation] 1]]
    set best ""
    foreach part $strip_parts {
        if {$part_side($part) ne $side} continue
        if {$best eq "" || abs($y - $part_y($part)) < abs($y - $part_y($best))} {
            set best $part
        }
    }
    if {$best eq ""} {
        fail "no strip part in the $side strip"
    }
    return $best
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
set_wire_rc -clock -layers $clock_rc_layers
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none -no_insertion_delay \
    -clk_nets $tree_nets
set_propagated_clock [all_clocks]

# leaf repeaters
# The fclk and mclk trees have too few sinks for the tool's sink clustering, so their last level
# drives up to eight sinks spread over some 150 x 280 um, and those clock pins saw up to 0.45 ns of
# slope at the slow corner, against sign-off's 150 ps at the typical one. The sinks of a tree net
# that lie further than leaf_reach from their driver are gathered in squares of that size, each
# square with a leaf buffer of its own at its sinks' centre.
# core_clk's tree is clustered by the tool and keeps its leaves as built: 204 repeaters on its
# nets gave some of its sinks one buffer more than their neighbours, and its skew over the
# registers of both levels rose to 0.878 ns on the first closing round's layout (run 20).
proc split_leaves {} {
    global leaf_reach leaf_buffer
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $leaf_reach]
    set count 0
    set nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match *core_clk* [$net getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
        lassign [$driver getAvgXY] - x0 y0
        set groups [dict create]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} continue
            # A lock-up latch stays on its leaf buffer: behind a repeater scan_lockup_1_1 took fclk_b
            # at 3.547 ns, over the tree's 3.5 ns (run 20).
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
# The tool's trees in the strips are tall and narrow, and some of their nets run a branch of 800 um
# or more up the strip: with the port registers in their strip, clkbuf_4_9__f_core_clk_west_root_net
# drove four loads 820 um away through 0.17 ns of wire and 0.33 ns of slope at the fast corner, so
# that u_event_fifo_a's synchronisers took core_clk 0.38 ns after their neighbours (the first trial
# of the strip taps). The fclk trees have such branches too: on run 28's global routes
# clkbuf_4_0__f_fclk_a_root reached a leaf 600 um away, round the event FIFO's SRAM, 0.40 ns late at
# the fast corner. The loads of a strip tree net, core_clk's or an fclk tree's, that lie further
# than branch_reach from their driver are gathered in squares of that size, each square with a
# repeater at its loads' centre.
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
# The output pads pass a rising lane more slowly than a falling one into 10 pF: on the first closing
# round's layout the rising lanes met the window's late side by 0.05 ns at the slow corner and by
# 0.02 ns at the fast one, while the falling lanes missed its early side by 0.03 ns at the slow
# corner with 0.28 ns to spare on their late side (run 20). Each lane's pad is therefore driven
# through a NOR with its other inputs tied low and a NAND with its other input tied high, in place
# of the lane's buffer: the NOR's stacked pull-ups and the NAND's stacked pull-downs both act on a
# falling lane, so that it reaches its pad later against a rising one, and the cap_clk lead then
# centres both edges in the window. The cells are matched by hand like the launch flops, so the
# repairs leave them alone (link_cells in flow/top/query.tcl).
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
        set low_net [odb::dbNet_create $block ${name}_low]
        set high_net [odb::dbNet_create $block ${name}_high]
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
set tree_root [lmap iterm [$core_root getITerms] {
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
# In shift every fclk and mclk leaf must arrive with the core_clk leaves, and each Gray crossing
# becomes a path on core_clk whose two ends take the clock through different branches. Until run 27
# every tap hung from core_clk's pad through a trunk of its own, so that the two ends of a crossing
# shared only the pad, with about 4 ns of clock path each that the other did not share; the 5%
# early and late derates set some 0.4 ns of that against each hold check at the slow corner, and
# sign-off found shift hold short by up to 0.164 ns at the fast corner at the Gray first stages.
# Each tap now branches from core_clk's tree where the core_clk ends of its crossings share their
# clock path, as deep as the tap's own way to its mux allows, so that the common path, which the
# pessimism removal gives back, holds most of the insertion:
# - a tap whose mux lies in a strip branches from the end of that strip's trunk, ahead of the strip
#   root. Its clock's tree from the mux is deeper than the strip's tree from its root, so the core
#   leaves take the difference as delay buffers behind each strip's branch point and at the heads
#   of the spine's tree and the partitions' trunk alike, which keeps the core's balance;
# - a tap whose mux lies in the spine branches from the deepest node of the spine's tree that its
#   crossings' core_clk ends share and from which its way to the mux is not late.
# The early taps then take delay buffers at their branch point until they meet their target.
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

# A tap is set by the Gray crossings between its clock and core_clk (tap_wanted in
# flow/top/clocks.tcl), ahead of that arrival by shift_tap_lead, and the closing round trims each
# tap on the routed layout with delay buffers (flow/top/eco_edits.tcl). The fclk trees read later
# routed than placed: on the second closing round's layout (run 22) the fclk_a and fclk_b registers'
# mean arrivals came 0.48 and 0.24 ns after placement's estimate of the same trees, and core_clk's
# at the event FIFOs 0.10 to 0.16 ns after, while those trees still reached into the spine. A clock
# without crossings of both directions keeps the trees' means.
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
    }] [lmap inst [$block getInsts] {expr {[string match link_trim_* [$inst getName]] ? [$inst getName] : [continue]}}]]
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
