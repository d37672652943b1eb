# Settings of release 2.3

# Keep a sg13g2_buf_8 leaf at each log bank's clock pin, as release 3.2
# does. With the tree's own leaf, bank 2's clock pin led its earliest read
# register by 0.106 ns against 0.12 ns.
set bank_clock_leaf_buffer sg13g2_buf_8

# Put a buffer behind a clock gate whose routed edge at slow passes 0.16 ns,
# as release 4.1 does. Behind one gate the edge reached 0.210 ns at slow.
set clock_gate_slew_limit 0.16

# Repair hold to 0.04 ns. At 0.02 ns a scan path between packer flops came
# out at -0.009 ns in sign-off's fast corner.
set hold_margin 0.04

# Place the tree buffer that feeds channel 1's value macros below bank 2,
# east of the shadow macros. The tree builder put it in the channel between
# channel 1's value macros, and the router carried its input wire 1,870 um
# round the west end of the macro column, to a 0.237 ns edge at slow.
set clock_tree_places {{clkbuf_2_0__f_clk_core_port15281 820.0 240.0}}

# Keep the clock tree's nets on their own side of the macros. No vertical
# wire crosses a macro, so a tree net across the shadow column is routed
# round its crowded ends, at two to three times its half perimeter. A
# buf_16 reaches about 0.20 ns at slow at the far end of 550 um each way or
# 1,100 um one way, so a load whose way round is 400 um or more moves to a
# buffer of its level on its side, and a net that reaches 800 um is split.
set clock_detour_length 400.0
set clock_split_length 800.0
