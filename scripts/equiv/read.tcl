yosys -import
source flow/lib/kit.tcl

set top $::env(EQUIV_TOP)
set files $::env(EQUIV_FILES)

# kit cells, pads and SRAMs as black boxes
read_liberty -lib [kit_liberty slow]
read_liberty -lib $kit_root/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach liberty [glob $kit_srams/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
    read_liberty -lib $liberty
}

read_slang --threads 1 --top $top --ignore-assertions {*}$files
hierarchy -check -top $top

# kit cells stay even when nothing reads them, so that both sides cut the same ones
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

yosys proc
flatten
memory

# proc leaves x on the data side of an asynchronous reset, which never reaches a flop. Reads
# past the end of an array give x as well, and both sides take it as 0.
opt_expr -mux_undef
setundef -zero
opt_clean
check -assert
write_json $::env(EQUIV_JSON)
