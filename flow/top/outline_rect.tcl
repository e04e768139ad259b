# ============================================================================
# outline_rect.tcl  acq_top_rect rectangle: places, pins and extents
# ============================================================================

# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

# Two rows of two clusters, every port window on the band between the rows
set cluster_orients  {u_cluster_0 MX u_cluster_1 R0 u_cluster_2 MY u_cluster_3 R180}

# Plain channel between the clusters of each row
set channel_width    28.80

# The band keeps the 154 rows of the outline handed over in release 1.6, so
# the block stays 2072.64 x 3235.68 um for chip integration. A larger top
# fills it a little above the target utilization, which the floorplan check
# holds within its tolerance.
set band_rows        154

# AXI4-Lite, clocks and test ports rise over this cluster
set rising_cluster   u_cluster_2

# ----------------------------------------------------------------------------
# Placement and routing extents
# ----------------------------------------------------------------------------

# The band is the top logic itself, so no part of it is held back
set spine_blockage    0
set spine_adjustments {}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc outline_shape {} {
    uplevel #0 {
        # Lower row: two clusters beside a plain channel
        set core_left    $edge_margin_x
        set core_bottom  $edge_margin_y
        set x_west       $core_left
        set x_east       [expr {$x_west + $cluster_width + $channel_width}]
        set die_width    [expr {$x_east + $cluster_width + $edge_margin_x}]
        set core_right   [expr {$die_width - $edge_margin_x}]

        # Band of the top's rows across the die, one row height clear of the
        # clusters' keep-outs, with the two queues inside it; the height that
        # the target utilization asks is reported beside the one kept
        set row_clearance [expr {$cluster_halo + $row_height}]
        set band_bottom   [expr {$core_bottom + [snap_up [expr {$cluster_height + $row_clearance}] $row_height]}]
        set queue_width   [expr {$sram_width + 2 * $sram_halo}]
        set queue_area    [expr {$queue_width * (2 * $sram_height + 3 * $sram_halo)}]
        set row_area      [expr {$cell_area / $target_utilization + $queue_area}]
        set band_asked    [snap_up [expr {$row_area / ($core_right - $core_left)}] $row_height]
        set band_height   [expr {$band_rows * $row_height}]
        set band_top      [expr {$band_bottom + $band_height}]

        # Upper row over the band
        set y_upper      [expr {$band_top + [snap_up $row_clearance $row_height]}]
        set core_top     [expr {$y_upper + $cluster_height}]
        set die_height   [expr {$core_top + $edge_margin_y}]

        set die_outline  [list 0 0 $die_width $die_height]
        set core_outline [list $core_left $core_bottom $core_right $core_top]
        set outline_area [expr {$die_width * $die_height}]

        # Where the spine's rows are looked for by the pin and record steps
        set spine_bottom $band_bottom
        set spine_top    $band_top
    }
}

proc outline_report {} {
    uplevel #0 {
        puts [format "floorplan: top cells %.0f um2 (%d flops as scan), clusters %.2f x %.2f um, band %.2f um high (%d rows, %d asked)" \
                  $cell_area $flop_count $cluster_width $cluster_height $band_height $band_rows \
                  [expr {round($band_asked / $row_height)}]]
        puts [format "floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$outline_area * 1e-6}]]
    }
}

# ----------------------------------------------------------------------------
# Blocks and channels
# ----------------------------------------------------------------------------

proc outline_blocks {} {
    uplevel #0 {
        place_block $cluster(u_cluster_1) $x_west $core_bottom [dict get $cluster_orients u_cluster_1] $cluster_halo
        place_block $cluster(u_cluster_2) $x_east $core_bottom [dict get $cluster_orients u_cluster_2] $cluster_halo
        place_block $cluster(u_cluster_0) $x_west $y_upper     [dict get $cluster_orients u_cluster_0] $cluster_halo
        place_block $cluster(u_cluster_3) $x_east $y_upper     [dict get $cluster_orients u_cluster_3] $cluster_halo

        # Queues in the middle of the band's east half, pins facing each other
        # across their band, the pair centred on the band's height
        set east_middle [expr {($die_width / 2 + $core_right) / 2}]
        set queue_x [expr {floor(($east_middle - $sram_width / 2) / $site_width) * $site_width}]
        set job_y   [expr {$band_bottom + [snap_up [expr {($band_height - 2 * $sram_height - $queue_band) / 2}] $row_height]}]
        set peak_y  [expr {$job_y + $sram_height + $queue_band}]
        place_block $peak_queue $queue_x $peak_y R0 $sram_halo
        place_block $job_queue  $queue_x $job_y  MX $sram_halo

        # Plain channels between the clusters of each row, over their whole height
        set channels [list [list [expr {$x_west + $cluster_width}] $core_bottom $x_east $band_bottom] \
                           [list [expr {$x_west + $cluster_width}] $band_top $x_east $core_top]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge pins four tracks apart, centred on the band's middle
proc band_edge_pins {names x side} {
    global pin_layer_h band_bottom band_top
    set tracks {}
    foreach y [track_positions $pin_layer_h y] {
        if {$y > $band_bottom + 1.0 && $y < $band_top - 1.0} {
            lappend tracks $y
        }
    }
    set stride 4
    set middle [lsearch -bisect -real $tracks [expr {($band_bottom + $band_top) / 2}]]
    set first  [expr {$middle - $stride * [llength $names] / 2}]
    if {$first < 0 || $first + $stride * [llength $names] > [llength $tracks]} {
        error "floorplan: [llength $names] pins do not fit the band's $side edge"
    }
    foreach name $names {
        place_edge_pin $name $pin_layer_h $x [lindex $tracks $first] $side
        incr first $stride
    }
}

# Sample input on the left edge. The rising pins start from the die's middle,
# where the four windows meet.
proc outline_sample_pins {} {
    uplevel #0 {
        band_edge_pins [port_names {smp_clk smp_rst_n smp_valid smp_data*}] 0.0 left
        set rising_middle [expr {$die_width / 2}]
    }
}

# Hand-off and epoch on the right edge
proc outline_tracking_pins {} {
    uplevel #0 {
        band_edge_pins [port_names {trk_peak_valid trk_peak_ready trk_peak_data* trk_epoch}] $die_width right
    }
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

proc outline_record {record} {
    global cell_area target_utilization die_width die_height outline_area band_bottom band_top
    puts $record [format "%-24s %.1f" cell_area_scan_um2 $cell_area]
    puts $record [format "%-24s %.2f" target_utilization $target_utilization]
    puts $record [format "%-24s %.2f x %.2f" bounding_box_um $die_width $die_height]
    puts $record [format "%-24s %.3f" outline_mm2 [expr {$outline_area * 1e-6}]]
    puts $record [format "%-24s %.2f %.2f" band_um $band_bottom $band_top]
}
