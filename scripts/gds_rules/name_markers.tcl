# names the instance around each gate that the strict antenna deck lists, and the nets on its
# input pins, from the level's final database
read_db $::env(ODB)
set block [ord::get_db_block]
set stream [open $::env(MARKERS)]
set lines [split [string trim [read $stream]] \n]
close $stream
foreach line [lrange $lines 0 19] {
    lassign $line x y metal ratio
    set px [ord::microns_to_dbu $x]
    set py [ord::microns_to_dbu $y]
    set names {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            lappend names [$inst getName]([[$inst getMaster] getName])
        }
    }
    puts "gate at ($x, $y), $ratio from $metal up: in [join $names {, }]"
}
