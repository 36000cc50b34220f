# lower-left corner in microns, on the vertical and horizontal track pitches so that block pins meet the tracks
proc place_macro_at {inst x y orientation} {
    set x [expr {round($x / 0.48) * 0.48}]
    set y [expr {round($y / 0.42) * 0.42}]
    place_inst -name [$inst getName] -location [list $x $y] -orientation $orientation -status FIRM
    dict set ::macro_orientations [$inst getName] $orientation
}

proc footprint {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set macro_orientations {}

# partitions, A and B as drawn, C and D mirrored so that their event pins face the east strip
foreach x {a b c d} {
    set part($x) [macro_of $partition *part_$x]
}
place_macro_at $part(a) $partition_x(west) $partition_y(north) R0
place_macro_at $part(b) $partition_x(west) $partition_y(south) R0
place_macro_at $part(c) $partition_x(east) $partition_y(north) MY
place_macro_at $part(d) $partition_x(east) $partition_y(south) MY

# event FIFOs behind the lane column, level with their partition's middle, pins facing the partition
set event_sram RM_IHPSG13_2P_512x16_c2_bm_bist
foreach x {a b c d} {
    set sram($x) [macro_of $event_sram *event_fifo_$x*]
}
lassign [footprint $sram(a)] sram_length sram_depth
set west_x [expr {$core_x0 + $lane_column + $macro_halo}]
set east_x [expr {$core_x1 - $lane_column - $macro_halo - $sram_depth}]
set north_y [expr {$partition_y(north) + ($partition_height - $sram_length) / 2.0}]
set south_y [expr {$partition_y(south) + ($partition_height - $sram_length) / 2.0}]
place_macro_at $sram(a) $west_x $north_y R90
place_macro_at $sram(b) $west_x $south_y R90
place_macro_at $sram(c) $east_x $north_y R270
place_macro_at $sram(d) $east_x $south_y R270

# the flow program and the record FIFO halves in a row along the band between the north partitions
# and the capture link band, pins facing south, the record FIFO under the link's pads
# SRAMs in the spine would wall its logic off from the partitions' inner pins, so it holds logic only.
set record_sram RM_IHPSG13_2P_512x32_c2_bm_bist
set record_high [macro_of $record_sram *record_fifo*high*]
set record_low [macro_of $record_sram *record_fifo*low*]
set program [macro_of RM_IHPSG13_1P_512x64_c2_bm_bist *]
lassign [footprint $record_high] record_length record_depth
lassign [footprint $program] program_length program_depth
set row_top [expr {$core_y1 - $link_band - $macro_halo}]
set program_x [expr {$core_x0 + $macro_halo}]
set record_x [expr {$program_x + $program_length + 2 * $macro_halo}]
place_macro_at $program $program_x [expr {$row_top - $program_depth}] R0
place_macro_at $record_high $record_x [expr {$row_top - $record_depth}] R0
place_macro_at $record_low [expr {$record_x + $record_length + 2 * $macro_halo}] [expr {$row_top - $record_depth}] R0
