# ============================================================================
# picture.tcl  layout picture of a placed level from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef [concat $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# Macros, pins, supply straps and the density of the cells, without signal nets
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement GridX 20
gui::set_heatmap Placement GridY 20
gui::set_heatmap Placement rebuild
foreach layer {Metal1 Metal2 Metal3 Metal4} {
    gui::set_display_controls "Layers/$layer" visible false
}

# A routed level shows its clock and signal wires on Metal3 to Metal5 in place
# of the density
if {[info exists ::env(SIGNALS)] && $::env(SIGNALS)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    foreach layer {Metal3 Metal4} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}

# The spare groups, drawn as highlights over macros and supply straps
if {[info exists ::env(SPARES)] && $::env(SPARES)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    select -type Inst -name "spare_g*" -highlight 0
}

# A metal fix: its spares and its nets highlighted, over macros and straps
if {[info exists ::env(FIX_CELLS)]} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    foreach file [list $::env(FIX_CELLS) $::env(FIX_NETS)] type {Inst Net} color {0 1} {
        set handle [open $file]
        foreach line [split [read $handle] \n] {
            if {[llength $line]} {
                select -type $type -name [lindex $line 0] -highlight $color
            }
        }
        close $handle
    }
}

# The whole die unless an area in um is named: without one the picture is not drawn
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]
if {[info exists ::env(AREA)]} {
    set area $::env(AREA)
}
save_image -area $area -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 640}] $::env(IMAGE)
