R18: release 2.1 with a two-stage bank lead
===========================================

The first routed layout of release 2.1 (commit 535577a) had 56 spare
clusters, a buffer beside each clock port, the tree builder's own choice
of buffers, and two stages (``sg13g2_buf_2`` into ``sg13g2_buf_4``) ahead
of each group of bank read registers. ``make spare-signoff`` ran the
sign-off command and every own check on it.

::

   cts: u_ring.u_bank1.u_macro clock pin at 2.411 ns leads its read registers by 0.194 to 0.287 ns
   eco: extracted setup slack 0.170 ns, total 0.000 ns, hold slack 0.071 ns
   SIGNOFF FAIL rpl_top-133-base (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   MISS  clk_core slow skew 0.615 ns, limit 0.6
   MISS  clk_core func slow clock slew 0.226 ns at clkbuf_leaf_3__00705_/A, limit 0.200, 22 of 9438 pins over
   19 passed, 2 failed

The record check failed only because ``runs/signoff.csv`` had no row for
the new configuration yet. Sign-off's own clock checks passed, but the
project's clock check failed on two counts at the slow corner in both
modes.

Skew. The latest ``clk_core`` sinks were bank 1's read registers at
2.755 ns, behind the two stages, and the earliest the clock pin of
channel 0's upper value macro at 2.140 ns. The tree stage had estimated
0.392 ns, and routing added 0.22 ns, more than the grade's 0.15 ns,
mostly on the slow branches below.

Slew. Every pin over 0.20 ns sat on a branch behind a clock gate whose
first buffer the builder had taken from the weakest cells:

=========================  ==================  =====  ================
Net                        Driver              Pins   Slowest edge (ns)
=========================  ==================  =====  ================
``clknet_0__00705_``       ``sg13g2_buf_1``    5      0.226
``clknet_0__00719_``       ``sg13g2_buf_2``    5      0.214
``clknet_0__00706_``       ``sg13g2_buf_1``    4      0.208
``clknet_1_1_0_...``       ``sg13g2_buf_16``   4      0.204
``clknet_0__00703_``       ``sg13g2_buf_1``    3      0.202
=========================  ==================  =====  ================

Four trials started from R18's placed database. The figures are at the
slow corner, estimated at the tree stage and extracted after the routed
repair where given.

=====================================  ==========  ==========  ==========  ==========
Trial                                  Tree skew   Tree slew   Routed      Routed
                                       (ns)        (ns)        skew (ns)   slew (ns)
=====================================  ==========  ==========  ==========  ==========
R18 as built                           0.392       0.179       0.615       0.226
A: size up clock buffers to 0.14 ns    0.498       0.177       --          --
B: the builder's slew aim at 0.14 ns   0.421       0.187       --          --
C: trees from ``sg13g2_buf_4`` up,     0.388       0.189       0.549       0.195
two stages
D: trees from ``sg13g2_buf_4`` up,     0.306       0.189       0.477       0.193
one ``sg13g2_buf_2``
=====================================  ==========  ==========  ==========  ==========

Sizing up 131 buffers after the tree (A) undid the builder's balance, and
a lower aim (B) left the gated branches as they were. A tree built from
the stronger cells only (C, D) kept both edges and skew inside the limits,
and with it the single read buffer gave leads of 0.145 to 0.289 ns at the
tree stage, so the second stage was not needed. D became release 2.1's
setting (run R19), with setup at +0.183 ns after its routed repair. Its
slowest edge, 0.193 ns at a bank read register, leaves 7 ps to the limit.
Trials A to D were run outside ``make`` with their settings in a scratch
file. A and B were not routed.
