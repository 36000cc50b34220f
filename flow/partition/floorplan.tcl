# outline
# the core is as narrow as the SRAMs and their side halos allow, which keeps
# the chip's core closest to square at this area, and the height follows.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}]]
set sram_master [[ord::get_db] findMaster [lindex $macros 0]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(($sram_width + 2 * $macro_side_halo) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
puts [format "floorplan: core %.2f x %.2f um" $core_width $core_height]
lassign $core_margin margin_x margin_y
initialize_floorplan -site $kit_site \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_kit_tracks

# SRAMs
# each has all its pins on one long edge, and signals can't cross it below
# Metal5. the start-cycle SRAM of the search loop lies along the north edge
# with its pins facing south, the other along the south edge mirrored so that
# its pins face north, and the logic fills the band between them.
set sram_x [expr {$margin_x + ($core_width - $sram_width) / 2}]
place_macro -macro_name $north_sram -location [list $sram_x [expr {$margin_y + $core_height - $sram_height}]] -orientation R0
place_macro -macro_name $south_sram -location [list $sram_x $margin_y] -orientation MX
set macro_orientations [list $north_sram R0 $south_sram MX]

# keep-out around the SRAMs
cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_halo

# pins
# event pins face the receiver strip on the outer edge. everything that comes
# from or goes to the spine is on the inner edge, with the clock in the middle.
set band_low [expr {$margin_y + $sram_height + $macro_halo}]
set band_high [expr {$margin_y + $core_height - $sram_height - $macro_halo}]
set middle [expr {round(($band_low + $band_high) / 2 / 0.42) * 0.42}]
set outer [ports_in_order $outer_ports]
set inner [ports_in_order $inner_ports]
set placed [concat $outer $inner]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        fail "port [get_full_name $port] has no edge"
    }
}
foreach {names edge} [list $outer $outer_edge $inner $inner_edge] {
    set room [expr {floor(($band_high - $band_low) / [llength $names] / 0.42) * 0.42}]
    set pitch [expr {min($pin_pitch, $room)}]
    if {$pitch < 0.84} {
        fail "[llength $names] pins don't fit the $edge edge between the SRAMs"
    }
    place_pin_column $names $edge $middle $pitch $pin_layer
}
