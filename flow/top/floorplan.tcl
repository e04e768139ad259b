# ============================================================================
# floorplan.tcl  acq_top outline, blocks, rows and pins
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_netlist $::env(TOP_NETLIST)
read_sdc $::env(FUNC_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes found in the views
# ----------------------------------------------------------------------------

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [to_um [$master getWidth]] [to_um [$master getHeight]]
}

lassign [master_size $cluster_master] cluster_width cluster_height
lassign [master_size $queue_master] sram_width sram_height

# Cell area of the top's own logic, each flop counted as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if {$twin ne "NULL" && [$twin getName] ne $name} {
        set master $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

outline_shape
initialize_floorplan -die_area $die_outline -core_area $core_outline -site CoreSite
outline_report

# ----------------------------------------------------------------------------
# Tracks and layers
# ----------------------------------------------------------------------------

make_level_tracks
set_level_parasitics

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

proc place_block {inst x y orient halo} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

dict for {name orient} $cluster_orients {
    set cluster($name) [$block findInst $name]
    if {$cluster($name) eq "NULL"} {
        error "floorplan: no instance $name"
    }
}

set queues {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lappend queues $inst
    }
}
foreach inst $queues {
    if {[string match $peak_queue_match [$inst getName]]} {
        set peak_queue $inst
    } elseif {[string match $job_queue_match [$inst getName]]} {
        set job_queue $inst
    }
}
if {[llength $queues] != 2 || ![info exists peak_queue] || ![info exists job_queue]} {
    error "floorplan: expected a job queue and a peak queue, found [lmap q $queues {$q getName}]"
}

outline_blocks

# ----------------------------------------------------------------------------
# Channels and rows
# ----------------------------------------------------------------------------

# The channels carry no logic, so they are blocked for placement over their whole height.
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
}

# Rows are cut at every block with its keep-out, at every placement blockage,
# and a row height above and below each cluster, and short remains are dropped.
proc cut_rows_at_keepouts {min_sites} {
    set block [ord::get_db_block]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box   [$inst getBBox]
        set halo  [$inst getHalo]
        set clear [expr {[[$inst getMaster] getName] eq $::cluster_master ? [um $::row_height] : 0}]
        lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin] - $clear}] \
                               [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax] + $clear}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        set step [$row getSpacing]
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} {
                continue
            }
            set next {}
            foreach piece $pieces {
                lassign $piece a b
                if {$x1 <= $a || $x0 >= $b} {
                    lappend next $piece
                    continue
                }
                if {$x0 > $a} {
                    lappend next [list $a $x0]
                }
                if {$x1 < $b} {
                    lappend next [list $x1 $b]
                }
            }
            set pieces $next
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
            continue
        }
        set name   [$row getName]
        set orient [$row getOrient]
        set origin [$box xMin]
        set y      [$box yMin]
        odb::dbRow_destroy $row
        set index 0
        foreach piece $pieces {
            lassign $piece a b
            set first [expr {$origin + int(ceil(double($a - $origin) / $step)) * $step}]
            set sites [expr {int(floor(double($b - $first) / $step))}]
            if {$sites < $min_sites} {
                continue
            }
            odb::dbRow_create $block ${name}_$index $site $first $y $orient HORIZONTAL $sites $step
            incr index
        }
    }
}

cut_rows_at_keepouts 20

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pin is a rectangle that touches the named edge of the die and reaches inward
proc place_edge_pin {name layer_name x y side} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "floorplan: no port $name"
    }
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [expr {max([$layer getWidth], [$layer getMinWidth])}]
    set depth [expr {max(2 * $width, [um 0.5], int(ceil(double([$layer getArea]) / $width / 10)) * 10)}]
    set half  [expr {$width / 2}]
    set x [um $x]
    set y [um $y]
    switch $side {
        left   { set box [list $x [expr {$y - $half}] [expr {$x + $depth}] [expr {$y + $half}]] }
        right  { set box [list [expr {$x - $depth}] [expr {$y - $half}] $x [expr {$y + $half}]] }
        bottom { set box [list [expr {$x - $half}] $y [expr {$x + $half}] [expr {$y + $depth}]] }
        top    { set box [list [expr {$x - $half}] [expr {$y - $depth}] [expr {$x + $half}] $y] }
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        if {[[ord::get_db_block] findBTerm $pattern] ne "NULL"} {
            lappend names $pattern
            continue
        }
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "floorplan: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}

proc track_positions {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lmap value [$grid getGridX] {to_um $value}
    } else {
        lmap value [$grid getGridY] {to_um $value}
    }
}

outline_sample_pins

# AXI4-Lite, clocks, resets and the top's test ports rise on TopMetal1 over
# the rising cluster, so their pins sit on the bottom edge in the gaps between its straps.
proc rising_tracks {inst layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set clear [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set blocked {}
    foreach shape [placed_shapes $inst $layer_name] {
        lappend blocked [list [expr {[lindex $shape 0] - $clear}] [expr {[lindex $shape 2] + $clear}]]
    }

    set frame [$inst getBBox]
    set free {}
    foreach x [track_positions $layer_name x] {
        set x_dbu [um $x]
        if {$x_dbu - $clear < [$frame xMin] || $x_dbu + $clear > [$frame xMax]} {
            continue
        }
        set ok 1
        foreach span $blocked {
            if {$x_dbu > [lindex $span 0] && $x_dbu < [lindex $span 1]} {
                set ok 0
                break
            }
        }
        if {$ok} {
            lappend free $x
        }
    }
    return $free
}

# Every second free track, so that neighbouring pins keep the layer's spacing.
# An empty slot stands on each side of the two clocks.
set rising_groups [list \
    [port_names {s_axi_aw*}] \
    [port_names {s_axi_w*}] \
    [port_names {s_axi_b*}] \
    [port_names {axi_rst_n rst_n}] \
    {{}} [port_names {clk}] {{}} [port_names {axi_clk}] {{}} \
    [port_names {s_axi_ar*}] \
    [port_names {s_axi_r*}] \
    [port_names {test_mode scan_en}] \
    [port_names [concat [lmap bit {0 1 2 3} {string cat scan_in\[$bit\]}] [lmap bit {0 1 2 3} {string cat scan_out\[$bit\]}]]]]
set rising_pins [concat {*}$rising_groups]
set free_tracks [rising_tracks $cluster($rising_cluster) $pin_layer_rise]
set slots {}
set last -1e9
set pitch [expr {2 * [lindex [track_positions $pin_layer_rise x] 1] - 2 * [lindex [track_positions $pin_layer_rise x] 0]}]
foreach x $free_tracks {
    if {$x - $last >= $pitch - 1e-6} {
        lappend slots $x
        set last $x
    }
}
if {[llength $slots] < [llength $rising_pins]} {
    error "floorplan: [llength $rising_pins] rising pins, [llength $slots] free $pin_layer_rise slots under $rising_cluster"
}
# The pins are centred where the outline's logic meets the bottom edge
set middle [lsearch -bisect -real $slots $rising_middle]
set first  [expr {max(0, min([llength $slots] - [llength $rising_pins], $middle - [llength $rising_pins] / 2))}]
puts [format "floorplan: %d rising pins in %d free slots, from x %.2f to %.2f" [llength $rising_pins] [llength $slots] \
          [lindex $slots $first] [lindex $slots [expr {$first + [llength $rising_pins] - 1}]]]
foreach name $rising_pins {
    if {$name ne ""} {
        place_edge_pin $name $pin_layer_rise [lindex $slots $first] 0.0 bottom
    }
    incr first
}

# Scan chains of each cluster straight under its own pins, on the same layer,
# at the die edge nearest the cluster's south side (the top edge for a
# cluster turned upside down).
dict for {name orient} $cluster_orients {
    set index [string range $name end end]
    set inst  $cluster($name)
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![regexp {^scan_(in|out)\[(\d+)\]$} [$mterm getName] -> way bit]} {
            continue
        }
        set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
        if {[$layer getDirection] ne "VERTICAL"} {
            set layer [[ord::get_db_tech] findLayer $pin_layer_v]
        }
        set box  [$iterm getBBox]
        set x    [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set port "scan_$way\[[expr {4 + 8 * $index + $bit}]\]"
        if {$orient in {MX R180}} {
            place_edge_pin $port [$layer getName] $x $die_height top
        } else {
            place_edge_pin $port [$layer getName] $x 0.0 bottom
        }
    }
}

outline_tracking_pins

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set record [open $stage_out/outline.txt w]
outline_record $record
foreach inst [concat [lmap name [dict keys $cluster_orients] {set cluster($name)}] [list $job_queue $peak_queue]] {
    set box [$inst getBBox]
    puts $record [format "%-24s %s %.2f %.2f %s" block [$inst getName] [to_um [$box xMin]] [to_um [$box yMin]] [$inst getOrient]]
}
close $record

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: $unplaced"
}

save_stage
