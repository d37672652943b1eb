R19: release 2.1
================

Release 2.1 builds its clock trees from ``sg13g2_buf_4``, ``sg13g2_buf_8``
and ``sg13g2_buf_16`` and keeps the grade's single ``sg13g2_buf_2`` ahead of
each group of bank read registers (commit 938bc88, trial D of R18). ``make
spare-signoff SPARE_SIGNOFF_FLAGS=--record`` rebuilt its layout from the
grade's netlist and ran the sign-off command and every own check on it.

::

   spares: 45 clusters on the grid, 11 added where rows were farther than 230 um, 47775 samples
   cts: u_ring.u_bank1.u_macro clock pin at 2.470 ns leads its read registers by 0.145 to 0.169 ns
   eco: extracted setup slack 0.183 ns, total 0.000 ns, hold slack 0.080 ns
   SIGNOFF PASS rpl_top-133-base: 30 passed; not applicable: rebuilt, levels, faults, record
   21 passed, 0 failed

The record check was not applicable because this run wrote the 17 figures
of ``rpl_top-133-base`` to ``runs/signoff.csv``.

Spare plan as placed
--------------------

.. image:: r19_spare_cells.png

The red marks are the 1,120 spare cells in 56 clusters over the macros
(blue). The spare check read the routed DEF:

=================================  ========
Region                             Clusters
=================================  ========
west margin                        6
channels between shadow macros     6
centre band                        3
packer band                        12
drain FIFO region                  10
rows north of the banks            9
rows south of the banks            10
=================================  ========

=====================  =====  =====================  =====
Cell                   Count  Cell                   Count
=====================  =====  =====================  =====
``sg13g2_dfrbp_1``     112    ``sg13g2_o21ai_1``     56
``sg13g2_mux2_1``      56     ``sg13g2_xor2_1``      56
``sg13g2_nand2_1``     112    ``sg13g2_and2_1``      56
``sg13g2_nor2_1``      112    ``sg13g2_buf_4``       56
``sg13g2_inv_1``       112    ``sg13g2_tielo``       112
``sg13g2_a21oi_1``     56     ``sg13g2_tiehi``       112
``sg13g2_antennanp``   112
=====================  =====  =====================  =====

::

   PASS  every cell within 250 um of a spare cluster, farthest 229.0 um at _20970_
   INFO  clk_core: 5298 registers, 104 spare flops, farthest register 353.6 um from a spare flop of its clock
   INFO  clk_trc: 93 registers, 2 spare flops, farthest register 349.7 um from a spare flop of its clock
   INFO  clk_dbg: 61 registers, 6 spare flops, farthest register 203.0 um from a spare flop of its clock
   PASS  utilization 52.9%
   INFO  utilization 53.3% with 1120 spare cells of 14530 um2

Its bad input removed cluster 23, the only cluster within reach of 1,006
cells of the packer band on the routed layout, and the check then failed
as it must, with those 1,006 cells out of reach (the farthest 325.0 um). The spare stage's log and the
floorplan check of this run counted 13,920 um\ :sup:`2` and 1,008 spare
cells, because both left the diodes out (cell type ``CORE_ANTENNACELL``);
both now count them. The figures above are from the corrected check on
the same DEF.

Clock slew
----------

The project's clock check read every pin of each clock network at each
corner and mode. Release 2.0's figures are from the same check with the
0.20 ns limit added to its constraints (its own constraints set none).

=========================================  =============  =============
Figure                                     Release 2.0    Release 2.1
=========================================  =============  =============
slowest clock edge, slow (ns)              0.193          0.193
slowest clock edge, typical (ns)           --             0.142
slowest clock edge, fast (ns)              --             0.125
clock-pin slew, sign-off, typical (ps)     114            125
clk_core skew, insertion, slow (ns)        0.470, 2.542   0.477, 2.743
clk_trc skew, insertion, slow (ns)         0.041, 0.523   0.029, 0.630
=========================================  =============  =============

The slowest edge at the slow corner is at a bank read register behind its
``sg13g2_buf_2`` (``u_ring.g_read[3].value[15]``), 7 ps under the limit.
The port buffers add about 0.1 ns to every insertion delay.

Sign-off figures
----------------

================================================  ==========================
Figure                                            R19
================================================  ==========================
worst setup, slow (ns)                            +0.072 (``trc_d1[7]``)
log bank read, slow (ns)                          +0.139 (bank 3)
worst hold, fast (ns)                             +0.048
lanes, slow (ns)                                  see ``r19_lane_skew.rpt``
lane clocks apart, slow and fast (ns)             0.013, 0.004
IR drop, VDD and VSS                              0.048%, 0.039%
power, workload at typical (mW)                   17.88
mutants, all and control                          29 of 30, 19 of 20
coverage, lines and branches                      100%, 100%
DRC, LVS                                          0 markers, clean
cells placed, cell area (um2)                     34,564, 621,704
================================================  ==========================

Not run in R19: the hand-off views and their read-back check, which ran
afterwards (``make views``), and the release bars (``--release``).
