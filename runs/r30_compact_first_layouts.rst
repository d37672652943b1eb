R30: first layouts of release 4.0
=================================

Release 4.0 starts from release 3.1's synthesized netlist (``build/rpl32lp/synth``)
with ``flow/rpl32_compact.tcl`` over release 3.1's settings. The first
floorplan sized the 2:1 die for 65%::

   floorplan: cells 503420 um2, macros 1633384 um2, core 2574.2 x 1277.6 um, die 2594.2 x 1297.6 um
   floorplan: centre band 192 um, east strip 122 um
   floorplan: drain FIFO 4551 cells, 153888 um2 in 222017 um2, density 69.3%
   Error: floorplan.tcl, 212 drain FIFO density 69.3% is above 60%

With a FIFO block 440 um from the core's east edge, the region held the
FIFO at 69.3%, so the block was widened to 560 um (59.4%). Global
placement and the spares then gave 66.1% utilization (66.5% with the
spares), and every floorplan rule passed. Before clock trees the placed
worst paths at slow with scan flops, gates, OCV and uncertainty were
+0.131 ns for ``clk_core`` and -0.48 and -0.51 ns for the two lane clocks,
whose generated clocks are ideal until the tree stage (release 3.1:
+0.167, -0.382 and -0.376 ns).

Clock tree
----------

With release 3.1's tree settings (``sg13g2_buf_8`` and stronger, 0.12 ns
edges, root at the die's centre) the tree stage stopped::

   cts: clk_core insertion at most 3.070 ns, at u_ring.g_read[3].value[31]$_DFF_P_/CLK, of 5360 sinks
   Error: cts.tcl, 300 clk_core insertion of 3.070 ns ... is over 2.850 ns

The builder balances every branch to the deepest, and every sink came
between 2.77 and 3.04 ns. The path to the latest sink ran from the port
down the channel to the root at the die's centre, 330 um back west, then
west to the first branch at x = 972 um, back east through the channel, over
bank 1 and down the east strip to the band's east end: nine tree levels
above bank 3's read gate, of which three were stacked at one place to
balance it. On the same placement, with the stage's stop lifted:

==========================================  ===========================
Tree settings                               Latest sink, tree stage
==========================================  ===========================
release 3.1's                               3.070 ns
root at the channel's south mouth           3.039 ns
``sg13g2_buf_8`` sink drivers               2.603 ns
0.15 ns edges, root at the die's centre     2.613 ns
0.15 ns edges, root at the channel's mouth  2.484 ns
==========================================  ===========================

The 0.15 ns aim with the root at the channel's mouth went into the
settings. An aim of 0.14 ns was tried later on the final floorplan and
stopped at 3.024 ns, so the builder's depth changes in steps, not with
the aim.

Routing at the compare channel's mouth
--------------------------------------

With the 40 um gap and 60 um channel, global routing ended with 338 gcell
edges over the adjusted capacity, one of them short of free tracks. The
first detailed route was clean, but the routed repair stage added 519
cells, about 470 of them hold delay cells in the west column and at the
lower gap's mouth, and its detailed route ended with 754 violations (586
shorts), all between x = 700 and 900 um and y = 100 and 200 um. Extraction
then stopped on the shorts (RCX-0577). The congestion map of that
placement (``make route-probe``, OpenROAD's global router on the placed
DEF, drawn from 2,000 pixels down to 800) shows the corner:

.. image:: r30_congestion_gap40.png

Its most crowded gcells lie at x = 763 to 813 um and y = 165 to 201 um::

   probe: crowded at x 763.2-770.4 y 165.6-172.8 um, usage 23 of 19
   probe: crowded at x 799.2-806.4 y 172.8-180.0 um, usage 29 of 26
   probe: crowded at x 806.4-813.6 y 187.2-194.4 um, usage 3 of 0

That is the mouth of compare channel 1 (y = 167 to 237 um, between the
two lowest shadow macros), which on the smaller die faces the lower-left
corner of bank 2 across the gap, where on release 3.1 it opened onto 233
um of free rows below the bank. The nets there are channel 1's capture
and dedup pipelines (``e1_value``, ``e2_value``, ``e2_stored_value``,
``icount_sampled``), which join the centre band to the compare channel
through the gap, the passage that run R29 found full on release 3.1.

Three changes were tried at global route before the one that went in:

==========================================  ===================================  ============================
Change                                      Global route                         Routed repair stage
==========================================  ===================================  ============================
soft blockage in the 60 um channel          stopped at the tree stage: bank 2    not reached
                                            led its read registers by 0.112 ns
gap 60 um, channel blockage                 444 edges over, all with free        60 violations after 80
                                            tracks, 134% near (792, 158)         iterations, all at the mouth
gap 60 um, channel blockage, 150 um soft    941 edges over, still 134% near      not run
blockage east of each compare channel       (792, 158)
gap 80 um, channel 40 um                    357 edges over, all with free        0 violations
                                            tracks, no area over 115%
==========================================  ===================================  ============================

The last went into the settings. The channel at 40 um has 83 tracks a
layer for the 85 nets that run R29 counted in release 3.1's channel. The
blockages were taken out of the flow again.

Clock gate edge
---------------

The layout with the 80 um gap routed clean, with +0.210 ns of setup at
slow and +0.063 ns of hold at fast after the routed repair, and its whole
sign-off run passed every check but the record, which needs ``--record``
(13.44 mW, setup +0.028 ns on the ``trc_d1[7]`` output budget, hold +0.027
ns, DRC 0 of 862 rules, LVS clean). The clock check's slowest edge
at slow was 0.181 ns, at the two leaves behind ``u_packer.g_unit[4]``'s
gate, 19 ps under the 0.20 ns limit against the 20 ps that the plan keeps.
The gate is a ``sg13g2_slgcp_1`` that drives two ``sg13g2_buf_4`` leaves
about 100 um apart. The routed repair stage now puts a ``sg13g2_buf_4``
behind any clock gate whose routed edge at slow is over 0.16 ns
(``clock_gate_slew_limit``). It did so for units 4 (0.181 ns) and 14
(0.163 ns), the edge at those leaves fell to 0.068 ns, and no gate output
is slower than 0.145 ns.
