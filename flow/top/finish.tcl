# seal ring and density fill on the streamed chip
# The kit's seal ring cell comes from its own klayout library, which klayout loads with the kit's
# technology from KLAYOUT_PATH.
file rename -force $build/6_final.gds $build/6_final.stream.gds
set ::env(KLAYOUT_PATH) $kit_root/libs.tech/klayout
set ::env(PDK) ihp-sg13g2
exec klayout -n sg13g2 -zz -r flow/top/finish.py -rd streamed=$build/6_final.stream.gds -rd out=$build/6_final.gds \
    -rd threads=[sta::thread_count] -rd seal_ring_gap=$seal_ring_gap -rd report=$build/6_final.finish \
    >@ stdout 2>@ stderr
file delete $build/6_final.stream.gds
puts "saved $build/6_final.gds with seal ring and fill"
