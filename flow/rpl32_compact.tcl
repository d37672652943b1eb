# Settings of release 4.0 of rpl32_top, the compact outline

# Size the 2:1 die for 65% starting utilization. The check reads the placed
# design, to which placement adds port buffers and ties (66.1% on the first
# layout), and sign-off judges the die against its 3.40 mm2 ceiling.
set core_utilization 0.65
set utilization_tolerance 2.0

# Widen the gap between the shadow column and the west banks to 80 um and
# narrow the channel between the banks to 40 um. On release 3.1's routed
# layout the 40 um gap carried up to 147 nets, with its Metal4 tracks full,
# and the 60 um channel at most 85. With the banks' lower corner beside the
# mouth of compare channel 1, a 60 um gap still left detailed routing with
# shorts there.
set column_bank_gap 80.0
set bank_channel 40.0

# Give each half of the drain FIFO region a block over its east bank,
# 600 um from the core's east edge with the 102 um strip. The strip alone
# holds about 0.105 mm2 of rows for 0.154 mm2 of cells.
set fifo_block_width 600.0

# Root clk_core at the south mouth of the channel between banks 0 and 1.
# The north clock pins lie over bank 0, so the trunk comes down the channel
# in any case, and a root at the die's centre sends it about 360 um back west.
set clock_root_place channel

# Aim the trees at 0.15 ns edges. At 0.12 ns the builder repeated every
# branch between the band, the gap, the channel and the rows over the banks,
# and balanced the whole tree at 3.04 ns with estimated wires.
set clock_tree_slew_aim 0.15

# Buffer a clock gate whose routed edge at slow is over 0.16 ns, which keeps
# the clock-path slew 20 ps under its 0.20 ns limit with room for the new
# wires. At the 0.15 ns aim one packer unit's gate, driving two leaves
# 100 um apart, reached 0.181 ns.
set clock_gate_slew_limit 0.16

# Give the slack of the routed layout beyond 0.3 ns back to cell area in
# the routed repair. Down to the 0.05 ns setup margin, it left a capture
# path of channel 0 at -0.121 ns in the views' slow session, whose
# extraction reads the routed wires slower than the flow's, and the slow
# model's least clk_core period at 8.631 ns.
set area_recovery 100
set area_recovery_margin 0.3

# Give clk_core the second flop of every cluster whose first flop has
# another clock. The tree stage moved a drain FIFO entry's clock gate, whose
# registers lie above and below the band, 253 um to the strip beside the
# band, where the clusters had clk_trc flops alone, 269.7 um from the
# nearest clk_core spare flop. clk_core holds 97% of the registers, and the
# other clocks keep their reach with the first flops.
set spare_second_flop_clock clk_core

# Buffer each trace port flop's loads other than its port buffer, lane
# clocks included. Lane 1's bit 7 drove an inverter 140 um away, and its
# launch missed the output budget by 0.068 ns at slow. With the data flops
# alone buffered, lane 0's data came 0.020 ns early for the output hold,
# because its clock flop kept a load 57 um away.
set lane_load_buffer sg13g2_buf_2
