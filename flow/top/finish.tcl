# seal ring and density fill on the streamed chip
# The kit's seal ring cell comes from its own klayout library, which klayout loads with the kit's
# technology from KLAYOUT_PATH.
file rename -force $build/6_final.gds $build/6_final.stream.gds
file delete -force $build/6_final_failed.gds
set ::env(KLAYOUT_PATH) $kit_root/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
set failed [catch {
    exec klayout -n sg13g2 -zz -r flow/top/finish.py -rd streamed=$build/6_final.stream.gds -rd out=$build/6_final.gds \
        -rd threads=[sta::thread_count] -rd seal_ring_gap=$seal_ring_gap -rd report=$build/6_final.finish \
        >@ stdout 2>@ stderr
}]

# A density below the kit's limits leaves the finished layout as 6_final_failed.gds. The layout
# still goes on to sign-off, whose decks judge density too, and the miss is kept in the report.
if {$failed} {
    if {![file exists $build/6_final_failed.gds]} {
        fail "the chip's seal ring and fill did not finish"
    }
    file rename -force $build/6_final_failed.gds $build/6_final.gds
    set stream [open $build/6_final.finish a]
    puts $stream "FLOW MISS: density below the kit's limits, see above"
    close $stream
    puts "FLOW MISS: density below the kit's limits in $build/6_final.finish"
}
file delete $build/6_final.stream.gds
puts "saved $build/6_final.gds with seal ring and fill"
