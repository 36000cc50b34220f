# closing round settings, kept out of setup.tcl so that a change here reruns this round alone
# Each routing call stops at 8 passes rather than 24: a marker on a net across a partition outlasts
# every pass and only the reroute round clears it, so a higher bound only costs time.
set eco_route_iterations 8
# lane clock trim: a lane flop whose clock comes earlier than lane_clock_window before its port's
# latest takes delay buffers at its clock pin
set lane_clock_window 0.15
set lane_clock_trim_limit 6
# clock slope repair, left off
# The incremental global route takes a repeater's new long net straight across a partition that the
# tree's own route went round, and it shorts there. The threshold is at the slow corner, where
# sign-off's 150 ps limit is at the typical one.
set clock_slope_repair 0.15
set clock_slope_repair_on 0
set clock_repeater sg13g2_buf_16
# slope repair at the driver of a signal net that is over its limit as routed
set slope_buffer sg13g2_buf_4

# tie cells named apart from their nets
# A cell that shares its net's name makes the parasitics file name its pin where it means the net,
# so neither timer finds that net's parasitics and yosys rejects the netlist.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    if {[regexp {^(.*)_(low|high)$} $name -> stem side]} {
        set new ${stem}_tie_$side
    } else {
        set new ${name}_cell
    }
    if {![$inst rename $new]} {
        fail "could not rename $name to $new"
    }
    incr renamed
}
puts "eco: $renamed cells renamed apart from their nets"

source $level_dir/query.tcl
source $level_dir/clocks.tcl
source $level_dir/eco_checks.tcl
set slow [lindex $corners 0]

# core_clk spread over the top's registers
# The tree stage balances each strip against the spine by mean arrival, which can leave the spread
# near the 0.8 ns skew limit of both levels. Where it passes core_spread_target and the latest
# registers hang from a strip root fed through delay buffers, the buffer next to the root goes if
# that narrows the spread by core_spread_gain or more; the repairs, tap trims and hold step after
# it all see the new arrivals.
set core_spread_target 0.76
set core_spread_gain 0.02
# the strip part whose root a clock pin hangs from, or spine
proc core_side {iterm} {
    for {set hops 0} {$hops < 64} {incr hops} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
            return spine
        }
        set inst [$driver getInst]
        if {[regexp {^core_clk_(port_\w)_root$} [$inst getName]  -> side]} {
            return $side
        }
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            return spine
        }
    }
    return spine
}
set side_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
    set full [get_full_name $pin]
    set inst [$block findInst [file dirname $full]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $full]]]
    }
    if {$inst eq "NULL"} {
        fail "core_clk spread: no cell for $full"
    }
    if {[[$inst getMaster] isBlock]} continue
    set arrival [rise_arrival $pin core_clk $slow]
    if {$arrival eq ""} continue
    dict lappend side_arrivals [core_side [$inst findITerm [file tail $full]]] $arrival
}
set least 1e9
set most -1e9
dict for {side times} $side_arrivals {
    lassign [spread $times] count low mean high
    dict set side_range $side [list $low $high]
    set least [expr {min($least, $low)}]
    set most [expr {max($most, $high)}]
    puts [format "core_clk %s: %d registers, %.3f to %.3f ns at the slow corner" $side $count $low $high]
}
puts [format "core_clk spread over the top's registers %.3f ns, target %.3f ns" [expr {$most - $least}] $core_spread_target]
if {$most - $least > $core_spread_target} {
    set late_side [lindex [dict keys [dict filter $side_range script {side range} {expr {[lindex $range 1] == $most}}]] 0]
    set root [$block findInst core_clk_${late_side}_root]
    set feed NULL
    if {$root ne "NULL"} {
        set driver [[[$root findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match core_clk_*delay_* [[$driver getInst] getName]]} {
            set feed [$driver getInst]
        }
    }
    if {$feed eq "NULL"} {
        puts "core_clk spread: the latest registers hang from $late_side, whose root takes no delay buffer; left as built"
    } else {
        set step [expr {[rise_arrival "[$feed getName]/X" core_clk $slow] - [rise_arrival "[$feed getName]/A" core_clk $slow]}]
        lassign [dict get $side_range $late_side] low high
        set other_least 1e9
        set other_most -1e9
        dict for {side range} $side_range {
            if {$side eq $late_side} continue
            set other_least [expr {min($other_least, [lindex $range 0])}]
            set other_most [expr {max($other_most, [lindex $range 1])}]
        }
        set after [expr {max($other_most, $high - $step) - min($other_least, $low - $step)}]
        if {$after > $most - $least - $core_spread_gain} {
            puts [format "core_clk spread: %s one buffer (%.3f ns) earlier would leave %.3f ns; left as built" \
                $late_side $step $after]
        } else {
            set input [[$feed findITerm A] getNet]
            set output [[$feed findITerm X] getNet]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $input
                }
            }
            set name [$feed getName]
            odb::dbInst_destroy $feed
            odb::dbNet_destroy $output
            if {[$input getWire] ne "NULL"} {
                odb::dbWire_destroy [$input getWire]
            }
            puts [format "core_clk spread: %s fed one buffer earlier (%s, %.3f ns taken out), %.3f ns expected" \
                $late_side $name $step $after]
        }
    }
}

# shift tap trim
# The count is chosen over both corners rather than by the slow corner's balance: a trim buffer
# delays a tap less than half as much at the fast corner, and hold there would fall short.
gray_crossings $slow
foreach {mux clock} $clock_muxes {
    set tap [lindex [split $mux .] 0]
    if {[tap_sides $tap $slow] eq ""} {
        puts "$tap shift tap: no crossings of both directions, left as built"
        continue
    }
    # each corner's trim step and margins into core_clk and out of it, untrimmed
    set rows {}
    foreach corner $corners {
        set sides [tap_sides $tap $corner]
        if {$sides eq ""} {
            fail "$tap shift tap: no crossings of both directions at the $corner corner"
        }
        lassign $sides into from
        set arrival [rise_arrival $mux/A1 core_clk $corner]
        if {$arrival eq ""} {
            fail "$tap shift tap: no core_clk arrival at $mux/A1 at the $corner corner"
        }
        lappend rows $corner [dict get $shift_trim_step $corner] [expr {$arrival + $into}] [expr {$from - $arrival}]
    }
    set count 0
    set count_worst -1e9
    for {set trial 0} {$trial <= $shift_tap_trim_limit} {incr trial} {
        set worst 1e9
        foreach {corner step into from} $rows {
            set worst [expr {min($worst, $into + $trial * $step, $from - $trial * $step)}]
        }
        if {$worst > $count_worst + 0.001} {
            set count $trial
            set count_worst $worst
        }
    }
    set inst [$block findInst $mux]
    set pin [$inst findITerm A1]
    lassign [$inst getLocation] x y
    for {set added 0} {$added < $count} {incr added} {
        drive_loads $clock_balance_buffer ${tap}_shift_trim_$added [$pin getNet] [list $pin] [um $x] [um $y]
        set pin [[$block findInst ${tap}_shift_trim_$added] findITerm A]
    }
    puts [format "%s shift tap: %d trim buffers; margins untrimmed into core_clk %s, out of it %s; worse of them trimmed %.3f ns" \
        $tap $count [join [lmap {corner step into from} $rows {format "%.3f at %s" $into $corner}] ", "] \
        [join [lmap {corner step into from} $rows {format "%.3f at %s" $from $corner}] ", "] $count_worst]
    foreach {corner step into from} $rows {
        if {$count == 0 && $into < $from - $step} {
            puts [format "%s shift tap late by %.3f ns at the %s corner, which no trim buffer can take back" \
                $tap [expr {($from - $into) / 2.0}] $corner]
        }
    }
}

# Every edit below reads its figures off the routed layout's extraction before it changes a net,
# since a net whose pins change loses its extracted wire.

# lane clock trim
# The lane flops hang on several leaves of their port's fclk tree, so a port's lane skew lies in
# the clock arrivals. A flop early by more than lane_clock_window takes a delay buffer at its clock
# pin for each clock_balance_step beyond it.
set lane_trims {}
foreach port {a b c d} {
    set lanes [list rx_${port}_frame]
    for {set i 0} {$i < 8} {incr i} {
        lappend lanes rx_${port}_data\[$i\]
    }
    set flops {}
    foreach lane $lanes {
        set found [lane_flops $lane]
        if {[llength $found] != 1} {
            fail "$lane reaches [llength $found] flops from its pad"
        }
        lappend flops [lindex $found 0]
    }
    set arrivals [lmap inst $flops {rise_arrival [$inst getName]/CLK fclk_$port $slow}]
    if {"" in $arrivals} {
        fail "port $port: a lane flop has no fclk_$port arrival"
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach inst $flops arrival $arrivals {
        set count [expr {min($lane_clock_trim_limit,
            max(0, int(ceil(($latest - $lane_clock_window - $arrival) / $clock_balance_step))))}]
        if {$count > 0} {
            lappend lane_trims $inst $count $arrival $latest
        }
    }
}
foreach {inst count arrival latest} $lane_trims {
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set base [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    for {set added 0} {$added < $count} {incr added} {
        drive_loads $clock_balance_buffer ${base}_lane_trim_$added [$pin getNet] [list $pin] [um $x] [um $y]
        set pin [[$block findInst ${base}_lane_trim_$added] findITerm A]
    }
    puts [format "%s clock at %.3f ns, its port's latest at %.3f ns: %d trim buffers" [$inst getName] $arrival $latest $count]
}

# capture link's falling lanes
# The lane NORs go down to link_trim_nor, since their pull-ups act on a falling lane alone, which
# the tree stage's NOR and NAND slow against a rising one. The cells keep their dont-touch.
puts "eco: [link_lane_nors] lane NORs of the capture link to $link_trim_nor"

# cap_clk trail
# The window's four margins (late and early side at the slow and fast corners) move apart as
# cap_clk's delay chain moves its falling edge, by about half as much at the fast corner as at the
# slow one. Two sessions on the routed layout, one corner each, time every candidate setting of the
# chain with the lane NORs as above (flow/top/link_trim.tcl). The round takes the setting whose
# least margin is the largest, and the fewest resized stages among equals.
set trail {}
foreach corner {slow fast} {
    set stream [open $build/5_3_eco.link_$corner.candidates]
    foreach line [split [string trim [read $stream]] \n] {
        lassign $line index late late_lane early early_lane setting
        dict set trail $index $corner [list $late $late_lane $early $early_lane]
        dict set trail $index setting $setting
    }
    close $stream
}
set best {}
dict for {index entry} $trail {
    set resized 0
    dict for {name master} [dict get $entry setting] {
        if {[[[$block findInst $name] getMaster] getName] ne $master} {
            incr resized
        }
    }
    dict set trail $index resized $resized
    set entry [dict get $trail $index]
    if {![dict exists $entry slow] || ![dict exists $entry fast]} {
        fail "cap_clk trail candidate $index not timed at both corners"
    }
    set least [expr {min([lindex [dict get $entry slow] 0], [lindex [dict get $entry slow] 2], \
        [lindex [dict get $entry fast] 0], [lindex [dict get $entry fast] 2])}]
    dict set trail $index least $least
    if {$best eq "" || $least > [dict get $trail $best least] + 0.0005 ||
        ($least > [dict get $trail $best least] - 0.0005 &&
         $resized < [dict get $trail $best resized])} {
        set best $index
    }
}
foreach index [list 0 $best] label {routed chosen} {
    set entry [dict get $trail $index]
    puts [format "eco: cap_clk trail %s (candidate %d): slow late %.3f %s early %.3f %s, fast late %.3f %s early %.3f %s, least %.3f, {%s}" \
        $label $index {*}[dict get $entry slow] {*}[dict get $entry fast] [dict get $entry least] [dict get $entry setting]]
}
dict for {name master} [dict get $trail $best setting] {
    replace_cell [get_cells $name] $master
}

# a point on the way from one point to another, clear of the macros and partitions, in um
proc clear_point {x0 y0 x1 y1} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isPad]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[um [$box xMin]] - 10}] [expr {[um [$box yMin]] - 10}] \
                [expr {[um [$box xMax]] + 10}] [expr {[um [$box yMax]] + 10}]]
        }
    }
    foreach step {0.5 0.4 0.6 0.3 0.7 0.2 0.8 0.1 0.9} {
        set x [expr {$x0 + ($x1 - $x0) * $step}]
        set y [expr {$y0 + ($y1 - $y0) * $step}]
        set inside 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return [list $x $y]
        }
    }
    return [list $x1 $y1]
}

# clock slope repair
# The trees' own buffers are not judged: their inputs see slow slopes on the long nets to the leaf
# repeaters, and the sinks beyond are sharp.
set link [link_cells]
set sinks {}
foreach pin [sta::all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
}
set slope_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $link} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {![dict exists $sinks $name]} continue
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    if {$worst > $clock_slope_repair} {
        lappend slope_nets $net $worst
    }
}
set repeated 0
if {!$clock_slope_repair_on} {
    foreach {net worst} $slope_nets {
        puts [format "%s: %.3f ns of slope at the slow corner at a register's or latch's clock pin, left as routed" [$net getName] $worst]
    }
    set slope_nets {}
}
foreach {net worst} $slope_nets {
    set driver [$net getFirstOutput]
    lassign [$driver getAvgXY] - dx dy
    set distances {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        lappend distances $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }
    set span [tcl::mathfunc::max {*}[dict values $distances]]
    set far [dict keys [dict filter $distances script {iterm distance} {expr {$distance > $span / 2}}]]
    set fx [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 1}]] / [llength $far]}]
    set fy [expr {[tcl::mathop::+ {*}[lmap iterm $far {lindex [$iterm getAvgXY] 2}]] / [llength $far]}]
    lassign [clear_point [um $dx] [um $dy] [um $fx] [um $fy]] x y
    set name clock_repeater_$repeated
    drive_loads $clock_repeater $name $net $far $x $y
    incr repeated
    puts [format "%s: %.3f ns of slope at the slow corner over %.0f um; %s at %.1f %.1f um drives its %d far loads" \
        [$net getName] $worst [um $span] $name $x $y [llength $far]]
}

# nets across partitions
# Every routing layer is blocked over a partition. The full global route takes a net round one, but
# the round's incremental global route takes a net that it routes again straight across, where it
# shorts, so a net whose pins lie on both sides of a partition keeps its route (dont-touch) and the
# edits below pass it by.
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        lappend partition_boxes [$inst getBBox]
    }
}
proc spans_partition {net} {
    global partition_boxes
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
    foreach box $partition_boxes {
        if {($x0 < [$box xMin] && $x1 > [$box xMax] && $y0 < [$box yMax] && $y1 > [$box yMin])
            || ($y0 < [$box yMin] && $y1 > [$box yMax] && $x0 < [$box xMax] && $x1 > [$box xMin])} {
            return 1
        }
    }
    return 0
}
set kept 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [spans_partition $net]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "eco: $kept nets across a partition kept as routed"

# slope repair at a signal net's driver
# repair_design judges a net by its own estimate and can leave a driver with no larger size over
# its slope limit on the routed wire. Such a net takes slope_buffer beside its driver.
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set text [sta::redirect_string_end]
set slope_drivers {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set iterm [pin_iterm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isPad] || [[$inst getMaster] isBlock] || [$inst getName] in $link} continue
    dict set slope_drivers [$net getName] $driver
}
set buffered 0
dict for {name driver} $slope_drivers {
    set net [$driver getNet]
    if {[$net isDoNotTouch]} {
        puts "$name: over its slope limit as routed, across a partition, left as routed"
        continue
    }
    set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver && [$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [[$driver getInst] getLocation] x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $slope_buffer] slope_buffer_$buffered]
    set out [odb::dbNet_create $block slope_buffer_${buffered}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "$name: over its slope limit as routed; slope_buffer_$buffered beside [[$driver getInst] getName] drives its [llength $loads] loads"
    incr buffered
}


# the capture link's cells and the nets into them as the clock tree stage left them
# The cells stay held (dont-touch) in the database from the global route stage, and the resizer
# stops (RSZ-3006) where its load repair would put a buffer before such a cell's pin on a net that
# is free, so the nets into them are held through the round's repairs too (flow/top/query.tcl),
# and freed again after the hold repair, for the legalisation, routes and antenna diodes after it.
hold_link_cells
if {[info commands link_repair_timing] eq ""} {
    rename repair_timing link_repair_timing
    proc repair_timing {args} {
        link_repair_timing {*}$args
        if {"-hold" in $args} {
            release_link_nets
        }
    }
}
