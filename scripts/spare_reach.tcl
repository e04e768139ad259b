# ============================================================================
# spare_reach.tcl  registers within a spare fix's reach
# ============================================================================

# Run in a layout session on the final database: make LEVEL=<level> spare-reach.
# A register's data input can take a fix of two spare stages from its
# nearest group when its slack at the slow corner covers the stages, the
# margin and the wire there and back (design specification, section 7.6).

source [file join [file dirname [info script]] .. flow common design.tcl]
source [file join [file dirname [info script]] .. flow common platform.tcl]

set stages_ns  0.54
set margin_ns  0.10
set wire_ns_um 0.001
set leaf_limit 8

read_stage
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_level_parasitics
set_propagated_clock [all_clocks]
extract_level_parasitics

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Group centres
set boxes {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        set box [$inst getBBox]
        if {![dict exists $boxes $group]} {
            dict set boxes $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lassign [dict get $boxes $group] x0 y0 x1 y1
        dict set boxes $group [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                   [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {![dict size $boxes]} {
    error "spare reach: no spare group in the layout"
}
set centres [lmap {group box} $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}]
}]

proc nearest {x y} {
    set best 1e18
    foreach centre $::centres {
        lassign $centre cx cy
        set best [expr {min($best, abs($cx - $x) + abs($cy - $y))}]
    }
    return $best
}

# Registers against their nearest group
set record [open $stage_out/spare_reach.txt w]
set checked 0
set reached 0
set short {}
foreach pin [get_pins -hierarchical */D] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [string match spare_g* [$inst getName]]} {
        continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [nearest [expr {double($x) / $units}] [expr {double($y) / $units}]]
    set need [expr {$stages_ns + $margin_ns + 2 * $distance * $wire_ns_um}]
    incr checked
    if {$slack >= $need} {
        incr reached
    } else {
        lappend short [list [expr {$slack - $need}] [get_full_name $pin] $distance]
    }
}
if {$checked == 0} {
    error "spare reach: no register data input was timed"
}
puts $record [format "%-40s %d" groups [dict size $boxes]]
puts $record [format "%-40s %d of %d (%.1f%%)" "data inputs within a two-stage fix" $reached $checked \
                  [expr {100.0 * $reached / $checked}]]
foreach entry [lrange [lsort -real -index 0 $short] 0 9] {
    lassign $entry lack name distance
    puts $record [format "  short by %.3f ns at %.0f um: %s" [expr {-$lack}] $distance $name]
}

# Clock leaves with a load to spare, and the farthest group from one
set free_leaves {}
set leaves 0
foreach net [$block getNets] {
    if {![string match clknet_leaf* [$net getName]]} {
        continue
    }
    incr leaves
    set sinks 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks < $leaf_limit} {
        lassign [$driver getLocation] x y
        lappend free_leaves [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
}
set farthest 0.0
foreach centre $centres {
    lassign $centre cx cy
    set best 1e18
    foreach leaf $free_leaves {
        lassign $leaf lx ly
        set best [expr {min($best, abs($cx - $lx) + abs($cy - $ly))}]
    }
    set farthest [expr {max($farthest, $best)}]
}
puts $record [format "%-40s %d of %d" "clock leaves with fewer than 8 sinks" [llength $free_leaves] $leaves]
puts $record [format "%-40s %.1f um" "farthest group from such a leaf" $farthest]
close $record

set file [open $stage_out/spare_reach.txt]
puts [read $file]
close $file
