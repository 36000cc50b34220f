# loads and slopes near their limits, as extracted
# repair_design leaves the SRAMs' pins alone, and sign-off reads wire capacitance above the kit's
# extraction. A net past (100 - eco_cap_margin)% of its load or slope limit gets a larger driver,
# or electrical_buffer where there is none or the driver is an SRAM pin.
set electrical_buffer sg13g2_buf_4
# each session names its buffers apart from those of the sessions before it
if {![info exists electrical_stem]} {
    set electrical_stem electrical_buffer
}

proc near_limit_pins {check margin} {
    sta::redirect_string_begin
    report_check_types $check -max_count 5000 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    set lines 0
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\((MET|VIOLATED)\)} $line -> name limit value]} {
            incr lines
            if {$value > $limit * (100.0 - $margin) / 100.0} {
                dict set pins [string map {\\ {}} $name] [list $limit $value]
            }
        }
    }
    if {!$lines} {
        fail "no $check checks read from the timer"
    }
    return $pins
}

set near [dict merge [near_limit_pins -max_capacitance $eco_cap_margin] [near_limit_pins -max_slew $eco_cap_margin]]
set drivers {}
dict for {name figures} $near {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
    # by the driver's pin, since an SRAM drives several nets
    dict set drivers [[$driver getInst] getName]/[[$driver getMTerm] getName] [list $driver $name {*}$figures]
}

set electrical 0
dict for {driver_name entry} $drivers {
    lassign $entry driver pin limit value
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> family size] && $size < 16} {
        set larger ${family}_[expr {$size * 2}]
        replace_cell [get_cells $inst_name] $larger
        puts [format "electrical: %s %.4f against %.4f; %s from %s to %s" $pin $value $limit $inst_name $master $larger]
    } else {
        set net [$driver getNet]
        set loads [lmap iterm [$net getITerms] {expr {$iterm ne $driver && [$iterm isInputSignal] ? $iterm : [continue]}}]
        # at the driver's pin, which for an SRAM lies on its edge, and legalization moves it clear
        lassign [$driver getAvgXY] - x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $electrical_buffer] ${electrical_stem}_$electrical]
        set out [odb::dbNet_create $block ${electrical_stem}_${electrical}_net]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $out
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "electrical: %s %.4f against %.4f; %s_%d beside %s (%s) drives its %d loads" \
            $pin $value $limit $electrical_stem $electrical $inst_name $master [llength $loads]]
    }
    incr electrical
}
puts "electrical: $electrical drivers near their limits resized or buffered"
