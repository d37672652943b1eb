R23: release 3.0 (rpl32_top)
============================

``make rpl32-signoff RPL32_SIGNOFF_FLAGS=--record`` rebuilt the
derivative's sources from the ``ring32/`` patches on commit 837f8db, found
its layout current (the 0.12 ns slew aim of run R22), and ran the sign-off
command and every own check on it.

::

   cts: clk_core insertion at most 2.627 ns, at u_ring.g_read[2].value[21]$_DFF_P_/CLK, of 5378 sinks
   eco: extracted setup slack 0.147 ns, total 0.000 ns, hold slack 0.065 ns
   SIGNOFF PASS rpl32_top: 30 passed; not applicable: frozen, rebuilt, levels, record
   23 passed, 0 failed

The record check was not applicable because this run wrote the 17
figures of ``rpl32_top`` to ``runs/signoff.csv``. The fault check applied
the DEDUP_OFF fault of release 2.2 to the derivative's sources, and the
bench caught it.

.. image:: r23_rpl32_routed.png

Worst paths
-----------

At the slow corner in sign-off's extraction, with 5% OCV:

==============================  ==========  ==============================================
Path                            Slack (ns)  Worst end
==============================  ==========  ==============================================
trace output                    +0.077      ``u_drain.u_lane1.lane_data[7]`` to ``trc_d1[7]``
log bank read                   +0.105      bank 3 ``A_DOUT[45]`` to its read register
hold (fast)                     +0.059
==============================  ==========  ==============================================

The flow's own extraction (``make rpl32-paths``) gives the groups below;
its bank read slack is 0.04 ns above sign-off's, as the bank read budget
expected from the separate clock branches' derates.

==============================  ==========
Group (flow extraction, slow)   Slack (ns)
==============================  ==========
log bank read                   +0.147
capture                         +0.842
encoder and packer              +1.414
packer window to banks          +1.418
event inputs                    +1.768
ready and interrupt             +2.144
shadow macro read               +2.240
==============================  ==========

======================  ================  ==============================
Bank (routed, slow)     Clock pin (ns)    Read registers (ns)
======================  ================  ==============================
0                       2.298             2.644 to 2.682
1                       2.394             2.576 to 2.638
2                       2.297             2.628 to 2.673
3                       2.425             2.576 to 2.633
======================  ================  ==============================

The routed leads are 0.15 to 0.38 ns. The lead report found 63 of bank
0's 64 read registers on the delayed leaves; the tree stage had counted
64, and the sign-off setup of all 64 passes.

Clocks against the budget
-------------------------

=========================================  ===========  ============
Figure (slow)                              Budget       Measured
=========================================  ===========  ============
clk_core insertion, tree stage             2.85 (stop)  2.627
clk_core insertion, routed (clock check)   2.91         2.682
clk_core skew, every sink                  0.6          0.447
clk_trc insertion and skew                 2.7, 0.5     0.544, 0.021
slowest clock edge (slow, typical, fast)   0.20         0.188, 0.124, 0.083
=========================================  ===========  ============

Sign-off's own clock figures are 0.466 ns of skew and 2.386 ns of latency
at slow, and 120 ps of clock slew at the clock pins at typical. The
slowest edges are at the bank read registers behind their
``sg13g2_buf_2``.

Sign-off figures
----------------

======================================  =======================================
Figure                                  Value
======================================  =======================================
cells (synthesis, sign-off's count)     22,392; 20,076 without buffers and ties
placed cells, cell area                 34,913; 635,757 um2
die                                     2,897.1 x 1,448.8 um (4,197,463 um2)
utilization                             52.8% placed, 53.2% with spares, 55.4% routed
power (typical, workload)               19.11 mW
IR drop                                 0.080% ``VDD``, 0.043% ``VSS``
DRC, LVS                                0 markers of 862 rules, clean
coverage, mutants                       100% lines and branches; 29 of 30, 19 of 20
bench                                   12 runs, accept rate 1.0
======================================  =======================================

Bench run times
---------------

The simulator's wall time of each run of sign-off's bench check, at
8.51 ns, from the runs' logs:

===================  ========  ===================  ========
Run                  Time (s)  Run                  Time (s)
===================  ========  ===================  ========
workload             0.191     resets, seed 2       0.227
dedup                0.462     restart              0.397
flush_enable         0.982     random, seed 1       0.238
ring                 0.435     random, seed 2       0.220
registers            0.283     random, seed 3       0.268
resets, seed 1       0.282     fifo                 0.239
===================  ========  ===================  ========

The twelve runs take 4.22 s together, against sign-off's 40 s, and the
latency bench 0.30 s more (in the coverage check, which runs it).

Own checks
----------

All 22 passed with their bad inputs: the trace window (lane 0 -0.021
to +0.031 ns, lane 1 -0.007 to +0.053 ns at slow; within 0.016 ns at fast;
lane clocks 0.014 and 0.004 ns apart), the floorplan rules (core clock
pins 121.0 um west of the register port, drain FIFO region 31.1%), the
spare check (every cell within 230.6 um of a cluster, every ``clk_core``
register within 229.0 um of a ``clk_core`` spare flop), latency 7.00
cycles on the RTL and the routed netlist, the scan shift through eight
chains (the ``DEDUP_OFF`` flop at place 474 of chain 2), the X checks,
TopMetal2, the bank lead stop and the insertion stop. ``clk_trc``
registers lie up to 262.1 um from a ``clk_trc`` spare flop and
``clk_dbg`` registers up to 384.2 um from a ``clk_dbg`` one; the check
reports these and judges ``clk_core`` alone.
