source flow/lib/common.tcl
source $level_dir/query.tcl
source $level_dir/eco_checks.tcl

# cap_clk trail candidates on the routed layout
# The closing round picks one of these delay chain settings for cap_clk (flow/top/eco_edits.tcl).
# Each setting's window margins come from a session with one corner loaded, since a session with
# both corners mixes them in cap_clk's latency. The first candidate is the chain as routed.
set corner [lindex $corners 0]
load_stage $build/5_route.odb func
read_spef -corner $corner $build/5_route.spef
set_propagated_clock [get_clocks {mclk cap_clk}]

set block [ord::get_db_block]
set chain [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match cap_clk_delay_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {![llength $chain]} {
    fail "no cap_clk delay chain"
}
set link [lsort -dictionary [lmap port [get_ports {cap_data* cap_valid}] {get_full_name $port}]]
link_lane_nors

# the smallest late and early side over every lane and edge, with the lane that sets each
proc window_margins {} {
    global link
    set worst {}
    foreach check {max min} {
        set least {}
        foreach port $link {
            foreach edge {rise fall} {
                set paths [find_timing_paths -path_delay $check -${edge}_to [get_ports $port]]
                if {![llength $paths]} {
                    fail "no $check path to $port $edge"
                }
                set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
                if {$least eq "" || $slack < [lindex $least 0]} {
                    set least [list $slack $port/$edge]
                }
            }
        }
        lappend worst {*}$least
    }
    return $worst
}

# candidates: the chain as routed, then its first stages of one size and the rest of another
set link_trail_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set candidates [list {}]
foreach first $link_trail_masters {
    foreach rest $link_trail_masters {
        for {set count 1} {$count <= [llength $chain]} {incr count} {
            if {$first eq $rest && $count < [llength $chain]} continue
            set setting {}
            set stage 0
            foreach name $chain {
                lappend setting $name [expr {$stage < $count ? $first : $rest}]
                incr stage
            }
            lappend candidates $setting
        }
    }
}

set routed [dict create]
foreach name $chain {
    dict set routed $name [[[$block findInst $name] getMaster] getName]
}
set stream [open $build/5_3_eco.link_$corner.candidates w]
set index 0
foreach setting $candidates {
    dict for {name master} $routed {
        replace_cell [get_cells $name] [expr {[dict exists $setting $name] ? [dict get $setting $name] : $master}]
    }
    # a resized cell doesn't reach a generated clock's latency until delays are computed afresh
    sta::delays_invalid
    puts $stream [format "%d %.3f %s %.3f %s {%s}" $index {*}[window_margins] $setting]
    incr index
}
close $stream
puts "link trail: [llength $candidates] candidates at $corner in $build/5_3_eco.link_$corner.candidates"
