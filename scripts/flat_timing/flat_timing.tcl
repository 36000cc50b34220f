# limits of the specification, ahead of the settings that a case may tighten
set clock_insertion_limits {core_clk 6.0 fclk_a 3.5 fclk_b 3.5 fclk_c 3.5 fclk_d 3.5 mclk 3.5}
set clock_skew_limits {core_clk 0.8}
set unannotated_allowance 0
set crossing_path_count 20

# The flow's common setup wraps the resizer's repair_design, which the standalone timer lacks, and
# the wrap stopped both own checks of run 73 ("can't rename repair_design"). A stand-in that fails
# if it is ever called lets the wrap go ahead; this check repairs nothing.
if {[info commands repair_design] eq ""} {
    proc repair_design {args} {
        puts "flat_timing: FAIL repair_design called in a timing check"
        exit 1
    }
}
source flow/lib/common.tcl

set corner [lindex $corners 0]
set mode $::env(MODE)
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "timing clocks"}]
set check [dict get {slow max fast min} $corner]
set check_name [dict get {max setup min hold} $check]
set label "flat $mode $corner"

# a missing or unreadable input stops the session, since a flat check without it would pass on less
proc stop {message} {
    puts "flat_timing: FAIL $::label: $message"
    exit 1
}

proc input_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "no $name given"
    }
    if {![file exists $::env($name)]} {
        stop "$name $::env($name) does not exist"
    }
    return $::env($name)
}

# each report's lines and faults
set results {timing {} clocks {}}
set faults {timing {} clocks {}}

proc report {kind line} {
    puts $line
    dict lappend ::results $kind $line
}

proc judge {kind ok line fault} {
    report $kind "$line [expr {$ok ? "PASS" : "FAIL"}]"
    if {!$ok} {
        dict lappend ::faults $kind $fault
    }
}

set top_netlist [input_file TOP_NETLIST]
set top_spef [input_file TOP_SPEF]
set partition_netlist [input_file PARTITION_NETLIST]
set partition_spef [input_file PARTITION_SPEF]
set inputs "$label inputs $top_netlist $top_spef $partition_netlist $partition_spef"
puts $inputs

# cells of both levels at one corner
# The partition is linked from its netlist, so its timing views stay unread.
set partition_macros [interp eval [interp create] {source flow/partition/setup.tcl; set macros}]
set srams [lsort -unique [concat $macros $partition_macros]]
read_liberty [kit_liberty $corner]
foreach macro $srams {
    read_liberty [kit_macro_liberty $macro $corner]
}
foreach liberty [dict get $extra_liberty $corner] {
    if {![string match $partition* [file tail $liberty]]} {
        read_liberty $liberty
    }
}

# both levels' netlists
# A connection to a port that the partition's netlist lacks is dropped with only a warning, so
# every warning but a black box, which the next step judges, stops the session.
sta::redirect_string_begin
set broken [catch {
    read_verilog $partition_netlist
    read_verilog $top_netlist
    link_design $design
} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$broken} {
    stop $message
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
set warnings [lsearch -all -inline -not -regexp $warnings {not found. Creating black box}]
if {[llength $warnings]} {
    stop "netlist warning, [llength $warnings] in all: [lindex $warnings 0]"
}

# Pad ring fillers, corners and bond pads have no Liberty view and no timing, so they alone
# may stay black boxes.
set physical_only [concat $io_fillers $io_corner $bondpad]
set unlinked {}
set cells 0
foreach inst [get_cells -hierarchical *] {
    if {![$inst is_leaf]} continue
    incr cells
    if {[$inst liberty_cell] eq "NULL" && [get_name [$inst cell]] ni $physical_only} {
        lappend unlinked "[get_full_name $inst] ([get_name [$inst cell]])"
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] unlinked cells, first [join [lrange $unlinked 0 4] {, }]"
}
set instances [lmap inst [get_cells -filter "ref_name == $partition" *] {get_full_name $inst}]
if {[llength $instances] != 4} {
    stop "the top holds [llength $instances] instances of $partition, not 4"
}
puts "$label linked $cells cells, $partition as [join $instances {, }]"

# parasitics of both levels
read_spef $top_spef
foreach instance $instances {
    read_spef -path $instance $partition_spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "parasitic annotation report not understood: $text"
}

# An output that drives nothing, such as a clock tree's dummy load or an SRAM's unread port, has
# no wire to extract. Neither has a port's net that reaches only its pad's pad pin.
set missing {}
set unloaded 0
set pad_nets 0
# the unannotated drivers, listed ahead of the partly annotated ones
set listed [string range $text 0 [string first "partially unannotated" $text]]
foreach line [split $listed \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [expr {[llength [get_ports -quiet $name]] ? [sta::get_port_pin_error pin $name] : [get_pins $name]}]
    set loads 0
    set inside 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {[$other is_hierarchical] || $other eq $pin} continue
        incr loads
        if {[$other is_top_level_port]} continue
        set cell [get_name [[$other instance] cell]]
        if {$cell ni $physical_only && !([$other port_name] eq "pad" && [string match sg13g2_IOPad* $cell])} {
            incr inside
        }
    }
    $others finish
    if {$loads == 0} {
        incr unloaded
    } elseif {$inside == 0} {
        incr pad_nets
    } else {
        lappend missing $name
    }
}
if {$unannotated != $unloaded + $pad_nets + [llength $missing]} {
    stop "parasitic annotation report lists [expr {$unloaded + $pad_nets + [llength $missing]}] of $unannotated unannotated drivers"
}
if {[llength $missing] + $partial > $unannotated_allowance} {
    stop "[llength $missing] loaded nets without parasitics and $partial partly annotated, $unannotated_allowance allowed, first [join [lrange $missing 0 4] {, }]"
}
set annotation "$label parasitics on every loaded net, $unloaded unloaded outputs and $pad_nets port-to-pad nets without"
puts $annotation

# the top's constraints, which name only ports and leaf pins
set ::clock_tree_built 1
read_constraints $mode
check_constraints

# worst slack by capturing clock, without the ports that the level judges in reports of their own
if {"timing" in $reports} {
    set left_out [lmap port [get_ports -quiet $timing_excluded_ports] {get_full_name $port}]
    set worst {}
    set levels {}
    foreach path [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1] {
        set endpoint [get_full_name [$path pin]]
        if {$endpoint in $left_out} continue
        set clock [$path target_clk]
        set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        set level [expr {[regexp {^(u_part_[a-d])/} $endpoint -> instance] ? $instance : "top"}]
        set slack [sta::time_sta_ui [$path slack]]
        foreach {key table} [list $clock worst $level levels] {
            lassign [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {1e30 0.0 0}}] least total count
            dict set $table $key [list [expr {min($least, $slack)}] [expr {$total + min($slack, 0.0)}] [incr count]]
        }
    }
    if {![dict size $worst]} {
        stop "no timed endpoint"
    }
    foreach clock [lsort [dict keys $worst]] {
        lassign [dict get $worst $clock] least total count
        judge timing [expr {$least >= 0.0}] \
            [format "%s %-10s %s wns %7.3f tns %8.3f at %d endpoints" $label $clock $check_name $least $total $count] \
            [format "%s %s slack %.3f ns" $clock $check_name $least]
    }
    report timing "$label [join $timing_excluded_ports {, }] left to the capture link window reports"

    # the same endpoints by the level they sit in, which the clocks above judge
    foreach level [lsort [dict keys $levels]] {
        lassign [dict get $levels $level] least total count
        report timing [format "%s %-10s %s wns %7.3f tns %8.3f at %d endpoints" $label $level $check_name $least $total $count]
    }

    # register paths across the partitions' edges, into and out of each copy
    # Paths from and to the chip's ports are judged with their clocks above.
    set top_registers [lmap inst [all_registers] {
        expr {[string match u_part_* [get_full_name $inst]] ? [continue] : $inst}
    }]
    set crossing $build/timing.$mode.$corner.crossing
    set stream [open $crossing w]
    sta::set_report_path_format full_clock_expanded
    foreach instance $instances {
        foreach direction {input output} {
            set way [dict get {input into output "out of"} $direction]
            set pins [get_pins -filter "direction == $direction" $instance/*]
            set ends [expr {$direction eq "input" ? [list -from $top_registers] : [list -to $top_registers]}]
            set paths [find_timing_paths {*}$ends -through $pins -path_delay $check \
                -group_path_count $crossing_path_count -endpoint_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                stop "no timed register path $way $instance"
            }

            # each path group gives its own worst, so the groups are merged by slack
            set ranked [lsort -real -index 0 [lmap path $paths {list [sta::time_sta_ui [$path slack]] $path}]]
            set ranked [lrange $ranked 0 [expr {$crossing_path_count - 1}]]
            lassign [lindex $ranked 0] slack path
            judge timing [expr {$slack >= 0.0}] \
                [format "%s %-8s %s %s slack %7.3f from %s to %s" $label $way $instance $check_name $slack \
                    [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]] \
                [format "%s slack %s %s %.3f ns" $check_name $way $instance $slack]

            puts $stream "$check_name paths $way $instance, [llength $ranked] worst endpoints"
            foreach item $ranked {
                lassign $item slack other
                puts $stream [format "%8.3f %s %s" $slack [get_full_name [get_property $other startpoint]] [get_full_name [$other pin]]]
            }
            puts $stream ""
            flush $stream
            sta::redirect_file_append_begin $crossing
            sta::report_path_end $path
            sta::redirect_file_end
        }
    }
    close $stream

    set worst_paths $build/timing.$mode.$corner.paths
    report_checks -path_delay $check -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format end > $worst_paths
    report_checks -path_delay $check -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 >> $worst_paths
}

# clock insertion from the pin to every register and SRAM clock pin of both levels, each the mean
# of its early and late arrival
if {"clocks" in $reports && $mode eq "func"} {
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin times} $pins {
            set name [get_full_name $pin]
            set sinks [expr {[get_name [[$pin instance] cell]] in $srams ? "srams" : [string match u_part_* $name] ? "partition" : "top"}]
            dict lappend arrivals $clock,$sinks [list [sta::time_sta_ui [lindex [dict values $times] 0]] $name]
        }
    }
    foreach clock [lsort [dict keys $clock_insertion_limits]] {
        set all {}
        set registers {}
        foreach sinks {top partition srams} {
            if {![dict exists $arrivals $clock,$sinks]} continue
            set times [lsort -real -index 0 [dict get $arrivals $clock,$sinks]]
            lassign [lindex $times 0] early first
            lassign [lindex $times end] late last
            report clocks [format "%s %-10s %-9s insertion %6.3f to %6.3f spread %6.3f at %d pins, %s to %s" \
                $label $clock $sinks $early $late [expr {$late - $early}] [llength $times] $first $last]
            lappend all {*}$times
            if {$sinks ne "srams"} {
                lappend registers {*}$times
            }
        }
        if {![llength $registers]} {
            stop "$clock reaches no register"
        }
        set limit [dict get $clock_insertion_limits $clock]
        lassign [lindex [lsort -real -index 0 $all] end] latest pin
        judge clocks [expr {$latest <= $limit}] \
            [format "%s %-10s insertion %6.3f at %s, limit %.3f" $label $clock $latest $pin $limit] \
            [format "%s insertion above %.3f ns (%.3f)" $clock $limit $latest]

        # An SRAM's clock arrival is judged by its own setup and hold checks, so the skew is taken over
        # the registers.
        if {[dict exists $clock_skew_limits $clock]} {
            set limit [dict get $clock_skew_limits $clock]
            set registers [lsort -real -index 0 $registers]
            set skew [expr {[lindex $registers end 0] - [lindex $registers 0 0]}]
            judge clocks [expr {$skew <= $limit}] \
                [format "%s %-10s skew %6.3f over the registers of both levels, limit %.3f" $label $clock $skew $limit] \
                [format "%s skew above %.3f ns (%.3f)" $clock $limit $skew]
        }
    }
}

# a summary for each report, and the session's verdict
set failed {}
foreach kind $reports {
    if {$kind eq "clocks" && $mode ne "func"} continue
    set verdict [expr {[llength [dict get $faults $kind]] ? "FAIL" : "PASS"}]
    set stream [open $build/$kind.$mode.$corner.summary w]
    puts $stream [join [list $inputs $annotation {*}[dict get $results $kind] "$label $kind $verdict"] \n]
    close $stream
    lappend failed {*}[dict get $faults $kind]
}
if {[llength $failed]} {
    puts "flat_timing: FAIL $label: [join $failed {, }]"
    exit 1
}
puts "flat_timing: PASS $label"
