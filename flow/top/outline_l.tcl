# ============================================================================
# outline_l.tcl  acq_top L outline: places, pins and extents
# ============================================================================

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# Instances by name, with their planned orientation
set cluster_orients  {u_cluster_0 MX u_cluster_1 R0 u_cluster_2 MY u_cluster_3 MY}

# Plain channels between the lower clusters are at most 30 um wide
set channel_width    28.80

# Spine of the top's rows between the lower clusters and the notch. The port
# windows of u_cluster_0 and u_cluster_1 are 410 um wide and meet the top
# logic across it, so about 370 wires run along it on Metal3 and Metal5 at
# 9 tracks a row each: 28 rows give 460 tracks at the spine's adjustments.
set spine_rows       28

# The region's width is held where release 1.3 sized it, so that the notch's
# edge stays at x = 1691.52 um for the tracking engine. Each synthesis sizes
# it again from its cells, one step either side of this.
set top_region_width   657.60

# AXI4-Lite, clocks and test ports rise over this cluster
set rising_cluster   u_cluster_2

# ----------------------------------------------------------------------------
# Placement and routing extents
# ----------------------------------------------------------------------------

# Spine beyond this reach of the top region, held to this density in percent.
# The spine's tracks carry the far cluster's bus and the two west windows, so
# the top logic is kept close to its region.
set spine_blockage    1
set spine_reach       30.0
set spine_density     8

# The spine's horizontal layers carry the wires along it, not pin access
set spine_adjustments {Metal3 0.1 Metal5 0.05}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc outline_shape {} {
    uplevel #0 {
        # Lower half: three clusters side by side, separated by plain channels
        set core_left    $edge_margin_x
        set core_bottom  $edge_margin_y
        set x_cluster_1  $core_left
        set x_cluster_2  [expr {$x_cluster_1 + $cluster_width + $channel_width}]
        set x_cluster_3  [expr {$x_cluster_2 + $cluster_width + $channel_width}]
        set die_width    [expr {$x_cluster_3 + $cluster_width + $edge_margin_x}]
        set core_right   [expr {$die_width - $edge_margin_x}]

        # Spine on whole rows above the lower clusters. The grid cuts its TopMetal1
        # straps a spacing beyond u_cluster_2's keep-out, so rows keep one row height
        # clear of a cluster's keep-out, or their outer rail gets no vias there.
        set row_clearance [expr {$cluster_halo + $row_height}]
        set spine_bottom  [expr {$core_bottom + [snap_up [expr {$cluster_height + $row_clearance}] $row_height]}]
        set spine_top     [expr {$spine_bottom + $spine_rows * $row_height}]

        # Upper half: u_cluster_0 over the spine, the top region between it and the notch
        set y_cluster_0  [expr {$spine_top + [snap_up $row_clearance $row_height]}]
        set core_top     [expr {$y_cluster_0 + $cluster_height}]
        set die_height   [expr {$core_top + $edge_margin_y}]
        set region_left  [expr {$core_left + [snap_up [expr {$cluster_width + $cluster_halo}] $site_width]}]
        set upper_height [expr {$core_top - $spine_top}]

        # The region's width gives the target utilization over the top's rows, less
        # the queues and their keep-outs. The peak queue stands on the core's top edge,
        # so it has no keep-out above it.
        set spine_area   [expr {($core_right - $core_left) * $spine_rows * $row_height}]
        set queue_width  [expr {$sram_width + 2 * $sram_halo}]
        set queue_area   [expr {$queue_width * (2 * $sram_height + 3 * $sram_halo)}]
        set row_area     [expr {$cell_area / $target_utilization}]
        set region_width [expr {($row_area - $spine_area + $queue_area) / $upper_height}]
        set sized_width  [snap_up [expr {max($region_width, $queue_width)}] $region_step]
        set region_width $top_region_width
        if {abs($sized_width - $region_width) > 2 * $region_step} {
            error "floorplan: the top's cells size the region at $sized_width um, far from the outline's $region_width um"
        }
        set region_right [expr {$region_left + $region_width}]

        set notch_x      [expr {$region_right + $edge_margin_x}]
        set notch_y      [expr {$spine_top + $edge_margin_y}]

        set die_outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
        set core_outline [list $core_left $core_bottom  $core_right $core_bottom  $core_right $spine_top \
                               $region_right $spine_top  $region_right $core_top  $core_left $core_top]
        set outline_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
    }
}

proc outline_report {} {
    uplevel #0 {
        puts [format "floorplan: top cells %.0f um2 (%d flops as scan), clusters %.2f x %.2f um, region %.2f um wide (%.2f for the cells)" \
                  $cell_area $flop_count $cluster_width $cluster_height $region_width $sized_width]
        puts [format "floorplan: bounding box %.2f x %.2f um, notch from (%.2f, %.2f), L area %.3f mm2" \
                  $die_width $die_height $notch_x $notch_y [expr {$outline_area * 1e-6}]]
    }
}

# ----------------------------------------------------------------------------
# Blocks and channels
# ----------------------------------------------------------------------------

proc outline_blocks {} {
    uplevel #0 {
        place_block $cluster(u_cluster_1) $x_cluster_1 $core_bottom [dict get $cluster_orients u_cluster_1] $cluster_halo
        place_block $cluster(u_cluster_2) $x_cluster_2 $core_bottom [dict get $cluster_orients u_cluster_2] $cluster_halo
        place_block $cluster(u_cluster_3) $x_cluster_3 $core_bottom [dict get $cluster_orients u_cluster_3] $cluster_halo
        place_block $cluster(u_cluster_0) $core_left   $y_cluster_0 [dict get $cluster_orients u_cluster_0] $cluster_halo

        # Queues at the top of the region, pins facing each other across their band
        set queue_x [expr {$region_left + floor(($region_width - $sram_width) / 2 / $site_width) * $site_width}]
        set peak_y  [expr {$core_top - $sram_height}]
        set job_y   [expr {$peak_y - $queue_band - $sram_height}]
        place_block $peak_queue $queue_x $peak_y R0 $sram_halo
        place_block $job_queue  $queue_x $job_y  MX $sram_halo

        # Plain channels between the lower clusters, over their whole height
        set channels [list [list [expr {$x_cluster_1 + $cluster_width}] $core_bottom $x_cluster_2 $spine_bottom] \
                           [list [expr {$x_cluster_2 + $cluster_width}] $core_bottom $x_cluster_3 $spine_bottom]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Sample input on the left edge, centred on the spine, spread over it
proc outline_sample_pins {} {
    uplevel #0 {
        set sample_pins [port_names {smp_clk smp_rst_n smp_valid smp_data*}]
        set spine_tracks {}
        foreach y [track_positions $pin_layer_h y] {
            if {$y > $spine_bottom + 1.0 && $y < $spine_top - 1.0} {
                lappend spine_tracks $y
            }
        }
        set stride [expr {max(4, [llength $spine_tracks] / [llength $sample_pins])}]
        set first  [expr {([llength $spine_tracks] - $stride * ([llength $sample_pins] - 1)) / 2}]
        foreach name $sample_pins {
            place_edge_pin $name $pin_layer_h 0.0 [lindex $spine_tracks $first] left
            incr first $stride
        }

        # The rising pins are centred under the top region, so that their wires
        # rise straight into it and none runs along the spine
        set rising_middle [expr {($region_left + $region_right) / 2}]
    }
}

# Hand-off on the notch's vertical edge beside the queue band, epoch on its horizontal edge
proc outline_tracking_pins {} {
    uplevel #0 {
        set handoff_pins [port_names {trk_peak_valid trk_peak_ready trk_peak_data*}]
        set band_middle  [expr {($peak_y + $job_y + $sram_height) / 2}]
        set notch_tracks {}
        foreach y [track_positions $pin_layer_h y] {
            if {$y > $notch_y + 10.0 && $y < $die_height - 10.0} {
                lappend notch_tracks $y
            }
        }
        set stride 4
        set middle [lsearch -bisect -real $notch_tracks $band_middle]
        set first  [expr {max(0, $middle - $stride * [llength $handoff_pins] / 2)}]
        foreach name $handoff_pins {
            place_edge_pin $name $pin_layer_h $notch_x [lindex $notch_tracks $first] right
            incr first $stride
        }
        place_edge_pin trk_epoch $pin_layer_v [expr {$notch_x + 20.16}] $notch_y top
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

proc outline_record {record} {
    global cell_area target_utilization die_width die_height notch_x notch_y outline_area
    global spine_bottom spine_top region_left region_right
    puts $record [format "%-24s %.1f" cell_area_scan_um2 $cell_area]
    puts $record [format "%-24s %.2f" target_utilization $target_utilization]
    puts $record [format "%-24s %.2f x %.2f" bounding_box_um $die_width $die_height]
    puts $record [format "%-24s %.2f %.2f" notch_corner_um $notch_x $notch_y]
    puts $record [format "%-24s %.3f" outline_mm2 [expr {$outline_area * 1e-6}]]
    puts $record [format "%-24s %.2f %.2f" spine_um $spine_bottom $spine_top]
    puts $record [format "%-24s %.2f %.2f" region_x_um $region_left $region_right]
}
