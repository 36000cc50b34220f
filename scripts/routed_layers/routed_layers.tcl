# Signal and clock wiring of the chip stays on the plan's top routing layer and below. Above it lie
# only the pad cells' and bond pads' own shapes and the ports' pins on their bond pads.
set top_layer Metal5

if {![file exists $::env(ODB)]} {
    puts "routed_layers: FAIL no database $::env(ODB)"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

proc level_of {layer} {
    set level [$layer getRoutingLevel]
    if {$level == 0} {
        # a cut layer counts as the metal above it
        set level [[$layer getUpperLayer] getRoutingLevel]
    }
    return $level
}

proc inside {box boxes} {
    foreach outline $boxes {
        lassign $outline x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
            return 1
        }
    }
    return 0
}

# bond pad outlines
set bond_pads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "COVER_BUMP" || [string match bondpad* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend bond_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $bond_pads]} {
    puts "routed_layers: FAIL no bond pads in $::env(ODB)"
    exit 1
}

# routed wires and vias, special wires and pins of every signal and clock net
set nets 0
set shapes 0
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            incr shapes
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getTechVia] getTopLayer]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                set layer [[$decoder getVia] getTopLayer]
            } else {
                set layer [$decoder getLayer]
            }
            if {[level_of $layer] > $top_level} {
                lappend above "[$net getName] wire on [$layer getName]"
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr shapes
            set layer [expr {[$box isVia] ? [[$box getTechVia] getTopLayer] : [$box getTechLayer]}]
            if {[level_of $layer] > $top_level} {
                lappend above "[$net getName] special wire on [$layer getName]"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [$box getTechLayer]
                if {[level_of $layer] > $top_level && ![inside $box $bond_pads]} {
                    lappend above "[$bterm getName] pin on [$layer getName] off its bond pad"
                }
            }
        }
    }
}
if {!$shapes} {
    puts "routed_layers: FAIL no routed shapes in $::env(ODB)"
    exit 1
}

puts "routed_layers: $nets signal and clock nets, $shapes shapes, [llength $bond_pads] bond pads"
foreach line [lrange $above 0 19] {
    puts "routed_layers: above $top_layer: $line"
}
if {[llength $above]} {
    puts "routed_layers: FAIL [llength $above] shapes above $top_layer"
    exit 1
}
puts "routed_layers: PASS every signal and clock wire and via on $top_layer or below"
