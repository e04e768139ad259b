# ============================================================================
# flow_gate.tcl  flow figures held to zero misses or pending rows
# ============================================================================

# Usage: tclsh scripts/flow_gate.tcl LEVEL STAGE [STAGE ...]
# Each stage's summary.txt must exist and hold every figure that the stage
# is judged on. A miss passes only where signoff/pending lists its own key,
# flow_LEVEL_STAGE_FIGURE, with a reason.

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

set pending {}
if {[file exists signoff/pending]} {
    set handle [open signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(flow_\S+)\s+\S} $line -> key]} {
            lappend pending $key
        }
    }
    close $handle
}

# ----------------------------------------------------------------------------
# Figures judged at each stage
# ----------------------------------------------------------------------------

# figure, the stages (or LEVEL/STAGE) from which it is judged, and the bound
# it must meet. The top's route stage compares its 20 worst endpoints on
# estimated wires with extraction of the same database.
set rules {
    setup_wns_ns           {place cts route eco final}  {>= 0}
    hold_wns_ns            {cts route eco final}        {>= 0}
    route_markers          {final}                      {== 0}
    estimate_within_count  {acq_top/route acq_top_rect/route} {>= 19}
}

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

    foreach {name judged bound} $rules {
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
        } elseif {$key in $pending} {
            puts "OPEN $level/$stage: $name $value, listed as $key"
        } else {
            puts "FAIL $level/$stage: $name $value, not $bound and not listed"
            incr failures
        }
    }
}

if {$failures > 0} {
    puts "flow_gate $level: $failures failures"
    exit 1
}
puts "flow_gate $level: every figure met or listed"
