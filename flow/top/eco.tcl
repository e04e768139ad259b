# ============================================================================
# eco.tcl  acq_top repair on the extracted routed database
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage_corners
read_timing_built

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Each round repairs setup, hold and the electrical limits at both corners,
# routes the changed nets again and extracts; a round that loses is undone.
repair_routed $eco_rounds $eco_setup_margin $eco_hold_margin $::env(RCX_RULES) -skip_remap

check_antennas -report_file $stage_out/antenna.txt
detailed_route -check_only -output_drc $stage_out/drc.rpt

# The database is written before the last extraction, which drops the router's patches
save_stage

# ----------------------------------------------------------------------------
# Records on extracted wires
# ----------------------------------------------------------------------------

extract_level_parasitics
source [file join [file dirname [info script]] .. common report.tcl]
