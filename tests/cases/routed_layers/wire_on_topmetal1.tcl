# the first routed signal net with two pins, its wiring replaced by one TopMetal1 segment between them
read_db $::env(ODB)
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [llength [$net getITerms]] >= 2} break
}
lassign [lrange [$net getITerms] 0 1] first second
set from [[$first getInst] getLocation]
set to [[$second getInst] getLocation]
odb::dbWire_destroy [$net getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [lindex $from 0] [lindex $from 1]
$encoder addPoint [lindex $to 0] [lindex $from 1]
$encoder end
write_db $::env(COPY)
puts "moved [$net getName] to TopMetal1 in $::env(COPY)"
