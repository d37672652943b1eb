# Flow settings

# Design and views
set design rpl_top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set shadow_master RM_IHPSG13_2P_256x32_c2_bm_bist
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set thread_count 4

# Take the platform's views, which sign-off reads, and the kit's where the
# platform has none
proc view {preferred fallback} {
    expr {[file exists $preferred] ? $preferred : $fallback}
}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set typ_libs [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]

# Cells kept out of repair: clock gates, the kit's barred cells and scan flops
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf*}

# Floorplan outline, and the floorplan check's tolerance in points around
# the target utilization
set core_utilization 0.52
set utilization_tolerance 4.0
set die_aspect 2.0
set core_margin 10.0

# Shadow macro column
set column_margin 60.0
set macro_halo 20.0
set macro_row_gap 2.5
set compare_channel 70.0
set least_centre_band 60.0

# Shadow macro roles, matched against instance names with escapes removed.
# The first group of each pattern gives the channel.
set shadow_roles {
    value_low  {channel\[?(\d)\]?\..*value_low}
    value_high {channel\[?(\d)\]?\..*value_high}
    tag        {channel\[?(\d)\]?\..*tag}
}

# Log banks, packer band and east strip
set bank_pattern {bank\[?(\d)\]?}
set packer_band 250.0
set bank_channel 60.0
set least_east_strip 40.0

# Gap between the shadow column and the west banks, or none for both
# macros' halos
set column_bank_gap ""

# Drain FIFO region beside and over the east banks
set drain_fifo_pattern {u_drain.u_fifo.*}
set fifo_block_width 420.0
set fifo_target_density 0.60

# Read registers along each macro's pin edge
set read_register_depth 24.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set lane_pin_pitch 2.0
set lane_spacing 40.0
set register_pin_span 400.0

# Distance from the core clock pins to the register port's pins west of
# them, or none to centre the core clock pins on the north edge
set core_clock_pin_gap ""

# Power grid
set rail_width 0.44
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 20.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 5.0

# Placement and repair
set place_density 0.50
set port_buffer sg13g2_buf_4
set lane_port_buffer sg13g2_buf_8
set lane_scan_buffer sg13g2_buf_1

# Buffer that the routed repair puts behind each trace port flop, data and
# lane clock, for its loads other than the port buffer, or none
set lane_load_buffer ""
set setup_margin 0.05

# Capacitance of the routed repair's extracted wires at each corner, times
# the kit's nominal rules, as sign-off scales them. At nominal values the
# repair left release 2.3's clock gate enables 0.04 ns short at slow.
set corner_cap_scale {slow 1.12 fast 0.88}

# Slew and load repair aims this far (percent) under the limits, because
# sign-off's extraction reads more load than the flow's (323 fF against the
# 300 fF limit on flop outputs that the routed repair had left at the limit)
set load_margin 10

# Data slew that repair allows, well under the cells' 2.5 ns. A weak cell
# that drives a long wire at a 2 ns slew moved by 0.7 ns between the flow's
# nominal extraction and sign-off's maximum RC, so such stages get a buffer.
set data_slew_limit 1.0
set scan_chains {
    0 clk_core
    1 clk_core
    2 clk_core
    3 clk_core
    4 clk_core
    5 clk_core
    6 clk_trc
    7 clk_dbg
}
set scan_pairs {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set synchronizer_first_stage {*first_stage*}

# Routing
set signal_layers Metal2-Metal5

# Clock trees
set clock_port_buffer ""
set clock_tree_buffers ""
set clock_root_buffer sg13g2_buf_16

# Place of the clk_core root: the die's centre, or the south mouth of the
# channel between banks 0 and 1
set clock_root_place centre

# Clock-path slew that the tree builder aims at, or the constraints' limit
set clock_tree_slew_aim ""
set lane_clock_buffer sg13g2_buf_4
set debug_clock_buffer sg13g2_buf_4
set clock_cluster_size 8

# Levels of clock nets that the tree builder gives its routing rule of
# doubled spacing: none, root_only, half or full. The nets at registers
# never get it.
set clock_tree_ndr none

# Cell that drives each sink cluster, or the tree builder's own choice
set clock_leaf_buffer ""
set hold_margin 0.02
set macro_hold_margin 0.1

# Greatest clk_core insertion delay that the tree stage accepts, at the
# slow corner with estimated wires, or none
set clock_insertion_limit ""

# Buffer between each log bank's read registers and their clock leaves, or
# none, where the clock tree alone serves the bank's read, and the least
# lead of the bank's clock pin over them at the slow corner
set bank_read_clock_buffer ""
set bank_read_clock_lead 0.0

# Most read registers behind one such buffer, or all of a leaf's
set bank_read_clock_group 0

# Cell that drives each log bank's clock pin, or the tree's own leaf
set bank_clock_leaf_buffer ""

# Tree buffers that a release's settings place after the tree is built,
# each {instance x_um y_um}; none by default
set clock_tree_places {}

# Least route length round the macros, in microns, from which a clock tree
# load moves to a buffer of the same level on its side of them, or none
set clock_detour_length ""

# Least route length to a tree net's farthest load, in microns, from which
# the net's driver gets a copy beside it for the loads of one side, where
# both sides reach half that length, or else for its loads that do, or none
set clock_split_length ""

# Clock gate output slew at slow on the routed layout above which the ECO
# stage puts a buffer behind the gate, or none, and that buffer
set clock_gate_slew_limit ""
set clock_gate_buffer sg13g2_buf_4

# Clock-path edge at slow on the routed layout above which the ECO stage
# sizes up the tree buffer that drives it, or none
set clock_buffer_slew_limit ""

# Share of the paths with slack that the routed repair gives up for cell
# area, in percent, or none, and the setup slack that it keeps in hand
set area_recovery ""
set area_recovery_margin 0.3

# Global routing capacity kept free, by layer. The packer band's west to
# east buses need most of the horizontal tracks, and every net between the
# band and the rows behind the banks passes the channels between macros,
# so each layer keeps little in reserve. The detailed router finishes clean
# on what is left.
set routing_adjustments {
    Metal2 0.15
    Metal3 0.1
    Metal4 0.05
    Metal5 0.05
}

# Antennas and fill
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Spare cell clusters after global placement, none unless a release asks,
# and the reach from each register to a spare flop of its own clock, by clock
set spare_pitch ""
set spare_domain_reach {}

# Clock that takes the second flop of every cluster whose first flop has
# another clock, or none
set spare_second_flop_clock ""

# Settings of a speed grade and release, over those above, in order
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    foreach grade_settings $::env(FLOW_GRADE_SETTINGS) {
        source $grade_settings
    }
}

# Take the kit's Liberty for the macros first. The platform's copy of the
# bank gives its read data pins a capacitance limit of 6.4e-14 in picofarad
# units, which repair reads as zero, where the kit gives 0.064 pF.
set macro_masters [list $shadow_master $bank_master]
foreach macro $macro_masters {
    lappend cell_lefs [view $platform/lef/$macro.lef $kit/sg13g2_sram/lef/$macro.lef]
    lappend slow_libs [view $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib $platform/lib/${macro}_slow_1p08V_125C.lib]
    lappend fast_libs [view $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib $platform/lib/${macro}_fast_1p32V_m55C.lib]
    lappend typ_libs [view $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib $platform/lib/${macro}_typ_1p20V_25C.lib]
}
