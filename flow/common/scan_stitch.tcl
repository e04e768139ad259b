# ============================================================================
# scan_stitch.tcl  scan chains stitched by placed location
# ============================================================================

# Sourced by the placement stage once every flop has a place. Flops are dealt
# to the chains in columns from west to east, one column a chain. A chain runs
# north up the west half of its column and back south down the east half, so
# that both ends lie near the scan pins on the south edge. Within a chain the
# flops of one clock domain stand together, and a lockup latch joins two domains.

set block [ord::get_db_block]
set sync_first_stage {*stage1*}
set lockup_master sg13g2_dllrq_1

# ----------------------------------------------------------------------------
# Chain ports
# ----------------------------------------------------------------------------

proc bus_bits {block base} {
    set bits {}
    foreach bterm [$block getBTerms] {
        if {[regexp "^${base}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
            dict set bits $index $bterm
        }
    }
    lmap index [lsort -integer [dict keys $bits]] {dict get $bits $index}
}

# A level whose lower bits alone are its own chains sets scan_chains first
set scan_inputs  [bus_bits $block scan_in]
set scan_outputs [bus_bits $block scan_out]
if {$scan_inputs eq "" || [llength $scan_inputs] != [llength $scan_outputs]} {
    error "stitch: scan_in and scan_out must be buses of one width"
}
if {[info exists scan_chains]} {
    set scan_inputs [lrange $scan_inputs 0 [expr {$scan_chains - 1}]]
    set scan_outputs [lrange $scan_outputs 0 [expr {$scan_chains - 1}]]
}
set chains [llength $scan_inputs]

proc net_of_bterm {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The input port at the root of a clock net, through buffers, inverters and
# clock gates, with a ~ for each inversion on the way
proc clock_root {net} {
    set inverted ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]$inverted
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven:[$net getName]"
        }
        set master [[$driver getMaster] getName]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "cell:[$driver getName]"
        }
        if {[string match sg13g2_inv* $master]} {
            append inverted ~
        }
        set net [$input getNet]
    }
    return "deep:[$net getName]"
}

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------

set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    lassign [$inst getLocation] x y
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $domain_of $clock_net]} {
        dict set domain_of $clock_net [clock_root $clock_net]
    }
    lappend flops [list $x $y $inst [dict get $domain_of $clock_net]]
}
if {[llength $flops] < $chains} {
    error "stitch: [llength $flops] scan flops for $chains chains"
}
set flops [lsort -integer -index 0 $flops]

set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $column $half end]]
    set placed [concat $north $south]

    # No domain's run of flops may end on a synchronizer's first stage, which
    # would then feed a lockup latch or the scan output. The stages of a
    # pointer synchronizer can stand side by side, so the last member of the
    # run that is none goes to its end.
    set members {}
    foreach domain [lsort -unique [lmap flop $placed {lindex $flop 3}]] {
        set group [lsearch -all -inline -exact -index 3 $placed $domain]
        set index [expr {[llength $group] - 1}]
        while {$index >= 0 && [string match $sync_first_stage [[lindex $group $index 2] getName]]} {
            incr index -1
        }
        if {$index < 0} {
            error "stitch: chain $chain holds synchronizer first stages alone in domain $domain"
        }
        lappend members {*}[lreplace $group $index $index] [lindex $group $index]
    }
    lappend order $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A lockup latch is open while the launching clock is low, so the next domain
# takes the bit half a cycle later and a skew between the two trees cannot race
proc lockup_latch {block name data clock_net tie_net location} {
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] $name]
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect $clock_net
    [$latch findITerm RESET_B] connect $tie_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}$location
    $latch setPlacementStatus PLACED
    return $output
}

set tie_net ""
set lockups 0
set record [open $::env(STAGE_OUT)/chains.txt w]
puts $record [format "%-5s %6s %7s  %s" chain flops lockups "first flop, last flop"]
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]
    set previous [net_of_bterm $block [lindex $scan_inputs $chain]]
    set previous_domain ""
    set previous_clock ""
    set chain_lockups 0
    foreach entry $members {
        lassign $entry x y inst domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            if {$tie_net eq ""} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
                set tie_net [odb::dbNet_create $block scan_lockup_high]
                [$tie findITerm L_HI] connect $tie_net
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
            }
            set previous [lockup_latch $block scan_lockup_${chain}_$chain_lockups $previous $previous_clock $tie_net [list $x $y]]
            incr chain_lockups
        }
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
        set previous_domain $domain
        set previous_clock [[$inst findITerm CLK] getNet]
    }
    incr lockups $chain_lockups

    # The scan output leaves its tie cell for the chain's last flop
    set port [lindex $scan_outputs $chain]
    set tied [$port getNet]
    if {$tied ne "NULL"} {
        $port disconnect
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    $port connect $previous

    puts $record [format "%-5d %6d %7d  %s, %s" $chain [llength $members] $chain_lockups \
        [[lindex $members 0 2] getName] [[lindex $members end 2] getName]]
}
puts $record "domains: [lsort -unique [dict values $domain_of]]"
close $record
puts "stitch: $total scan flops in $chains chains, $lockups lockup latches"
