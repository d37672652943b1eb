# Settings of the derivative rpl32_top

# Top module and log banks
set design rpl32_top
set bank_master RM_IHPSG13_1P_1024x64_c2_bm_bist

# Keep the drain FIFO region to the east strip, which is 410 um wide or more
set fifo_block_width 0.0

# Keep the core clock pins west of the register port. The die's centre
# falls over the channel between the upper banks, inside the register
# port's span.
set core_clock_pin_gap 120.0

# Stop the tree stage above 2.85 ns of clk_core insertion, which leaves
# 0.15 ns of the 3.0 ns target to routing
set clock_insertion_limit 2.85

# Keep every clk_core register within reach of a clk_core spare flop, with
# 20 um of the 250 um left for legalization
set spare_domain_reach {clk_core 230.0}

# Build the trees from sg13g2_buf_8 and stronger. On this die the builder
# repeated the trunk and long branches with sg13g2_buf_4, and the latest
# clk_core sink came at 2.93 ns with estimated wires, against about 2.2 ns
# without them.
set clock_tree_buffers {sg13g2_buf_8 sg13g2_buf_16}

# Aim the trees at 0.12 ns edges. At the 0.20 ns limit the routed edge
# behind a clock gate, whose first tree buffer sat 80 um away, reached
# 0.229 ns at the slow corner.
set clock_tree_slew_aim 0.12
