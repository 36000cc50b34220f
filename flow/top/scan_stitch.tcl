# Chain k runs from scan_in[k] through the top's flops nearest partition k, then through that
# partition's own chain, to scan_out[k]. Each segment takes its flops one clock tree at a time, with a
# lock-up latch where it passes from one tree to the next, since in shift the trees meet only at
# core_clk's pin and differ by more than a hold margin. A synchroniser's stages stay together, so that
# each first stage still feeds its next stage and nothing else.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters [dict values $kit_scan_flops]
set chain_partitions {0 u_part_a 1 u_part_b 2 u_part_c 3 u_part_d}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# a gated register shifts on the tree of its gate's clock, since scan_en opens every gate
proc clock_net_of {inst} {
    global kit_clock_gate
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName] has no clock"
    }
    set driver [$net getFirstOutput]
    while {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $kit_clock_gate} {
        set net [[[$driver getInst] findITerm CLK] getNet]
        if {$net eq "NULL"} {
            fail "clock gate [[$driver getInst] getName] has no clock"
        }
        set driver [$net getFirstOutput]
    }
    return [$net getName]
}

# the flop whose D a first stage drives
proc next_stage {inst} {
    global scan_masters
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lappend loads $iterm
    }
    if {[llength $loads] != 1} {
        fail "synchroniser stage [$inst getName] drives [llength $loads] pins"
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] getName] ni $scan_masters} {
        fail "synchroniser stage [$inst getName] drives [[$load getInst] getName]/[[$load getMTerm] getName]"
    }
    return [$load getInst]
}

# scan flops in units, a synchroniser's stages as one
set flops [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] in $scan_masters ? $inst : [continue]}
}]
if {![llength $flops]} {
    fail "no scan flops to stitch"
}
set followers {}
set taken {}
foreach inst $flops {
    if {[string match *stage1* [$inst getName]]} {
        set next [next_stage $inst]
        dict set followers $inst $next
        dict set taken $next 1
    }
}
set units {}
foreach inst $flops {
    if {[dict exists $taken $inst]} continue
    set members [list $inst]
    while {[dict exists $followers [lindex $members end]]} {
        lappend members [dict get $followers [lindex $members end]]
    }
    lappend units [list [center_of $inst] [clock_net_of $inst] $members]
}

# units to partitions
# Each chain holds its partition's chain as well, so the top's flops are split evenly. Units whose
# nearest partition is much nearer than their second go first, each to the nearest partition
# with room left.
foreach {chain partition} $chain_partitions {
    set partition_center($chain) [center_of [$block findInst $partition]]
    set segment($chain) {}
}
set chains [expr {[llength $chain_partitions] / 2}]
set room [expr {([llength $units] + $chains - 1) / $chains}]
set ranked {}
foreach unit $units {
    set choices [lsort -real -index 1 [lmap {chain partition} $chain_partitions {
        list $chain [distance [lindex $unit 0] $partition_center($chain)]
    }]]
    set regret [expr {[lindex $choices 1 1] - [lindex $choices 0 1]}]
    lappend ranked [list $regret [lmap choice $choices {lindex $choice 0}] $unit]
}
foreach item [lsort -real -decreasing -index 0 $ranked] {
    lassign $item - choices unit
    foreach chain $choices {
        if {[llength $segment($chain)] < $room} {
            lappend segment($chain) $unit
            break
        }
    }
}

# nearest neighbour walk through the units of one clock tree
proc walk {units start} {
    set order {}
    set here $start
    while {[llength $units]} {
        set best 0
        set best_distance -1
        set index 0
        foreach unit $units {
            set d [distance [lindex $unit 0] $here]
            if {$best_distance < 0 || $d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend order $unit
        set here [lindex $unit 0]
    }
    return $order
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "net $name exists"
    }
    return $net
}

proc place_near {inst location} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set master [$inst getMaster]
    lassign $location x y
    set x [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# scan enable as qualified by test_mode, shared with the clock gates and partitions
set scan_en_net [$block findNet scan_enable]
if {$scan_en_net eq "NULL" || [$scan_en_net getFirstOutput] eq "NULL"} {
    fail "no driven scan enable net scan_enable"
}
set latch_master [$db findMaster $kit_lockup_latch]
set tie_master [$db findMaster [lindex $kit_tie_high 0]]
set core_tree [[[[$block findInst u_pad_core_clk] findITerm p2c] getNet] getName]
set latches 0

foreach {chain partition} $chain_partitions {
    set part [$block findInst $partition]
    set entry [$part findITerm scan_in]
    set pad [$block findInst u_pad_scan_in_$chain]
    set scan_in_net [[$pad findITerm p2c] getNet]
    if {[$entry getNet] ne $scan_in_net} {
        fail "$partition/scan_in is not on scan_in\[$chain\]"
    }
    $entry disconnect

    # trees in order of their flops' distance from the pad, core_clk's own tree last, next to the partition's
    set here [center_of $pad]
    set trees {}
    foreach unit $segment($chain) {
        dict lappend trees [lindex $unit 1] $unit
    }
    set ranked {}
    dict for {tree members} $trees {
        if {$tree eq $core_tree} continue
        set sum 0.0
        foreach unit $members {
            set sum [expr {$sum + [distance [lindex $unit 0] $here]}]
        }
        lappend ranked [list $tree [expr {$sum / [llength $members]}]]
    }
    set tree_order [lmap item [lsort -real -index 1 $ranked] {lindex $item 0}]
    if {[dict exists $trees $core_tree]} {
        lappend tree_order $core_tree
    }

    set previous $scan_in_net
    set previous_tree ""
    set previous_location $here
    set length 0
    set chain_list [open $build/3_place.chain_$chain.scan w]
    puts $chain_list "scan_in\[$chain\]"
    foreach tree $tree_order {
        foreach unit [walk [dict get $trees $tree] $here] {
            if {$previous_tree ne "" && $previous_tree ne $tree} {
                set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$latches]
                set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_${latches}_tie]
                set high [new_net scan_lockup_${chain}_${latches}_high]
                set out [new_net scan_lockup_${chain}_${latches}_q]
                [$tie findITerm [lindex $kit_tie_high 1]] connect $high
                [$latch findITerm RESET_B] connect $high
                [$latch findITerm D] connect $previous
                [$latch findITerm GATE_N] connect [$block findNet $previous_tree]
                [$latch findITerm Q] connect $out
                place_near $latch $previous_location
                place_near $tie $previous_location
                puts $chain_list [$latch getName]
                set previous $out
                incr latches
            }
            foreach inst [lindex $unit 2] {
                [$inst findITerm $kit_scan_data] connect $previous
                [$inst findITerm $kit_scan_enable] connect $scan_en_net
                set q [$inst findITerm Q]
                set previous [$q getNet]
                if {$previous eq "NULL"} {
                    set previous [new_net [$inst getName]_scan]
                    $q connect $previous
                }
                puts $chain_list [$inst getName]
                incr length
            }
            set previous_tree $tree
            set previous_location [lindex $unit 0]
            set here $previous_location
        }
    }
    $entry connect $previous
    puts $chain_list $partition
    puts $chain_list "scan_out\[$chain\]"
    close $chain_list
    puts "scan: chain $chain, $length top flops on [llength $tree_order] trees before $partition"
}
puts "scan: $latches lock-up latches"
