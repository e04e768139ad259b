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

# The released cone goes, with the nets that only it used. Its sites are
# kept for the new cells.
set emptied {}
set freed   {}
dict for {name inst} $removed {
    lappend freed [list {*}[center $inst] [$inst getLocation] [$inst getOrient]]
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
for {set pass 0} {$pass < 20} {incr pass} {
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
# Each new cell then takes the nearest site that the released cone left,
# since the placer put that logic where rows had room for it
foreach name [lsort -dictionary [dict keys $added]] {
    lassign [dict get $location $name] x y
    set nearest -1
    set distance 0
    for {set index 0} {$index < [llength $freed]} {incr index} {
        lassign [lindex $freed $index] site_x site_y
        set gap [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$nearest < 0 || $gap < $distance} {
            set nearest $index
            set distance $gap
        }
    }
    lassign [lindex $freed $nearest] site_x site_y origin orient
    set freed [lreplace $freed $nearest $nearest]
    set inst [dict get $added $name]
    $inst setOrient $orient
    $inst setLocation {*}$origin
    $inst setPlacementStatus PLACED
    dict set location $name [center $inst]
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
detailed_placement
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

# The router also moves wires of nearby nets, clock nets among them, to make
# way for the new ones. Holding them as special wiring left pins of the new
# cells without access, or new wires inside the clock rule's spacing.
detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1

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
