# one register of port B's clock moved from its strip to the middle of the core
read_db $::env(ODB)
set block [ord::get_db_block]
set inst [$block findInst {u_port_b.dropped_gray\[0\]}]
if {$inst eq "NULL"} {
    error "no register u_port_b.dropped_gray\[0\]"
}
set core [$block getCoreArea]
$inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
write_db $::env(COPY)
