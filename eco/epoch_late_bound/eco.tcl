# ============================================================================
# eco.tcl  late-epoch bound of 128,775 cycles on the released top
# ============================================================================

source [file join [file dirname [info script]] .. .. flow top load.tcl]
source [file join [file dirname [info script]] cone.tcl]

read_stage_corners
read_timing_built

set db      [ord::get_db]
set block   [ord::get_db_block]
set prefix  u_epoch_monitor.
set netlist $::env(ECO_NETLIST)
set eco_record [open $stage_out/eco.txt w]

proc corner_slacks {} {
    lmap {corner delay} {slow max fast max slow min fast min} {
        format %.3f [sta::worst_slack -corner $corner -$delay]
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

extract_level_parasitics
set slacks_before [corner_slacks]

# ----------------------------------------------------------------------------
# Released cone
# ----------------------------------------------------------------------------

# Every flop of the epoch monitor by register name, and the late registers among them
set monitor_flops [dict create]
set targets       [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {![string match $prefix* $name] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set register [register_name $name $prefix]
    dict set monitor_flops $register $inst
    if {[late_register $register]} {
        dict set targets $register $inst
    }
}

# Combinational cells behind the late registers' D pins, back to flops and ports
set target_pins [dict create]
set pending {}
dict for {register inst} $targets {
    dict set target_pins "[$inst getName]/D" 1
    lappend pending [[$inst findITerm D] getNet]
}
set cone [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set inst [driver $net]
    if {$inst eq "" || [dict exists $cone [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        continue
    }
    dict set cone [$inst getName] $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# A cone cell goes only if all that it drives goes too, or is a late
# register's D pin; the rest of the cone also serves other registers
proc drives_outside {inst removed target_pins} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set load_name [[$load getInst] getName]
            if {$load ne $iterm && ![dict exists $removed $load_name]
                && ![dict exists $target_pins "$load_name/[[$load getMTerm] getName]"]} {
                return 1
            }
        }
    }
    return 0
}

set removed $cone
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $removed {
        if {[drives_outside $inst $removed $target_pins]} {
            dict unset removed $name
            set changed 1
        }
    }
}
set kept {}
foreach name [dict keys $cone] {
    if {![dict exists $removed $name]} {
        lappend kept $name
    }
}

# ----------------------------------------------------------------------------
# Patched cone
# ----------------------------------------------------------------------------

# Output pins of every master, for reading the netlist of synthesis
set outputs [dict create]
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        dict set outputs [$master getName] {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict lappend outputs [$master getName] [$mterm getName]
            }
        }
    }
}

set cells   [read_cells $netlist]
set drivers [net_drivers $cells $outputs]
set flops   [late_flops $cells]
set patched [fanin_cone $cells $outputs $drivers [dict values $flops]]
lassign [cone_nets $cells $outputs $patched] driven leaves

if {[lsort [dict keys $flops]] ne [lsort [dict keys $targets]]} {
    error "eco: late registers differ, [dict keys $flops] in $netlist against [dict keys $targets]"
}

# Each net that the patched cone reads is a register output of the layout
set net_map [dict create]
foreach leaf $leaves {
    if {![dict exists $drivers $leaf]} {
        error "eco: $leaf of $netlist is no register output"
    }
    set flop [dict get $drivers $leaf]
    set register [register_name $flop]
    if {![dict exists $monitor_flops $register]} {
        error "eco: no register $prefix$register in the layout"
    }
    lassign [dict get $cells $flop] master pins
    foreach {pin net} $pins {
        if {$net eq $leaf && $pin in [dict get $outputs $master]} {
            dict set net_map $leaf [[[dict get $monitor_flops $register] findITerm $pin] getNet]
        }
    }
}

puts $eco_record [format "%-28s %d" late_registers [dict size $targets]]
puts $eco_record [format "%-28s %d" released_cone_cells [dict size $cone]]
puts $eco_record [format "%-28s %d" released_cells_kept [llength $kept]]
puts $eco_record [format "%-28s %d" patched_cone_cells [llength $patched]]
puts $eco_record [format "%-28s %d" patched_cone_leaves [llength $leaves]]
foreach name $kept {
    puts $eco_record [format "%-28s %s %s" kept $name [[[dict get $cone $name] getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Surviving nets that lose loads with the released cone
set touched [dict create]
dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        set source [driver $net]
        if {$source eq "" || ![dict exists $removed [$source getName]]} {
            dict set touched [$net getName] $net
        }
    }
}

# Patched cells, on new nets between them
set added [dict create]
foreach net $driven {
    set net_name eco_late_bound_net[string trim [regsub -all {[^A-Za-z0-9]+} $net _] _]
    dict set net_map $net [odb::dbNet_create $block $net_name]
}
foreach name $patched {
    lassign [dict get $cells $name] master pins
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_late_bound[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
    dict set added [$inst getName] $inst
}
dict for {net dbnet} $net_map {
    dict set touched [$dbnet getName] $dbnet
}

# The late registers take their next state from the patched cone
dict for {register inst} $targets {
    set iterm [$inst findITerm D]
    $iterm disconnect
    $iterm connect [dict get $net_map [dict get $flops $register]]
}

# The released cone goes, with the nets that only it used
set emptied {}
dict for {name inst} $removed {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend emptied [$iterm getNet]
        }
    }
    puts $eco_record [format "%-28s %s %s" removed $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}
foreach net $emptied {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
global_connect

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell goes to the mean of the cells that it connects to, new ones
# taken where they last stood, starting from the middle of the late registers
set sum_x 0
set sum_y 0
dict for {register inst} $targets {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set seed [list [expr {$sum_x / [dict size $targets]}] [expr {$sum_y / [dict size $targets]}]]
set location [dict create]
dict for {name inst} $added {
    dict set location $name $seed
}
for {set pass 0} {$pass < 200} {incr pass} {
    dict for {name inst} $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $added [$neighbour getName]]} {
                    lassign [dict get $location [$neighbour getName]] x y
                } else {
                    lassign [center $neighbour] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set location $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}
# Each new cell goes to its mean position, and legalization takes it to
# the nearest free site in a row
dict for {name inst} $added {
    lassign [dict get $location $name] x y
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Every released cell is locked while the new ones are legalized, and gets
# its own status back after
set status   [dict create]
set origin   [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]]} {
        continue
    }
    dict set status $inst [$inst getPlacementStatus]
    dict set origin $inst [$inst getLocation]
    $inst setPlacementStatus LOCKED
}

# Clock wires stay as they are, so no new cell may sit where a clock wire on
# Metal1 or Metal2 would shut its pins in: those stretches are blocked for
# placement while the new cells are legalized
set blocked {}
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set keep_out [um 0.5]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] ne "CLOCK" || $wire eq "NULL"} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni {Metal1 Metal2}} {
            continue
        }
        set box [$shape getBox]
        lappend blocked [odb::dbBlockage_create $block [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
    }
}
puts "eco: [llength $blocked] clock wire stretches kept free of new cells"
detailed_placement
foreach blockage $blocked {
    odb::dbBlockage_destroy $blockage
}
dict for {inst placement} $status {
    $inst setPlacementStatus $placement
}
check_placement

set moved 0
dict for {inst placed} $origin {
    if {[$inst getLocation] ne $placed} {
        incr moved
    }
}
if {$moved} {
    error "eco: $moved released cells moved in legalization"
}

set furthest 0.0
dict for {name inst} $added {
    lassign [dict get $location $name] x y
    lassign [center $inst] placed_x placed_y
    set furthest [expr {max($furthest, [to_um [expr {abs($placed_x - $x) + abs($placed_y - $y)}]])}]
    puts $eco_record [format "%-28s %s %s %.2f %.2f from %.2f %.2f" added $name [[$inst getMaster] getName] \
        [to_um $placed_x] [to_um $placed_y] [to_um $x] [to_um $y]]
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $eco_record [format "%-28s %s" rerouted $name]
}
global_route -end_incremental

# The router takes up wires beside its new ones to make way for them. Every
# other net near the change is held as special wiring of the same shapes
# while it routes, with its own wire set aside, and gets that wire back
# after. A signal net with wire over a new cell stays free, since the router
# may need its tracks to reach the cell's pins; clock nets are always held,
# as no new cell stands under their Metal1 and Metal2 wires.
set reach [um 30]
set window {}
dict for {name net} $touched {
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] x y
        if {![llength $window]} {
            set window [list $x $y $x $y]
        }
        lassign $window x0 y0 x1 y1
        set window [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    }
}
lassign $window x0 y0 x1 y1
set window [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]

# New cells by tile, grown by a margin
set tile   [um 20]
set margin [um 1]
set tiles  [dict create]
dict for {name inst} $added {
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $grown gx0 gy0 gx1 gy1
    for {set tx [expr {$gx0 / $tile}]} {$tx <= $gx1 / $tile} {incr tx} {
        for {set ty [expr {$gy0 / $tile}]} {$ty <= $gy1 / $tile} {incr ty} {
            dict lappend tiles "$tx $ty" $grown
        }
    }
}

proc over_new_cell {x0 y0 x1 y1} {
    for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
        for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
            if {![dict exists $::tiles "$tx $ty"]} {
                continue
            }
            foreach box [dict get $::tiles "$tx $ty"] {
                lassign $box bx0 by0 bx1 by1
                if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
                    return 1
                }
            }
        }
    }
    return 0
}

set held   {}
set free   0
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] < [lindex $window 0] || [$box xMin] > [lindex $window 2]
        || [$box yMax] < [lindex $window 1] || [$box yMin] > [lindex $window 3]} {
        continue
    }
    set boxes {}
    set over 0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set box [$shape getBox]
        set over [expr {$over || [over_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lappend boxes [list $via {*}[$shape getViaXY]]
        } else {
            lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {$over && [$net getSigType] ne "CLOCK"} {
        incr free
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $swire {*}$box NONE
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held while routing, $free over new cells left free"

detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1

foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}

# Rerouted nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_master -ratio_margin $antenna_margin
    detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Fill and checks
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement

check_antennas -report_file $stage_out/antenna.txt
detailed_route -check_only -output_drc $stage_out/drc.rpt

save_stage
write_verilog $stage_out/$level.v

# ----------------------------------------------------------------------------
# Timing after the change and records
# ----------------------------------------------------------------------------

extract_level_parasitics
set slacks_after [corner_slacks]
write_spef $stage_out/$level.spef
write_sdc $stage_out/$level.sdc
source [file join [file dirname [info script]] .. .. flow common report.tcl]

set handle [open $stage_out/drc.rpt]
set route_markers [regexp -all {violation type} [read $handle]]
close $handle

puts $eco_record [format "%-28s %s" slack_before "setup slow/fast [lrange $slacks_before 0 1] hold slow/fast [lrange $slacks_before 2 3]"]
puts $eco_record [format "%-28s %s" slack_after "setup slow/fast [lrange $slacks_after 0 1] hold slow/fast [lrange $slacks_after 2 3]"]
close $eco_record

set summary [open $stage_out/summary.txt a]
puts $summary [format "%-24s %d" route_markers $route_markers]
puts $summary [format "%-24s %d" cells_added [dict size $added]]
puts $summary [format "%-24s %d" cells_removed [dict size $removed]]
puts $summary [format "%-24s %d" cells_moved $moved]
puts $summary [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $summary [format "%-24s %.2f" furthest_cell_um $furthest]
foreach figure {setup_slow_ns setup_fast_ns hold_slow_ns hold_fast_ns} before $slacks_before after $slacks_after {
    puts $summary [format "%-24s %s" ${figure}_before $before]
    puts $summary [format "%-24s %s" ${figure}_after $after]
}
close $summary
