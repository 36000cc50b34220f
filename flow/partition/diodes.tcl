# antenna diodes beside the partition's inputs
# The top's wire to a partition input can run long on a metal above the pin's, and the top's diode
# outside the pin protects the gate inside only where the top's route joins the two below that
# metal. A diode just inside the edge at each input pin joins the pin's net on the partition's own
# low metals next to the pin, whatever route the top takes to it. flow/lib/global_route.tcl
# legalises these with the SRAMs' diodes.
set block [ord::get_db_block]
set port_diodes 0
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}
        || [$bterm getName] in $clock_ports} continue
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
        fail "input [$bterm getName] has no pin to place its diode by"
    }
    place_diode port $net $x $y
    incr port_diodes
}
puts "antenna diodes beside the partition's inputs: $port_diodes"
