name = "rpl32_top_compact"
include = "signoff/rpl32_top_compact.limits.toml"
design = "build/rpl32lp/design.json"

# Release 4.1: release 3.2's sources and synthesized netlist, laid out on
# release 4.0's 2:1 die, macro places and pins
[files]
synth = "build/rpl32lp/synth/rpl32_top.v"
def = "build/rpl32c/flow/7_eco.def"
gds = "build/rpl32c/flow/7_eco.gds"

# Both modes take the clock-path slew limit of release 2.1
[[mode]]
name = "func"
sdc = ["constraints/rpl_top.func.sdc", "constraints/rpl_top.clock_slew.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpl_top.shift.sdc", "constraints/rpl_top.clock_slew.sdc"]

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
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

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
reason = "read data is taken on clk_dbg only after the synchronized done level, and only while the register port's own synchronizer of the core reset is released; the core side loads it at the done edge and holds it, through a core reset too, since it has no reset, until the next access"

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

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core_dbg.first_stage", "u_reset_core_dbg.second_stage"]
modes = ["func"]
reason = "clk_core reset as the register port sees it, asserted asynchronously and released through its own two-flop synchronizer on clk_dbg"

# Trace reset for the lanes, asserted and released at clk_trc edges
[[crossing]]
scheme = "reset"
from = ["rst_trc_n"]
to = ["u_reset_lane.first_stage"]
modes = ["func"]
reason = "the asynchronous trace reset clears the first stage of a two-flop synchronizer, and the second stage, which has no reset, passes it on at the next clk_trc edge, so the lanes and their launch decision see it only at clk_trc edges"

# Register accesses cut by a core reset, and a trace reset swept across
# a word's last lane clock edge
[[extra_bench]]
top = "rpl_core_reset_access_tb"
files = ["tb/rpl_core_reset_access_tb.sv"]
defines = ["RPL_TOP=rpl32_top"]
plusargs = ["+expected_id=52504C13"]

[[extra_bench]]
top = "rpl_trace_reset_tb"
files = ["tb/rpl_trace_reset_tb.sv"]
defines = ["RPL_TOP=rpl32_top"]
plusargs = ["+expected_id=52504C13"]

# Latency check, which sees which units of an open word reach a bank
[[extra_bench]]
top = "rpl_latency_tb"
files = ["build/rpl32lp/src/model/rpl_model_pkg.sv", "build/rpl32lp/src/tb/rpl_latency_tb.sv"]
plusargs = ["+deadline=7"]

# The bench must catch DEDUP_OFF ignored by channel 1
[[fault]]
patch = "tests/faults/eco2_gate_one_channel.patch"
build = "make lp-src"
fails = "bench"
