source flow/lib/common.tcl

# the top's netlist and its parasitics estimated from placement, for flat timing ahead of the
# top's routed and extracted views
load_stage $::env(TOP_ODB)
estimate_parasitics -placement -spef_file $build/frb_top.spef
write_verilog $build/frb_top.v
