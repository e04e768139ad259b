# ============================================================================
# layout.tcl  layout tool commands that OpenROAD lacks
# ============================================================================

# The flow scripts call these procs by their own names. Another layout tool
# needs a file of its own with the same procs.

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree builder spends skew on data paths unless -max_skew bounds it, and
# the early SRAM branches are traced through buffers alone. A leaf cluster
# wider than max_diameter um is split, since the clusterer does not see macros
# and a leaf across an SRAM routes round it.
proc build_clock_tree {cluster_size max_skew {max_diameter ""}} {
    set options [list -sink_clustering_size $cluster_size -max_skew $max_skew -no_inverters]
    if {$max_diameter ne ""} {
        lappend options -sink_clustering_max_diameter $max_diameter
    }
    clock_tree_synthesis {*}$options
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
# again and is undone if it gains nothing. A wire share over 0.002 puts ten
# times that share on the wire capacitance near the target (0.012 for 12%),
# and keeps the share of the period in hand; an empty one leaves the default.
# Further words go to the repair.
proc repair_routed {rounds setup_margin hold_margin rules wire_share args} {
    set extract [list -ext_model_file $rules]
    set options [list -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args $extract]
    if {$wire_share ne ""} {
        lappend options -fill_share $wire_share
    }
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

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Opens, dead ends, rings and joints of the routed wires, judged by metal
# alone; returns their count
proc count_wiring_faults {} {
    return [check_wiring]
}
