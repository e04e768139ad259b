# ============================================================================
# cts.tcl  acq_top clock trees, early SRAM clocks and hold repair
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage_corners
read_timing

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lappend sram_clock_pins [get_pins [$inst getName]/A_CLK]
    }
}
if {[llength $sram_clock_pins] != 2} {
    error "cts: expected the clock pins of two queues, found [llength $sram_clock_pins]"
}
set_clock_latency -$sram_clock_lead $sram_clock_pins

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Each cluster's clk pin is a sink with the insertion delay of its timing
# view, so the tree reaches the cluster's registers when it reaches the top's.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -latency_as_skew

read_timing_built
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# axi_clk against clk
# ----------------------------------------------------------------------------

# Mean arrival at the rising-edge registers of one clock, macros left out
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    expr {$sum / $count}
}

# The two trees exchange data as one clock, so the shorter one gets buffers at
# its root until the means meet. The tree builder balances neither against the other.
set balance_log [open $stage_out/balance.txt w]
for {set step 0} {$step < $balance_buffers} {incr step} {
    set gap [expr {[mean_arrival clk] - [mean_arrival axi_clk]}]
    puts $balance_log [format "step %2d  clk - axi_clk %.3f ns" $step $gap]
    if {abs($gap) < $balance_tolerance} {
        break
    }
    set late_root [expr {$gap > 0 ? "axi_clk" : "clk"}]
    insert_buffer -buffer_cell $balance_master -net $late_root \
        -buffer_name ${late_root}_balance -net_name ${late_root}_balance
    estimate_parasitics -placement
}
close $balance_log

balance_cluster_clocks $stage_out/cluster_balance.txt -placement
pad_cluster_inputs $stage_out/cluster_inputs.txt -placement
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 3 > $stage_out/latency_before_repair.txt

# ----------------------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------------------

# Setup is repaired only where the tree made it miss, so that logic stays as placed
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_remap
}
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on the host request's paths into the register file, which the
# test modes' 0.55 ns of port skew asks for, can take those paths below zero
if {[sta::worst_slack -max] < 0.0} {
    repair_timing -setup -setup_margin $setup_margin -skip_remap
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

estimate_parasitics -placement
source [file join [file dirname [info script]] .. common report.tcl]
report_clock_latency -digits 3 > $stage_out/latency.txt
report_clock_skew -digits 3 > $stage_out/skew.txt

# SRAM clock pins against the mean of the core registers
set record [open $stage_out/sram_clock.txt w]
set core_mean [mean_arrival clk]
puts $record [format "%-48s %8s %8s %8s" pin arrival mean lead]
foreach pin $sram_clock_pins {
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    puts $record [format "%-48s %8.3f %8.3f %8.3f" [get_full_name $pin] $arrival $core_mean [expr {$core_mean - $arrival}]]
}
puts $record [format "%-48s %8.3f %8.3f %8.3f" axi_clk [mean_arrival axi_clk] $core_mean [expr {$core_mean - [mean_arrival axi_clk]}]]
close $record

save_stage
