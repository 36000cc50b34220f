source flow/lib/common.tcl

# the closing round's database, where the level runs one
set routed_stage [expr {[info exists eco_stage] && $eco_stage ? "5_3_eco" : "5_route"}]
load_stage $build/$routed_stage.odb

# the level's own edits on the routed database
if {[file exists $level_dir/final_edits.tcl]} {
    source $level_dir/final_edits.tcl
}
global_connect
check_supplies
check_placement -verbose

# database, DEF and netlist before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# layout stream from the DEF, with the kit's cell and SRAM layouts
# The DEF names its LEF views by absolute path, since the kit's layer properties would look
# for them beside the DEF and lose the vias with only a warning.
set lefs [lmap lef [list $kit_tech_lef $kit_cell_lef {*}[lmap macro $macros {kit_macro_lef $macro}] {*}$extra_lef] {
    file normalize $lef
}]
if {![info exists extra_gds]} {
    set extra_gds {}
}
set layouts [list $kit_cell_gds {*}[lmap macro $macros {kit_macro_gds $macro}] {*}$extra_gds]
exec klayout -zz -r flow/lib/stream.py -rd placed=$build/6_final.def -rd lefs=[join $lefs ,] \
    -rd layouts=[join $layouts ,] -rd properties=$kit_layer_properties -rd layer_map=$kit_layer_map \
    -rd top=$design -rd allow_empty=$kit_gds_allow_empty -rd out=$build/6_final.gds >@ stdout 2>@ stderr
puts "saved $build/6_final.gds"

# parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/6_final.spef
puts "saved $build/6_final.spef"

# the level's own finishing of the layout stream
if {[file exists $level_dir/finish.tcl]} {
    source $level_dir/finish.tcl
}
