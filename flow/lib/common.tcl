set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set build $::env(BUILD)

source flow/lib/kit.tcl
source $level_dir/setup.tcl

# routing defaults a level may change
# A level whose global routes keep some overflow passes -allow_congestion in antenna_args: each
# diode's reroute otherwise rips up and reroutes every net over the overflow.
foreach {name value} {route_iterations 50 antenna_rounds 3 antenna_args {}} {
    if {![info exists $name]} {
        set $name $value
    }
}
if {[info exists ::env(SETTINGS)] && $::env(SETTINGS) ne ""} {
    source $::env(SETTINGS)
}

# one corner, where the session asks for it
if {[info exists ::env(CORNER)]} {
    set corners [list [dict get {slow slow fast fast typ typical} $::env(CORNER)]]
}

# the kit's cells and SRAMs, then the level's pads and hardened blocks
proc read_views {} {
    global kit_tech_lef kit_cell_lef macros corners extra_lef extra_liberty
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach macro $macros {
        read_lef [kit_macro_lef $macro]
    }
    foreach lef $extra_lef {
        read_lef $lef
    }
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [kit_liberty $corner]
        foreach macro $macros {
            read_liberty -corner $corner [kit_macro_liberty $macro $corner]
        }
        foreach liberty [dict get $extra_liberty $corner] {
            read_liberty -corner $corner $liberty
        }
    }
}

proc set_parasitics_model {} {
    global signal_rc_layers clock_rc_layers
    dict for {layer values} [kit_layer_rc] {
        if {[dict exists $values cap]} {
            set_layer_rc -layer $layer -resistance [dict get $values res] -capacitance [dict get $values cap]
        } else {
            set_layer_rc -via $layer -resistance [dict get $values res]
        }
    }
    set_wire_rc -signal -layers $signal_rc_layers
    set_wire_rc -clock -layers $clock_rc_layers
}

# a get_* that matches nothing only warns in OpenSTA. while the SDC is read,
# that warning stops the flow instead, so a stale name can't drop a constraint.
proc read_constraints {mode} {
    global sdc_files
    set ::mode $mode
    rename ::sta::sta_warn ::sta::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        if {[string match "*not found*" $message]} {
            error "constraint names nothing: $message"
        }
        flow_sta_warn $id $message
    }
    set failed [catch {
        foreach file [dict get $sdc_files $mode] {
            uplevel #0 [list source $file]
        }
    } message options]
    rename ::sta::sta_warn {}
    rename ::sta::flow_sta_warn ::sta::sta_warn
    if {$failed} {
        return -options $options $message
    }
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
}

proc apply_dont_use {} {
    global kit_dont_use
    foreach pattern $kit_dont_use {
        set cells [get_lib_cells -quiet $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# From the clock tree on, the SDC times the ports against the tree's mean arrival.
proc load_stage {odb {mode func}} {
    set ::clock_tree_built [expr {[file rootname [file tail $odb]] ni {2_floorplan 3_place}}]
    read_views
    read_db $odb
    set_parasitics_model
    read_constraints $mode
}

# The repairs see the level's test inputs free of case analysis, so that shift paths get hold
# repair in the functional session too. Timing reports and views read the SDC as written.
proc free_test_inputs {} {
    global repair_free_inputs repair_free_nets
    if {[info exists repair_free_inputs]} {
        foreach name $repair_free_inputs {
            if {[string first / $name] >= 0} {
                unset_case_analysis [get_pins $name]
            } else {
                unset_case_analysis [get_ports $name]
            }
        }
    }
    # A test input whose loads must keep their mode, such as a clock mux's select, is freed on its
    # net alone: the case moves from the driving pin onto the net's end loads, past the buffers and
    # inverters that repair puts in, so that repair can buffer the net and the loads stay held.
    if {[info exists repair_free_nets]} {
        foreach {name value} $repair_free_nets {
            unset_case_analysis [get_pins $name]
            hold_loads [get_pins $name] $value
        }
    }
}

proc hold_loads {driver value} {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        # a load that the level lists as free (repair_free_loads) takes no case
        if {[info exists ::repair_free_loads] && [get_full_name $load] in $::repair_free_loads} continue
        set cell [get_cells -of_objects $load]
        set master [get_lib_cells -of_objects $cell]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
            set next [expr {[get_property $master is_inverter] ? 1 - $value : $value}]
            hold_loads [get_pins -of_objects $cell -filter "direction == output"] $next
        } elseif {[info exists ::clock_muxes] && [dict exists $::clock_muxes [get_full_name $cell]]} {
            # A clock mux's select keeps its slope checked: the arcs from the select and from the
            # input that the mode leaves unselected are disabled in place of the case.
            set_disable_timing -from S -to X $cell
            set_disable_timing -from A[expr {1 - $value}] -to X $cell
        } else {
            set_case_analysis $value $load
            lappend ::held_load_pins $load
        }
    }
}

# Design repair runs with the held loads free. Held at their function value they leave logic such as
# the reset bypasses constant, and repair skips a constant net although it switches in test.
if {[info commands held_repair_design] eq ""} {
    rename repair_design held_repair_design
    proc repair_design {args} {
        if {[info exists ::held_load_pins]} {
            foreach pin $::held_load_pins {
                unset_case_analysis $pin
            }
            unset ::held_load_pins
            held_repair_design {*}$args
            free_test_inputs
        } else {
            held_repair_design {*}$args
        }
    }
}

# extracted parasitics where the stage wrote them, else estimated from placement
proc stage_parasitics {stage} {
    global build corners
    if {[file exists $build/$stage.spef]} {
        foreach corner $corners {
            read_spef -corner $corner $build/$stage.spef
        }
    } else {
        estimate_parasitics -placement
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    puts "saved $build/$name.odb"
}

proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# the level's choice of unconstrained endpoints, unclocked registers, missing port delays,
# combinational loops and generated clocks stops the flow. -multiple_clock is never asked for,
# since it flags every register behind a clock mux that case analysis holds to one clock, and
# sign-off does not judge it.
proc check_constraints {} {
    global constraint_checks
    if {![check_setup -verbose {*}$constraint_checks]} {
        fail "check_setup found unconstrained or unclocked timing"
    }
}

# every supply pin of every instance on a supply net of its own kind
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
    }
}

# macros inside the core, on the placement grid, clear of one another and
# in the orientation the level asks for
proc check_macros {orientations} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fail "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "macro $name is off the manufacturing grid"
        }
        if {[dict exists $orientations $name] && [$inst getOrient] ne [dict get $orientations $name]} {
            fail "macro $name is [$inst getOrient], not [dict get $orientations $name]"
        }
        foreach other $placed {
            set them [$other getBBox]
            if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
                fail "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
    return [llength $placed]
}

proc make_kit_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1
    make_tracks TopMetal2
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ports in the order of their patterns, each bus by bit
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
        if {![llength $found]} {
            fail "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

# one edge's pins, centred on y_middle at the given pitch, from north to south
proc place_pin_column {names edge y_middle pitch layer} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set length 1.0
    set width 0.2
    set x [expr {$edge eq "west" ? [um [$die xMin]] + $length / 2 : [um [$die xMax]] - $length / 2}]
    set y [expr {$y_middle + $pitch * ([llength $names] - 1) / 2.0}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $length $width]
        set y [expr {$y - $pitch}]
    }
}

# clock fanout
# On a gated clock's small tree the tool can leave a branch point driving more than the kit's
# fanout limit of 8. Such a driver's loads are split by position into groups of at most 8, each
# behind a clock buffer at its centre, so every load of the net gets the same extra stage.
proc split_clock_fanout {master limit {drivers *}} {
    set block [ord::get_db_block]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
        if {![string match $drivers [[[$net getFirstOutput] getInst] getName]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] <= $limit} continue
        set groups [expr {([llength $loads] + $limit - 1) / $limit}]
        set ordered [lsort -integer -index 1 [lmap iterm $loads {
            lassign [$iterm getAvgXY] - x y
            list $iterm $x $y
        }]]
        set size [expr {([llength $ordered] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $ordered]} {incr first $size} {
            set group [lrange $ordered $first [expr {$first + $size - 1}]]
            set xs 0
            set ys 0
            foreach item $group {
                incr xs [lindex $item 1]
                incr ys [lindex $item 2]
            }
            set name clkfanout_$count
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set out [odb::dbNet_create $block ${name}_net]
            $out setSigType CLOCK
            foreach item $group {
                [lindex $item 0] disconnect
                [lindex $item 0] connect $out
            }
            [$inst findITerm A] connect $net
            [$inst findITerm X] connect $out
            $inst setLocation [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]
            $inst setPlacementStatus PLACED
            incr count
        }
    }
    puts "clock fanout: $count buffers on nets over $limit loads"
}
