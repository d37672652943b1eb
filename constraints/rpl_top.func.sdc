# Replay logger, functional mode

# Core period, 8.51 ns for releases 1.0 and 1.1. The 133 MHz grade gives
# 7.50 ns through CORE_PERIOD in the environment.
set core_period 8.51
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Trace clock
create_clock -name clk_trc -period 10.0 [get_ports clk_trc]
set_clock_uncertainty -setup 0.30 [get_clocks clk_trc]
set_clock_uncertainty -hold 0.05 [get_clocks clk_trc]

# Lane clock 0, divided by 2 from the falling edge of clk_trc and forwarded
create_generated_clock -name tclk0 -source [get_ports clk_trc] -edges {2 4 6} [get_ports trc_clk0]
# Lane clock 1, the same divider in the lower lane
create_generated_clock -name tclk1 -source [get_ports clk_trc] -edges {2 4 6} [get_ports trc_clk1]

# The lane clocks time only the trace window, where 3% of their period would
# exceed the window by itself. They carry the hold figure plus 50 ps for the
# clk_trc duty-cycle error instead.
set_clock_uncertainty -setup 0.10 [get_clocks {tclk0 tclk1}]
set_clock_uncertainty -hold 0.10 [get_clocks {tclk0 tclk1}]

# Debug clock
create_clock -name clk_dbg -period 40.0 [get_ports clk_dbg]
set_clock_uncertainty -setup 1.20 [get_clocks clk_dbg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dbg]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold test mode off, so every reset comes through its synchronizer
set_case_analysis 0 [get_ports test_mode]
# Hold scan off, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {trc_clk0 trc_clk1 trc_d0* trc_d1*}]

source /opt/signoff/sdc.tcl

# Event ports
set core_clock [at_mean_arrival clk_core]
set event_inputs [get_ports {ev0_valid ev0_type* ev0_addr* ev0_value* ev0_icount*
                             ev1_valid ev1_type* ev1_addr* ev1_value* ev1_icount*}]
set_input_delay {*}$core_clock -max 3.8 $event_inputs
set_input_delay {*}$core_clock -min 0.0 $event_inputs

# Ready and interrupt
set_output_delay {*}$core_clock -max 3.4 [get_ports {ev0_ready ev1_ready irq}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ev0_ready ev1_ready irq}]

# Register port
set debug_clock [at_mean_arrival clk_dbg]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$debug_clock -max 20.0 $register_inputs
set_input_delay {*}$debug_clock -min 0.0 $register_inputs
set_output_delay {*}$debug_clock -max 20.0 $register_outputs
set_output_delay {*}$debug_clock -min 0.0 $register_outputs

# Trace lanes, each data bit within 300 ps of its lane clock edge less the
# quarter period, on both edges
foreach lane {0 1} {
    set lane_data [get_ports trc_d${lane}*]
    set_output_delay -clock tclk$lane -max 4.7 $lane_data
    set_output_delay -clock tclk$lane -min -4.7 $lane_data
    set_output_delay -clock tclk$lane -max 4.7 -clock_fall -add_delay $lane_data
    set_output_delay -clock tclk$lane -min -4.7 -clock_fall -add_delay $lane_data
}

# Scan ports by chain domain. In this mode they only carry the last flop of
# each chain, budgeted like the other ports of that domain.
set trace_clock [at_mean_arrival clk_trc]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core_clock -max 3.8 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 3.4 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
# Give scan_in[6] 10% of clk_trc. Chain 6 starts on a falling-edge lane
# divider, so this input has half a cycle, and scan carries nothing here.
set_input_delay {*}$trace_clock -max 1.0 [get_ports {scan_in[6]}]
set_input_delay {*}$trace_clock -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$trace_clock -max 4.0 [get_ports {scan_out[6]}]
set_output_delay {*}$trace_clock -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$debug_clock -max 20.0 [get_ports {scan_in[7]}]
set_input_delay {*}$debug_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$debug_clock -max 20.0 [get_ports {scan_out[7]}]
set_output_delay {*}$debug_clock -min 0.0 [get_ports {scan_out[7]}]

# The lane reset synchronizer's first stage takes rst_trc_n at its clear,
# and its second stage samples that stage at a data input, so give the port
# the trace clock to time that path. The bound below applies too.
set_input_delay {*}$trace_clock -max 0.0 [get_ports rst_trc_n]
set_input_delay {*}$trace_clock -min 0.0 [get_ports rst_trc_n]

# Reset ports are asserted asynchronously and released through a
# synchronizer in their own domain. Bound them to one core period.
set reset_ports [get_ports {rst_core_n rst_trc_n rst_dbg_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Drop the reset ports' hold check, which the synchronizers make meaningless
set_false_path -hold -from $reset_ports

# The three clocks are asynchronous. Each crossing that touches clk_core is
# bounded to one core period and loses its hold check, which has no meaning
# between them.

# Gray write pointer, drain FIFO words, clear and request levels, clk_core
# to clk_trc. The Gray pointer's bits must settle within one period of the
# sending clock, so that no more than one step is in flight and every
# sample is a valid code. The held words and levels need less.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_trc]
# Drain FIFO and its control levels, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_trc]

# Gray read pointer and the trace side's clear level, clk_trc to clk_core.
# Held data must settle within one period of the receiving clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_trc] -to [get_clocks clk_core]
# Gray read pointer and clear level, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_trc] -to [get_clocks clk_core]

# Register request level and held access, clk_dbg to clk_core. Held data
# must settle within one period of the receiving clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_dbg] -to [get_clocks clk_core]
# Register request and held data, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_dbg] -to [get_clocks clk_core]

# Register done level and read data, clk_core to clk_dbg. Both are held
# from the done edge, and one period of the sending clock keeps them far
# inside the debug side's two-flop synchronizer time.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dbg]
# Register done level and read data, no hold between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dbg]
