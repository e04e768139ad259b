# ============================================================================
# stream_latency.tcl  channelizer to sample buffer register stages
# ============================================================================

# Links the top's and the cluster's final netlists flat and counts, for each
# lane, the register stages from its output registers to the sample buffer
# pins of every cluster. A write lands at the edge after its request reaches
# the macro's pins, so the latency is the stage count plus one. Every instance
# must write its stream and epoch exactly LATENCY_CYCLES after the lane's
# output register. Writes LATENCY_OUT and exits 1 on a miss.

set expected  $::env(LATENCY_CYCLES)
set out_file  $::env(LATENCY_OUT)
set instances {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}

foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $::env(FLAT_CLUSTER_V)
read_verilog $::env(FLAT_TOP_V)
# The top's module: acq_top, or acq_top_rect for the rectangular derivative
set top_module [expr {[info exists ::env(FLAT_TOP_MODULE)] ? $::env(FLAT_TOP_MODULE) : "acq_top"}]
link_design $top_module

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist walk
# ----------------------------------------------------------------------------

proc cell_kind {master} {
    set name [$master getName]
    if {[string match RM_IHPSG13_1P_* $name]} {
        return sram
    }
    if {[string match sg13g2_*df* $name]} {
        return flop
    }

    # Delay cells at the cluster inputs pass their signal like buffers
    if {[string match sg13g2_dlygate* $name]} {
        return gate
    }
    if {[string match sg13g2_dl* $name] || [string match sg13g2_*lgcp* $name] ||
            [string match sg13g2_antenna* $name] || [string match sg13g2_fill* $name] ||
            [string match sg13g2_decap* $name]} {
        return stop
    }
    return gate
}

# The fewest register stages from the nets in STARTS to each SRAM pin and to
# each cluster's first registers: {sram {INST/PIN stages} entry {CLUSTER stages}}
proc walk {starts limit} {
    set best {}
    set queue {}
    foreach net $starts {
        dict set best $net 0
        lappend queue [list $net 0]
    }
    set sram {}
    set entry {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net stages
        if {[dict get $best $net] < $stages} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set kind [cell_kind [$inst getMaster]]
            set name [string map {\\ {}} [$inst getName]]
            set next {}
            switch $kind {
                sram {
                    if {[regexp {^A_(DIN|WEN|MEN|ADDR)} $pin]} {
                        set key $name/[regsub {\[\d+\]$} $pin {}]
                        if {![dict exists $sram $key] || $stages < [dict get $sram $key]} {
                            dict set sram $key $stages
                        }
                    }
                }
                flop {
                    if {$pin ne "D"} {
                        continue
                    }
                    foreach prefix $::instances {
                        if {[string first "$prefix/" $name] == 0 &&
                                (![dict exists $entry $prefix] || $stages < [dict get $entry $prefix])} {
                            dict set entry $prefix $stages
                        }
                    }
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$stages + 1}]]
                        }
                    }
                }
                gate {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] $stages]
                        }
                    }
                }
            }
            foreach candidate $next {
                lassign $candidate other count
                if {$count > $limit} {
                    continue
                }
                if {![dict exists $best $other] || $count < [dict get $best $other]} {
                    dict set best $other $count
                    # Paths through gates keep their count, so they go first
                    if {$count == $stages} {
                        set queue [linsert $queue 0 $candidate]
                    } else {
                        lappend queue $candidate
                    }
                }
            }
        }
    }
    list sram $sram entry $entry
}

# Output nets of the lane registers whose names match a pattern
proc lane_nets {lane pattern} {
    set nets {}
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_channelizer.g_lane\[$lane\].u_lane." $name] != 0 || ![string match $pattern $name]} {
            continue
        }
        if {[cell_kind [$inst getMaster]] ne "flop"} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    if {![llength $nets]} {
        error "latency: no output register $pattern in lane $lane"
    }
    return $nets
}

# Cycles to the write: stages to the macro's pins, and the macro's own edge
proc cycles {result cluster pins} {
    set fewest ""
    dict for {key stages} [dict get $result sram] {
        if {[string first "$cluster/u_sample_buffer." $key] != 0} {
            continue
        }
        if {[lindex [split $key /] end] ni $pins} {
            continue
        }
        if {$fewest eq "" || $stages < $fewest} {
            set fewest $stages
        }
    }
    expr {$fewest eq "" ? "none" : $fewest + 1}
}

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set misses {}
set record [open $out_file w]
puts $record [format "%-6s %-12s %-12s %7s %7s %7s %7s" lane cluster signal relay write_en data epoch]
for {set lane 0} {$lane < 4} {incr lane} {
    set valid [walk [lane_nets $lane {*.out_valid*}] 6]
    set data  [walk [concat [lane_nets $lane {*.out_i\[*}] [lane_nets $lane {*.out_q\[*}]] 6]
    set epoch [walk [lane_nets $lane {*.out_epoch$*}] 6]

    # The lane's own cluster is the one that its stream enters
    set reached [dict keys [dict get $valid entry]]
    if {[llength $reached] != 1} {
        lappend misses "lane $lane reaches the clusters $reached"
        continue
    }
    set cluster [lindex $reached 0]

    set relay       [dict get $valid entry $cluster]
    set write       [cycles $valid $cluster {A_WEN}]
    set written     [cycles $data $cluster {A_DIN}]
    set epoch_entry [expr {[dict exists $epoch entry $cluster] ? [dict get $epoch entry $cluster] : "none"}]

    puts $record [format "%-6d %-12s %-12s %7s %7s %7s %7s" $lane $cluster stream $relay $write $written $epoch_entry]
    if {$write ne $expected || $written ne $expected} {
        lappend misses "lane $lane to $cluster writes after $write cycles (valid) and $written (data), not $expected"
    }
    if {$epoch_entry ne $relay} {
        lappend misses "lane $lane epoch enters $cluster after $epoch_entry top stages, the stream after $relay"
    }
    lappend relays $relay
}
if {[info exists relays] && [llength [lsort -unique $relays]] != 1} {
    lappend misses "the top holds $relays register stages on the streams of the four clusters"
}

puts $record ""
puts $record "relay: top register stages before the cluster's input register; write_en, data: clk cycles"
puts $record "from the lane's output register to the sample buffer write; epoch: top stages of the epoch strobe"
if {[llength $misses]} {
    puts $record "FAIL: [join $misses {; }]"
} else {
    puts $record "PASS: every instance writes its stream $expected cycles after the lane's output register"
}
close $record

set handle [open $out_file]
puts -nonewline [read $handle]
close $handle
if {[llength $misses]} {
    exit 1
}
