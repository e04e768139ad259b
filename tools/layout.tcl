# ============================================================================
# layout.tcl  layout tool commands that OpenROAD lacks
# ============================================================================

# The flow scripts call these procs by their own names. Another layout tool
# needs a file of its own with the same procs.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# the early SRAM branches are traced through buffers alone
proc build_clock_tree {cluster_size max_skew} {
    clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -no_inverters
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# Parasitics go straight to the timer, with no SPEF file between
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# ----------------------------------------------------------------------------
# Routed repair
# ----------------------------------------------------------------------------

# Rounds of repair on extracted wires; each round routes the changed nets
# again and is undone if it gains nothing. Further words go to the repair.
proc repair_routed {rounds setup_margin hold_margin rules args} {
    set extract [list -ext_model_file $rules]
    set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract]
    if {[llength $args]} {
        lappend options -repair_args $args
    }
    repair_routed_timing {*}$options
}

# Markers of the router's own checker on the routed design, written to REPORT
proc count_route_markers {report} {
    detailed_route -check_only -output_drc $report -verbose 0
    set file [open $report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $markers
}

# Mends the markers that a route left
proc mend_route {} {
    finish_route
}
