# ============================================================================
# eco.tcl  acq_top repair on the extracted routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage_corners
read_timing_built

# Sign-off read +0.015 ns of hold at the fast corner in shift, from scan_in[1]
# to the first flop of its chain on the gated axi_clk branch, where the flow
# had kept its 0.05 ns margin. The scan inputs are repaired here with 0.05 ns
# more, which leaves the stages before untouched.
set_input_delay {*}[at_mean_arrival clk] -min -0.05 [get_ports scan_in*]

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Each round repairs setup, hold and the electrical limits at both corners,
# routes the changed nets again and extracts; a round that loses is undone.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $::env(RCX_RULES) $eco_wire_share -skip_remap

check_antennas -report_file $stage_out/antenna.txt

# The rounds' routes can leave markers of their own beside the 67 where the
# trk_ pins meet the notch, which no route mends. The nets of the others lose
# their wires and are routed again.
# Each marker's nets and its box, with its layer
proc route_markers_away {report} {
    set file [open $report]
    set markers {}
    set nets {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*srcs:} $line]} {
            set nets {}
            if {![regexp {net:trk_} $line]} {
                foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
                    lappend nets [string map {\\ {}} $name]
                }
            }
        } elseif {[llength $nets] > 0 && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $nets [list $x0 $y0 $x1 $y1] $layer]
            set nets {}
        }
    }
    close $file
    return $markers
}

count_route_markers $stage_out/drc_rounds.rpt
set markers [route_markers_away $stage_out/drc_rounds.rpt]
set rerouted {}
foreach marker $markers {
    lappend rerouted {*}[lindex $marker 0]
}
set rerouted [lsort -unique $rerouted]
puts "eco: nets of markers away from the notch: $rerouted"
if {[llength $rerouted] > 0} {
    set block [ord::get_db_block]

    # The same guides give the same route, so the marker's layer is closed
    # to the global route within 20 um of it
    foreach marker $markers {
        lassign [lindex $marker 1] x0 y0 x1 y1
        set_global_routing_region_adjustment [list [expr {$x0 - 20}] [expr {$y0 - 20}] [expr {$x1 + 20}] [expr {$y1 + 20}]] \
            -layer [lindex $marker 2] -adjustment 1.0
    }

    # Wires that must stay on the marker's layer, such as those rising over a
    # cluster on TopMetal1, meet the guides again at the same place, so they
    # keep twice the layer's spacing from their neighbours there
    set spacings {}
    foreach marker $markers {
        set layer [[ord::get_db_tech] findLayer [lindex $marker 2]]
        dict set spacings [$layer getName] [expr {2.0 * [$layer getSpacing] / [$block getDbUnitsPerMicron]}]
    }
    create_ndr -name marker_spacing -spacing $spacings
    foreach name $rerouted {
        assign_ndr -ndr marker_spacing -net $name
    }

    global_route -start_incremental
    foreach name $rerouted {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name of a router marker"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $stage_out/drc_reroute.rpt -verbose 0
}
detailed_route -check_only -output_drc $stage_out/drc.rpt

# The database is written before the last extraction, which drops the router's patches
save_stage

# ----------------------------------------------------------------------------
# Records on extracted wires
# ----------------------------------------------------------------------------

extract_level_parasitics
source [file join [file dirname [info script]] .. common report.tcl]
