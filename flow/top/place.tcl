# ============================================================================
# place.tcl  acq_top relay regions and timing-driven placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage
read_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Relay regions
# ----------------------------------------------------------------------------

# The spine is made of the widest rows
set widest 0
foreach row [$block getRows] {
    set widest [expr {max($widest, [[$row getBBox] dx])}]
}
set spine_bottom 1e12
set spine_top    0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] == $widest} {
        set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
        set spine_top    [expr {max($spine_top, [$box yMax])}]
    }
}

# Each cluster's relay stage stands in the spine on the side of its port
# window: the lower half for clusters below the spine, the upper half for
# u_cluster_0. The region reaches from the frame's corner towards the window.
proc window_box {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
            continue
        }
        if {[string match scan_* [$mterm getName]]} {
            continue
        }
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

set depth [um $relay_depth]
dict for {name orient} $cluster_orients {
    set index  [string range $name end end]
    set inst   [$block findInst $name]
    set frame  [$inst getBBox]
    lassign [window_box $inst] wx0 wy0 wx1 wy1

    set members {}
    set area 0
    foreach cell [$block getInsts] {
        if {[string match [format $relay_pattern $index] [$cell getName]]} {
            lappend members $cell
            set master [$cell getMaster]
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    if {![llength $members]} {
        error "place: no relay cells for $name"
    }
    set width [expr {int(ceil($area / $relay_utilization / $depth))}]

    if {abs($wx1 - [$frame xMax]) < abs($wx0 - [$frame xMin])} {
        set x1 [$frame xMax]
        set x0 [expr {$x1 - $width}]
    } else {
        set x0 [$frame xMin]
        set x1 [expr {$x0 + $width}]
    }
    if {[$frame yMin] >= $spine_top} {
        set y1 $spine_top
        set y0 [expr {$y1 - $depth}]
    } else {
        set y0 $spine_bottom
        set y1 [expr {$y0 + $depth}]
    }

    set region [odb::dbRegion_create $block relay_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region relay_$index]
    foreach cell $members {
        $group addInst $cell
    }
    puts [format "place: %d relay cells of %s in (%.2f %.2f) (%.2f %.2f)" [llength $members] $name \
              [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1]]
}

# ----------------------------------------------------------------------------
# Outer spine
# ----------------------------------------------------------------------------

# An outline whose spine reaches beyond its top region holds the bulk of the
# logic to the region there
if {$spine_blockage} {
    # The spine beyond the top region carries the relays, their repeaters and the
    # sample wires, and has only its own height of horizontal tracks, so the bulk
    # of the logic is held to the region by partial blockages there.
    set region_left  1e12
    set region_right 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $spine_top} {
            set region_left  [expr {min($region_left, [$box xMin])}]
            set region_right [expr {max($region_right, [$box xMax])}]
        }
    }
    # The blockages leave out only the relay regions themselves, not the spine's
    # height above or below them, where logic would otherwise gather far from
    # the region.
    set pieces [list [list [[$block getCoreArea] xMin] $spine_bottom [expr {$region_left - [um $spine_reach]}] $spine_top] \
                     [list [expr {$region_right + [um $spine_reach]}] $spine_bottom [[$block getCoreArea] xMax] $spine_top]]
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set next {}
            foreach piece $pieces {
                lassign $piece x0 y0 x1 y1
                if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
                    lappend next $piece
                    continue
                }
                set left  [expr {max($x0, [$box xMin])}]
                set right [expr {min($x1, [$box xMax])}]
                if {[$box xMin] > $x0} {
                    lappend next [list $x0 $y0 [$box xMin] $y1]
                }
                if {[$box xMax] < $x1} {
                    lappend next [list [$box xMax] $y0 $x1 $y1]
                }
                if {[$box yMin] > $y0} {
                    lappend next [list $left $y0 $right [$box yMin]]
                }
                if {[$box yMax] < $y1} {
                    lappend next [list $left [$box yMax] $right $y1]
                }
            }
            set pieces $next
        }
    }
    foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if {$x1 > $x0 && $y1 > $y0} {
            set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
            $blockage setMaxDensity $spine_density
        }
    }
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad_left -pad_right $place_pad_right

# The top's own chains are the low bits of the scan ports; the others pass to the clusters.
set scan_chains $top_chains
source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

# Every port gets a buffer of its own, the clusters' pins too
buffer_ports -inputs -outputs
set_opt_config -keep_port_buffers 1

# Spare groups, after the chains so that none joins one
source [file join [file dirname [info script]] .. common spares.tcl]

# Long wires are split where placement leaves them. A one-drive gate on 600 um
# of wire has a 2.4 ns slew, which extraction at sign-off reads 0.5 ns slower.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Timing and records
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common report.tcl]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -digits 3 \
    -format end > $stage_out/setup_ends.txt

save_stage
