# ============================================================================
# flat_timing.tcl  one mode and corner of flat timing across both levels
# ============================================================================

# Reads the top's and the cluster's final netlists, links them flat, puts each
# level's extracted parasitics on its own instances and times every cluster
# port in every instance. Records go to FLAT_OUT/MODE_CORNER.tsv; the table
# and the verdict are made from all of them by flat_table.tcl.

set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set instances {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}
file mkdir $out_dir

foreach name {FLAT_TOP_V FLAT_CLUSTER_V FLAT_TOP_SPEF FLAT_CLUSTER_SPEF FLAT_SDC FLAT_BUDGETS} {
    if {![file exists $::env($name)]} {
        error "flat: $name names $::env($name), which does not exist"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_CLUSTER_V)
read_verilog $::env(FLAT_TOP_V)
# The top's module: acq_top, or acq_top_rect for the rectangular derivative
set top_module [expr {[info exists ::env(FLAT_TOP_MODULE)] ? $::env(FLAT_TOP_MODULE) : "acq_top"}]
link_design -hier $top_module

foreach inst $instances {
    if {[get_cells -quiet $inst/*] eq ""} {
        error "flat: $inst was not linked to the cluster's netlist"
    }
}

# The constraints of the top, with budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

read_spef $::env(FLAT_TOP_SPEF)
foreach inst $instances {
    read_spef -path $inst $::env(FLAT_CLUSTER_SPEF)
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Budgets of the cluster's ports
# ----------------------------------------------------------------------------

# The budgets are read from the cluster's own constraints: each port set and
# the -max and -min delay that it gets there
proc read_budgets {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set sets {}
    foreach {line name patterns} [regexp -all -inline {set (\w+) \[get_ports \{([^\}]*)\}\]} $text] {
        dict set sets $name $patterns
    }
    # Lines are read in order, so a later line for one port overrides the set
    set budgets {}
    foreach line [split $text "\n"] {
        if {![regexp {set_(input|output)_delay [^\n]*-(max|min) (-?[0-9.]+) (.*)$} $line -> way side value target]} {
            continue
        }
        if {[regexp {^\$(\w+)} $target -> name]} {
            if {![dict exists $sets $name]} {
                error "flat: $file has no port set $name"
            }
            set patterns [dict get $sets $name]
        } elseif {[regexp {^\[get_ports \{?([^\}\]]*)\}?\]} $target -> patterns]} {
        } else {
            error "flat: unread port budget in $file: $line"
        }
        foreach pattern $patterns {
            dict set budgets $pattern $side $value
            dict set budgets $pattern way $way
        }
    }
    if {![dict size $budgets]} {
        error "flat: no port budgets found in $file"
    }
    return $budgets
}
set budgets [read_budgets $::env(FLAT_BUDGETS)]

proc budget_of {port} {
    set base [regsub {\[\d+\]$} $port {}]
    dict for {pattern budget} $::budgets {
        if {[string match $pattern $base] || [string match $pattern $port]} {
            return $budget
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# A register's clock arrival is midway between its early and late arrival
proc clock_arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set clock_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} {
        continue
    }
    set name [get_full_name $pin]
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} {
        continue
    }
    set owner top
    foreach inst $instances {
        if {[string first "$inst/" $name] == 0} {
            set owner $inst
        }
    }
    dict lappend clock_pins $owner $arrival
    set arrival_of($name) $arrival
}
foreach owner [concat top $instances] {
    if {![dict exists $clock_pins $owner]} {
        error "flat: no clk register found in $owner"
    }
    set mean_arrival($owner) [mean [dict get $clock_pins $owner]]
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set record [open [file join $out_dir ${mode}_$corner.tsv] w]
puts $record [join [list design $mode $corner - - - setup [format %.4f [sta::worst_slack -max]]] \t]
puts $record [join [list design $mode $corner - - - hold [format %.4f [sta::worst_slack -min]]] \t]
foreach owner [concat top $instances] {
    puts $record [join [list clock $mode $corner $owner - - mean [format %.4f $mean_arrival($owner)]] \t]
}

# Mean arrival at the top's registers that launch into each cluster's inputs
# or capture its outputs, against which the top's tree balances the cluster
foreach inst $instances {
    set registers {}
    foreach pin [get_pins $inst/*] {
        if {[get_property $pin direction] eq "input"} {
            set ends [get_fanin -to $pin -startpoints_only -flat]
        } else {
            set ends [get_fanout -from $pin -endpoints_only -flat]
        }
        foreach end $ends {
            if {[get_property $end is_port] || [string first "$inst/" [get_full_name $end]] == 0} {
                continue
            }
            set clock_pin [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
            if {$clock_pin ne "" && [info exists arrival_of([get_full_name $clock_pin])]} {
                dict set registers [get_full_name $clock_pin] 1
            }
        }
    }
    if {![dict size $registers]} {
        error "flat: no port registers of the top found for $inst"
    }
    set arrivals [lmap name [dict keys $registers] {set arrival_of($name)}]
    puts $record [join [list balance $mode $corner $inst [llength $arrivals] - ports [format %.4f [mean $arrivals]]] \t]
}

# The register at the other end of a path, by its clock pin
proc register_clock {pin} {
    set inst [get_property $pin instance]
    foreach name {CLK A_CLK clk} {
        set clock [get_pins -quiet [get_full_name $inst]/$name]
        if {$clock ne ""} {
            return [get_full_name $clock]
        }
    }
    return ""
}

# Arrival at one pin along a path
proc arrival_along {path pin_name} {
    foreach point [$path points] {
        if {[get_full_name [$point pin]] eq $pin_name} {
            return [$point arrival]
        }
    }
    return ""
}

# ns from seconds
proc ns {value} {
    format %.4f [expr {$value * 1e9}]
}

set unit [expr {1e-9}]
foreach inst $instances {
    set mean_here [expr {$mean_arrival($inst) * $unit}]
    foreach pin [get_pins $inst/*] {
        set port [get_property $pin lib_pin_name]
        if {$port eq ""} {
            set port [lindex [split [get_full_name $pin] /] end]
        }
        set budget [budget_of $port]
        if {$budget eq ""} {
            continue
        }
        set way [dict get $budget way]

        # Paths pass leaf pins only: the first cell inside an input, the
        # driver inside an output
        set inner [get_nets -quiet $inst/$port]
        set leaves {}
        if {$inner ne ""} {
            foreach leaf [get_pins -quiet -of_objects $inner] {
                if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $way} {
                    lappend leaves $leaf
                }
            }
        }
        if {![llength $leaves]} {
            puts $record [join [list port $mode $corner $inst $port $way max untimed] \t]
            puts $record [join [list port $mode $corner $inst $port $way min untimed] \t]
            continue
        }
        # An output's path must also leave the cluster, since its driver can
        # feed a scan flop inside as well
        set through [list -through $leaves]
        if {$way eq "output"} {
            set outside {}
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach leaf [get_pins -quiet -of_objects $net] {
                    if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"
                            && [string first "$inst/" [get_full_name $leaf]] != 0} {
                        lappend outside $leaf
                    }
                }
            }
            if {[llength $outside]} {
                lappend through -through $outside
            } else {
                lappend through -to [get_ports -quiet *]
            }
        }
        foreach side {max min} {
            set paths [find_timing_paths {*}$through -path_delay $side]
            if {![llength $paths]} {
                puts $record [join [list port $mode $corner $inst $port $way $side untimed] \t]
                continue
            }
            set path [lindex $paths 0]
            set slack [$path slack]
            if {$slack eq "" || abs($slack) > 1e-6} {
                puts $record [join [list port $mode $corner $inst $port $way $side untimed] \t]
                continue
            }
            set arrival ""
            foreach leaf $leaves {
                if {$arrival eq ""} {
                    set arrival [arrival_along $path [get_full_name $leaf]]
                }
            }
            if {$arrival eq ""} {
                puts $record [join [list port $mode $corner $inst $port $way $side untimed] \t]
                continue
            }
            set limit [dict get $budget $side]

            # The top's share as the budget counts it: from the cluster's mean
            # arrival to the pin for an input, from the pin to the required
            # time at the cluster's next edge for an output
            if {$way eq "input"} {
                set share [expr {$arrival - $mean_here}]
                set margin [expr {$side eq "max" ? $limit * $unit - $share : $share - $limit * $unit}]
            } elseif {$side eq "max"} {
                set required [expr {$arrival + $slack}]
                set period [expr {[get_property [lindex [get_clocks clk] 0] period] * $unit}]
                set uncertainty [expr {0.235 * $unit}]
                set share [expr {$period + $mean_here - $uncertainty - $required}]
                set margin [expr {$limit * $unit - $share}]
            } else {
                set required [expr {$arrival - $slack}]
                set uncertainty [expr {0.05 * $unit}]
                set share [expr {$mean_here + $uncertainty - $required}]
                set margin [expr {$share - $limit * $unit}]
            }

            # Clock skew between the registers at the two ends
            set start [register_clock [$path startpoint]]
            set end   [register_clock [$path endpoint]]
            set skew "-"
            if {$start ne "" && $end ne "" && [info exists arrival_of($start)] && [info exists arrival_of($end)]} {
                set skew [format %.4f [expr {$arrival_of($end) - $arrival_of($start)}]]
            }
            puts $record [join [list port $mode $corner $inst $port $way $side [ns $share] [ns $margin] [ns $slack] $skew \
                                     [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]] \t]
        }
    }
}
close $record
puts "flat: $mode $corner written to [file join $out_dir ${mode}_$corner.tsv]"
