source flow/lib/common.tcl
source $level_dir/query.tcl
source $level_dir/clocks.tcl

# one corner a session, like the link window
set stage $::env(STAGE)
set corner [lindex $corners 0]
load_stage $build/$stage.odb func
stage_parasitics $stage

# data delay from the pin to each lane flop less the fclk delay from its pin to the flop's clock,
# each data edge against the rising fclk, spread over a port's nine lanes and both edges
set stream [open $build/$stage.lanes_$corner.report w]
puts $stream [format "%-16s %-30s %-4s %8s %8s %8s" lane flop edge data clock difference]
set summary {}
set missed {}
foreach port {a b c d} {
    set lanes [list rx_${port}_frame]
    for {set i 0} {$i < 8} {incr i} {
        lappend lanes rx_${port}_data\[$i\]
    }
    set values {}
    foreach edge {rise fall} {
        set edge_values($edge) {}
        foreach lane $lanes {
            set flops [lmap inst [lane_flops $lane] {$inst getName}]
            if {[llength $flops] != 1} {
                fail "$lane reaches [llength $flops] flops from its pad"
            }
            set flop [lindex $flops 0]
            set data [expr {[rise_arrival $flop/D fclk_$port $corner $edge] - [rise_arrival $lane fclk_$port $corner $edge]}]
            set clock [rise_arrival $flop/CLK fclk_$port $corner]
            puts $stream [format "%-16s %-30s %-4s %8.3f %8.3f %8.3f" $lane $flop $edge $data $clock [expr {$data - $clock}]]
            lappend values [expr {$data - $clock}]
            lappend edge_values($edge) [expr {$data - $clock}]
        }
    }
    lassign [spread $values] count least mean most
    lassign [spread $edge_values(rise)] - - rise_mean -
    lassign [spread $edge_values(fall)] - - fall_mean -
    set line [format "%s lanes %s port %s spread %.3f (%.3f to %.3f) at %d lane edges, rise mean %.3f, fall mean %.3f" \
        $stage $corner $port [expr {$most - $least}] $least $most $count $rise_mean $fall_mean]
    puts $line
    lappend summary $line
    if {$most - $least > $lane_spread_limit} {
        lappend missed $port
    }
}
close $stream
set stream [open $build/$stage.lanes_$corner.summary w]
puts $stream [join $summary \n]
close $stream

# Ideal clocks leave the clock delay out, so the limit binds from the clock tree on.
if {$::clock_tree_built && [llength $missed]} {
    fail "lane spread above $lane_spread_limit ns at the $corner corner on [join $missed {, }]"
}
