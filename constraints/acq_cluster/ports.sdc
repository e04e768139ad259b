# ============================================================================
# ports.sdc  loads and port budgets shared by every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

# About 10 fF of top-level wire and one repeater input at every output
set_load 0.010 [all_outputs]

# The timing views are written with SDC_DRIVERS=0, so that no arc holds the driver's delay
if {![info exists ::env(SDC_DRIVERS)] || $::env(SDC_DRIVERS)} {
    source [file join [file dirname [info script]] drivers.sdc]
}

set_max_fanout 8 [current_design]

# Outputs reach the top's registers with a sharp edge whatever the wire inside
set_max_transition 0.5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Of the 7.6 ns shared path the top keeps 5.6 ns and the cluster 2.0 ns, counted
# from the mean clock arrival at the cluster's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set data_inputs [get_ports {rst_n chan_* epoch_* job_valid job_data* peak_ready scan_in*}]
set data_outputs [get_ports {job_ready peak_valid peak_data* stat_* scan_out*}]

set_input_delay {*}$outside -max 5.6 $data_inputs
set_input_delay {*}$outside -min 0.1 $data_inputs
set_output_delay {*}$outside -max 5.6 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Hold budgets from flat timing at the fast corner. The stream and job ports
# see the top's registers change at least 0.17 ns after the mean arrival. The
# scan chains pass through the top with no register, so scan_in may change
# 0.03 ns before it, and the top needs scan_out held 0.14 ns after it.
set_input_delay {*}$outside -min -0.1 [get_ports scan_in*]

# The reset comes from a register of the top beside the port window, and
# inside the cluster it spreads to every register through a buffer tree of 15
# to 17 stages. It gets 4.6 ns inside and 3.0 ns outside.
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_output_delay {*}$outside -min -0.2 [get_ports scan_out*]
