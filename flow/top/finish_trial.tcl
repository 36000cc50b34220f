source flow/lib/common.tcl

# an earlier stage with the filler cells that the final layout will have
set stage $::env(STAGE)
set trial $::env(FINISH_BUILD)
read_db $build/$stage.odb
filler_placement $kit_fillers
write_def $trial/$stage.def

# layout stream as the final stage makes it, with the pads' and the partition's layouts
set lefs [lmap lef [list $kit_tech_lef $kit_cell_lef {*}[lmap macro $macros {kit_macro_lef $macro}] {*}$extra_lef] {
    file normalize $lef
}]
set partition_gds [expr {[info exists ::env(PARTITION_GDS)] ? $::env(PARTITION_GDS) : "build/$partition/6_final.gds"}]
set layouts [list $kit_cell_gds {*}[lmap macro $macros {kit_macro_gds $macro}] $io_views/gds/sg13g2_io.gds \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/gds/$bondpad.gds $partition_gds]
exec klayout -zz -r flow/lib/stream.py -rd placed=$trial/$stage.def -rd lefs=[join $lefs ,] \
    -rd layouts=[join $layouts ,] -rd properties=$kit_layer_properties -rd layer_map=$kit_layer_map \
    -rd top=$design -rd allow_empty=$kit_gds_allow_empty -rd out=$trial/$stage.gds >@ stdout 2>@ stderr

# seal ring and fill
exec env PDK=ihp-sg13g2 KLAYOUT_PATH=$kit_root/libs.tech/klayout klayout -n sg13g2 -zz -r flow/top/finish.py \
    -rd streamed=$trial/$stage.gds -rd out=$trial/${stage}_finished.gds -rd top=$design \
    -rd seal_ring_gap=$seal_ring_gap -rd threads=$::env(THREADS) -rd report=$trial/${stage}_finished.density \
    >@ stdout 2>@ stderr
