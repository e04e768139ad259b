# ============================================================================
# cts.tcl  cluster clock tree, early SRAM clocks, repair at both corners
# ============================================================================

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]
source [file join [file dirname [info script]] .. common early_clock.tcl]

read_stage_corners
read_sdc $::env(FLOW_SDC)
set_level_parasitics

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Leaves drive 8 pins at most, the kit's fanout limit, and skew stays well
# inside the 0.3 ns by which port registers may stray from the mean arrival
set cluster_size 8
set max_skew     0.15
set max_diameter 100

set setup_margin 0.05
set hold_margin  0.05

# Delay cells are freed for hold repair
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dfrbpq*}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set detached [detach_macro_clocks]
build_clock_tree $cluster_size $max_skew $max_diameter

# Port budgets count from the mean arrival at the registers once the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

attach_macro_clocks $detached $stage_out/early_clock.txt
detailed_placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Timing and records
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_macro_clocks $stage_out/early_clock.txt
report_clock_skew > $stage_out/clock_skew.txt
report_clock_latency >> $stage_out/clock_skew.txt
source [file join [file dirname [info script]] .. common report.tcl]

write_stage
write_def $stage_out/$level.def
write_verilog $stage_out/$level.v
