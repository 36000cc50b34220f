source flow/lib/common.tcl
source $level_dir/query.tcl
source $level_dir/clocks.tcl
source $level_dir/eco_checks.tcl

# settings of this step
set slow_corner [lindex $corners 0]
set fast_corner fast
set shift_hold_margin 0.0
# the buffer at a Gray first stage still short of hold in shift, the slack it aims at (this
# session's extraction and sign-off's differ by about that much on these paths), and the most
# such cells on one pin
set gray_hold_cell sg13g2_buf_1
set gray_hold_target 0.02
set gray_hold_cells 2
# the room that the crossing's 1 ns bound must leave at the slow corner for each such cell, which
# takes about 0.1 ns there
set gray_hold_room 0.15
# the buffer that takes a net's loads from a driver near its load or slope limit with no larger size
set electrical_buffer sg13g2_buf_4

# Each mode runs in two sessions, extraction and then repair, since the closing round repaired hold
# with its edited nets still timed on the wire that they had before.
set mode [lindex [split $::env(ECO_STEP) _] 0]
if {$mode ni {func shift}} {
    fail "ECO_STEP $::env(ECO_STEP) names no mode"
}
set spef $build/5_3_eco.before_$mode.spef
if {[string match *_extract $::env(ECO_STEP)]} {
    read_db $build/5_3_eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_rcx_rules
    write_spef $spef
    puts "saved $spef"
    exit
}

load_stage $build/5_3_eco.odb $mode
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
apply_dont_use
foreach corner $corners {
    read_spef -corner $corner $spef
}
hold_link_cells
# cap_clk's delay chain as the closing round set it against the lanes
set_dont_touch [get_cells cap_clk_delay_*]
set gray_first_stages [get_pins [lmap pattern $gray_stage_patterns {string cat $pattern /D}]]
# In shift every clock mux passes core_clk and the Gray crossings become paths on one clock; their
# first stages keep the 1 ns bound of the function constraints.
if {$mode eq "shift"} {
    set_max_delay 1.0 -ignore_clock_latency -to $gray_first_stages
    puts "shift hold: [llength $gray_first_stages] Gray first stages held to 1 ns"
}
# The capture link's lane and cap_clk outputs are matched by hand and judged by the link window
# reports, one corner a session: with both corners loaded, cap_clk's latency mixes them and the
# checks read far short. Their hold checks stay out of the figures that decide the repair.
set_false_path -hold -to [get_ports $timing_excluded_ports]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach corner $corners {
    report_checks -corner $corner -path_delay min -group_path_count 20 -format end
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# worst and total negative hold slack, in ns
set before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set before_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
# the incremental global route opens before any edit, as in the closing round: with the tap trims
# put in ahead of it, repair_timing aborted in the delay calculator
remove_fillers
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args

# the clock mux whose tree reaches a clock pin, or core for core_clk's own trees
proc tree_of {iterm} {
    global clock_muxes
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return core
        }
        set inst [$driver getInst]
        if {[dict exists $clock_muxes [$inst getName]]} {
            return [lindex [split [$inst getName] .] 0]
        }
        set next [$inst findITerm A]
        if {$next eq "NULL"} {
            set next [$inst findITerm CLK]
        }
        if {$next eq "NULL"} {
            return core
        }
        set iterm $next
    }
    return core
}

# worst slack of the given kind (min or max) at each of the given pins at one corner, as a dict
proc check_slacks {pins corner delay} {
    sta::redirect_string_begin
    report_checks -corner $corner -path_delay $delay -to $pins -group_path_count [expr {[llength $pins] + 10}] \
        -endpoint_path_count 1 -format end -digits 4
    set text [sta::redirect_string_end]
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) \(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
            dict set slacks [string map {\\ {}} $pin] $slack
        }
    }
    return $slacks
}

# worst hold slack at each of the given pins at one corner, as a dict
proc hold_slacks {pins corner} {
    return [check_slacks $pins $corner min]
}

# shift tap balance at both corners
# The closing round trims each tap on arrivals alone; this reads its crossings' hold slacks as timed
# in shift and counts the further trims that would best serve the worse direction at the worse
# corner. Trims put in before the hold repair, on clock nets without parasitics, made repair_timing
# abort in the delay calculator, so the balance is only reported before the repair and applied after.
proc tap_balance {apply} {
    global gray_first_stages clock_muxes slow_corner fast_corner shift_trim_step shift_tap_trim_limit \
        clock_balance_buffer
    set block [ord::get_db_block]
    set added_trims 0
    set tap_pins {}
    foreach pin $gray_first_stages {
        set name [get_full_name $pin]
        set inst [$block findInst [file dirname $name]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
        }
        if {$inst eq "NULL"} {
            fail "no cell for $name"
        }
        set launch [launch_of [$inst findITerm D]]
        if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
            fail "no launch register found for $name"
        }
        set from [tree_of [$launch findITerm CLK]]
        set to [tree_of [$inst findITerm CLK]]
        if {$from ne "core" && $to eq "core"} {
            dict lappend tap_pins $from,into [string map {\\ {}} $name]
        } elseif {$from eq "core" && $to ne "core"} {
            dict lappend tap_pins $to,from [string map {\\ {}} $name]
        }
    }
    set corner_slacks {}
    foreach corner [list $slow_corner $fast_corner] {
        dict set corner_slacks $corner [hold_slacks $gray_first_stages $corner]
    }
    foreach {mux clock} $clock_muxes {
        set tap [lindex [split $mux .] 0]
        if {![dict exists $tap_pins $tap,into] || ![dict exists $tap_pins $tap,from]} {
            puts "$tap: no crossings of both directions in shift, left as trimmed"
            continue
        }
        # each corner's delay per trim buffer, from the tap's own trims where it has some
        set trims [llength [lmap inst [$block getInsts] {
            expr {[string match ${tap}_shift_trim_* [$inst getName]] ? 1 : [continue]}
        }]]
        set rows {}
        foreach corner [list $slow_corner $fast_corner] {
            if {$trims > 0} {
                set step [expr {([rise_arrival $mux/A1 core_clk $corner] \
                    - [rise_arrival ${tap}_shift_trim_[expr {$trims - 1}]/A core_clk $corner]) / $trims}]
            } else {
                set step [dict get $shift_trim_step $corner]
            }
            set slacks [dict get $corner_slacks $corner]
            foreach side {into from} {
                set values [lmap pin [dict get $tap_pins $tap,$side] {
                    expr {[dict exists $slacks $pin] ? [dict get $slacks $pin] : [continue]}
                }]
                if {![llength $values]} {
                    fail "$tap: no hold slack reported for its crossings $side core_clk at the $corner corner"
                }
                set $side [tcl::mathfunc::min {*}$values]
            }
            lappend rows $corner $step $into $from
        }
        set best 0
        set best_worst -1e9
        for {set count 0} {$count <= $shift_tap_trim_limit - $trims} {incr count} {
            set worst 1e9
            foreach {corner step into from} $rows {
                set worst [expr {min($worst, $into + $count * $step, $from - $count * $step)}]
            }
            if {$worst > $best_worst + 0.001} {
                set best $count
                set best_worst $worst
            }
        }
        puts [format "%s: %d trims; into core_clk %s, out of it %s; %d more trim buffers would give %.3f ns" $tap $trims \
            [join [lmap {corner step into from} $rows {format "%.3f at %s" $into $corner}] ", "] \
            [join [lmap {corner step into from} $rows {format "%.3f at %s" $from $corner}] ", "] $best $best_worst]
        if {$apply && $best > 0} {
            # each further trim buffer drives the tap's last trim buffer, or the mux's shift input
            set pin [[$block findInst $mux] findITerm A1]
            if {$trims > 0} {
                set pin [[$block findInst ${tap}_shift_trim_[expr {$trims - 1}]] findITerm A]
            }
            lassign [[$pin getInst] getLocation] x y
            for {set added $trims} {$added < $trims + $best} {incr added} {
                drive_loads $clock_balance_buffer ${tap}_shift_trim_$added [$pin getNet] [list $pin] [um $x] [um $y]
                set pin [[$block findInst ${tap}_shift_trim_$added] findITerm A]
            }
            puts "$tap: $best trim buffers added, ${tap}_shift_trim_$trims to ${tap}_shift_trim_[expr {$trims + $best - 1}]"
            incr added_trims $best
        }
    }
    return $added_trims
}
set added_trims 0
set gray_patched 0
if {$mode eq "shift"} {
    tap_balance 0
}

# Gray first stages still short of hold in shift
# A tap trim moves both directions of a tap's crossings, so where their slacks add up to less than
# a trim's step no count serves both. repair_timing -hold gives up there (RSZ-0066), and a delay
# gate breaks the crossing's 1 ns bound at the slow corner, so a short stage takes gray_hold_cell at
# its D pin while the bound leaves gray_hold_room, up to gray_hold_cells on one pin.
proc gray_hold_patch {} {
    global gray_first_stages slow_corner fast_corner gray_hold_cell gray_hold_target gray_hold_cells gray_hold_room
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $gray_hold_cell]
    if {$master eq "NULL"} {
        fail "no cell $gray_hold_cell in the libraries"
    }
    set added {}
    set no_room {}
    for {set round 1} {$round <= $gray_hold_cells} {incr round} {
        set short {}
        foreach corner [list $slow_corner $fast_corner] {
            dict for {pin slack} [hold_slacks $gray_first_stages $corner] {
                if {$slack < $gray_hold_target && (![dict exists $short $pin] || $slack < [dict get $short $pin])} {
                    dict set short $pin $slack
                }
            }
        }
        set short [dict filter $short script {pin slack} {expr {$pin ni $no_room}}]
        if {![dict size $short]} {
            break
        }
        set room [check_slacks [dict keys $short] $slow_corner max]
        dict for {pin slack} $short {
            if {![dict exists $room $pin]} {
                fail "gray hold: no setup check reported at $pin"
            }
            if {[dict get $room $pin] < $gray_hold_room} {
                puts [format "gray hold: %s %.4f ns short of %.3f, and its bound leaves %.4f ns at the slow corner: no cell" \
                    $pin [expr {$gray_hold_target - $slack}] $gray_hold_target [dict get $room $pin]]
                lappend no_room $pin
                continue
            }
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
            }
            if {$inst eq "NULL"} {
                fail "gray hold: no cell for $pin"
            }
            set iterm [$inst findITerm D]
            set net [$iterm getNet]
            set name gray_hold_[llength $added]
            set cell [odb::dbInst_create $block $master $name]
            set out [odb::dbNet_create $block ${name}_net]
            $iterm disconnect
            $iterm connect $out
            [$cell findITerm A] connect $net
            [$cell findITerm X] connect $out
            lassign [$inst getLocation] x y
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            puts [format "gray hold: %s %.4f ns short of %.3f (bound %.4f ns at the slow corner), %s (%s) at its D pin" $pin \
                [expr {$gray_hold_target - $slack}] $gray_hold_target [dict get $room $pin] $name $gray_hold_cell]
            lappend added $name
        }
    }
    foreach corner [list $slow_corner $fast_corner] {
        dict for {pin slack} [hold_slacks $gray_first_stages $corner] {
            if {$slack < 0} {
                puts [format "gray hold: %s still %.4f ns at the %s corner" $pin $slack $corner]
            }
        }
    }
    report_checks -corner $slow_corner -path_delay max -to $gray_first_stages -group_path_count 5 -format end
    return [llength $added]
}

# loads and slopes near their limits, as extracted afresh
# The closing round repairs by its own estimate of each net it routes again, and sign-off's slow
# corner reads wire capacitance about 12% above the kit's extraction. A driver past
# (100 - eco_cap_margin)% of its limit takes a larger size, or electrical_buffer where it has none
# or is a macro's or partition's pin. The shift step looks again, since the function step's
# routing can lengthen a wire.
set electrical 0
if {$mode in {func shift}} {
    set link [link_cells]
    set near [dict merge [near_limit_pins -max_capacitance $eco_cap_margin] [near_limit_pins -max_slew $eco_cap_margin]]
    set drivers {}
    dict for {name figures} $near {
        set iterm [pin_iterm $name]
        if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[$inst isPad] || [$inst getName] in $link || [$inst isDoNotTouch]} continue
        dict set drivers [$inst getName] [list $driver $name {*}$figures]
    }
    dict for {inst_name entry} $drivers {
        lassign $entry driver pin limit value
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isBlock] && [regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 16} {
            set larger ${family}_[expr {$size * 2}]
            set cell [get_cells -quiet $inst_name]
            if {[llength $cell] != 1} {
                fail "electrical: no single cell named $inst_name"
            }
            replace_cell $cell $larger
            puts [format "electrical: %s %.4f against %.4f; %s from %s to %s" $pin $value $limit $inst_name $master $larger]
        } else {
            set net [$driver getNet]
            set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver && [$iterm isInputSignal] ? $iterm : [continue]}}]
            # at the driver's pin, which for a macro lies on its edge, and legalization moves it clear
            lassign [$driver getAvgXY] - x y
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $electrical_buffer] electrical_buffer_$electrical]
            set out [odb::dbNet_create $block electrical_buffer_${electrical}_net]
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $out
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $out
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "electrical: %s %.4f against %.4f; electrical_buffer_%d beside %s (%s) drives its %d loads" \
                $pin $value $limit $electrical $inst_name $master [llength $loads]]
        }
        incr electrical
    }
    puts "electrical: $electrical drivers near their limits resized or buffered"
}

# Hold buffers go in without a margin in shift, which the 1 ns bound can't spare at port C's
# crossings.
repair_timing -hold -hold_margin [expr {$mode eq "shift" ? $shift_hold_margin : $eco_hold_margin}]
release_link_nets
if {$mode eq "shift"} {
    set added_trims [tap_balance 1]
    puts "shift hold: $added_trims trim buffers added at the shift taps"
    set gray_patched [gray_hold_patch]
    puts "shift hold: $gray_patched delay cells at Gray first stages"
}
# diodes beside the gates that this step's and the closing round's repairs put on partition outputs
# (flow/top/eco_checks.tcl)
set edge_diodes [llength [edge_gate_diodes ${mode}_hold]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set changed {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    }
}
puts "$mode hold: [llength $changed] cells new or resized"
# The repairs stand only where they raise the worst hold slack of the mode, or its total without
# lowering the worst, since routing them takes a pass of the detailed router over the whole layout.
set after [sta::time_sta_ui [sta::worst_slack_cmd min]]
set after_total [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
puts [format "%s hold: total negative hold slack %.3f ns before the repair and %.3f ns after" $mode \
    $before_total $after_total]
if {!$electrical && !$added_trims && !$gray_patched && !$edge_diodes && (![llength $changed] || $after < $before - 0.0005
    || ($after <= $before + 0.001 && $after_total <= $before_total + 0.001))} {
    puts [format "%s hold: worst hold slack %.3f ns before the repair and %.3f ns after; the closing round's layout stands" \
        $mode $before $after]
    exit
}

# legalized with every other cell held in place; the nets of new, resized and moved cells are routed again
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed $name] && [dict get $routed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts [format "%s hold: worst hold slack %.3f ns before the repair and %.3f ns after; %d nets to route again" \
    $mode $before $after [dict size $touched]]
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion_$mode.rpt
set route_args [expr {[info exists eco_route_iterations] ? [list -droute_end_iter $eco_route_iterations] : {}}]
detailed_route -output_drc $build/5_3_eco.$mode.drc.rpt -verbose 1 {*}$route_args
filler_placement $kit_fillers
global_connect
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    # nets held out of the closing round's repairs (dont-touch) may still take a diode
    set held [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
    foreach net $held {
        $net setDoNotTouch 0
    }
    repair_antennas $kit_diode {*}$antenna_args -iterations 1
    foreach net $held {
        $net setDoNotTouch 1
    }
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $build/5_3_eco.$mode.drc.rpt -verbose 1 {*}$route_args
}

set markers 0
if {[file exists $build/5_3_eco.$mode.drc.rpt]} {
    set stream [open $build/5_3_eco.$mode.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
check_supplies
check_placement -verbose
set stream [open $build/5_3_eco.drc_count w]
puts $stream [format "%-24s %10d" "router markers" $markers]
close $stream
check_antennas -report_file $build/5_3_eco.antenna.rpt
save_stage 5_3_eco
