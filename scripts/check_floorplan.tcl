source flow/lib/common.tcl

# targets from the specification, by level
set targets {
    frb_partition {
        utilization {0.52 0.51 0.62}
        outer_ports {event_* stream_empty port_reset}
        outer_edge west
        pin_layer Metal3
        top_layer Metal4
        chains 1
        chain_ports {scan_in scan_out}
    }
}
set target [dict get $targets $level]

read_views
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0

proc judge {name ok detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "check_floorplan: PASS $name: $detail"
    } else {
        incr failed
        puts "check_floorplan: FAIL $name: $detail"
    }
}

proc limit_value {key} {
    global level
    set stream [open signoff/$level.limits.toml]
    set text [read $stream]
    close $stream
    if {![regexp "\\\[routing\\\]\[^\\\[\]*\\m$key = \"(\[^\"\]+)\"" $text -> value]} {
        error "no $key under \[routing\] in signoff/$level.limits.toml"
    }
    return $value
}

proc layer_number {name} {
    return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# utilization
lassign [dict get $target utilization] planned lowest highest
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
judge "utilization setting" [expr {abs($utilization - $planned) < 1e-6}] \
    "floorplan sized for [expr {100 * $utilization}]%, target [expr {100 * $planned}]%"
judge "utilization placed" [expr {$placed >= $lowest && $placed <= $highest}] \
    [format "%.1f%% with repair buffers and ties, allowed %.0f to %.0f%%" [expr {100 * $placed}] [expr {100 * $lowest}] [expr {100 * $highest}]]

# keep-out around the macros
set intruders {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - [expr {round($macro_side_halo * 1000)}]}]
    set x2 [expr {[$box xMax] + [expr {round($macro_side_halo * 1000)}]}]
    set y1 [expr {[$box yMin] - [expr {round($macro_halo * 1000)}]}]
    set y2 [expr {[$box yMax] + [expr {round($macro_halo * 1000)}]}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set other [$cell getBBox]
        if {[$other xMin] < $x2 && [$other xMax] > $x1 && [$other yMin] < $y2 && [$other yMax] > $y1} {
            lappend intruders [$cell getName]
        }
    }
}
judge "macro keep-out" [expr {![llength $intruders]}] \
    "[llength $intruders] cells within ${macro_halo} um of a macro's edge [lrange $intruders 0 4]"

# macros face the logic
# the side a macro's signal pins lie on must point at the core's centre
set wrong {}
set sides {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set pins_x [expr {$sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0}]
    set pins_y [expr {$sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0}]
    set to_x [expr {([$core xMin] + [$core xMax]) / 2.0 - ([$box xMin] + [$box xMax]) / 2.0}]
    set to_y [expr {([$core yMin] + [$core yMax]) / 2.0 - ([$box yMin] + [$box yMax]) / 2.0}]
    set facing [expr {abs($pins_x) > abs($pins_y) ? ($pins_x > 0 ? "east" : "west") : ($pins_y > 0 ? "north" : "south")}]
    lappend sides "[$inst getName] [$inst getOrient] $facing"
    if {$pins_x * $to_x + $pins_y * $to_y <= 0} {
        lappend wrong [$inst getName]
    }
}
judge "macro orientation" [expr {[llength $sides] && ![llength $wrong]}] "pins facing away: [llength $wrong], [join $sides {, }]"

# pin sides
proc pin_edge {bterm} {
    global die
    set box [$bterm getBBox]
    set edges [list west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set nearest ""
    set distance ""
    foreach {edge gap} $edges {
        if {$distance eq "" || $gap < $distance} {
            set nearest $edge
            set distance $gap
        }
    }
    return $nearest
}
set opposite [dict get {west east east west north south south north} [dict get $target outer_edge]]
set misplaced {}
set layers {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set outer 0
    foreach pattern [dict get $target outer_ports] {
        if {[string match $pattern $name]} {
            set outer 1
        }
    }
    set wanted [expr {$outer ? [dict get $target outer_edge] : $opposite}]
    if {[pin_edge $bterm] ne $wanted} {
        lappend misplaced "$name on [pin_edge $bterm]"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
}
judge "pin sides" [expr {![llength $misplaced]}] \
    "event pins [dict get $target outer_edge], the rest $opposite, misplaced [llength $misplaced] [lrange $misplaced 0 4]"
judge "pin layer" [expr {[dict keys $layers] eq [list [dict get $target pin_layer]]}] "signal pins on [dict keys $layers]"

# routing layers
set top_layer [dict get $target top_layer]
set top_supply [limit_value top_supply_layer]
judge "routing top layer" [expr {[lindex $routing_layers end] eq $top_layer}] \
    "flow routes signals up to [lindex $routing_layers end], plan $top_layer"
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
            lappend above [$net getName]
            break
        }
    }
}
set supply_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            dict set supply_layers [[$shape getTechLayer] getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                dict set supply_pin_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set highest_supply [lindex [lsort -command {apply {{a b} {expr {[layer_number $a] - [layer_number $b]}}}} [dict keys $supply_layers]] end]
judge "signal wires" [expr {![llength $above]}] "[llength $above] nets above $top_layer"
judge "supply layers" [expr {$highest_supply eq $top_supply && [dict keys $supply_pin_layers] eq [list $top_supply]}] \
    "grid on [dict keys $supply_layers], supply pins on [dict keys $supply_pin_layers], limit $top_supply"

# scan chains
set missing {}
foreach name [dict get $target chain_ports] {
    if {[$block findBTerm $name] eq "NULL"} {
        lappend missing $name
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
judge "scan chain settings" [expr {$scan_chains == [dict get $target chains] && ![llength $missing]}] \
    "flow plans $scan_chains chain, target [dict get $target chains], missing ports [llength $missing]"
if {$scan_flops == 0} {
    puts "check_floorplan: NOTE chains: no scan flops yet, the chain is stitched after placement"
} else {
    set flops 0
    foreach inst [$block getInsts] {
        if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    judge "scan flops" [expr {$flops == 0}] "$scan_flops scan flops, $flops flops left without scan"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
