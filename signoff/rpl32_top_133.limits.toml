# Replay logger with a 32 KiB ring in eight 512x64 banks at 133.3 MHz,
# sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Planned size ceiling, twice the estimate of 23,000 cells: 22,560 at
# 7.50 ns with four 1024x64 banks, and four more read registers
cells = 46000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, supply grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Longest bound on a crossing or an asynchronous input, one clk_core period
[timing]
max_delay_ns = 7.50

# Functional clocks: clk_core at 133.3 MHz, setup uncertainty 3% of 7.50 ns
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.50
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk_trc"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# Lane clocks time only the trace window, which 3% of 20 ns would exceed
# by itself. Their edges come from clk_trc's falling edges and the data
# from its rising edges, so they carry the 50 ps hold figure plus 50 ps
# for the 50 +/- 0.5% clk_trc duty cycle that integration must provide.
[[timing.clock]]
name = "tclk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.10, 0.10]

[[timing.clock]]
name = "clk_dbg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Scan shift at 25 MHz on every domain
[[timing.clock]]
name = "tclk*"
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.40]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# Trace port load, in every mode
[[timing.port]]
name = "trc_*"
load_ff = 40.0

# Ready and interrupt outputs
[[timing.port]]
name = "ev*_ready"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 3.4]

# Event inputs
[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.0, 3.8]

# Register port against clk_dbg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Trace data against its lane clock on both edges, a quarter period
# (5.0 ns) less the 300 ps window
[[timing.port]]
name = "trc_d*"
modes = ["func"]
output_ns = [-4.7, 4.7]
against = "pin"
both_edges = true

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads of the other ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# Sustained throughput, events per channel per core cycle
[[goal]]
figure = "bench_accept_rate"
min = 1.0

# Outline ceiling: the 2:1 die at 65% starting utilization with eight
# 512x64 banks, six 256x32 shadow macros and about 0.53 mm2 of standard
# cells (about 3.61 mm2 with 10 um margins), with room for 63%
[[goal]]
figure = "die_area_um2"
max = 3750000

# Power is measured on the workload run in the functional mode at the
# typical corner, as for the compact 32 KiB block at 8.51 ns (13.28 mW)
[power]
mode = "func"
corner = "typ_1p20V_25C"

# Power ceiling of the low-power 32 KiB block, kept at 7.50 ns
[[goal]]
figure = "power_mw"
max = 16.2
