R27: release 3.1
================

Release 3.1 was laid out from commit e030f3f, whose gates hold their
enables high in reset (run R26), with ``make lp-gds
LP_DIR=/var/cache/lp/L2``. The folder lay outside the checkout so that
the first layout's own checks could finish in ``build/rpl32lp``. Sign-off
ran on it with ``--record`` through a copy of
``signoff/rpl32_top_lp.toml`` whose paths named that folder.

.. image:: r27_lp_routed.png

Sign-off
--------

29 groups passed and the fault entry failed::

   FAIL  faults       0 of 1 items passed, 276 s
           fail eco2_gate_one_channel: no item of bench went from pass to fail
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=15.364 period_ns=8.51 setup_slack_ns=0.10006 hold_slack_ns=0.062016 ...

The copy named absolute folders, so the fault's rebuild (``make lp-src
LP_DIR=/var/cache/lp/L2``) wrote its patched sources into that folder
itself, outside sign-off's copy of the project, and the rebuild there was
not the one judged. The folder's sources were rebuilt afterwards. The
committed configuration names folders inside the project, as release
3.0's does, whose fault entry passes (R23, R24), and run R28 judges it.

==========================================  ===============  ===============
Figure                                      Release 3.0      Release 3.1
                                            (R23)            (R27)
==========================================  ===============  ===============
power (typical, workload)                   19.108 mW        15.364 mW
setup, slow, worst (``trc_d1[7]``)          +0.077 ns        +0.100 ns
setup, slow, log bank read                  +0.105 ns        +0.122 ns
hold, fast                                  +0.059 ns        +0.062 ns
sign-off clock skew, latency at slow        0.466, 2.386 ns  0.487, 2.464 ns
static IR drop ``VDD``, ``VSS``             0.080%, 0.043%   0.084%, 0.049%
cells (synthesis)                           22,392           22,415
cell area                                   635,757 um2      633,434 um2
wire length                                 3.376 m          3.449 m
coverage, lines and branches                100%, 100%       100%, 98.5%
mutants, all and control                    29/30, 19/20     29/30, 19/20
==========================================  ===============  ===============

The three branches that no run takes are the hold branches of the gated
registers (for example the valid bits' case with neither a clear nor a
write), which a clock edge reaches only when the gate's enable is high.
The two surviving mutants are release 3.0's, argued in the README: the
tag macro's write clock inverted, and the write pointer's clear held by
``core_clear``. The only mutant drawn in the new gate logic, a valid bit's
set, was caught.

Own checks
----------

Every own check of release 3.0 and the new ones passed on this layout
(27 steps, the sign-off run and the power tables aside), each with its
bad input:

=============================================  ==============================
Check                                          Result
=============================================  ==============================
``clk_core`` skew and insertion, slow          0.480 ns, 2.729 ns
``clk_trc`` skew and insertion, slow           0.021 ns, 0.576 ns
slowest clock edge, slow, typical, fast        0.125, 0.083, 0.056 ns
trace window, slow                             lane 0 -0.035 to +0.012 ns,
                                               lane 1 -0.028 to +0.030 ns
lane clock spread, slow and fast               0.004 and 0.001 ns
bank lead, routed, every read register         0.144 to 0.290 ns, 256 of 256
                                               on delayed leaves
spare reach by clock                           227.9 (``clk_core``), 217.2
                                               (``clk_trc``), 228.3 um
                                               (``clk_dbg``)
synchronizers and spare flops                  40 stages, 126 flops, none
                                               behind a gate
latency, RTL and routed netlist                7.00 cycles
floorplan                                      52.9% at placement, north
                                               edge gap 121.0 um, FIFO
                                               region 31.0%
=============================================  ==============================

The lockstep simulation ran on the sources of commit e030f3f in
``build/rpl32lp`` (``make lp-lockstep lp-test-lockstep``): the fourteen
bench runs and three directed seeds passed, and its four planted faults
failed, each with its expected line::

   lockstep-bad: lockstep_valid_gate_late failed as expected: 24224.76 ns ERROR lockstep: trc_d0 differs at a rising clk_core edge: release 3.1 4, release 3.0 44
   lockstep-bad: lockstep_write_sync_gated failed as expected: 689.14 ns ERROR lockstep: trc_clk0 differs at a lane clock edge of release 3.0: release 3.1 0, release 3.0 1

Clocks against the budget
-------------------------

=========================================  ===========  ============
Figure (slow)                              Budget       Measured
=========================================  ===========  ============
clk_core insertion, tree stage             2.85 (stop)  2.695
clk_core insertion, routed (clock check)   2.97         2.729
clk_core skew, every sink                  0.6          0.480
clk_trc insertion and skew                 2.7, 0.5     0.576, 0.021
slowest clock edge, slow                   0.18         0.125
=========================================  ===========  ============

The latest sink is a bank read register, behind its bank's read gate,
its leaf and its delayed ``sg13g2_buf_2``. The stages of its path are in
the specification's insertion budget. The gates' enables have 1.225 ns
of slack or more at slow (``u_channel1.u_dedup.u_valid_gate``, on the
synchronized reset's net), and the event port gates 2.115 and 2.634 ns.

Power
-----

``make power-table-3.1`` with the interim folder gave 15.362 mW for the
simulated whole workload against sign-off's 15.364 mW (-0.01%).

=================================  ============  ============
Part                               3.0 (mW)      3.1 (mW)
=================================  ============  ============
clock tree above gates             6.123         5.245
gated branches                     3.447         3.572
ungated registers, u_channel0/1    3.259         0.688
ungated registers, u_registers     0.423         0.092
other ungated registers            2.094         2.098
macros                             0.959         0.959
combinational logic                2.802         2.709
total                              19.108        15.364
fill window                        110.836       109.055
drain window                       16.227        12.266
=================================  ============  ============

What was not run here: the views (``make views-3.1``) and the release run,
which run on the clean checkout of R28.
