# ============================================================================
# views.tcl  abstract LEF or one corner's timing view of a level
# ============================================================================

# One view a session: with several corners loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.

source [file join [file dirname [info script]] design.tcl]
source [file join [file dirname [info script]] platform.tcl]

set view $::env(VIEW)
read_stage

# The die's outline as rectangles, one horizontal band at a time
proc outline_rectangles {} {
    set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
    set count [llength $points]
    set levels [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set rectangles {}
    foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
        set middle [expr {($bottom + $top) / 2.0}]
        set crossings {}
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $points $index] x0 y0
            lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
            if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
                lappend crossings $x0
            }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend rectangles [list $left $bottom $right $top]
        }
    }
    return $rectangles
}

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $stage_out/$top.lef

    set file [open $stage_out/$top.lef]
    set text [read $file]
    close $file
    set start [string first "\n  OBS\n" $text]
    set blockage [string range $text $start end]

    # The level above routes over the cluster on TopMetal1 between its supply
    # straps, which the LEF holds as pins, so that layer loses its blanket
    # obstruction
    set open_layers [expr {[info exists ::env(LEF_OPEN_LAYERS)] ? $::env(LEF_OPEN_LAYERS) : {}}]
    foreach layer $open_layers {
        regsub "\n *LAYER $layer ;\n *RECT \[^\n\]*;" $blockage {} blockage
    }

    # The top's L blocks only its own area and leaves the notch free for the
    # tracking engine
    set rectangles [outline_rectangles]
    if {[llength $rectangles] > 1} {
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        set lines {}
        foreach rectangle $rectangles {
            lappend lines "     RECT  [join [lmap value $rectangle {expr {double($value) / $units}}] { }] ;"
        }
        regsub -all {\n *RECT +0 0 [0-9.]+ [0-9.]+ ;} $blockage "\n[join $lines \n]" blockage
    }

    set text [string range $text 0 [expr {$start - 1}]]$blockage
    set file [open $stage_out/$top.lef w]
    puts -nonewline $file $text
    close $file
} else {
    # The SDC is read without its driving cells, so that no arc holds their
    # delay. A routed level is timed on its tree and extracted wires.
    set routed [expr {[file tail $stage_in] eq "final"}]
    if {$routed} {
        set ::clock_tree_built 1
    }
    read_sdc $::env(FUNC_SDC)
    set_level_parasitics
    if {$routed} {
        set_propagated_clock [all_clocks]
        extract_level_parasitics
    } else {
        estimate_parasitics -placement
    }
    write_timing_model -library_name ${top}_$view -cell_name $top $stage_out/${top}_$view.lib

    # Insertion delay to the registers of each clock: earliest, mean and
    # latest. The view's clock tree path arcs give only the earliest and the
    # latest, while the port budgets count from the mean, which the top's
    # tree balances against its own registers.
    set record [open $stage_out/${top}_${view}_insertion.txt w]
    puts $record [format "%-10s %8s %8s %8s %8s" clock registers earliest mean latest]
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_property $pin instance] is_macro]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne ""} {
                lappend arrivals $arrival
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $record [format "%-10s %8d %8.3f %8.3f %8.3f" [get_name $clock] [llength $arrivals] \
                          [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
    }
    close $record
}
