# ============================================================================
# epoch_monitor.sdc  core clock of the epoch monitor synthesized alone
# ============================================================================

create_clock -name clk -period 7.843 [get_ports clk]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
