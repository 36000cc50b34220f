# loads and slopes on the closing round's layout, as extracted afresh
# Routing round the round's new buffers can push other SRAM output nets past their limits, so each
# session after the round runs its electrical pass again on its own extraction.
source flow/lib/common.tcl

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
free_test_inputs
foreach corner $corners {
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set routed {}
foreach inst [$block getInsts] {
    dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
set incremental_args [expr {[info exists incremental_route_args] ? $incremental_route_args : {}}]
global_route -start_incremental {*}$incremental_args
set electrical_stem electrical_${mode}_buffer
source $level_dir/eco_edits.tcl
if {!$electrical} {
    puts "$mode hold: nothing near its limit; the closing round's layout stands"
    exit
}

# legalized with every other cell held in place
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
        && [lindex [dict get $routed $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# nets of new, resized and moved cells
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
puts "$mode hold: [dict size $touched] nets to route again"
global_route -end_incremental {*}$incremental_args -congestion_report_file $build/5_3_eco.congestion_$mode.rpt
detailed_route -output_drc $build/5_3_eco.$mode.drc.rpt -verbose 1
filler_placement $kit_fillers
global_connect
for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    remove_fillers
    repair_antennas $kit_diode {*}$antenna_args -iterations 1
    filler_placement $kit_fillers
    global_connect
    detailed_route -output_drc $build/5_3_eco.$mode.drc.rpt -verbose 1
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
