# Settings of release 3.1 of rpl32_top

# Keep every register within reach of a spare flop of its own clock, with
# 20 um of the 250 um left for legalization
set spare_domain_reach {clk_core 230.0 clk_trc 230.0 clk_dbg 230.0}

# Drive the sink clusters with sg13g2_buf_4. The leaves of release 3.0's
# sg13g2_buf_8 trees drew most of the clock power above the gates.
set clock_leaf_buffer sg13g2_buf_4

# Keep a sg13g2_buf_8 leaf at each log bank's clock pin. With small leaves
# the bank's clock came 0.07 ns later and its lead over the read
# registers fell under 0.12 ns.
set bank_clock_leaf_buffer sg13g2_buf_8

# Hang at most four read registers on each delayed leaf. Eight on one
# sg13g2_buf_2 gave release 3.0's slowest routed edge, 0.188 ns at slow.
set bank_read_clock_group 4
