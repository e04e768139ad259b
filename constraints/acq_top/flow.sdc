# ============================================================================
# flow.sdc  layout constraints, function mode with test margins
# ============================================================================

source [file join [file dirname [info script]] func.sdc]

# ----------------------------------------------------------------------------
# Test control
# ----------------------------------------------------------------------------

# The layout times scan_en and test_mode as data, so that the shift paths
# between neighbouring scan flops get hold repair. The sign-off modes hold
# both ports by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# ----------------------------------------------------------------------------
# Test clock skew
# ----------------------------------------------------------------------------

# In shift and capture, clk and axi_clk are separate tester clocks with 0.5 ns
# of channel skew, more than the 0.15 ns port skew of the function mode. Hold
# between them is repaired here for the larger figure, since the layout is
# timed in the function mode alone.
set test_port_skew 0.5
foreach {launch capture} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -hold [expr {0.05 + $test_port_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# ----------------------------------------------------------------------------
# SRAM outputs
# ----------------------------------------------------------------------------

# The queues' data outputs may drive 64 fF. The layout holds them to 50 fF,
# since sign-off reads wire capacitance 12% above the rules at the slow corner
# and routing adds more to what placement estimated.
set_max_capacitance 0.050 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
