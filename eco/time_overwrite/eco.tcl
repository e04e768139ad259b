# ============================================================================
# eco.tcl  TIME_OVERWRITE and ERROR_ANY from the top's spare cells
# ============================================================================

source [file join [file dirname [info script]] .. .. flow top load.tcl]

read_stage_corners
read_timing_built

set db     [ord::get_db]
set block  [ord::get_db_block]
set eco_record [open $stage_out/eco.txt w]

proc corner_slacks {} {
    lmap {corner delay} {slow max fast max slow min fast min} {
        format %.3f [sta::worst_slack -corner $corner -$delay]
    }
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driver"
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Every wire and via layer of a net's routing
proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set shape  [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    dict keys $layers
}

# ----------------------------------------------------------------------------
# Timing before the change
# ----------------------------------------------------------------------------

extract_level_parasitics
set slacks_before [corner_slacks]

# Nets on paths within 1 ns of failing at the slow corner: the fix's wires
# keep clear of them, so that they couple no delay into the closest paths
set critical_slack 1.0
set critical_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $critical_slack \
                  -group_path_count 5000 -endpoint_path_count 1] {
    foreach point [$path points] {
        set net [get_nets -quiet -of_objects [$point pin]]
        if {$net ne ""} {
            dict set critical_nets [get_full_name $net] 1
        }
    }
}
puts "eco: [dict size $critical_nets] nets on paths within $critical_slack ns"

# ----------------------------------------------------------------------------
# Registers and tapped nets
# ----------------------------------------------------------------------------

# A register by its name in the RTL, whatever suffix synthesis gave it
proc register {name} {
    set pattern [string map {[ \\[ ] \\]} $name]\$*
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers match $name"
    }
    lindex $found 0
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: [$inst getName]/$pin is open"
    }
    return $net
}

# From a pin's net back through the driving cells, by one input pin a step
proc walk {inst pin through} {
    set net [pin_net $inst $pin]
    foreach {master input} $through {
        set cell [[driver $net] getInst]
        if {[[$cell getMaster] getName] ne $master} {
            error "eco: [$cell getName] drives [$net getName] as [[$cell getMaster] getName], not $master"
        }
        set net [pin_net $cell $input]
    }
    return $net
}

# The far end of a register's hold delay chain: the net reached through the
# most delay buffers in a row, so that a tap there adds its load to the chain
# alone and arrives as late as the delay chain's own loads
proc chain_end {net} {
    set best [list $net 0]
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match hold* [$cell getName]]
            || ![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
            continue
        }
        lassign [chain_end [pin_net $cell X]] end depth
        if {$depth + 1 > [lindex $best 1]} {
            set best [list $end [expr {$depth + 1}]]
        }
    }
    return $best
}

set flags       [lmap bit {0 1 2 3} {register u_register_file.errors\[$bit\]}]
set response_4  [register u_register_file.response_data\[4\]]
set response_6  [register u_register_file.response_data\[6\]]
set response_25 [register u_register_file.response_data\[25\]]

# The ERROR address decode comes from the clear logic of flag 2, the access
# start from the end of the delay chain that holds it for response bit 4, and
# the STATUS read select from the read logic of response bit 25
# (channel_busy[9]). The fix decodes the clear itself: a tap of the flags' own
# clear gate or of the write access term would load a path that is short of
# slack with a long wire, where the delayed start has over 4 ns.
set taps [dict create \
    time_write    [pin_net [register u_register_file.time_write] Q] \
    time_pending  [pin_net [register u_epoch_monitor.time_pending] Q] \
    epoch_forward [pin_net [register u_epoch_monitor.epoch_event] D] \
    write_data_4  [lindex [chain_end [pin_net [register u_axi_slave.request_data\[4\]] Q]] 0] \
    request_write [lindex [chain_end [pin_net [register u_axi_slave.request_write] Q]] 0] \
    start_late    [walk $response_4 D {sg13g2_o21ai_1 A2}] \
    error_address [walk [lindex $flags 2] D {sg13g2_nand2b_1 B sg13g2_o21ai_1 A1 sg13g2_nand2_1 B}] \
    status_read   [walk $response_25 D {sg13g2_o21ai_1 A2 sg13g2_a22oi_1 B2}] \
    response_4    [pin_net $response_4 Q] \
    response_6    [pin_net $response_6 Q] \
    error_0       [pin_net [lindex $flags 0] Q] \
    error_1       [pin_net [lindex $flags 1] Q] \
    error_2       [pin_net [lindex $flags 2] Q] \
    error_3       [pin_net [lindex $flags 3] Q]]

# The load of a response bit that leads to the read data register: the one
# load that is neither a flop nor part of the bit's own next-state logic
proc read_data_load {response} {
    set own [dict create]
    set pending [list [pin_net $response D]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $pending {
            set cell [[driver $net] getInst]
            if {[[$cell getMaster] isSequential]} {
                continue
            }
            dict set own [$cell getName] 1
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set pending $next
    }
    set found {}
    foreach iterm [[pin_net $response Q] getITerms] {
        set cell [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$cell getMaster] isSequential] && ![dict exists $own [$cell getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] read data loads of [$response getName]"
    }
    lindex $found 0
}

# Loads of a net, its driver aside
proc loads {net} {
    expr {[llength [$net getITerms]] - 1}
}

# The net that feeds a flop's clock leaf buffer, with the leaf buffer's master.
# A leaf wire to a group hundreds of microns away breaks the clock slew limit,
# so a new flop takes its clock from the branch above the leaf, through a
# spare of its own group beside it.
proc branch_above {flop} {
    set leaf_driver [[driver [pin_net $flop CLK]] getInst]
    list [pin_net $leaf_driver A] [[$leaf_driver getMaster] getName]
}

# A branch net for a flop in the group of the given rank: among the branches
# above the leaves of the given flops whose leaf buffer matches the pattern,
# with room for the given count of loads and no TopMetal1 wire, the one whose
# driver stands nearest the group
proc branch_for {flops pattern rank room} {
    set spot [lindex $::ranked $rank 2]
    set best ""
    foreach flop $flops {
        lassign [branch_above $flop] net master
        if {![string match $pattern $master] || [loads $net] + $room > 8 || "TopMetal1" in [wire_layers $net]} {
            continue
        }
        set far [distance [center [[driver $net] getInst]] $spot]
        if {$best eq "" || $far < [lindex $best 1]} {
            set best [list $net $far]
        }
    }
    if {$best eq ""} {
        error "eco: no $pattern branch above the leaves has room for a load"
    }
    lindex $best 0
}

# The flag's reset is the error flags' reset net with the most room
set best ""
foreach flag $flags {
    set net [pin_net $flag RESET_B]
    if {[loads $net] < 8 && ($best eq "" || [loads $net] < [loads $best])} {
        set best $net
    }
}
if {$best eq ""} {
    error "eco: every reset net of the error flags has 8 loads"
}
dict set taps reset $best

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# Groups in order of distance from the error flags
set sum_x 0
set sum_y 0
foreach flag $flags {
    lassign [center $flag] x y
    incr sum_x $x
    incr sum_y $y
}
set origin [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
set ranked {}
dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend ranked [list $group [distance $middle $origin] $middle]
}
set ranked [lsort -integer -index 1 $ranked]
foreach entry [lrange $ranked 0 2] {
    lassign $entry group far middle
    puts $eco_record [format "%-28s g%s %.1f um from the error flags, at %.1f %.1f" group $group [to_um $far] \
        [to_um [lindex $middle 0]] [to_um [lindex $middle 1]]]
}

# The flag's clock comes from the branch above the error flags' leaves, which
# are buffers, so the group's sg13g2_buf_4 keeps the polarity. Each read
# register's clock comes from a branch above the response word's leaves,
# which are inverters, so a spare inverter of its group drives it.
set responses [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {register u_register_file.response_data\[$bit\]}]
# The response word has a single branch above its leaves, which takes both.
dict set taps clock [branch_for $flags sg13g2_buf_* 0 1]
dict set taps response_clock_inverted [branch_for $responses sg13g2_inv_* 0 2]
dict set taps response_clock_inverted_6 [branch_for $responses sg13g2_inv_* 1 2]

# The next free spare of a master in the nth nearest group
set taken [dict create]
proc spare {rank master} {
    set group [lindex $::ranked $rank 0]
    foreach inst [dict get $::groups $group] {
        if {[[$inst getMaster] getName] eq $master && ![dict exists $::taken [$inst getName]]} {
            dict set ::taken [$inst getName] $inst
            return $inst
        }
    }
    error "eco: no free $master left in group $group"
}

# ----------------------------------------------------------------------------
# Scan chain place
# ----------------------------------------------------------------------------

proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set cell [[driver $net] getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Flops of the clk domain that follow each other on a chain, as pairs
set chain_pairs {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] || [string match spare_* [$inst getName]]} {
        continue
    }
    set source [driver [pin_net $inst SCD]]
    set previous [$source getInst]
    if {![string match sg13g2_sdf* [[$previous getMaster] getName]] || [[$source getMTerm] getName] ne "Q"} {
        continue
    }
    lappend chain_pairs [list $previous $inst]
}

# The pair nearest a place whose flops are both clocked from clk
proc chain_place {spot} {
    set best ""
    foreach pair $::chain_pairs {
        lassign $pair previous next
        if {[dict exists $::chain_used [$next getName]]} {
            continue
        }
        set span [expr {[distance [center $previous] $spot] + [distance [center $next] $spot]}]
        if {$best ne "" && $span >= [lindex $best 2]} {
            continue
        }
        if {[clock_root [pin_net $previous CLK]] ne "clk" || [clock_root [pin_net $next CLK]] ne "clk"
            || [loads [pin_net $next SCE]] >= 8} {
            continue
        }
        set best [list $previous $next $span]
    }
    dict set ::chain_used [[lindex $best 1] getName] 1
    return $best
}
set chain_used [dict create]

# ----------------------------------------------------------------------------
# Gate plan
# ----------------------------------------------------------------------------

# Each row: the cell's name in the plan, its group by rank from the error
# flags, master, and its pins' nets. A net is a tap above or a new net of the
# fix. Pins left out stay on their tie net, which holds them low.
set plan {
    clear_data      0 sg13g2_a21oi_1   {A1 start_late A2 write_data_4 Y clear_data_n}
    clear_write     0 sg13g2_nand2_1   {A error_address B request_write Y clear_write_n}
    kept            0 sg13g2_o21ai_1   {A1 clear_data_n A2 clear_write_n B1 flag Y kept_n}
    next            0 sg13g2_nand2_1   {A kept_n B overwrite_n Y flag_next}
    flag            0 sg13g2_sdfrbpq_1 {D flag_next CLK flag_clock RESET_B reset Q flag}
    flag_clock      0 sg13g2_buf_4     {A clock X flag_clock}
    flag_read       0 sg13g2_mux2_1    {A1 flag S clear_write_n X flag_read}
    read_4_delay    0 sg13g2_dlygate4sd3_1 {A flag_read X flag_read_late}
    read_4_next     0 sg13g2_mux2_1    {A1 flag_read_late S error_address X read_4_next}
    read_4          0 sg13g2_sdfrbpq_1 {D read_4_next CLK response_clock RESET_B response_high Q read_4}
    response_high   0 sg13g2_inv_1     {Y response_high}
    response_clock  0 sg13g2_inv_1     {A response_clock_inverted Y response_clock}
    read_6_next     0 sg13g2_mux2_1    {A1 error_any S status_read X read_6_next}
    data_4_inverse  0 sg13g2_nor2_1    {A response_4 B read_4 Y data_4_n}
    data_4          0 sg13g2_xnor2_1   {A data_4_n Y data_4}
    data_6_inverse  0 sg13g2_nor2_1    {A response_6 B read_6 Y data_6_n}
    data_6          0 sg13g2_xnor2_1   {A data_6_n Y data_6}
    read_6          1 sg13g2_sdfrbpq_1 {D read_6_next CLK response_clock_6 RESET_B response_high_6 SCD read_6_shift Q read_6}
    response_high_6 1 sg13g2_inv_1     {Y response_high_6}
    response_clock_6 1 sg13g2_inv_1    {A response_clock_inverted_6 Y response_clock_6}
    overwrite_pair  1 sg13g2_nand2_1   {A time_write B time_pending Y overwrite_pair_n}
    overwrite       1 sg13g2_mux2_1    {A0 overwrite_pair_n A1 epoch_forward S epoch_forward X overwrite_n}
    errors_low      1 sg13g2_nor2_1    {A error_0 B error_1 Y errors_low_n}
    errors_high     1 sg13g2_nor2_1    {A error_2 B error_3 Y errors_high_n}
    errors_old      1 sg13g2_nand2_1   {A errors_low_n B errors_high_n Y errors_old}
    any             1 sg13g2_mux2_1    {A0 errors_old A1 flag S flag X error_any}
    read_6_delay    1 sg13g2_dlygate4sd3_1 {X read_6_shift}
}

# The read data register's path from response bits 4 and 6 takes the new bits
set moved_pins [list \
    [read_data_load $response_4] data_4 \
    [read_data_load $response_6] data_6]

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------

# Each tap with the worst slack through its driver before the change, at both
# corners, setup then hold
dict for {name net} $taps {
    set line {}
    set source [driver $net]
    set pin [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]]
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -through $pin -path_delay $delay -corner $corner] 0]
            if {$path eq ""} {
                lappend line $corner/$delay none
            } else {
                lappend line $corner/$delay [format %.3f [sta::time_sta_ui [$path slack]]]
            }
        }
    }
    puts $eco_record [format "%-28s %-24s %-22s loads %d  %s" tap $name [$net getName] [loads $net] $line]
}

# Instances and their places before, to show that none moves
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set touched [dict create]
set layers_before [dict create]
set new_nets 0
proc touch {net} {
    if {![dict exists $::touched [$net getName]]} {
        dict set ::touched [$net getName] $net
        foreach layer [wire_layers $net] {
            dict set ::layers_before $layer 1
        }
    }
}

proc net_of {name} {
    if {[dict exists $::taps $name]} {
        return [dict get $::taps $name]
    }
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    set full eco_time_overwrite_$name
    set net [$::block findNet $full]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $full]
        $net setSigType SIGNAL
        incr ::new_nets
    }
    return $net
}

# Spare gates and ties were kept from repair by dont_touch, which is taken off
# the cells and nets of the fix
proc hook {iterm name} {
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    set net [net_of $name]
    $iterm connect $net
    touch $net
}

set fix_cells [dict create]
foreach {role rank master pins} $plan {
    set inst [spare $rank $master]
    dict set fix_cells $role $inst
    foreach {pin name} $pins {
        hook [$inst findITerm $pin] $name
    }
    lassign [center $inst] x y
    puts $eco_record [format "%-28s %-16s %s g%s at %.2f %.2f" spare $role [$inst getName] [lindex $ranked $rank 0] [to_um $x] [to_um $y]]
}
# The ERROR decode's new load costs the clear paths of flags 1 and 3 about
# 0.3 ns at the slow corner. Their clear term passes five hold buffers, and
# the fast corner leaves them over 0.2 ns of hold, so two buffers of the chain
# are passed by: the fourth takes the first one's output, and the second and
# third stay in place with no load.
set hold_chain [walk [lindex $flags 1] D {sg13g2_nand2b_1 B sg13g2_o21ai_1 A1 sg13g2_buf_1 A}]
set hold_sink  [[driver $hold_chain] getInst]
set hold_start [walk [lindex $flags 1] D {sg13g2_nand2b_1 B sg13g2_o21ai_1 A1 sg13g2_buf_1 A sg13g2_buf_1 A sg13g2_buf_1 A sg13g2_buf_1 A}]
lappend moved_pins [$hold_sink findITerm A] [$hold_start getName]

# The same load slows every read of the ERROR word's neighbours through the
# decode itself. The address bits 6 to 9 reach it through five hold buffers
# with the same room at the fast corner, and two of them are passed by too.
set address_chain [walk [lindex $flags 2] D {sg13g2_nand2b_1 B sg13g2_o21ai_1 A1 sg13g2_nand2_1 B sg13g2_nor2_1 B
                                             sg13g2_nand2b_1 B sg13g2_nor2_1 A sg13g2_buf_1 A}]
set address_sink  [[driver $address_chain] getInst]
set address_start [walk [lindex $flags 2] D {sg13g2_nand2b_1 B sg13g2_o21ai_1 A1 sg13g2_nand2_1 B sg13g2_nor2_1 B
                                             sg13g2_nand2b_1 B sg13g2_nor2_1 A sg13g2_buf_1 A sg13g2_buf_1 A
                                             sg13g2_buf_1 A sg13g2_buf_1 A}]
lappend moved_pins [$address_sink findITerm A] [$address_start getName]

foreach {iterm name} $moved_pins {
    puts $eco_record [format "%-28s %s/%s from %s to %s" moved_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[$iterm getNet] getName] $name]
    hook $iterm $name
}

# Each new flop joins a chain between the nearest pair of clk flops, and
# shifts with the second flop's scan enable. A flop whose scan input needs
# more hold margin can take it through its group's delay cell.
set scan_delays {read_6 read_6_delay}
set new_flops {}
foreach role {flag read_4 read_6} {
    set flop [dict get $fix_cells $role]
    lassign [chain_place [center $flop]] chain_from chain_to
    if {[dict exists $scan_delays $role]} {
        hook [[dict get $fix_cells [dict get $scan_delays $role]] findITerm A] [[pin_net $chain_from Q] getName]
    } else {
        hook [$flop findITerm SCD] [[pin_net $chain_from Q] getName]
    }
    hook [$flop findITerm SCE] [[pin_net $chain_to SCE] getName]
    hook [$chain_to findITerm SCD] $role
    lappend new_flops $flop $chain_to
    puts $eco_record [format "%-28s %s -> %s -> %s" chain [$chain_from getName] $role [$chain_to getName]]
}


# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The fix's wires keep twice the spacing from their neighbours, which halves
# the coupling that they add to the logic that they pass. The clock branches
# that it taps take the same rule, whose narrower wire leaves them room below
# TopMetal1.
create_ndr -name eco_spacing -spacing {Metal2:0.42 Metal3:0.42 Metal4:0.42 Metal5:0.42}
dict for {name net} $touched {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        assign_ndr -ndr eco_spacing -net $name
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $eco_record [format "%-28s %s" rerouted $name]
}
# TopMetal1 has no room for the fix, so that its mask stays as it is
set_global_routing_layer_adjustment TopMetal1 1.0
global_route -end_incremental

# Every other net near the change is held as special wiring of its own shapes
# while the router works, with its wire set aside and given back after, so
# that the router takes up no wire but the fix's. A net with Metal1 or Metal2
# over a used spare's pin stays free, since the router needs the pin's access,
# and so does a net of a port, whose pin has no access point under held wire.
proc route_with_others_held {routed} {
global block fix_cells critical_nets eco_record stage_out pin_boxes fix_pins free_over_pins
set reach [um 30]
set window {}
dict for {name net} $routed {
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

# Pin shapes of the used spares, grown by a margin: a held wire on Metal1 or
# Metal2 over one of them would shut the pin in
set margin [um 0.5]
set pin_boxes {}
dict for {role inst} $fix_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lassign [placed_box $inst $box] px0 py0 px1 py1
                lappend pin_boxes [list [expr {$px0 - $margin}] [expr {$py0 - $margin}] \
                                        [expr {$px1 + $margin}] [expr {$py1 + $margin}]]
            }
        }
    }
}

proc over_pin {layer x0 y0 x1 y1} {
    if {$layer ni {Metal1 Metal2 Via1}} {
        return 0
    }
    foreach box $::pin_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
        }
    }
    return 0
}

# Pins of every net of the fix, which no keep-out may cover
set fix_pins {}
set pin_margin [um 2]
dict for {name net} $routed {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lassign [placed_box $inst $box] px0 py0 px1 py1
                lappend fix_pins [list [expr {$px0 - $pin_margin}] [expr {$py0 - $pin_margin}] \
                                       [expr {$px1 + $pin_margin}] [expr {$py1 + $pin_margin}]]
            }
        }
    }
}

proc near_fix_pin {x0 y0 x1 y1} {
    foreach box $::fix_pins {
        lassign $box bx0 by0 bx1 by1
        if {$x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0} {
            return 1
        }
    }
    return 0
}

# Critical nets in the window get a keep-out round their Metal2 and Metal3,
# the layers of the logic's short wires, so that the fix's long routes pass
# over them on Metal4 and Metal5 and not beside them
set halo   [um 0.8]
set halos  {}
set held   {}
set free   {}
set shape  [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $routed [$net getName]]} {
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
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach via_box [$via getBoxes] {
                set layer [[$via_box getTechLayer] getName]
                lassign [$shape getViaXY] vx vy
                set over [expr {$over || [over_pin $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                                          [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]}]
            }
            lappend boxes [list $via {*}[$shape getViaXY]]
        } else {
            set over [expr {$over || [over_pin [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
            lappend boxes [list [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {($over && [$net getSigType] ne "CLOCK") || [llength [$net getBTerms]]} {
        lappend free $net
        if {$over} {
            incr free_over_pins
        }
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        odb::dbSBox_create $swire {*}$box NONE
    }
    if {[dict exists $critical_nets [$net getName]]} {
        foreach box $boxes {
            lassign $box layer bx0 by0 bx1 by1
            if {[llength $box] != 5 || [$layer getName] ni {Metal2 Metal3 Metal4}} {
                continue
            }
            set keep_out [list [expr {$bx0 - $halo}] [expr {$by0 - $halo}] [expr {$bx1 + $halo}] [expr {$by1 + $halo}]]
            if {![near_fix_pin {*}$keep_out]} {
                lappend halos [odb::dbObstruction_create $block $layer {*}$keep_out]
            }
        }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire]
}
puts "eco: [llength $held] nets held while routing, [llength $free] over used spares left free"
foreach net $free {
    puts $eco_record [format "%-28s %s" free [$net getName]]
}

detailed_route -output_drc $stage_out/route_drc.rpt -verbose 1

foreach obstruction $halos {
    odb::dbObstruction_destroy $obstruction
}
puts "eco: [llength $halos] keep-outs round critical wires while routing"

foreach pair $held {
    lassign $pair net wire
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
}
return $free
}

set free_over_pins 0
set free [route_with_others_held $touched]

# A long new route into a spare's input can break the antenna rule on its
# last metal. Such a wire is bridged through the layer above, in metal alone.
# No margin is kept below the rule's ratio: with one, the repair bridged
# release 1.4's own wires that lie just under it. Whatever remains stops the
# stage.
repair_antennas $diode_master -jumper_only -spare_given
set antenna_faults [check_antennas -report_file $stage_out/antenna_fix.txt]
if {$antenna_faults} {
    error "eco: $antenna_faults antenna faults on the fix's nets, see $stage_out/antenna_fix.txt"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

global_connect
check_placement
check_antennas -report_file $stage_out/antenna.txt
detailed_route -check_only -output_drc $stage_out/drc.rpt

# Nothing placed may differ from the released database
set added   0
set removed 0
set moved   0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
        incr added
        continue
    }
    lassign [dict get $places $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
    }
    dict unset places $name
}
set removed [dict size $places]

# Layers of the touched nets before and after: the masks that change
set layers_after [dict create]
dict for {name net} $touched {
    foreach layer [wire_layers $net] {
        dict set layers_after $layer 1
    }
}
set changed_layers [lsort [dict keys [dict merge $layers_before $layers_after]]]

save_stage
write_verilog $stage_out/$level.v

# The spares that the fix takes and the nets that it routes, for the spare
# check and the picture
set handle [open $stage_out/fix_cells.txt w]
dict for {role inst} $fix_cells {
    puts $handle "[$inst getName] $role"
}
close $handle
set handle [open $stage_out/fix_nets.txt w]
dict for {name net} $touched {
    puts $handle $name
}
close $handle

# ----------------------------------------------------------------------------
# Timing after the change and records
# ----------------------------------------------------------------------------

extract_level_parasitics
set slacks_after [corner_slacks]
write_spef $stage_out/$level.spef
write_sdc $stage_out/$level.sdc
source [file join [file dirname [info script]] .. .. flow common report.tcl]

# Slack of the fix's own endpoints at both corners
set endpoints {}
foreach role {flag read_4 read_6} {
    lappend endpoints [[dict get $fix_cells $role] getName]/D [[dict get $fix_cells $role] getName]/SCD
}
foreach {flop next} $new_flops {
    lappend endpoints [$next getName]/SCD
}
lappend endpoints [$response_4 getName]/D [$response_6 getName]/D
foreach flag $flags {
    lappend endpoints [$flag getName]/D
}
foreach pin $endpoints {
    set line {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
            if {$path eq ""} {
                lappend line $corner/$delay none
            } else {
                lappend line $corner/$delay [format %.3f [sta::time_sta_ui [$path slack]]]
            }
        }
    }
    puts $eco_record [format "%-28s %s %s" endpoint $pin $line]
}

set handle [open $stage_out/drc.rpt]
set route_markers [regexp -all {violation type} [read $handle]]
close $handle

puts $eco_record [format "%-28s %s" slack_before "setup slow/fast [lrange $slacks_before 0 1] hold slow/fast [lrange $slacks_before 2 3]"]
puts $eco_record [format "%-28s %s" slack_after "setup slow/fast [lrange $slacks_after 0 1] hold slow/fast [lrange $slacks_after 2 3]"]
puts $eco_record [format "%-28s %s" changed_layers $changed_layers]
close $eco_record

set summary [open $stage_out/summary.txt a]
puts $summary [format "%-24s %d" route_markers $route_markers]
puts $summary [format "%-24s %d" spares_used [dict size $fix_cells]]
puts $summary [format "%-24s %d" cells_added $added]
puts $summary [format "%-24s %d" cells_removed $removed]
puts $summary [format "%-24s %d" cells_moved $moved]
puts $summary [format "%-24s %d" cells_resized $resized]
puts $summary [format "%-24s %d" nets_rerouted [dict size $touched]]
puts $summary [format "%-24s %d" nets_new $new_nets]
puts $summary [format "%-24s %d" nets_existing [expr {[dict size $touched] - $new_nets}]]
puts $summary [format "%-24s %d" nets_free [llength $free]]
puts $summary [format "%-24s %d" nets_free_over_pins $free_over_pins]
puts $summary [format "%-24s %s" changed_layers [join $changed_layers ,]]
foreach figure {setup_slow_ns setup_fast_ns hold_slow_ns hold_fast_ns} before $slacks_before after $slacks_after {
    puts $summary [format "%-24s %s" ${figure}_before $before]
    puts $summary [format "%-24s %s" ${figure}_after $after]
}
close $summary
