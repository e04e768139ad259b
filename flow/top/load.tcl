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

# ----------------------------------------------------------------------------
# Cluster clock balance
# ----------------------------------------------------------------------------

# Mean insertion delay from a cluster's clk pin to its registers at one
# corner, as the cluster's views give it
proc cluster_insertion {corner} {
    set file [file join $::env(CLUSTER_VIEWS) acq_cluster_${corner}_insertion.txt]
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    foreach line $lines {
        if {[lindex $line 0] eq "clk"} {
            return [lindex $line 3]
        }
    }
    error "balance: no clk insertion in $file"
}

# The top's registers that launch into a cluster's inputs or capture its outputs
proc port_registers {inst} {
    set registers {}
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin lib_pin_name] eq "clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set ends [get_fanin -to $pin -startpoints_only -flat]
        } else {
            set ends [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $ends {
            if {[get_property $end is_port]} {
                continue
            }
            set cell [get_property $end instance]
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne "" && ![get_property $cell is_macro]} {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    }
    if {![dict size $registers]} {
        error "balance: no port registers found for $inst"
    }
    dict keys $registers
}

# Mean arrival at the port registers less the mean arrival at the cluster's
# registers, late at the slow corner and early at the fast one
proc cluster_clock_gaps {inst registers} {
    set clock_pin [get_pins $inst/clk]
    set gaps {}
    foreach corner {slow fast} property {arrival_max_rise arrival_min_rise} {
        set sum 0.0
        foreach name $registers {
            set sum [expr {$sum + [get_property [get_pins $name] $property]}]
        }
        set top_mean [expr {$sum / [llength $registers]}]
        set cluster_mean [expr {[get_property $clock_pin $property] + [cluster_insertion $corner]}]
        lappend gaps [expr {$top_mean - $cluster_mean}]
    }
    return $gaps
}

# A cluster whose registers are clocked before the top's registers at its
# ports gets buffers in front of its clk pin until the two means meet at the
# slow corner. The tree builder balances the pin by the view's latest
# register, and routing moves the pins apart again.
proc balance_cluster_clocks {record_file estimate} {
    set record [open $record_file w]
    puts $record [format "%-12s %4s %9s %9s %9s" instance step registers slow_gap fast_gap]
    foreach inst {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3} {
        set registers [port_registers $inst]
        set clock_pin [get_pins $inst/clk]
        set iterm [[ord::get_db_block] findITerm $inst/clk]
        lassign [$iterm getAvgXY] found x y
        set location [list [to_um $x] [to_um $y]]
        for {set step 0} {1} {incr step} {
            lassign [cluster_clock_gaps $inst $registers] slow fast
            puts $record [format "%-12s %4d %9d %9.3f %9.3f" $inst $step [llength $registers] $slow $fast]
            if {$slow < $::cluster_balance_tolerance || $step == $::cluster_balance_buffers} {
                break
            }
            insert_buffer -buffer_cell $::cluster_balance_master -load_pins $clock_pin -location $location \
                -buffer_name ${inst}_clk_balance -net_name ${inst}_clk_balance
            estimate_parasitics {*}$estimate
        }
    }
    close $record
}

# The cluster's input budget wants each input to change no sooner than the
# hold budget after the cluster's mean register arrival. Relay registers
# beside a cluster meet its own hold check with room to spare but can miss
# that budget at the fast corner, so such an input gets a delay cell at its pin.
proc pad_cluster_inputs {record_file estimate} {
    set record [open $record_file w]
    puts $record [format "%-32s %8s %8s" pin share padded]
    set insertion [cluster_insertion fast]
    set padded 0
    foreach inst {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3} {
        set cluster_mean [expr {[get_property [get_pins $inst/clk] arrival_min_rise] + $insertion}]
        foreach pin [get_pins $inst/*] {
            set name [get_property $pin lib_pin_name]
            set budgeted 0
            foreach pattern $::cluster_hold_budget_ports {
                if {[string match $pattern $name]} {
                    set budgeted 1
                }
            }
            if {[get_property $pin direction] ne "input" || !$budgeted} {
                continue
            }
            set arrivals {}
            foreach property {arrival_min_rise arrival_min_fall} {
                set value [get_property $pin $property]
                if {$value ne "" && $value ne "INF" && $value > -1e6} {
                    lappend arrivals $value
                }
            }
            if {![llength $arrivals]} {
                continue
            }
            set share [expr {[tcl::mathfunc::min {*}$arrivals] - $cluster_mean}]
            set pad [expr {$share < $::cluster_hold_budget + $::cluster_hold_margin}]
            puts $record [format "%-32s %8.3f %8s" [get_full_name $pin] $share [expr {$pad ? "yes" : "-"}]]
            if {$pad} {
                set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
                lassign [$iterm getAvgXY] found x y
                insert_buffer -buffer_cell $::cluster_hold_master -load_pins $pin \
                    -location [list [to_um $x] [to_um $y]] -buffer_name ${inst}_input_hold -net_name ${inst}_input_hold
                incr padded
            }
        }
    }
    close $record
    estimate_parasitics {*}$estimate
    puts "pad_cluster_inputs: $padded inputs padded"
}
