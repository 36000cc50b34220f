# antenna diodes beside the SRAMs' inputs
# An SRAM's LEF gives each input's gate area but not its own wire up to that gate, which takes up to
# 41% of the kit's antenna ratio, so check_antennas and its repair pass nets that break the ratio on
# the GDS. A diode beside each input joins the net on the lowest metals, next to the pin, and so
# takes the charge of the whole wire above the pin's layer. Each goes just outside the SRAM's edge
# nearest its pin, and legalisation then settles them with the level's own diodes.
set diode_master [[ord::get_db] findMaster $kit_diode]
set diode_count 0

proc place_diode {prefix net x y} {
    global diode_master diode_count
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block $diode_master ${prefix}_diode_$diode_count]
    [$diode findITerm A] connect $net
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diode_count
}

# a diode on the pin's net, just outside the edge of the instance nearest the pin
proc edge_diode {prefix iterm} {
    global diode_master
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - x y
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - [$diode_master getWidth]}] }
        1 { set x [$box xMax] }
        2 { set y [expr {[$box yMin] - [$diode_master getHeight]}] }
        3 { set y [$box yMax] }
    }
    place_diode $prefix [$iterm getNet] $x $y
}

proc sram_input_diodes {} {
    global macros
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macros} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
            edge_diode sram $iterm
            incr count
        }
    }
    puts "antenna diodes beside the SRAMs' inputs: $count"
}
