# ============================================================================
# gate.tcl  slack, router markers and antennas of the ECO layout
# ============================================================================

# tclsh gate.tcl ECO_FINAL RELEASED_FINAL
lassign $argv eco released

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# Router markers as type, sources and box, one string each
proc markers {report} {
    set found {}
    foreach {all type sources box} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} [read_file $report]] {
        lappend found [list $type [string trim $sources] [string trim $box]]
    }
    return $found
}

set failures 0
proc verdict {passed text} {
    puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
    if {!$passed} {
        incr ::failures
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

foreach line [split [read_file $eco/summary.txt] \n] {
    if {[llength $line] == 2} {
        dict set figure {*}$line
    }
}

foreach {name bound} {
    setup_slow_ns_after {>= 0}
    setup_fast_ns_after {>= 0}
    hold_slow_ns_after  {>= 0}
    hold_fast_ns_after  {>= 0}
    cells_moved         {== 0}
} {
    if {![dict exists $figure $name]} {
        verdict 0 "$name missing from $eco/summary.txt"
        continue
    }
    set value [dict get $figure $name]
    verdict [expr "$value $bound"] "$name $value, bound $bound"
}

# ----------------------------------------------------------------------------
# Router markers
# ----------------------------------------------------------------------------

# Every marker must be one that the released layout already has at the notch
set known [markers $released/drc.rpt]
set new 0
foreach marker [markers $eco/drc.rpt] {
    if {$marker ni $known} {
        puts "new marker: $marker"
        incr new
    }
}
verdict [expr {$new == 0}] "route markers [llength [markers $eco/drc.rpt]], released [llength $known], new $new"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The report lists only violations, and the released layout has none
set antennas [string trim [read_file $eco/antenna.txt]]
verdict [expr {$antennas eq ""}] "antenna report [expr {$antennas eq {} ? {empty} : {lists violations}}]"

if {$failures} {
    puts "eco gate: $failures failures"
    exit 1
}
puts "eco gate: every figure met"
