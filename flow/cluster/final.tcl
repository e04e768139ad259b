# ============================================================================
# final.tcl  cluster filler cells, supplies and final views
# ============================================================================

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

read_stage_corners
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_level_parasitics

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain filler cells only: the kit's decap cells break rule M1.b
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

filler_placement $fillers
global_connect
check_placement -report_file_name $stage_out/placement.txt

foreach net {VDD VSS} {
    check_power_grid -net $net
}
set route_markers [count_route_markers $stage_out/drc.rpt]
set wiring_faults [count_wiring_faults]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

write_stage
write_def $stage_out/$level.def
write_verilog -remove_cells $fillers $stage_out/$level.v
write_verilog -include_pwr_gnd -remove_cells $fillers $stage_out/${level}_supplies.v

extract_level_parasitics
write_spef $stage_out/$level.spef
source [file join [file dirname [info script]] .. common report.tcl]

set summary [open $stage_out/summary.txt a]
puts $summary [format "%-24s %d" route_markers $route_markers]
puts $summary [format "%-24s %d" wiring_faults $wiring_faults]
close $summary
