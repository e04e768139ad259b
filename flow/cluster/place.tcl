# ============================================================================
# place.tcl  timed placement, scan chains, port buffers, repair
# ============================================================================

source [file join [file dirname [info script]] .. common design.tcl]
source [file join [file dirname [info script]] .. common platform.tcl]

read_stage
read_sdc $::env(FUNC_SDC)
set_level_parasitics

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set density 0.70

# Repair keeps to buffers and sizes, and puts no plain flop back for a scan flop
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dfrbpq* sg13g2_dlygate*}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $density

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# Every port that switches meets a buffer of its own, placed at its pin, once
# the scan ports are joined
buffer_ports -inputs -outputs

# The scan outputs cross the whole cluster at the top to reach its nearest
# rows, about 2.2 mm of wire, which a one-drive buffer's 300 fF limit does not
# cover. Their port buffers are four-drive ones, kept from repair.
set scan_drivers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            replace_cell $driver sg13g2_buf_4
            set_dont_touch [get_cells [$driver getName]]
            incr scan_drivers
        }
    }
}
if {$scan_drivers == 0} {
    error "place: no driver found for the scan outputs"
}

# Spare groups, after the chains so that none joins one
source [file join [file dirname [info script]] .. common spares.tcl]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# ----------------------------------------------------------------------------
# Timing and records
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common report.tcl]

write_stage
write_def $stage_out/$level.def
write_verilog $stage_out/$level.v
