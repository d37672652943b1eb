R26: first layout of release 3.1
================================

The first layout of release 3.1 took the measures of run R25: clock gates
on the shadow valid bits, the register block's read data and its
configuration (``lowpower/rtl.patch`` of commit 68aec09), and
``sg13g2_buf_4`` sink cluster drivers. The floorplan read release 3.0's
outline, macros and pins from its floorplan (``lp-reference``)::

   floorplan: outline of build/rpl32lp/floorplan_reference.tcl, core 2876.6 x 1425.1 um, cells 502453 um2, macros 1633384 um2, utilization 52.1%
   floorplan: macros on the reference origins, 0 differ from the computed placement
   floorplan: 418 pins copied from the reference layout

Clock tree trials
-----------------

The tree settings were first tried on release 3.0's placement, with the
tree stage alone:

==========================================  ==================  =========================
Settings                                    Least bank lead     Latest sink, tree stage
==========================================  ==================  =========================
``sg13g2_buf_4`` leaves, 4 read registers   0.114 ns (bank 0)   stopped on the lead
per delayed leaf
release 3.0's tree, 4 read registers per    0.119 ns (bank 3)   stopped on the lead
delayed leaf
``sg13g2_buf_4`` leaves, 4 per delayed      0.128 ns (bank 1)   2.624 ns
leaf, ``sg13g2_buf_8`` at each bank's
clock pin
==========================================  ==================  =========================

With small leaves the bank's clock pin came about 0.07 ns later, and four
read registers on one ``sg13g2_buf_2`` switch faster than eight, so the
lead fell under the 0.12 ns stop. A ``sg13g2_buf_8`` leaf at each bank's
clock pin restored it, and that combination went into
``flow/rpl32_lp.tcl``.

The first tree stage of release 3.1 counted 63 read registers on bank 0.
Placement repair had put two inverters between ``A_DOUT[45]`` and its
register, and the stage counted only the direct loads of the read data
pins, so that register stayed on an undelayed leaf. The stage now follows
the read data through buffers and inverters (commit 84f6132). Release 3.0
had the same register behind the same inverters, added after its tree
stage, and on its delayed leaf. The new routed bank lead check counts all
64 on both releases.

Layout and sign-off
-------------------

==========================================  ===============  ===============
Figure                                      Release 3.0      First 3.1 layout
                                            (R23)
==========================================  ===============  ===============
power (typical, workload)                   19.108 mW        15.353 mW
setup, slow (worst, the trace port)         +0.077 ns        +0.040 ns
setup, slow, register to register           --               +0.148 ns
hold, fast                                  +0.059 ns        +0.084 ns
``clk_core`` insertion, tree stage          2.627 ns         2.826 ns
``clk_core`` insertion, routed              2.682 ns         2.913 ns
``clk_core`` skew (clock check)             0.447 ns         0.510 ns
slowest clock edge, slow                    0.188 ns         0.148 ns
static IR drop                              0.080%           0.060%
==========================================  ===============  ===============

Sign-off passed 25 groups and failed the bench, coverage, mutants,
goals, faults and record. Every bench run failed the same way::

   ERROR bench: ev0_ready is 0 after the predicted rise at 464.30 ns (trace side out of its clear at 425.06 ns)

The synthesized and routed netlists passed all 24 gate-level runs, and
the same RTL passed the ring run in the four-state simulator. The cause
was the new gates in reset. The bench's simulator has two states and
starts with every register 0 and the synchronized core reset already
low, so the reset has no falling edge, and a register on a closed gate
gets no clock edge either. The configuration kept ``CTRL``'s enables at
0 instead of 3 until a stray edge, and ready rose a cycle late. On the
free clock of release 3.0 these registers took their reset values at the
first clock edge in reset. Each new gate's enable now includes the
reset, so its registers load their reset values from the clock as before
(commit e030f3f). The ring, resets and registers runs then passed. In
silicon the gate is open only while the block is in reset, which costs
nothing.

Power by part, whole workload:

=================================  ============  ============
Part                               3.0 (mW)      3.1 (mW)
=================================  ============  ============
clock tree above gates             6.123         5.069
gated branches                     3.447         3.594
ungated registers, u_channel0/1    3.259         0.688
ungated registers, u_registers     0.423         0.092
other ungated registers            2.094         2.089
macros                             0.959         0.960
combinational logic                2.802         2.859
total                              19.108        15.353
=================================  ============  ============

The drain window fell from 16.227 to 12.247 mW and the fill from 110.8
to 109.2 mW.
