# ============================================================================
# notch_pin.tcl  one edge pin routed on an L and a rectangle
# ============================================================================

# NOTCH_OUTLINE is l or rectangle, NOTCH_GAP the pins' distance from the
# notch's edges in um (0 by default). Both outlines give the east pin the same
# place, shape and layer as a trk_ pin, and the L adds a Metal2 pin on its
# horizontal inner edge like trk_epoch.

set outline $::env(NOTCH_OUTLINE)
set gap     [expr {[info exists ::env(NOTCH_GAP)] ? $::env(NOTCH_GAP) : 0.0}]
set out     $::env(STAGE_OUT)
file mkdir $out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty [lindex $::env(LIBS_slow) 0]
read_verilog [file join [file dirname [info script]] notch_pin.v]
link_design notch_pin

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The L is 60.00 x 60.48 um with its notch from (40.32, 30.24); the rectangle
# is the L's left column alone, so the east pin's edge is the die's right edge.
set notch_x 40.32
set notch_y 30.24
switch $outline {
    l {
        initialize_floorplan -site CoreSite \
            -die_area  [list 0 0  60.0 0  60.0 $notch_y  $notch_x $notch_y  $notch_x 60.48  0 60.48] \
            -core_area [list 4.8 3.78  55.2 3.78  55.2 22.68  35.52 22.68  35.52 56.7  4.8 56.7]
    }
    rectangle {
        initialize_floorplan -site CoreSite -die_area [list 0 0 $notch_x 60.48] -core_area {4.8 3.78 35.52 56.7}
    }
    default {
        error "notch_pin: NOTCH_OUTLINE is l or rectangle, not $outline"
    }
}

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pin is a minimum-width bar, 0.72 um deep so that it meets the layer's
# minimum area, as the top's floorplan draws them
proc um {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc place_pin {name layer x0 y0 x1 y1} {
    set bpin [odb::dbBPin_create [[ord::get_db_block] findBTerm $name]]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [um $x0] [um $y0] [um $x1] [um $y1]
    $bpin setPlacementStatus FIRM
}

set depth 0.72
place_pin source Metal3 0 29.30 $depth 29.50
place_pin east Metal3 [expr {$notch_x - $gap - $depth}] 45.26 [expr {$notch_x - $gap}] 45.46
if {$outline eq "l"} {
    place_pin north Metal2 50.16 [expr {$notch_y - $gap - $depth}] 50.36 [expr {$notch_y - $gap}]
} else {
    place_pin north Metal3 0 15.02 $depth 15.22
}

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
foreach {name x y} {u_east 30.24 41.58 u_north 40.32 18.90} {
    set inst [$block findInst $name]
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
}
detailed_placement

set_routing_layers -signal Metal2-Metal5
global_route
set report $out/notch_pin_${outline}_$gap.rpt
detailed_route -output_drc $report -verbose 0
write_def $out/notch_pin_${outline}_$gap.def

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

set file [open $report]
set text [read $file]
close $file
set markers [regexp -all -line {^\s*violation type} $text]
set at_pins [regexp -all -line {^\s*srcs: net:(east|north) obstruction:\s*$} $text]
puts [format "notch_pin: outline %s, gap %.3f um, %d router markers, %d of them between a pin and the notch" \
          $outline $gap $markers $at_pins]
