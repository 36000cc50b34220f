set kit_root $::env(PDK_ROOT)/ihp-sg13g2
set kit_cells $kit_root/libs.ref/sg13g2_stdcell
set kit_srams $kit_root/libs.ref/sg13g2_sram

set kit_tech_lef $kit_cells/lef/sg13g2_tech.lef
set kit_cell_lef $kit_cells/lef/sg13g2_stdcell.lef
set kit_site CoreSite

# corner suffixes of the cell and SRAM Liberty files
set kit_corners {
    slow    {slow_1p08V_125C  slow_1p08V_125C}
    fast    {fast_1p32V_m40C  fast_1p32V_m55C}
    typical {typ_1p20V_25C    typ_1p20V_25C}
}

set kit_tie_high {sg13g2_tiehi L_HI}
set kit_tie_low {sg13g2_tielo L_LO}

# pads, tri-states, clock gates and probe cells stay out of mapping and repair
set kit_dont_use {
    sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# synthesis also keeps off scan flops, latches and delay cells, which later steps place on purpose
set kit_synthesis_dont_use [concat $kit_dont_use {sg13g2_sdf* sg13g2_dl*}]

# scan twins of the flops that mapping uses, and their scan data and enable pins
set kit_scan_flops {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set kit_scan_data SCD
set kit_scan_enable SCE
set kit_lockup_latch sg13g2_dllrq_1

# the RTL's clock gate with test enable
set kit_clock_gate sg13g2_slgcp_1

# clock tree and port buffers, filler without decap, antenna diode
set kit_clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set kit_clock_root sg13g2_buf_16
set kit_port_buffer sg13g2_buf_4
set kit_fillers {sg13g2_fill_2 sg13g2_fill_1}
set kit_diode sg13g2_antennanp

# the kit's extraction rules and layout stream views
set kit_rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set kit_layer_map $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set kit_layer_properties $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt
set kit_cell_gds $kit_cells/gds/sg13g2_stdcell.gds
proc kit_macro_gds {name} {
    global kit_srams
    return $kit_srams/gds/$name.gds
}

# the SRAMs' bit-cell kit holds cells with no layout of their own
set kit_gds_allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}

set kit_latch_map $kit_root/libs.tech/librelane/sg13g2_stdcell/latch_map.v

# the kit's wire and via resistance and capacitance, per um and per cut
set kit_rc_source $kit_root/libs.tech/librelane/config.tcl

proc kit_liberty {role} {
    global kit_cells kit_corners
    return $kit_cells/lib/sg13g2_stdcell_[lindex [dict get $kit_corners $role] 0].lib
}

proc kit_macro_liberty {name role} {
    global kit_srams kit_corners
    return $kit_srams/lib/${name}_[lindex [dict get $kit_corners $role] 1].lib
}

proc kit_macro_lef {name} {
    global kit_srams
    return $kit_srams/lef/$name.lef
}

proc kit_layer_rc {} {
    global kit_rc_source
    set values {}
    set source [open $kit_rc_source]
    foreach line [split [read $source] \n] {
        if {[regexp {^dict set ::env\((LAYERS_RC|VIAS_R)\) "\*" (\S+) (res|cap) (\S+)} $line -> - layer kind value]} {
            dict set values $layer $kind $value
        }
    }
    close $source
    if {![dict exists $values Metal2 res] || ![dict exists $values Via1 res]} {
        error "no layer RC found in $kit_rc_source"
    }
    return $values
}
