# ============================================================================
# platform.tcl  layers, tracks, parasitics and scan flops of the kit
# ============================================================================

# Signals stay within Metal1 to Metal5, and Metal1 is left to rails and cell pins
set signal_layers  Metal2-Metal5
set clock_layers   Metal3-Metal5
set pin_layers_h   Metal3
set pin_layers_v   {Metal2 Metal4}

# Every flop of synthesis and the scan flop that takes its place
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Tracks follow the pin grid of the cells, 0.48 um columns and 0.42 um rows
proc make_level_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
    make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# The platform's RC set-up gives each via a tenth of the resistance that the
# technology LEF states. The LEF's values are put back, since sign-off extracts
# with them and long routes read up to 0.5 ns slower there.
set via_resistance {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

proc set_level_parasitics {} {
    source $::env(RC_SETUP)
    foreach {via ohms} $::via_resistance {
        set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Global-route capacity by layer: Metal2 is kept light, since crowding it
# slows detailed routing most
set route_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}

proc set_route_adjustments {} {
    foreach {layer adjustment} $::route_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Extracted parasitics of a routed level, by the kit's own extraction rules.
# Sign-off times the slow corner with 12% more wire capacitance than the rules
# give and the fast corner with 12% less. The same scale is put on the SPEF's
# capacitance unit here, one copy per corner, since one-drive gates on long
# wires otherwise read up to 0.5 ns faster than at sign-off.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc extract_level_parasitics {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $::stage_out/nominal.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "extraction: $nominal has no capacitance unit of 1 PF"
    }
    if {[info exists ::stage_corners]} {
        set corners $::stage_corners
    } elseif {[info exists ::env(VIEW)] && [dict exists $::wire_cap_scale $::env(VIEW)]} {
        set corners [list $::env(VIEW)]
    } else {
        set corners slow
    }
    foreach corner $corners {
        set scale [dict get $::wire_cap_scale $corner]
        set scaled $::stage_out/$corner.spef
        set file [open $scaled w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
        close $file
        if {[info exists ::stage_corners]} {
            read_spef -corner $corner $scaled
        } else {
            read_spef $scaled
        }
        file delete $scaled
    }
    file delete $nominal
}
