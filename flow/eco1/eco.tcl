source flow/lib/common.tcl

set start $::env(ECO_START)
load_stage $start/6_final.odb
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]
set block [ord::get_db_block]
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args

# cells of the released layout
set released {}
foreach inst [$block getInsts] {
    dict set released [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        fail "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "eco: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "eco: net [$net getName] has no driver"
}

proc expect_master {inst pattern} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        fail "eco: [$inst getName] is [[$inst getMaster] getName], not $pattern"
    }
    return $inst
}

# A net that feeds new loads is taken from the buffer tree of the signal that it carries: the
# tree's net nearest to the place that still keeps within the fanout limit after the new loads.
set fanout_limit 8
proc tree_nets {net} {
    while 1 {
        set source [driver $net]
        if {![string match sg13g2_buf_* [[$source getMaster] getName]]} break
        set net [pin_net $source A]
    }
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend pending [pin_net $load X]
            }
        }
    }
    return $nets
}

proc spare_net {net extra place} {
    global fanout_limit
    lassign $place x y
    set best {}
    set best_distance {}
    foreach candidate [tree_nets $net] {
        set loads [expr {[$candidate getITermCount] - 1}]
        if {$loads + $extra > $fanout_limit} continue
        lassign [[driver $candidate] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "eco: no net of [$net getName]'s tree can take $extra more loads"
    }
    puts "eco1: [$best getName] takes $extra more loads for [$net getName], [um $best_distance] um away"
    return $best
}

# the released logic that the change reads
# Each net is found from a register by the gates that synthesis made of it, and each gate is checked
# before its net is used.
set record_51 [expect_master [find_inst {u_config_decoder.status_record\[51\]}] sg13g2_sdfrbpq_*]
set record_51_mux [expect_master [driver [pin_net $record_51 D]] sg13g2_o21ai_1]
# status load: the select of the status record's hold mux, load ? field : record
set status_load [spare_net [pin_net $record_51_mux A2] 1 [$record_51 getLocation]]

set status_valid_reg [expect_master [find_inst u_config_decoder.status_valid] sg13g2_sdfrbpq_*]
set status_valid [pin_net $status_valid_reg Q]
# status_valid's next state is load | (status_valid & !(status_chosen & fifo_reserve))
set valid_next [expect_master [driver [pin_net $status_valid_reg D]] sg13g2_nand2b_1]
set valid_hold [expect_master [driver [pin_net $valid_next A_N]] sg13g2_a21oi_1]
set status_chosen [pin_net $valid_hold A1]
set fifo_reserve [pin_net $valid_hold A2]
set status_idle [pin_net $valid_hold B1]
expect_master [driver $status_idle] sg13g2_inv_*
if {[pin_net [driver $status_idle] A] ne $status_valid} {
    fail "eco: [$status_idle getName] is not status_valid inverted"
}

set queue_valid {}
foreach queue {0 1 2 3} {
    set register [expect_master [find_inst "u_arbiter.g_queue\\\[$queue\\\].u_queue.out_valid"] sg13g2_sdfrbpq_*]
    lappend queue_valid [pin_net $register Q]
}
set fifo_room [pin_net [expect_master [find_inst u_record_fifo.write_room] sg13g2_sdfrbpq_*] Q]

set data_50 [expect_master [find_inst {u_arbiter.fifo_data\[50\]}] sg13g2_sdfrbpq_*]
set data_50_next [pin_net $data_50 D]

# the scan chain after status_record[51]
set record_51_q [pin_net $record_51 Q]
set chain_next {}
foreach iterm [$record_51_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend chain_next $iterm
    }
}
if {[llength $chain_next] != 1} {
    fail "eco: status_record\[51\] feeds [llength $chain_next] scan inputs"
}
set chain_next [lindex $chain_next 0]

# new cells and nets
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "eco: net $name exists"
    }
    return $net
}

set added {}
proc new_cell {name master connections} {
    global added
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        fail "eco: no cell $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    if {$inst eq "NULL"} {
        fail "eco: instance $name exists"
    }
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    return $inst
}

# link back-pressure: a record waits while the record FIFO has no room
set queues_idle [new_net eco1_queues_idle]
set backpressure [new_net eco1_backpressure]
new_cell eco1_nor_queues_idle sg13g2_nor4_1 [list A [lindex $queue_valid 0] B [lindex $queue_valid 1] \
    C [lindex $queue_valid 2] D [lindex $queue_valid 3] Y $queues_idle]
new_cell eco1_aoi_backpressure sg13g2_a21oi_1 [list A1 $queues_idle A2 $status_idle B1 $fifo_room Y $backpressure]

# the flag: set by back-pressure, loaded with it by a status load
set seen [new_net backpressure_seen]
set seen_next [new_net eco1_seen_next]
set load_low [new_net eco1_status_load_low]
new_cell eco1_inv_status_load sg13g2_inv_1 [list A $status_load Y $load_low]
new_cell eco1_ao_seen_next sg13g2_a21o_1 [list A1 $seen A2 $load_low B1 $backpressure X $seen_next]

# status record bit 50
set record_50_q [new_net {status_record\[50\]}]
set record_50_next [new_net eco1_record_50_next]
new_cell eco1_mux_record_50 sg13g2_mux2_1 [list A0 $seen A1 $record_50_q S $load_low X $record_50_next]

# the flag's and bit 50's registers, clocked, reset and scan-enabled as status_record[51], and
# stitched into its chain after it
set flop_pins [list CLK [pin_net $record_51 CLK]]
foreach pin {RESET_B SCE} {
    lappend flop_pins $pin [spare_net [pin_net $record_51 $pin] 2 [$record_51 getLocation]]
}
new_cell u_config_decoder.backpressure_seen sg13g2_sdfrbpq_1 [list D $seen_next Q $seen SCD $record_51_q {*}$flop_pins]
$chain_next disconnect
new_cell {u_config_decoder.status_record\[50\]} sg13g2_sdfrbpq_1 \
    [list D $record_50_next Q $record_50_q SCD $seen {*}$flop_pins]
$chain_next connect $record_50_q

# fifo_data[50] takes bit 50 when the arbiter grants the status record
# The released next state is 0 in that cycle, since the status record's bit 50 was constant.
set status_bit [new_net eco1_status_bit]
set data_50_new [new_net eco1_fifo_data_50_next]
new_cell eco1_and_status_bit sg13g2_and4_1 [list A $record_50_q B $status_valid C $status_chosen D $fifo_reserve X $status_bit]
[$data_50 findITerm D] disconnect
new_cell eco1_or_fifo_data_50 sg13g2_or2_1 [list A $data_50_next B $status_bit X $data_50_new]
[$data_50 findITerm D] connect $data_50_new

puts "eco1: [llength $added] cells added"

# placement in the fill of the nearest row
# Each new cell takes the sites of a run of filler cells near its nets' pins. The fillers of exactly
# its width are taken out, and the rest of the layout keeps its places.
proc pin_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[$net getITermCount] > 12} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || [$owner getPlacementStatus] eq "NONE"} continue
            set box [$owner getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set removed_fillers {}
set filler_masters $kit_fillers
proc place_in_fill {inst centre} {
    global removed_fillers filler_masters
    set block [ord::get_db_block]
    lassign $centre cx cy
    set width [[$inst getMaster] getWidth]
    set window [expr {40 * [$block getDbUnitsPerMicron]}]
    # fillers near the centre, by row
    set rows {}
    foreach filler [$block getInsts] {
        if {[[$filler getMaster] getName] ni $filler_masters} continue
        lassign [$filler getLocation] x y
        if {abs($x - $cx) > $window || abs($y - $cy) > $window} continue
        dict lappend rows $y [list $x [[$filler getMaster] getWidth] $filler]
    }
    set best {}
    set best_distance {}
    dict for {y fillers} $rows {
        set fillers [lsort -integer -index 0 $fillers]
        set count [llength $fillers]
        for {set first 0} {$first < $count} {incr first} {
            set total 0
            set end [lindex $fillers $first 0]
            for {set last $first} {$last < $count} {incr last} {
                lassign [lindex $fillers $last] x filler_width
                if {$x != $end} break
                incr total $filler_width
                set end [expr {$x + $filler_width}]
                if {$total >= $width} break
            }
            if {$total != $width} continue
            set x [lindex $fillers $first 0]
            set distance [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best_distance $distance
                set best [lrange $fillers $first $last]
            }
        }
    }
    if {![llength $best]} {
        fail "eco: no fill of [[$inst getMaster] getName]'s width near [$inst getName]"
    }
    set first_filler [lindex $best 0 2]
    set orient [$first_filler getOrient]
    lassign [$first_filler getLocation] x y
    foreach entry $best {
        set filler [lindex $entry 2]
        lappend removed_fillers [$filler getName]
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# cells whose nets reach released pins first, then the rest beside their placed neighbours
set waiting $added
while {[llength $waiting]} {
    set next {}
    foreach inst $waiting {
        set centre [pin_centre $inst]
        if {![llength $centre]} {
            lappend next $inst
            continue
        }
        place_in_fill $inst $centre
        lassign [$inst getLocation] x y
        puts "eco1: [$inst getName] ([[$inst getMaster] getName]) at [um $x] [um $y]"
    }
    if {[llength $next] == [llength $waiting]} {
        fail "eco: [llength $next] cells have no placed neighbour"
    }
    set waiting $next
}
puts "eco1: [llength $removed_fillers] filler cells taken out: [join $removed_fillers]"
global_connect
check_placement -verbose

# released cells keep their places
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $released $name]} continue
    if {[dict get $released $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "eco: released cell $name moved or changed"
    }
}

# the nets of the new cells are routed, and the released nets that they join routed again
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco1: [dict size $touched] nets routed: [join [dict keys $touched]]"
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion.rpt
set route_args [expr {[info exists eco_route_iterations] ? [list -droute_end_iter $eco_route_iterations] : {}}]
detailed_route -output_drc $build/5_3_eco.drc.rpt -verbose 1 {*}$route_args

# markers left by the router
set markers 0
if {[file exists $build/5_3_eco.drc.rpt]} {
    set stream [open $build/5_3_eco.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set stream [open $build/5_3_eco.drc_count w]
puts $stream [format "%-24s %10d" "router markers" $markers]
close $stream

# what the change added, removed and routed, for the run record and sign-off's frozen table
set stream [open $build/eco1.changes w]
puts $stream "added [join [lmap inst $added {$inst getName}]]"
puts $stream "fillers_removed [join $removed_fillers]"
puts $stream "nets_routed [join [dict keys $touched]]"
close $stream

# scan chains with the two new flops after status_record[51]
set record_51_name [$record_51 getName]
foreach chain {0 1 2 3} {
    set stream [open $start/3_place.chain_$chain.scan]
    set names [split [string trimright [read $stream] \n] \n]
    close $stream
    set position [lsearch -exact $names $record_51_name]
    if {$position >= 0} {
        set names [linsert $names [expr {$position + 1}] u_config_decoder.backpressure_seen {u_config_decoder.status_record\[50\]}]
        puts "eco1: chain $chain now [expr {[llength $names] - 2}] flops"
    }
    set stream [open $build/chain_$chain.scan w]
    puts $stream [join $names \n]
    close $stream
}

check_supplies
check_placement -verbose
check_antennas -report_file $build/5_3_eco.antenna.rpt
save_stage 5_3_eco

