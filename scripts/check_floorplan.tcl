# ============================================================================
# check_floorplan.tcl  floorplan and scan targets of a placed level
# ============================================================================

# Run in openroad with CHECK_LEVEL (acq_top or acq_cluster), CHECK_DEF (the
# placed level), CHECK_START_DEF (its last stage before placement), CHECK_LEFS
# (technology first) and CHECK_SETTINGS (the files of the level's flow settings).

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set level       $::env(CHECK_LEVEL)

# ----------------------------------------------------------------------------
# Targets of the specification
# ----------------------------------------------------------------------------

set utilization_target    0.62
set utilization_tolerance 0.03
set outline_limit_mm2     7.0
set channel_limit_um      30.0
set legal_orients         {R0 MX MY R180}

set targets [dict create \
    acq_top {
        chains       4
        block_chains 8
        orients      {u_cluster_0 MX u_cluster_1 R0 u_cluster_2 MY u_cluster_3 MY}
    } \
    acq_top_rect {
        chains       4
        block_chains 8
        orients      {u_cluster_0 MX u_cluster_1 R0 u_cluster_2 MY u_cluster_3 R180}
    } \
    acq_cluster {
        chains       8
    }]
if {![dict exists $targets $level]} {
    puts "FAIL level: unknown level $level"
    exit 1
}
set target [dict get $targets $level]
set top_level [expr {$level in {acq_top acq_top_rect}}]

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# Routing layers from the level's limits
set limits [read [open $project_dir/signoff/$level.limits.toml]]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"([^"]+)"} $limits -> top_layer] ||
    ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer]} {
    puts "FAIL limits: no \[routing\] layers in signoff/$level.limits.toml"
    exit 1
}

# The flow's settings: literal values of top-level set commands in the named files
set settings {}
foreach file $::env(CHECK_SETTINGS) {
    if {[catch {open $file} channel]} {
        puts "FAIL settings: $file can't be read"
        exit 1
    }
    set command ""
    foreach line [split [read $channel] "\n"] {
        append command $line "\n"
        if {![info complete $command]} {
            continue
        }
        # A braced value or a plain word is literal; anything else is left out
        if {[regexp {^set\s+(\w+)\s+(\{.*\}|[^\s$\[\]{}"]+)\s*$} [string trim $command] -> name value]} {
            dict set settings $name [lindex [list {*}$value] 0]
        }
        set command ""
    }
    close $channel
}

# Names under which each level's flow keeps the settings that the targets bind
set setting_names [dict create \
    acq_top     {utilization target_utilization layers max_route_layer channel channel_width
                 orients cluster_orients relay relay_pattern} \
    acq_top_rect {utilization target_utilization layers max_route_layer channel channel_width
                 orients cluster_orients relay relay_pattern} \
    acq_cluster {utilization utilization layers signal_layers halo halo}]

proc setting {key} {
    set names [dict get $::setting_names $::level]
    if {![dict exists $names $key] || ![dict exists $::settings [dict get $names $key]]} {
        result 0 settings/$key "the flow's settings ($::env(CHECK_SETTINGS)) hold no value for it"
        return ""
    }
    dict get $::settings [dict get $names $key]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc to_um {value} {
    expr {double($value) / $::dbu}
}

proc layer_number {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    $layer getRoutingLevel
}

set blocks {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[$master isCore] && ![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
        lappend cells $inst
    }
}

# Each block's keep-out is its frame grown by its halo: the one in the DEF, or
# else the flow's uniform setting where the level has one.
proc halo_of {inst} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        return [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax] def]
    }
    if {[dict exists $::setting_names $::level halo]} {
        set width [expr {round([setting halo] * $::dbu)}]
        return [list $width $width $width $width settings]
    }
    return {0 0 0 0 none}
}

proc keepout {inst} {
    set box [$inst getBBox]
    lassign [halo_of $inst] left bottom right top
    list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
         [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set points [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set k 0} {$k < [$points size]} {incr k} {
    set point [$points get $k]
    lappend outline [list [$point x] [$point y]]
}
if {[lindex $outline 0] eq [lindex $outline end]} {
    set outline [lrange $outline 0 end-1]
}
set twice 0
foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    set twice [expr {$twice + double([lindex $a 0]) * [lindex $b 1] - double([lindex $b 0]) * [lindex $a 1]}]
}
set outline_mm2 [expr {abs($twice) / 2 / $dbu / $dbu * 1e-6}]
set die [$block getDieArea]
result [expr {$outline_mm2 <= $outline_limit_mm2}] outline \
    [format "%.3f mm2 within %.2f x %.2f um, limit %.1f mm2" $outline_mm2 [to_um [$die dx]] [to_um [$die dy]] $outline_limit_mm2]

# A point is inside the outline when a ray to its right crosses an odd number of upright edges
proc inside_outline {x y} {
    set crossings 0
    foreach a $::outline b [concat [lrange $::outline 1 end] [lrange $::outline 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && $ax > $x && (($ay <= $y && $y < $by) || ($by <= $y && $y < $ay))} {
            incr crossings
        }
    }
    expr {$crossings % 2}
}

if {$level eq "acq_top"} {
    # An L: six corners, with the notch at the upper right
    set xs [lsort -integer -unique [lmap p $outline {lindex $p 0}]]
    set ys [lsort -integer -unique [lmap p $outline {lindex $p 1}]]
    set notch_ok [expr {[llength $outline] == 6 && [llength $xs] == 3 && [llength $ys] == 3}]
    if {$notch_ok} {
        set notch_x [lindex $xs 1]
        set notch_y [lindex $ys 1]
        set notch_ok [expr {![inside_outline [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]
                            && [inside_outline [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] [expr {([lindex $ys 1] + [lindex $ys 2]) / 2}]]
                            && [inside_outline [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] [expr {([lindex $ys 0] + [lindex $ys 1]) / 2}]]}]
    }
    if {$notch_ok} {
        result 1 notch [format "upper right, from (%.2f, %.2f)" [to_um $notch_x] [to_um $notch_y]]
    } else {
        result 0 notch "the outline is not an L with its notch at the upper right: $outline"
    }
}
if {$level eq "acq_top_rect"} {
    result [expr {[llength $outline] == 4}] rectangle "[llength $outline] corners: $outline"
}

set stray_rows 0
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    if {![inside_outline [expr {$x0 + 1}] [expr {$y0 + 1}]] || ![inside_outline [expr {$x1 - 1}] [expr {$y1 - 1}]]} {
        incr stray_rows
    }
}
result [expr {$stray_rows == 0}] rows "[llength [$block getRows]] rows, $stray_rows outside the outline"

# A rectangle lies within the L when its four corners do, a unit inside
proc inside_box {box} {
    lassign $box x0 y0 x1 y1
    expr {[inside_outline [expr {$x0 + 1}] [expr {$y0 + 1}]] && [inside_outline [expr {$x1 - 1}] [expr {$y1 - 1}]] &&
          [inside_outline [expr {$x0 + 1}] [expr {$y1 - 1}]] && [inside_outline [expr {$x1 - 1}] [expr {$y0 + 1}]]}
}

set strays {}
foreach inst [$block getInsts] {
    if {![inside_box [box_of $inst]]} {
        lappend strays [$inst getName]
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![inside_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                lappend strays "[$net getName] shape"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {![inside_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
                lappend strays "pin [$bterm getName]"
            }
        }
    }
}
result [expr {![llength $strays]}] inside "[llength $strays] instances, supply shapes or pins beyond the outline [lrange $strays 0 4]"

# ----------------------------------------------------------------------------
# Blocks: orientation, keep-outs
# ----------------------------------------------------------------------------

foreach inst $blocks {
    set orient [$inst getOrient]
    result [expr {$orient in $legal_orients}] orient/[$inst getName] "$orient ([[$inst getMaster] getName])"
}
if {[dict exists $target orients]} {
    set planned [setting orients]
    dict for {name orient} [dict get $target orients] {
        set inst [$block findInst $name]
        set placed [expr {$inst eq "NULL" ? "missing" : [$inst getOrient]}]
        set flow   [expr {[dict exists $planned $name] ? [dict get $planned $name] : "unset"}]
        result [expr {$placed eq $orient && $flow eq $orient}] plan/$name "placed $placed, flow $flow, planned $orient"
    }
}

foreach inst $blocks {
    lassign [halo_of $inst] left bottom right top source
    if {min($left, $bottom, $right, $top) <= 0} {
        result 0 halo/[$inst getName] "no keep-out on every side"
        continue
    }
    set zone [keepout $inst]
    set intruders 0
    foreach cell $cells {
        if {[overlaps [box_of $cell] $zone]} {
            incr intruders
        }
    }
    result [expr {$intruders == 0}] halo/[$inst getName] \
        [format "%.2f um from the %s, %d cells inside" [to_um $left] $source $intruders]
}

# ----------------------------------------------------------------------------
# Utilization of the level's own rows
# ----------------------------------------------------------------------------

# Free row area is what rows cover outside blocks, keep-outs and full placement blockages.
set zones [lmap inst $blocks {keepout $inst}]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
        lappend zones [box_of $blockage]
    }
}
set free_area 0.0
foreach row [$block getRows] {
    lassign [box_of $row] x0 y0 x1 y1
    set spans {}
    foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$zy0 < $y1 && $y0 < $zy1 && $zx0 < $x1 && $x0 < $zx1} {
            lappend spans [list [expr {max($zx0, $x0)}] [expr {min($zx1, $x1)}]]
        }
    }
    set covered 0
    set reach $x0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span a b
        if {$b <= $reach} {
            continue
        }
        set covered [expr {$covered + $b - max($a, $reach)}]
        set reach $b
    }
    set free_area [expr {$free_area + double($x1 - $x0 - $covered) * ($y1 - $y0)}]
}
# The starting utilization counts the cells of the stage before placement
# (after the scan swap), so that cells added by placement's repairs are left out.
proc start_cell_area {def} {
    if {[catch {open $def} channel]} {
        return -1
    }
    set area 0.0
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
            set master [$::db findMaster $name]
            if {$master ne "NULL" && ![$master isBlock] && ![$master isFiller]} {
                set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
            }
        }
    }
    close $channel
    return $area
}

set placed_area 0.0
set spare_area 0.0
set spare_count 0
foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set placed_area [expr {$placed_area + $area}]
    if {[string match spare_g* [$cell getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
    }
}
set start_def  [expr {[info exists ::env(CHECK_START_DEF)] ? $::env(CHECK_START_DEF) : ""}]
set start_area [start_cell_area $start_def]
set flow_target [setting utilization]
if {$free_area <= 0} {
    result 0 utilization "no free rows"
} elseif {$start_area < 0} {
    result 0 utilization "the stage before placement ('$start_def') can't be read"
} else {
    set utilization [expr {$start_area / $free_area}]
    result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
        [format "%.1f%% at the start over %.3f mm2 of free rows, target %.0f%% +- %.0f" [expr {100 * $utilization}] \
             [expr {$free_area / $dbu / $dbu * 1e-6}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
    puts [format "note utilization/placed: %.1f%% with the cells that placement added" [expr {100 * $placed_area / $free_area}]]
    puts [format "note utilization/spares: %.1f%% without the %d spare cells, diodes aside (%.0f um2, %.2f%% of the cell area)" \
              [expr {100 * ($placed_area - $spare_area) / $free_area}] $spare_count [expr {$spare_area / $dbu / $dbu}] \
              [expr {100 * $spare_area / $placed_area}]]
}
result [expr {$flow_target ne "" && abs($flow_target - $utilization_target) < 1e-6}] utilization/flow \
    "flow sizes for $flow_target, specification $utilization_target"

# ----------------------------------------------------------------------------
# Plain channels between neighbouring blocks in one row (top level)
# ----------------------------------------------------------------------------

if {$top_level} {
    # Clusters side by side in each row, west to east
    set rows_of_blocks {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "acq_cluster"} {
            dict lappend rows_of_blocks [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
        }
    }
    set channel_count 0
    foreach y [lsort -integer [dict keys $rows_of_blocks]] {
        set row_of_blocks [lmap pair [lsort -integer -index 0 [dict get $rows_of_blocks $y]] {lindex $pair 1}]
        foreach left [lrange $row_of_blocks 0 end-1] right [lrange $row_of_blocks 1 end] {
            lassign [box_of $left]  lx0 ly0 lx1 ly1
            lassign [box_of $right] rx0 ry0 rx1 ry1
            set gap [to_um [expr {$rx0 - $lx1}]]
            set channel [list $lx1 [expr {max($ly0, $ry0)}] $rx0 [expr {min($ly1, $ry1)}]]
            set occupants 0
            foreach cell $cells {
                if {[overlaps [box_of $cell] $channel]} {
                    incr occupants
                }
            }
            set name channel/[$left getName]-[$right getName]
            result [expr {$gap > 0 && $gap <= $channel_limit_um && $occupants == 0}] $name \
                [format "%.2f um wide, limit %.0f um, %d cells" $gap $channel_limit_um $occupants]
            incr channel_count
        }
    }
    result [expr {$channel_count == 2}] channels "$channel_count plain channels between clusters of one row"
    set flow_channel [setting channel]
    result [expr {$flow_channel ne "" && $flow_channel <= $channel_limit_um}] channels/flow "flow sets $flow_channel um"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

# The edge of the outline that a pin touches: left, right, bottom, top, or
# notch_upright and notch_level for the notch's inner edges.
proc pin_edge {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return unplaced
    }
    lassign [box_of [lindex $bpins 0]] x0 y0 x1 y1
    set die [$::block getDieArea]
    foreach a $::outline b [concat [lrange $::outline 1 end] [lrange $::outline 0 0]] {
        lassign $a ax ay
        lassign $b bx by
        if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
            if {$ax == [$die xMin]} {
                return left
            } elseif {$ax == [$die xMax]} {
                return right
            }
            return notch_upright
        }
        if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
            if {$ay == [$die yMin]} {
                return bottom
            } elseif {$ay == [$die yMax]} {
                return top
            }
            return notch_level
        }
    }
    return inside
}

proc pin_layer {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return ""
    }
    [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName
}

# Expected side of every port, with the frame span that the pin must lie under where one is named
proc expected_side {name} {
    if {$::level eq "acq_top"} {
        switch -regexp -matchvar match -- $name {
            {^smp_}                                      { return {left {}} }
            {^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$)}  { return {bottom u_cluster_2} }
            {^(test_mode|scan_en)$}                      { return {bottom u_cluster_2} }
            {^trk_peak_}                                 { return {notch_upright {}} }
            {^trk_epoch$}                                { return {notch_level {}} }
            {^scan_(in|out)\[(\d+)\]$} {
                set bit [lindex $match 2]
                if {$bit < 4} {
                    return {bottom u_cluster_2}
                }
                set cluster [expr {($bit - 4) / 8}]
                if {$cluster == 0} {
                    return {top u_cluster_0}
                }
                return [list bottom u_cluster_$cluster]
            }
        }
        return {unknown {}}
    }
    if {$::level eq "acq_top_rect"} {
        switch -regexp -matchvar match -- $name {
            {^smp_}                                      { return {left {}} }
            {^(s_axi_|clk$|axi_clk$|rst_n$|axi_rst_n$)}  { return {bottom u_cluster_2} }
            {^(test_mode|scan_en)$}                      { return {bottom u_cluster_2} }
            {^trk_}                                      { return {right {}} }
            {^scan_(in|out)\[(\d+)\]$} {
                set bit [lindex $match 2]
                if {$bit < 4} {
                    return {bottom u_cluster_2}
                }
                set cluster u_cluster_[expr {($bit - 4) / 8}]
                if {[dict get $::target orients $cluster] in {MX R180}} {
                    return [list top $cluster]
                }
                return [list bottom $cluster]
            }
        }
        return {unknown {}}
    }
    if {[regexp {^scan_(in|out)\[} $name]} {
        return {bottom {}}
    }
    return {window {}}
}

set die [$block getDieArea]
set pin_misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    set name [$bterm getName]
    lassign [expected_side $name] side under
    set edge [pin_edge $bterm]
    set ok [expr {$edge eq $side}]
    if {$side eq "window"} {
        # North-east port window: north edge east of the middle, or east edge north of the middle
        lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
        set ok [expr {($edge eq "top" && $x0 >= ([$die xMin] + [$die xMax]) / 2) ||
                      ($edge eq "right" && $y0 >= ([$die yMin] + [$die yMax]) / 2)}]
        set edge "$edge ([to_um $x0], [to_um $y0])"
    }
    if {$ok && $under ne ""} {
        set frame [[$block findInst $under] getBBox]
        lassign [box_of [lindex [$bterm getBPins] 0]] x0 y0 x1 y1
        set ok [expr {$x0 >= [$frame xMin] && $x1 <= [$frame xMax]}]
        set edge "$edge at x [to_um $x0]"
    }
    set layer [pin_layer $bterm]
    if {$layer eq "" || [layer_number $layer] > [layer_number $top_layer]} {
        set ok 0
        set edge "$edge on $layer"
    }
    if {!$ok} {
        lappend pin_misses "$name ($edge, expected $side $under)"
    }
}
result [expr {![llength $pin_misses]}] pins "$pin_count signal pins, [llength $pin_misses] misplaced [lrange $pin_misses 0 9]"

# No two signal pins on one layer closer than the layer's spacing
set shapes {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName]]
        }
    }
}
set clashes {}
set shapes [lsort -integer -index 1 $shapes]
for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] layer ax0 ay0 ax1 ay1 a
    set gap [[$tech findLayer $layer] getSpacing]
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
        lassign [lindex $shapes $j] other bx0 by0 bx1 by1 b
        if {$bx0 >= $ax1 + $gap} {
            break
        }
        if {$other eq $layer && $by0 < $ay1 + $gap && $ay0 < $by1 + $gap} {
            lappend clashes "$a/$b"
        }
    }
}
result [expr {![llength $clashes]}] pins/spacing "[llength $clashes] pairs of pins too close on one layer [lrange $clashes 0 4]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set flow_layer [lindex [split [setting layers] -] end]
result [expr {$flow_layer eq $top_layer}] layers/flow "flow routes up to $flow_layer, limit $top_layer"

set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        set limit [layer_number $top_supply_layer]
    } else {
        set limit [layer_number $top_layer]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                incr high_wires
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [layer_number $top_supply_layer]} {
                incr high_wires
            }
        }
    }
}
result [expr {$high_wires == 0}] layers "$high_wires wire pieces above $top_layer (signals) or $top_supply_layer (supply)"

# ----------------------------------------------------------------------------
# Top level: spine and relays
# ----------------------------------------------------------------------------

if {$top_level} {
    # The spine is the set of rows that reach from the left edge to the right edge
    set spine_rows {}
    foreach row [$block getRows] {
        lassign [box_of $row] x0 y0 x1 y1
        if {$x1 - $x0 > 0.9 * [$die dx]} {
            lappend spine_rows [list $y0 $y1]
        }
    }
    if {[llength $spine_rows]} {
        set spine_bottom [tcl::mathfunc::min {*}[lmap r $spine_rows {lindex $r 0}]]
        set spine_top    [tcl::mathfunc::max {*}[lmap r $spine_rows {lindex $r 1}]]
        set spine_height [to_um [expr {$spine_top - $spine_bottom}]]
        if {$level eq "acq_top"} {
            # About 370 wires run along the spine between the two west windows and the top logic
            result [expr {$spine_height >= 100 && $spine_height <= 110 && $spine_top <= $notch_y}] spine \
                [format "%d rows, %.2f um high, under the notch" [llength $spine_rows] $spine_height]
        } else {
            # The band holds every cell of the top's own logic
            set astray 0
            foreach cell $cells {
                lassign [box_of $cell] x0 y0 x1 y1
                if {$y0 < $spine_bottom || $y1 > $spine_top} {
                    incr astray
                }
            }
            result [expr {$astray == 0}] band \
                [format "%d rows, %.2f um high across the die, %d cells outside it" [llength $spine_rows] $spine_height $astray]
        }

        set pattern [setting relay]
        foreach index {0 1 2 3} {
            set cluster [$block findInst u_cluster_$index]
            set members 0
            set outside 0
            foreach cell $cells {
                if {[string match [format $pattern $index] [$cell getName]]} {
                    incr members
                    lassign [box_of $cell] x0 y0 x1 y1
                    set frame [$cluster getBBox]
                    if {$y0 < $spine_bottom || $y1 > $spine_top || $x1 < [$frame xMin] || $x0 > [$frame xMax]} {
                        incr outside
                    }
                }
            }
            result [expr {$members > 0 && $outside == 0}] relay/u_cluster_$index \
                "$members relay cells, $outside outside the spine beside the cluster"
        }
    } else {
        result 0 spine "no rows reach across the die"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Cells that a chain passes through unchanged, besides scan flops and latches
proc is_repeater {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

# The next scan stage after a net: the scan input of a flop, the data input of
# a lockup latch, a scan output port or a block's scan input. Repeaters are
# followed, and the result is {kind object} or {} when nothing or several follow.
proc next_stage {net} {
    set found {}
    set seen {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list block $iterm]
                }
            } elseif {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [$master findMTerm GATE_N] ne "NULL"} {
                lappend found [list latch $inst]
            } elseif {[is_repeater $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return {}
    }
    lindex $found 0
}

proc stage_output {inst} {
    foreach name {Q Q_N} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Follows a chain from a scan input port; returns {flops end} with end the
# name of the port or block pin where it stops.
proc trace_chain {bterm} {
    set net [$bterm getNet]
    set flops 0
    while {$net ne "NULL"} {
        set stage [next_stage $net]
        if {$stage eq ""} {
            return [list $flops none]
        }
        lassign $stage kind object
        switch $kind {
            port  { return [list $flops [$object getName]] }
            block { return [list $flops "[[$object getInst] getName]/[[$object getMTerm] getName]"] }
            flop  { incr flops }
        }
        set net [stage_output $object]
        if {$flops > 1000000} {
            return [list $flops loop]
        }
    }
    return [list $flops none]
}

set chains 0
set links  0
set notes  {}
set index  0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    lassign [trace_chain $bterm] flops end
    if {[dict exists $target block_chains] && $index >= [dict get $target chains]} {
        # A cluster's chain passes from its top ports to the cluster's own pins and back
        set first    [dict get $target chains]
        set cluster  [expr {($index - $first) / [dict get $target block_chains]}]
        set bit      [expr {($index - $first) % [dict get $target block_chains]}]
        set pin      [[$block findInst u_cluster_$cluster] findITerm "scan_out\[$bit\]"]
        set back     [expr {$pin eq "NULL" || [$pin getNet] eq "NULL" ? {} : [next_stage [$pin getNet]]}]
        set entered  [expr {$end eq "u_cluster_$cluster/scan_in\[$bit\]"}]
        set returned [expr {$back ne "" && [lindex $back 0] eq "port" && [[lindex $back 1] getName] eq "scan_out\[$index\]"}]
        if {$entered && $returned} {
            incr links
        } else {
            lappend notes "scan_in\[$index\] reaches $end; u_cluster_$cluster/scan_out\[$bit\] returns to [expr {$returned ? "its port" : "no port"}]"
        }
    } elseif {$flops > 0 && $end eq "scan_out\[$index\]"} {
        incr chains
        lappend notes "chain $index: $flops flops"
    } else {
        lappend notes "scan_in\[$index\] stops at $end after $flops flops"
    }
    incr index
}
result [expr {$chains == [dict get $target chains]}] chains "$chains of [dict get $target chains] chains stitched"
if {[dict exists $target block_chains]} {
    set expected [expr {4 * [dict get $target block_chains]}]
    result [expr {$links == $expected}] chains/clusters "$links of $expected cluster chains joined to their ports"
}
foreach note $notes {
    puts "  $note"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan $level: $failures targets missed"
    exit 1
}
puts "check_floorplan $level: every target met"
exit 0
