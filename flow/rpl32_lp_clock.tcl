# Clock tree settings of release 3.2 alone

# Route every tree net above the registers with the tree builder's rule of
# doubled spacing, which takes coupling capacitance off the long trunk
# wires. Without it, at the kit's cut resistance and the slow corner's
# wire capacitance, the latest clk_core sink came at 3.154 ns and one
# level-12 buffer's input at 0.210 ns.
set clock_tree_ndr full

# Aim the trees at 0.13 ns edges, not the 0.12 ns of release 3.1. With the
# rule the routed edges stay sharp at that aim, and the builder puts fewer
# levels on the way: 7 tree buffers between the root and the latest sink's
# clock gate, where there were 9.
set clock_tree_slew_aim 0.13
