# the closing round's routes extracted by the kit's rules, in a session of their own, since the
# extractor's segments in the database stop the detailed router (DRT-1010) in the final stage
# that reads this SPEF (flow/top/final_edits.tcl)
source flow/lib/common.tcl
read_db $build/5_3_eco.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $build/6_final.closing.spef
puts "saved $build/6_final.closing.spef"
