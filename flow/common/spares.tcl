# ============================================================================
# spares.tcl  spare cell groups, tied off and fixed
# ============================================================================

# Sourced by the placement stage after global placement and scan stitching,
# so that no spare joins a chain. Groups stand on a square lattice over the
# level's rows, each at the free row spot nearest the centre of its square,
# and a row point still beyond the spacing gets a group of its own. Detailed
# placement then moves the other cells off them.

set block [ord::get_db_block]
set spare_units [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Group make-up and spacing
# ----------------------------------------------------------------------------

set spare_cells {}
set file [open [file join [file dirname [info script]] spare_group.txt]]
foreach line [split [read $file] \n] {
    set words [regexp -inline -all {\S+} [regsub {#.*} $line {}]]
    switch -- [lindex $words 0] {
        cell      { lappend spare_cells [lindex $words 1] [lindex $words 2] }
        tie_low   { lassign [lrange $words 1 2] tie_low_master tie_low_pin }
        tie_high  { lassign [lrange $words 1 2] tie_high_master tie_high_pin }
        tie_loads { set tie_loads [lindex $words 1] }
        spacing   { dict set spare_spacing [lindex $words 1] [lindex $words 2] }
        ""        {}
        default   { error "spares: unknown line '$line' in spare_group.txt" }
    }
}
close $file
if {![dict exists $spare_spacing $level]} {
    error "spares: spare_group.txt gives no spacing for $level"
}

# A group's square is as wide as the spacing, so that no point of it lies
# farther than the spacing from the centre, along x plus y
set pitch [expr {round([dict get $spare_spacing $level] * $spare_units)}]

# ----------------------------------------------------------------------------
# Cells of one group in placement order
# ----------------------------------------------------------------------------

set members {}
set group_width 0
foreach {name count} $spare_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list [string map {sg13g2_ {}} $name]_$index $master]
        incr group_width [$master getWidth]
    }
}
set low_inputs 0
foreach member $members {
    foreach mterm [[lindex $member 1] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
            incr low_inputs
        }
    }
}
set low_master  [[ord::get_db] findMaster $tie_low_master]
set high_master [[ord::get_db] findMaster $tie_high_master]
for {set index 0} {$index < ($low_inputs + $tie_loads - 1) / $tie_loads} {incr index} {
    lappend members [list tielo_$index $low_master]
    incr group_width [$low_master getWidth]
}
lappend members [list tiehi_0 $high_master]
incr group_width [$high_master getWidth]

# Two rows a group
set group_rows 2
set row_width [expr {$group_width / $group_rows + [[lindex $members 0 1] getWidth]}]

# ----------------------------------------------------------------------------
# Free row spans
# ----------------------------------------------------------------------------

# Macros with their halos, hard blockages and the regions of other groups
# keep spares out
set obstacles {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
        lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                               [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} {
        continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Each row as its y, orientation, site width, origin, free x spans and
# end, sorted by y. Rows cut at blocks share one entry.
set row_pieces {}
set by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend row_pieces [list [$box xMin] $y [$box xMax]]
    if {![dict exists $by_y $y]} {
        dict set by_y $y [list $y [$row getOrient] [[$row getSite] getWidth] [$box xMin] {} [$box xMax]]
    }
    set entry [dict get $by_y $y]
    lset entry 3 [expr {min([lindex $entry 3], [$box xMin])}]
    lset entry 4 [lsort -integer -index 0 [concat [lindex $entry 4] [list [list [$box xMin] [$box xMax]]]]]
    lset entry 5 [expr {max([lindex $entry 5], [$box xMax])}]
    dict set by_y $y $entry
}
set rows [lsort -integer -index 0 [dict values $by_y]]

# Takes a box out of the rows' free spans
proc take_box {box} {
    lassign $box x0 y0 x1 y1
    set index 0
    foreach row $::rows {
        set y [lindex $row 0]
        if {$y >= $y1 || $y + $::row_height <= $y0} {
            incr index
            continue
        }
        set next {}
        foreach span [lindex $row 4] {
            lassign $span a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend next $span
                continue
            }
            if {$x0 > $a} {
                lappend next [list $a $x0]
            }
            if {$x1 < $b} {
                lappend next [list $x1 $b]
            }
        }
        lset ::rows $index 4 $next
        incr index
    }
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach obstacle $obstacles {
    take_box $obstacle
}

# The free x spans common to rows first to first+count-1, which must be
# stacked with no gap
proc common_spans {rows first count} {
    set spans [lindex $rows $first 4]
    set height [expr {[lindex $rows [expr {$first + 1}] 0] - [lindex $rows $first 0]}]
    for {set index 1} {$index < $count} {incr index} {
        set row [lindex $rows [expr {$first + $index}]]
        if {$row eq "" || [lindex $row 0] - [lindex $rows $first 0] != $index * $height} {
            return {}
        }
        set next {}
        foreach span $spans {
            lassign $span a b
            foreach other [lindex $row 4] {
                lassign $other c d
                set low  [expr {max($a, $c)}]
                set high [expr {min($b, $d)}]
                if {$high > $low} {
                    lappend next [list $low $high]
                }
            }
        }
        set spans $next
    }
    return $spans
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# The free spot for a group nearest a point, with the group's rows inside
# the y bounds and its cells inside the x bounds; empty if there is none
proc best_spot {point_x point_y x_low x_high y_low y_high} {
    set best {}
    set best_distance 1e18
    for {set first 0} {$first < [llength $::rows] - $::group_rows + 1} {incr first} {
        set row_y [lindex $::rows $first 0]
        if {$row_y < $y_low || $row_y >= $y_high} {
            continue
        }
        set site   [lindex $::rows $first 2]
        set origin [lindex $::rows $first 3]
        foreach span [common_spans $::rows $first $::group_rows] {
            lassign $span a b
            set a [expr {max($a, $x_low)}]
            set b [expr {min($b, $x_high)}]
            set x [expr {max($a, min($b - $::row_width, $point_x - $::row_width / 2))}]
            set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
            if {$x + $::row_width > $b} {
                set x [expr {$x - $site}]
            }
            if {$x < $a || $x + $::row_width > $b} {
                continue
            }
            set distance [expr {abs($x + $::row_width / 2 - $point_x) + abs($row_y + $::row_height - $point_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $first]
            }
        }
    }
    return $best
}

# Each square of the lattice over the core gets the free spot nearest its
# centre, if one lies inside the square
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set lines   [expr {int(ceil(double([$core dy]) / $pitch))}]
set x_start [expr {[$core xMin] + ([$core dx] - $columns * $pitch) / 2}]
set y_start [expr {[$core yMin] + ([$core dy] - $lines * $pitch) / 2}]

set sites {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x_low [expr {$x_start + $column * $pitch}]
        set y_low [expr {$y_start + $line * $pitch}]
        set spot [best_spot [expr {$x_low + $pitch / 2}] [expr {$y_low + $pitch / 2}] \
                      $x_low [expr {$x_low + $pitch}] $y_low [expr {$y_low + $pitch}]]
        if {[llength $spot]} {
            lappend sites $spot
            lassign $spot x first
            take_box [list $x [lindex $rows $first 0] [expr {$x + $row_width}] \
                          [expr {[lindex $rows $first 0] + $group_rows * $row_height}]]
        }
    }
}

# A square whose spot lies off its centre can leave points of its rows
# beyond the spacing: each such point, farthest first, gets a group of its own
# at the free spot nearest it. Points lie every 10 um along every row.
proc site_centre {site} {
    lassign $site x first
    list [expr {$x + $::row_width / 2}] [expr {[lindex $::rows $first 0] + $::row_height}]
}
set step [expr {10 * $spare_units}]
set points {}
foreach piece $row_pieces {
    lassign $piece x_low y x_high
    for {set x $x_low} {$x < $x_high} {incr x $step} {
        lappend points [list $x $y]
    }
    lappend points [list $x_high $y]
}
set reach {}
foreach point $points {
    lassign $point x y
    set nearest 1e18
    foreach site $sites {
        lassign [site_centre $site] cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend reach $nearest
}
set limit [expr {$pitch - 5 * $spare_units}]
while 1 {
    set farthest -1
    set index 0
    foreach distance $reach {
        if {$distance > $limit && ($farthest < 0 || $distance > [lindex $reach $farthest])} {
            set farthest $index
        }
        incr index
    }
    if {$farthest < 0} {
        break
    }
    lassign [lindex $points $farthest] x y
    set spot [best_spot $x $y -1e18 1e18 -1e18 1e18]
    if {![llength $spot]} {
        error "spares: no free spot near ([expr {$x / $spare_units}], [expr {$y / $spare_units}])"
    }
    lappend sites $spot
    lassign $spot sx first
    take_box [list $sx [lindex $rows $first 0] [expr {$sx + $row_width}] \
                  [expr {[lindex $rows $first 0] + $group_rows * $row_height}]]
    lassign [site_centre $spot] cx cy
    set updated {}
    foreach point $points distance $reach {
        lassign $point px py
        lappend updated [expr {min($distance, abs($px - $cx) + abs($py - $cy))}]
    }
    if {[lindex $updated $farthest] > $limit} {
        error "spares: the spot nearest ([expr {$x / $spare_units}], [expr {$y / $spare_units}]) is beyond the spacing"
    }
    set reach $updated
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set group 0
set spare_insts {}
foreach site $sites {
    lassign $site x_origin first
    set prefix [format spare_g%02d $group]
    set row 0
    set x $x_origin
    set placed {}
    foreach member $members {
        lassign $member suffix master
        if {$x + [$master getWidth] > $x_origin + $row_width} {
            incr row
            set x $x_origin
        }
        if {$row >= $group_rows} {
            error "spares: $prefix does not fit in $group_rows rows"
        }
        set row_record [lindex $rows [expr {$first + $row}]]
        set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
        $inst setOrient [lindex $row_record 1]
        $inst setLocation $x [lindex $row_record 0]
        $inst setPlacementStatus FIRM
        lappend placed $inst
        incr x [$master getWidth]
    }

    # Every input on a tie-low net, a few loads a net
    set ties [lmap inst $placed {
        if {[[$inst getMaster] getName] ne $tie_low_master} continue
        set inst
    }]
    set loads $tie_loads
    set tie_index -1
    foreach inst $placed {
        if {[[$inst getMaster] getName] in [list $tie_low_master $tie_high_master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$loads == $tie_loads} {
                incr tie_index
                set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
                [[lindex $ties $tie_index] findITerm $tie_low_pin] connect $net
                set loads 0
            }
            $iterm connect $net
            incr loads
        }
    }
    lappend spare_insts {*}$placed
    incr group
}
global_connect

# A density blockage under a group is cut around it, since no fixed cell may
# stand under a blockage
foreach inst $spare_insts {
    set box [$inst getBBox]
    lappend spare_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] <= 0} {
        continue
    }
    set pieces [list [list [[$blockage getBBox] xMin] [[$blockage getBBox] yMin] \
                          [[$blockage getBBox] xMax] [[$blockage getBBox] yMax]]]
    set cut 0
    foreach spare $spare_boxes {
        lassign $spare sx0 sy0 sx1 sy1
        set next {}
        foreach piece $pieces {
            lassign $piece x0 y0 x1 y1
            if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} {
                lappend next $piece
                continue
            }
            set cut 1
            if {$sx0 > $x0} { lappend next [list $x0 $y0 $sx0 $y1] }
            if {$sx1 < $x1} { lappend next [list $sx1 $y0 $x1 $y1] }
            set left  [expr {max($x0, $sx0)}]
            set right [expr {min($x1, $sx1)}]
            if {$sy0 > $y0} { lappend next [list $left $y0 $right $sy0] }
            if {$sy1 < $y1} { lappend next [list $left $sy1 $right $y1] }
        }
        set pieces $next
    }
    if {$cut} {
        set density [$blockage getMaxDensity]
        odb::dbBlockage_destroy $blockage
        foreach piece $pieces {
            set created [odb::dbBlockage_create $block {*}$piece]
            $created setMaxDensity $density
        }
    }
}

# Gates and ties are kept from repair. Flops stay free, since the clock tree
# builder stops on a flop that is marked so.
foreach inst $spare_insts {
    if {![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_low_* [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts [format "spares: %d groups of %d cells, %.1f um2 each, lattice of %.1f um" $group [llength $members] \
          [expr {[tcl::mathop::+ {*}[lmap member $members {expr {[[lindex $member 1] getWidth] * [[lindex $member 1] getHeight]}}]] / double($spare_units) / $spare_units}] \
          [expr {double($pitch) / $spare_units}]]
