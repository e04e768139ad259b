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
global_route -congestion_iterations 100 -congestion_report_file $stage_out/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# No repair_design here: on global routes it splits the reset and other long
# nets against crosstalk into chains of dozens of buffers, which cost the
# reset's recovery 4 ns. Limits that routing breaks are repaired in the ECO stage.
estimate_parasitics -global_routing
global_route -start_incremental
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_remap
}
repair_timing -hold -hold_margin $hold_margin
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

save_stage
