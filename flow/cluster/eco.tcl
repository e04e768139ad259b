# ============================================================================
# eco.tcl  last repairs on the routed cluster, with re-route
# ============================================================================

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

read_stage_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_level_parasitics

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set diode_master   sg13g2_antennanp
set antenna_margin 10
# Margins can be raised from the environment, to see the repair act. Setup is
# repaired to within 0.1 ns of the 0.416 ns that sign-off gave release 1.3,
# with the slow corner's 12% more wire capacitance put on the wires near the
# target, since the rounds extract at nominal capacitance.
set setup_margin   [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.35}]
set wire_share     0.012
set hold_margin    [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]
set rounds         3

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dfrbpq*}

# ----------------------------------------------------------------------------
# What is left to fix
# ----------------------------------------------------------------------------

proc electrical_misses {} {
    set misses 0
    foreach kind {slew capacitance fanout} {
        incr misses [sta::max_${kind}_violation_count]
    }
    return $misses
}

proc misses {} {
    extract_level_parasitics
    dict create \
        setup [expr {[sta::worst_slack -max] < $::setup_margin}] \
        hold [expr {[sta::worst_slack -min] < $::hold_margin}] \
        electrical [electrical_misses] \
        antenna [check_antennas -report_file $::stage_out/antenna_before.txt] \
        route [count_route_markers $::stage_out/drc_check.rpt]
}

set before [misses]
set record [open $stage_out/eco.txt w]
puts $record [format "%-24s %s" before $before]
puts $record [format "%-24s %.3f %.3f" setup_hold_ns [sta::worst_slack -max] [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Repair and re-route
# ----------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets again and
# keeps the round only if it gained; with nothing to fix the database stays
# as routed
set fixes 0
if {[dict get $before setup] || [dict get $before hold] || [dict get $before electrical]} {
    repair_routed $rounds $setup_margin $hold_margin $::env(RCX_RULES) $wire_share
    incr fixes
}
if {[check_antennas -report_file $stage_out/antenna_after_timing.txt] > 0} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $stage_out/drc.rpt -verbose 1
    incr fixes
}
if {[dict get $before route] > 0} {
    mend_route
    incr fixes
}

set after [misses]
puts $record [format "%-24s %s" after $after]
puts $record [format "%-24s %d" repair_steps $fixes]
close $record

# ----------------------------------------------------------------------------
# Timing and records
# ----------------------------------------------------------------------------

write_stage
write_def $stage_out/$level.def
write_verilog $stage_out/$level.v

source [file join [file dirname [info script]] .. common report.tcl]
