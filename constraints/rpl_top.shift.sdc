# Replay logger, scan shift

# Functional core period, which bounds the crossings here too. The 133 MHz
# grade gives 7.50 ns through CORE_PERIOD in the environment.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Shift clocks, 25 MHz on every domain
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_trc -period 40.0 [get_ports clk_trc]
create_clock -name clk_dbg -period 40.0 [get_ports clk_dbg]
set_clock_uncertainty -setup 1.20 [get_clocks {clk_core clk_trc clk_dbg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_trc clk_dbg}]

# Lane clock 0, divided by 2 from the falling edge of clk_trc and forwarded
create_generated_clock -name tclk0 -source [get_ports clk_trc] -edges {2 4 6} [get_ports trc_clk0]
# Lane clock 1, the same divider in the lower lane
create_generated_clock -name tclk1 -source [get_ports clk_trc] -edges {2 4 6} [get_ports trc_clk1]
set_clock_uncertainty -setup 2.40 [get_clocks {tclk0 tclk1}]
set_clock_uncertainty -hold 0.05 [get_clocks {tclk0 tclk1}]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test mode on, so every reset comes straight from its port
set_case_analysis 1 [get_ports test_mode]
# Hold scan on, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {trc_clk0 trc_clk1 trc_d0* trc_d1*}]

source /opt/signoff/sdc.tcl

# Core domain ports and chains 0 to 5
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {ev0_valid ev0_type* ev0_addr* ev0_value* ev0_icount*
                            ev1_valid ev1_type* ev1_addr* ev1_value* ev1_icount*
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_outputs [get_ports {ev0_ready ev1_ready irq
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Trace domain ports and chain 6
set trace_clock [at_mean_arrival clk_trc]
set trace_outputs [get_ports {trc_d0* trc_d1* scan_out[6]}]
set_input_delay {*}$trace_clock -max 10.0 [get_ports {scan_in[6]}]
set_input_delay {*}$trace_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$trace_clock -max 10.0 $trace_outputs
set_output_delay {*}$trace_clock -min 0.0 $trace_outputs

# Debug domain ports and chain 7
set debug_clock [at_mean_arrival clk_dbg]
set debug_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[7]}]
set debug_outputs [get_ports {reg_ack reg_rdata* scan_out[7]}]
set_input_delay {*}$debug_clock -max 10.0 $debug_inputs
set_input_delay {*}$debug_clock -min 0.0 $debug_inputs
set_output_delay {*}$debug_clock -max 10.0 $debug_outputs
set_output_delay {*}$debug_clock -min 0.0 $debug_outputs

# The lane reset synchronizer's first stage takes rst_trc_n at its clear,
# and its second stage samples that stage at a data input, so give the port
# the trace clock to time that path. The bound below applies too.
set_input_delay {*}$trace_clock -max 0.0 [get_ports rst_trc_n]
set_input_delay {*}$trace_clock -min 0.0 [get_ports rst_trc_n]

# Reset ports are asynchronous here too, and in test mode they reach every
# flop. Bound them to one core period.
set reset_ports [get_ports {rst_core_n rst_trc_n rst_dbg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Drop the reset ports' hold check, since the tester changes them only between shifts
set_false_path -hold -from $reset_ports

# The shift clocks come from separate pins and stay asynchronous. Crossings
# keep the functional bound of one core period and lose their hold check.

# Drain FIFO, clk_core to clk_trc
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_trc]
# Drain FIFO, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_trc]

# Read pointer and clear level, clk_trc to clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_trc] -to [get_clocks clk_core]
# Read pointer and clear level, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_trc] -to [get_clocks clk_core]

# Register request and held data, clk_dbg to clk_core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_dbg] -to [get_clocks clk_core]
# Register request and held data, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_dbg] -to [get_clocks clk_core]

# Register done level and read data, clk_core to clk_dbg
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dbg]
# Register done level and read data, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dbg]
