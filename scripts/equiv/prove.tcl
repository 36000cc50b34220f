yosys -import

set folder $::env(EQUIV_FOLDER)
log "function mode: scan_en and with it every clock gate's test_enable held at 0"

read_json $folder/gold.json
read_json $folder/gate.json
async2sync
design -save sides

# induction over the ports and the registers matched by name
equiv_make -blacklist $folder/blacklist gold gate equiv
hierarchy -top equiv

# Cells of one type on the same inputs are merged, which leaves to SAT only the logic that the
# gating changed.
opt_merge -share_all
opt_clean
equiv_simple -short -seq 2
equiv_induct -seq 2
equiv_status -assert

# The induction shows that points which agree in two steps agree in the next. Flops that the
# merge made one agree from the step after the reset, so the two sides are checked to agree in
# the reset step and the two after it. Registers without a reset start at zero on both sides.
design -load sides
equiv_make -make_assert -blacklist $folder/blacklist gold gate reset_check
hierarchy -top reset_check
set settings {}
set source [open $folder/reset]
foreach {name value} [read $source] {
    lappend settings -set-at 1 $name $value
}
close $source
sat -seq 3 {*}$settings -set-init-zero -prove-asserts -verify
