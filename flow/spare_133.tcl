# Settings of the 133 MHz grade with spare cells

# Spare clusters on every other point of a square grid. No point of the
# plane lies farther than one pitch (Manhattan) from such a point, so 230 um
# leaves 20 um of the 250 um reach for legalization. Rows farther than the
# reach from every cluster, where a point moved out of a macro, get one of
# their own.
set spare_pitch 230.0
set spare_reach 230.0
set spare_sample_step 10.0
set spare_run_width 24.0

# Cells of a cluster, and the level that ties each one's inputs. Flops keep
# their clock and reset live.
set spare_cluster {
    flop_0     sg13g2_dfrbp_1   low
    flop_1     sg13g2_dfrbp_1   low
    mux        sg13g2_mux2_1    low
    nand_0     sg13g2_nand2_1   high
    nand_1     sg13g2_nand2_1   high
    nor_0      sg13g2_nor2_1    low
    nor_1      sg13g2_nor2_1    low
    inverter_0 sg13g2_inv_1     low
    inverter_1 sg13g2_inv_1     low
    aoi        sg13g2_a21oi_1   high
    oai        sg13g2_o21ai_1   high
    xor        sg13g2_xor2_1    low
    and        sg13g2_and2_1    high
    buffer     sg13g2_buf_4     low
    diode_0    sg13g2_antennanp none
    diode_1    sg13g2_antennanp none
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 7

# Clock the spare flops like most of the registers nearest to them, and
# reset them from that clock's synchronizer
set spare_domain_sample 16
set spare_resets {
    clk_core u_reset_core
    clk_trc  u_reset_trc
    clk_dbg  u_reset_dbg
}

# Buffer each clock input beside its port. The port's net to the core root
# at the die's centre is over 600 um long behind the input driver.
set clock_port_buffer sg13g2_buf_16

# Build the trees from sg13g2_buf_4 and stronger. The builder drove the
# branches behind clock gates with sg13g2_buf_1 and sg13g2_buf_2, whose
# edges reached 0.226 ns once routed. The grade's single sg13g2_buf_2
# ahead of each group of bank read registers stays.
set clock_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Size up a tree buffer whose routed edge at slow passes 0.18 ns, 20 ps
# under the 0.20 ns limit. Release 2.3's routed tree put up to 0.247 ns at
# slow on nine clock pins, where the tree stage had seen them under the
# limit on placement wires.
set clock_buffer_slew_limit 0.18
