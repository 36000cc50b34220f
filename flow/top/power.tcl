global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partitions keep their own TopMetal1 grid, so the top's straps on that layer stop at their edges
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $partition} {
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer TopMetal1] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# core grid, fed from the ring at the supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -spacing $topmetal2_strap_spacing -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM supply pins run on Metal4 and meet the TopMetal1 straps through Metal5
define_pdn_grid -name sram -macro -cells [list {*}$macros] -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

# partitions bring their own grid with supply pins on TopMetal1
define_pdn_grid -name partition -macro -cells $partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
source $level_dir/pad_straps.tcl
