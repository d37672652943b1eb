R17: release 2.1, first layouts with spare cells
================================================

Release 2.1 lays the grade's netlist out again with spare clusters after
global placement, a buffer beside each clock port and the 0.20 ns
clock-path slew limit in both modes' constraints (commits 280373e to
9f6a84a, then the fixes below). The first layouts stopped at the places
listed here, each before a routed database existed, and each stop was
mended in the script before the next try. No sign-off figure comes from
R17.

Spare stage
-----------

The first grid (a cluster at the centre of each 230 um square) was
replaced before any run by the checkerboard of the specification, after
the review found that it gave 76 clusters (SPARE-6). The checkerboard gave
45 grid points and 12 added clusters, 57 in all, as the specification
derives.

The stage took the rows as they were cut round the macros. The rows under
a macro's edge without pins lie under the floorplan's halo blockage, so
cluster 0's cells, put 10 um under the south-west shadow macro, were
legalized 90 um away into the west margin. The stage now takes only the
parts of the rows that no blockage covers (732 pieces), and then found 56
clusters.

Cluster 25 sat at the east end of lane 0's rows. The repair stage puts
each lane's port buffer there and holds it, so it overlapped four spare
cells that were held too:

::

   [WARNING DPL-0005] Overlap check failed (4).
    output8875 (sg13g2_buf_8) overlaps spare_25_buffer (sg13g2_buf_4)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The stage now keeps clear of the held lane cells and of the east end of
their rows, with blockages of its own during its legalization.

The routed repair stopped because it moved a dont_touch spare diode
(``spare_45_diode_1``) while it made room for its buffers. The stage now
holds every dont_touch spare in place once the clusters are legal. The
spare flops stay free, as the tree builder needs (SPARE-1).

Bank clock lead
---------------

With the grade's single ``sg13g2_buf_2`` ahead of each group of read
registers, the clock tree stage stopped on its lead check. The tree built
to the slew limit hung the clock pins of banks 0 and 2 on one leaf, fed
from a buffer south of bank 2, and that leaf took 0.32 ns:

::

   cts: u_ring.u_bank0.u_macro clock pin at 2.079 ns leads its read registers by 0.094 to 0.167 ns
   Error: cts.tcl, 223 u_ring.u_bank0.u_macro clock pin leads its read registers by 0.094 ns, less than 0.120 ns

====  ===========================  ===========================
Bank  Single buffer: pin, lead     Two stages: pin, lead
====  ===========================  ===========================
0     2.079, 0.094 to 0.167        2.079, 0.185 to 0.254
1     2.041, 0.161 to 0.194        2.041, 0.255 to 0.272
2     2.066, 0.062 to 0.112        2.066, 0.143 to 0.205
3     2.029, 0.175 to 0.198        2.029, 0.266 to 0.277
====  ===========================  ===========================

Both columns come from the tree stage on the same placed database, at the
slow corner with estimated wires (the lead check was set to 0 for the
first column so that the stage could finish). A trial that fed each bank's
clock pin from a buffer of its own, one level ahead of its leaf, moved the
pins by 0.003 ns only, because that level's driver also sat south of bank
2, and was dropped. The two stages (``sg13g2_buf_2`` into ``sg13g2_buf_4``)
took the tree stage's ``clk_core`` skew from 0.282 to 0.369 ns, against
the grade's 0.318 ns there, and the highest slew stayed 0.179 ns. Run R18
routed with them.

Sign-off netlist
----------------

The first sign-off run read the routed netlist with a net and a cell of
one name (``spare_0_tie_high_0``), which its netlist reader refuses, so
the crossings, equivalence and structure checks could not run. The tie
nets are now named ``spare_<cluster>_low_<n>`` and
``spare_<cluster>_high_<n>``.
