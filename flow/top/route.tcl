# ============================================================================
# route.tcl  acq_top cluster-edge diodes, global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage_corners
read_timing_built

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes at the cluster edges
# ----------------------------------------------------------------------------

# The cluster's abstract carries no antenna areas, so the router cannot see
# the gates behind its inputs or the gate area that its outputs drive here.
# A diode beside each such pin and gate protects them in the merged layout.
set diode [$db findMaster $diode_master]
set diodes 0

proc add_diode {net x y} {
    set name [format "cluster_diode_%d" $::diodes]
    set inst [odb::dbInst_create $::block $::diode $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cluster_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {[$iterm isInputSignal]} {
            add_diode $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            continue
        }
        foreach load [$net getITerms] {
            set gate [$load getInst]
            if {$gate eq $inst || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                continue
            }
            lassign [$gate getLocation] x y
            add_diode $net $x $y
        }
    }
}
puts "route: $diodes diodes at the cluster edges"

# Port diodes. The rising AXI4-Lite pins reach their buffers through
# TopMetal1, and sign-off counts no diode behind a port, so one such wire
# broke the antenna rule at the buffer's gate. Each input gets a diode at its pin.
set core  [$block getCoreArea]
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode port_diode_[string map {[ _ ] _} [$bterm getName]]]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr ports
}
puts "route: $ports diodes at the input ports"

global_connect
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

dict for {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# The spine is the set of rows that reach across the die
set die [$block getDieArea]
set spine_bottom 1e12
set spine_top    0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] > 0.9 * [$die dx]} {
        set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
        set spine_top    [expr {max($spine_top, [$box yMax])}]
    }
}
set spine_box [list [to_um [$die xMin]] [to_um $spine_bottom] [to_um [$die xMax]] [to_um $spine_top]]
dict for {layer share} $spine_adjustments {
    set_global_routing_region_adjustment $spine_box -layer $layer -adjustment $share
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cluster_master} {
        continue
    }
    set box [$inst getBBox]
    set cluster_box [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    dict for {layer share} $cluster_adjustments {
        set_global_routing_region_adjustment $cluster_box -layer $layer -adjustment $share
    }
}
global_route -congestion_iterations 100 -congestion_report_file $stage_out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The platform's layer values are a fit on small designs, with up to six
# times the extraction rules' resistance and none for TopMetal1. The top's
# long wires are estimated with the rules' own values for a minimum-width
# wire over the substrate with one neighbour at minimum spacing. A lone wire's
# capacitance left the estimate 0.3 ns optimistic on the worst paths.
proc rules_layer_rc {rules} {
    set file [open $rules]
    set lines [split [read $file] "\n"]
    close $file
    set values {}
    foreach {number layer} {2 Metal2 3 Metal3 4 Metal4 5 Metal5 6 TopMetal1} {
        set resistance ""
        set capacitance ""
        set table ""
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "Metal $number RESOVER 0" || $line eq "Metal $number OVER 0"} {
                set table [lindex $line 2]
                set rows {}
                continue
            }
            if {$table eq ""} {
                continue
            }
            if {$line eq "END DIST"} {
                if {$table eq "RESOVER"} {
                    set resistance [lindex [lindex $rows 0] 3]
                } else {
                    set capacitance [expr {[lindex [lindex $rows 0] 1] + [lindex [lindex $rows 0] 2]}]
                }
                set table ""
            } elseif {[regexp {^[0-9.e+-]+( [0-9.e+-]+){3}$} $line]} {
                lappend rows $line
            }
        }
        if {$resistance eq "" || $capacitance eq ""} {
            error "route: no resistance or capacitance for $layer in $rules"
        }
        dict set values $layer [list $resistance $capacitance]
    }
    return $values
}

dict for {layer rc} [rules_layer_rc $::env(RCX_RULES)] {
    lassign $rc resistance capacitance
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    puts [format "route: %-9s %.4g kohm/um %.4g pF/um from the extraction rules" $layer $resistance $capacitance]
}

# No repair_design here: on global routes it splits the reset and other long
# nets against crosstalk into chains of dozens of buffers, which cost the
# reset's recovery 4 ns. Limits that routing breaks are repaired in the ECO stage.
estimate_parasitics -global_routing
global_route -start_incremental
if {[sta::worst_slack -max] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_remap
}
# The scan inputs' wires cross u_cluster_2 on TopMetal1, and their global
# routes read hold from scan_in[0] to its chain's first flop 0.19 ns above
# extraction at the fast corner. They are repaired here with 0.2 ns more.
set_input_delay {*}[at_mean_arrival clk] -min -0.2 [get_ports scan_in*]
repair_timing -hold -hold_margin $hold_margin
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_in*]

# Hold buffers on the host request's paths into the register file, which the
# test modes' 0.55 ns of port skew asks for, can take those paths below zero
if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_remap
}
detailed_placement
global_route -end_incremental

repair_antennas $diode_master -ratio_margin $antenna_margin

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $stage_out/drc.rpt -verbose 1
check_antennas -report_file $stage_out/antenna.txt

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
source [file join [file dirname [info script]] .. common report.tcl]

# Estimate against extraction at the 20 worst endpoints
set estimated {}
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
    lappend worst [list [get_full_name [$path endpoint]] [sta::time_sta_ui [$path slack]]]
}
foreach item [lrange [lsort -real -index 1 $worst] 0 19] {
    lappend estimated {*}$item
}
foreach {endpoint estimate} [lrange $estimated 0 5] {
    report_checks -to [concat [get_ports -quiet $endpoint] [get_pins -quiet $endpoint]] -path_delay max \
        -format full_clock_expanded -digits 3 >> $stage_out/estimate_paths.txt
}
# Shorts that the ECO stage has yet to mend stop extraction here, and then
# the comparison is left out and counts none within
if {[catch {extract_level_parasitics} message]} {
    puts "route: no extraction for the estimate check: $message"
    set estimated {}
}
foreach {endpoint estimate} [lrange $estimated 0 5] {
    report_checks -to [concat [get_ports -quiet $endpoint] [get_pins -quiet $endpoint]] -path_delay max \
        -format full_clock_expanded -digits 3 >> $stage_out/extracted_paths.txt
}
set record [open $stage_out/estimate_check.txt w]
puts $record [format "%9s %9s %9s  %s" estimate extracted error endpoint]
set within 0
foreach {endpoint estimate} $estimated {
    set to [get_ports -quiet $endpoint]
    if {[llength $to] == 0} {
        set to [get_pins $endpoint]
    }
    set extracted [sta::time_sta_ui [[lindex [find_timing_paths -to $to -path_delay max] 0] slack]]
    set error [expr {$estimate - $extracted}]
    if {abs($error) <= 0.15} {
        incr within
    }
    puts $record [format "%9.3f %9.3f %+9.3f  %s" $estimate $extracted $error $endpoint]
}
close $record
set summary [open $stage_out/summary.txt a]
puts $summary [format "%-24s %d" estimate_within_count $within]
close $summary
puts "route: $within of [expr {[llength $estimated] / 2}] worst endpoints estimated within 0.15 ns of extraction"

save_stage
