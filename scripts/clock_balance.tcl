# ============================================================================
# clock_balance.tcl  cluster clocks against the top's port registers
# ============================================================================

# Usage: tclsh scripts/clock_balance.tcl FOLDER [LIMIT_NS]
# Reads the clock and balance records of flat_timing.tcl in FOLDER, prints the
# table and exits 1 where a cluster's mean register arrival lies further than
# LIMIT_NS (0.1) from that of the top's registers at its ports, or where a
# record is missing.

set folder    [lindex $argv 0]
set limit     [expr {[llength $argv] > 1 ? [lindex $argv 1] : 0.1}]
set instances {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}
set misses    {}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

set rows {}
foreach mode {func shift capture} {
    foreach corner {slow fast} {
        set file [file join $folder ${mode}_$corner.tsv]
        if {![file exists $file]} {
            lappend misses "no record of $mode at $corner ($file)"
            continue
        }
        set handle [open $file]
        set lines [split [string trim [read $handle]] \n]
        close $handle
        set cluster_mean {}
        set port_mean {}
        set port_count {}
        foreach line $lines {
            lassign [split $line \t] kind m c owner count way side value
            if {$kind eq "clock" && $side eq "mean"} {
                dict set cluster_mean $owner $value
            } elseif {$kind eq "balance" && $side eq "ports"} {
                dict set port_mean $owner $value
                dict set port_count $owner $count
            }
        }
        foreach inst $instances {
            if {![dict exists $cluster_mean $inst] || ![dict exists $port_mean $inst]} {
                lappend misses "$mode $corner: no clock or balance record of $inst"
                continue
            }
            set gap [expr {[dict get $port_mean $inst] - [dict get $cluster_mean $inst]}]
            lappend rows [list $inst $mode $corner [dict get $port_count $inst] \
                              [dict get $cluster_mean $inst] [dict get $port_mean $inst] $gap]
            if {abs($gap) > $limit} {
                lappend misses [format "%s %s %s: top's port registers %+.3f ns from the cluster's mean" \
                                    $inst $mode $corner $gap]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Table and verdict
# ----------------------------------------------------------------------------

set report stdout
puts $report [format "%-12s %-8s %-6s %9s %13s %13s %8s" instance mode corner registers cluster_mean port_mean gap]
foreach row [lsort -index 0 $rows] {
    lassign $row inst mode corner count cluster port gap
    puts $report [format "%-12s %-8s %-6s %9s %13.3f %13.3f %+8.3f" $inst $mode $corner $count $cluster $port $gap]
}
if {![llength $rows]} {
    lappend misses "no balance records in $folder"
}
if {[llength $misses]} {
    puts $report "FAIL: [llength $misses] misses (limit $limit ns)"
    foreach miss $misses {
        puts $report "  $miss"
    }
} else {
    puts $report "PASS: every cluster within $limit ns of the top's port registers in every mode at both corners"
}
exit [expr {[llength $misses] ? 1 : 0}]
