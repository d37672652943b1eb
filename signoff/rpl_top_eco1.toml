name = "rpl_top-eco1"
include = "signoff/rpl_top.limits.toml"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/rpl_top.v"
def = "build/eco1/flow/8_eco1.def"
gds = "build/eco1/flow/8_eco1.gds"

[[mode]]
name = "func"
sdc = ["constraints/rpl_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpl_top.shift.sdc"]

# Scan ports in the functional mode, against the clock of their chain
[[timing.port]]
name = "scan_in*"
modes = ["func"]
# Scan carries nothing in this mode, and chain 6 starts on a falling-edge
# lane divider, which leaves its input half a cycle. 10% fits inside that.
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0.0, 40.0]

# Register port bits that no register reads
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register map selects a register by reg_addr[7:2], and no writable field is wider than 16 bits, so reg_wdata[31:16] is never stored"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and scan_out is tied low in the RTL"

# Two-flop synchronizers: Gray pointers of the drain FIFO, its clear and
# request levels, and the register port's request and done levels
[[crossing]]
scheme = "synchroniser"
from = ["u_drain.write_gray", "u_drain.u_serializer.read_gray", "u_drain.core_clear", "u_drain.core_request",
        "u_drain.u_serializer.trace_clear", "u_registers.u_port.request", "u_registers.done"]
reason = "each level or Gray-coded pointer bit enters its own two-flop synchronizer in the receiving domain"

# Drain FIFO words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_drain.u_fifo.g_entry[*].entry"]
to = ["u_drain.u_lane0.lane_data", "u_drain.u_lane1.lane_data"]
reason = "a FIFO word is read on clk_trc only after the Gray write pointer that covers it has passed its synchronizer"

# Register port access, held by the debug side while its request is open
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_port.access_data", "u_registers.u_port.access_address", "u_registers.u_port.access_write"]
reason = "address, write flag and data stay fixed from the request until the synchronized done level returns"

# Register read data, held by the core side while its done level is high
[[crossing]]
scheme = "qualified"
from = ["u_registers.done_data"]
to = ["u_registers.u_port.reg_rdata"]
reason = "read data is taken on clk_dbg only after the synchronized done level, and the core side holds it until the request drops"

# Reset ports into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.first_stage", "u_reset_core.second_stage"]
modes = ["func"]
reason = "clk_core reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_trc_n"]
to = ["u_reset_trc.first_stage", "u_reset_trc.second_stage"]
modes = ["func"]
reason = "clk_trc reset, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_dbg_n"]
to = ["u_reset_dbg.first_stage", "u_reset_dbg.second_stage"]
modes = ["func"]
reason = "clk_dbg reset, asserted asynchronously and released through its two-flop synchronizer"

# Latency check of the patched sources
[[extra_bench]]
top = "rpl_latency_tb"
files = ["build/eco1/src/model/rpl_model_pkg.sv", "build/eco1/src/tb/rpl_latency_tb.sv"]
plusargs = ["+deadline=7"]

# Start from the routed layout of release 1.0. The command reads it from
# the DEF, because its OpenROAD cannot read the layout tool's database.
[frozen]
start = "build/flow/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_packer.flush_wait[0]$_DFFE_PP0P_", "u_packer.flush_wait[1]$_DFFE_PP0P_", "u_packer.flush_wait[2]$_DFFE_PP0P_"]
reason = "the software flush needs a three-bit wait count in the packer. Each of its flops is a new clk_core sink, placed on a leaf that had fewer than 8 sinks near the packer."

# Size of the change, from the gate plan. It adds 26 cells: the three wait
# flops, 11 gates of their next state, 2 for the armed pad term, 4 for the
# flush request and 6 for the ID read. 40 leaves 14 for buffers and hold
# repair. It creates 26 nets and changes the pins of 22, and 120 leaves room
# for nets that the router moves aside. A new layout would add every cell
# and reroute all of the 33,000 nets.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 120

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0
