# ============================================================================
# crossings.sdc  acq_top bounds on asynchronous paths
# ============================================================================

# ----------------------------------------------------------------------------
# Sample FIFO, between smp_clk and clk
# ----------------------------------------------------------------------------

# Gray pointers and FIFO words cross between unrelated clocks. The bound of one
# clk period keeps the pointer bits' skew below one sampling edge, and hold is
# meaningless between unrelated edges. Test modes keep the same bound.
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
set_max_delay 7.843 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

set reset_ports [get_ports {rst_n axi_rst_n smp_rst_n}]

# Each reset asserts asynchronously and is released through a synchronizer, so
# its port has no clock. The bound keeps the assertion within one clk period
# of the pin, and hold has no edge to refer to. In shift and capture the
# synchronizers are bypassed and the tester's reset reaches every register
# through the clusters' reset trees, so the bound is one 25 MHz test period.
if {$mode eq "func"} {
    set reset_bound 7.843
} else {
    set reset_bound 40.0
}
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
