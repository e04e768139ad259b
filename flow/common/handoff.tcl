# ============================================================================
# handoff.tcl  netlist, one corner's SPEF or one mode's SDC
# ============================================================================

# One view a session, like the timing views, so that no corner or mode loaded
# for one view can leak into another.

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] platform.tcl]

set view $::env(HANDOFF_VIEW)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

if {$view eq "netlist"} {
    read_stage

    # Fill cells carry no logic and are left out of the timing netlist. The
    # physical netlist keeps them, with the supply connections, for LVS.
    set fillers {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fillers [$master getName]
        }
    }
    set fillers [lsort -unique $fillers]
    if {$fillers eq ""} {
        error "handoff: $level has no fill cells, so it is not the filled final layout"
    }

    write_verilog -remove_cells $fillers $stage_out/$top.v
    write_verilog -include_pwr_gnd $stage_out/${top}_physical.v
    puts "handoff: netlists written, [llength $fillers] fill masters left out of $top.v"
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# The kit's nominal rules, with the capacitance unit scaled as the flow's own
# timing and sign-off read each corner
if {$view eq "spef"} {
    set corner $::env(HANDOFF_CORNER)
    read_stage
    set_level_parasitics

    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set nominal $stage_out/${top}_$corner.nominal.spef
    write_spef $nominal
    set file [open $nominal]
    set text [read $file]
    close $file
    file delete $nominal
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
        error "handoff: the extraction of $level has no capacitance unit of 1 PF"
    }

    set scale [dict get $wire_cap_scale $corner]
    set spef $stage_out/${top}_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    close $file

    # Read back and counted, so that missing parasitics show in the log
    read_spef $spef
    report_parasitic_annotation -report_unannotated
    puts "handoff: $spef written with a capacitance unit of $scale PF"
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------

# The mode's SDC is read on the routed layout at the slow and the fast corner,
# so that each port budget refers to the register clocked nearest the mean
# arrival at both, and is written back with its sourced files and procs resolved
if {$view eq "sdc"} {
    read_stage_corners
    set_level_parasitics
    extract_level_parasitics

    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]

    set mode [file rootname [file tail $::env(HANDOFF_SDC)]]
    write_sdc -digits 4 $stage_out/${top}_$mode.sdc
    puts "handoff: $mode constraints written"
}
