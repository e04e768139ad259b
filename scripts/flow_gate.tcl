# ============================================================================
# flow_gate.tcl  flow figures held to zero misses or pending rows
# ============================================================================

# Usage: tclsh scripts/flow_gate.tcl LEVEL STAGE [STAGE ...]
# Each stage's summary.txt must exist and hold every figure that the stage
# is judged on. A miss passes only where signoff/pending lists its own key,
# flow_LEVEL_STAGE_FIGURE, with the listed figure as the first number of its
# reason, and only while the measured figure is no worse than that. Open or
# unrouted wires and markers away from the L's notch are never listed.

if {[llength $argv] < 2} {
    puts stderr "usage: flow_gate.tcl LEVEL STAGE ..."
    exit 2
}
set level  [lindex $argv 0]
set stages [lrange $argv 1 end]

# The build folder, or a case folder of the check's own test
set root build
if {[info exists ::env(FLOW_GATE_ROOT)]} {
    set root $::env(FLOW_GATE_ROOT)
}

# ----------------------------------------------------------------------------
# Pending rows of the project's own checks
# ----------------------------------------------------------------------------

array set listed {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(flow_\S+)\s+(.*)$} $line -> key reason]} {
            if {[regexp {(-?[0-9][0-9,]*(?:\.[0-9]+)?)} $reason -> number]} {
                set listed($key) [string map {, {}} $number]
            } else {
                set listed($key) ""
            }
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Figures judged at each stage
# ----------------------------------------------------------------------------

# figure, the stages (or LEVEL/STAGE) from which it is judged, the bound it
# must meet, and whether a pending row can list a miss. The top's route stage
# compares its 20 worst endpoints on estimated wires with extraction of the
# same database.
set top_finals {acq_top/final acq_top_rect/final}
set rules [list \
    setup_wns_ns           {place cts route eco final}              {>= 0}  listed \
    hold_wns_ns            {cts route eco final}                    {>= 0}  listed \
    route_markers          {acq_cluster/final}                      {== 0}  listed \
    route_markers_notch    $top_finals                              {== 0}  listed \
    route_markers_other    $top_finals                              {== 0}  never \
    wiring_faults          {final}                                  {== 0}  never \
    estimate_within_count  {acq_top/route acq_top_rect/route}       {>= 19} listed]

set failures 0
foreach stage $stages {
    set summary $root/$level/$stage/summary.txt
    if {![file exists $summary]} {
        puts "FAIL $level/$stage: $summary is missing"
        incr failures
        continue
    }
    set handle [open $summary]
    array unset figure
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} {
            set figure([lindex $line 0]) [lindex $line 1]
        } elseif {[string trim $line] ne ""} {
            puts "FAIL $level/$stage: unparsed line '$line'"
            incr failures
        }
    }
    close $handle

    # The two kinds of marker at the top must add up to the router's count
    if {"$level/$stage" in $top_finals && [info exists figure(route_markers)] &&
        [info exists figure(route_markers_notch)] && [info exists figure(route_markers_other)]} {
        if {$figure(route_markers_notch) + $figure(route_markers_other) != $figure(route_markers)} {
            puts "FAIL $level/$stage: route_markers $figure(route_markers) is not route_markers_notch plus route_markers_other"
            incr failures
        }
    }

    foreach {name judged bound listing} $rules {
        if {$stage ni $judged && "$level/$stage" ni $judged} {
            continue
        }
        if {![info exists figure($name)]} {
            puts "FAIL $level/$stage: $name missing from $summary"
            incr failures
            continue
        }
        set value $figure($name)
        if {![string is double -strict $value]} {
            puts "FAIL $level/$stage: $name is '$value'"
            incr failures
            continue
        }
        set key flow_${level}_${stage}_$name
        if {[expr "$value $bound"]} {
            puts "PASS $level/$stage: $name $value"
        } elseif {$listing eq "never"} {
            puts "FAIL $level/$stage: $name $value, not $bound, and no pending row can list it"
            incr failures
        } elseif {![info exists listed($key)]} {
            puts "FAIL $level/$stage: $name $value, not $bound and not listed"
            incr failures
        } elseif {$listed($key) eq ""} {
            puts "FAIL $level/$stage: $name $value, listed as $key without a figure"
            incr failures
        } elseif {([string match ">=*" $bound] && $value >= $listed($key)) ||
                  (![string match ">=*" $bound] && $value <= $listed($key))} {
            puts "OPEN $level/$stage: $name $value, listed as $key at $listed($key)"
        } else {
            puts "FAIL $level/$stage: $name $value, worse than the $listed($key) listed as $key"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "flow_gate $level: $failures failures"
    exit 1
}
puts "flow_gate $level: every figure met or listed"
