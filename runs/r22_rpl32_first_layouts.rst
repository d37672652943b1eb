R22: first layouts of rpl32_top
===============================

The derivative's sources (``ring32/rtl.patch`` on release 2.2's) gave
22,402 cells and 5,381 registers in synthesis. The floorplan script sized
the die from that netlist at 52% with no reference outline (commit
c931252, ``make rpl32-floorplan``)::

   floorplan: cells 503494 um2, macros 1633384 um2, core 2877.1 x 1428.8 um, die 2897.1 x 1448.8 um
   floorplan: centre band 343 um, east strip 425 um
   floorplan: drain FIFO 4547 cells, 153908 um2 in 497305 um2, density 30.9%

.. image:: r22_rpl32_floorplan.png

The shadow macros stand in the west column and the banks in two rows
facing the packer band, with the 60 um channel between the banks of each
row. The north edge carries ``clk_core`` and ``rst_core_n`` at x = 1,297
um, 130 um west of the register port over the channel. The spare stage
laid 58 clusters on the checkerboard and added 5, and gave the second
flop of one cluster to ``clk_core``, so every ``clk_core`` register lies
within 232.1 um of a ``clk_core`` spare flop (229.0 um in the spare
check, cell centres).

Clock trees
-----------

The first tree stage stopped on the new insertion limit::

   cts: u_ring.u_bank0.u_macro clock pin at 2.737 ns leads its read registers by 0.128 to 0.152 ns
   Error: clk_core insertion of 2.931 ns at u_ring.g_read[2].value[21]$_DFF_P_/CLK is over 2.850 ns

The clock path to that register showed the cause. The builder repeated
the trunk from the port buffer to the root with an ``sg13g2_buf_4``
(0.281 ns), its first buffer below the root sat at x = 387 um, the centre
of the shadow column's sinks, 1,200 um from the root, and each long branch
took an ``sg13g2_buf_4`` or ``sg13g2_buf_8`` stage of 0.25 to 0.28 ns. The
bank's clock pin came after nine levels. Three tree stages were run from
the same placement, each stopping nowhere:

=============================================  =====================
Trial                                          Bank clock pins (ns)
=============================================  =====================
first tree, ``sg13g2_buf_4`` and up            2.65 to 2.74
own ``sg13g2_buf_16`` on the trunk at the      2.50 to 2.58
channel's north mouth
trees of ``sg13g2_buf_8`` and ``sg13g2_buf_16``  1.98 to 2.04
both                                           1.94 to 2.00
=============================================  =====================

The buffer list alone took most of it, so ``flow/rpl32.tcl`` builds the
trees from ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and the trunk needs no
repeater of its own. That layout routed clean with +0.367 ns of setup
slack in the flow and +0.078 ns of hold. A sign-off run on it passed
slack, clocks, electrical, corners, LVS, routing, grid, crossings,
equivalence and power before it stopped unfinished. Its design check
failed on the design file's macro list, which still named the 512x64
bank (fixed in commit 41da902), its coverage on the benches, not yet
patched for the new ring, and DRC, IR drop, gate simulation and mutants
did not run. The project's clock check failed on clock slew::

   PASS  clk_core slow skew 0.546 ns, limit 0.6
   MISS  clk_core func slow clock slew 0.229 ns at clkbuf_0__00735_/A, limit 0.200, 3 of 8929 pins over

The builder had put an ``sg13g2_buf_16`` 80 um from the clock gate of
channel 1's record registers, and the gate's weak output with that input
and wire reached 0.229 ns once routed. Two fixes at the gates failed, and
three slew aims for the builder were routed:

=============================================  =========  ==========  ==========
Trial (routed, clock check at slow)            Skew (ns)  Insertion   Worst edge
                                                          (ns)        (ns)
=============================================  =========  ==========  ==========
``sg13g2_buf_8`` and up, limit 0.20 ns         0.546      2.335       0.229
first buffer behind a gate resized to          0.567      2.391       0.215
``sg13g2_buf_8``
a ``sg13g2_buf_8`` beside each of the 81       0.602      2.495       0.231
gates, before the tree
aim 0.15 ns                                    0.499      2.590       0.191
aim 0.15 ns and the buffers beside the gates   0.467      2.652       0.183
aim 0.12 ns                                    0.447      2.682       0.188
=============================================  =========  ==========  ==========

The resized buffer left a 728 um branch on an ``sg13g2_buf_8``, and the
buffers beside the gates moved the builder's first buffer no closer. An
aim of 0.12 ns gave the least skew with no added cells, so the trees aim
there (commit 73ce12b). Its tree stage reached 2.627 ns (limit 2.85) with
bank leads of 0.163 to 0.273 ns, and the routed layout has +0.147 ns of
flow setup slack and +0.065 ns of hold. The slowest edges are now at the
bank read registers behind their ``sg13g2_buf_2``, which the plan fixes.
Sign-off of this layout is run R23.
