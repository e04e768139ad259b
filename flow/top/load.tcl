# ============================================================================
# load.tcl  acq_top stage helpers over the common design procs
# ============================================================================

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] settings.tcl]

# The top routes signals up to TopMetal1
set signal_layers $min_route_layer-$max_route_layer

proc read_timing {} {
    read_sdc $::env(FLOW_SDC)
    set_level_parasitics
    set_dont_use $::dont_use
}

proc save_stage {} {
    write_stage
    write_def $::stage_out/$::level.def
}

proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc to_um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# A master's shape as placed with the instance: {x0 y0 x1 y1} in database units
proc placed_box {inst box} {
    set frame  [$inst getBBox]
    set master [$inst getMaster]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        set x0 [expr {[$frame xMin] + [$master getWidth] - [$box xMax]}]
        set x1 [expr {[$frame xMin] + [$master getWidth] - [$box xMin]}]
    } else {
        set x0 [expr {[$frame xMin] + [$box xMin]}]
        set x1 [expr {[$frame xMin] + [$box xMax]}]
    }
    if {$orient in {MX R180}} {
        set y0 [expr {[$frame yMin] + [$master getHeight] - [$box yMax]}]
        set y1 [expr {[$frame yMin] + [$master getHeight] - [$box yMin]}]
    } else {
        set y0 [expr {[$frame yMin] + [$box yMin]}]
        set y1 [expr {[$frame yMin] + [$box yMax]}]
    }
    list $x0 $y0 $x1 $y1
}

# Every shape of a master on one layer, pins and obstructions, as placed
proc placed_shapes {inst layer_name} {
    set master [$inst getMaster]
    set boxes  [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set shapes {}
    foreach box $boxes {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
            lappend shapes [placed_box $inst $box]
        }
    }
    return $shapes
}

# Clocks rise on TopMetal1 over u_cluster_2 like the signals beside them
set clock_layers Metal3-$max_route_layer

# Constraints once the tree stands: port budgets then count from the mean
# arrival at the registers
proc read_timing_built {} {
    set ::clock_tree_built 1
    read_timing
    set_propagated_clock [all_clocks]
}
