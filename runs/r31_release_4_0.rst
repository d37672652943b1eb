R31: release 4.0
================

Release 4.0 (``rpl32_top_compact``) was laid out with the 80 um gap, the
40 um channel, the clock root at the channel's south mouth and the
0.15 ns slew aim of run R30, and signed off with ``make cp-signoff
CP_SIGNOFF_FLAGS=--record``. Four faults showed on the way, each in a
check that passed on release 3.1, and each was mended in the flow, not by
hand.

Area recovery
-------------

The routed repair now gives the slack beyond the 0.05 ns setup margin back
to cell area (``repair_timing -recover_power``) and repairs hold again
(commit caea3f4). On the layout of run R30 it resized 910 cells and took
the standard cells from 626,135 to 623,548 um\ :sup:`2`, and the flow's
setup slack at slow from +0.210 to +0.127 ns.

Spare flop of a moved clock gate
--------------------------------

The sign-off run of commit caea3f4 passed every check (13.41 mW, setup
+0.016 ns, hold +0.030 ns), but the spare check did not::

   MISS  clk_core: 5312 registers, 97 spare flops, farthest register 269.7 um from a spare flop of its clock, over 250 um

The one register over 235 um was ``u_drain.u_fifo.g_entry[1].u_clock_gate``,
which the check counts as a register. The spare stage had it at x =
2,506.6, y = 873.2 um, within reach, and the tree stage moved it to x =
2,559.8, y = 672.8 um, toward the middle of its 64 registers above and
below the band, into the strip beside the band whose clusters held
``clk_trc`` flops only. Two fixes were tried on the spare stage: judging
each gate at the centre of its registers gave the same flop assignment,
and keeping the gates in place through the tree stage cut bank 3's lead to
0.079 ns, under the stage's 0.12 ns stop. The fix that went in (commit
fb8c592) gives ``clk_core`` the second flop of every cluster whose first
flop has another clock, two clusters here, so every cluster holds a
``clk_core`` flop. ``clk_core`` holds 97% of the registers, and the other
clocks keep their first flops.

Trace output budget
-------------------

The sign-off run of commit fb8c592 failed on slack::

   slack  max  output setup  -0.068453  trc_d1[7]  u_drain.u_lane1.lane_data[7]$_DFFE_PP0P_/Q

The flop's output carried 43.9 fF against 30.9 fF before, at a 0.289 ns
slew and a 0.523 ns clock-to-output, because besides its port buffer and
the next scan input it drove an inverter 140 um away at the band's edge.
The trace port is kept out of the flow's repair, so nothing had
shortened that wire. Bits 2 and 6 of lane 1 missed by 0.020 and 0.003 ns,
and lane 0's output hold kept only +0.003 ns. The routed repair now puts a
``sg13g2_buf_2`` beside each trace port flop for every load but the port
buffer (``lane_load_buffer``). Buffered on the 16 data flops alone, the
layout met setup (+0.037 ns) but lane 0's data came early for the output
hold (-0.020 ns), because lane 0's clock flop still drove the lane logic
57 um away. With the two clock flops buffered too (commit 91fbc2a), every
trace port flop drives its port buffer and one buffer, and sign-off gave
setup +0.037 ns and hold +0.056 ns.

Slow model's least period
-------------------------

``make views-4.0`` on the layout of commit 91fbc2a failed::

   views: slow setup slack -0.121 ns, hold slack 0.134 ns
   MISS  slow model's least clk_core period 8.631 ns is over 8.510 ns

The path was channel 0's capture (``icount_sampled[9]`` to
``base_high_next[37]``), which sign-off timed at +0.037 ns and the flow
at about +0.1 ns. The area recovery had resized its cells down to the
flow's 0.05 ns margin, and the views' slow session, with the flow's
extraction scaled by 1.12, reads such wire-heavy paths up to 0.2 ns slower.
The recovery now keeps 0.3 ns in hand (``area_recovery_margin``, commit
78234e3). It still gives 2,269 um\ :sup:`2` back (624,057 to 621,788
um\ :sup:`2`), against 2,324 um\ :sup:`2` down to 0.05 ns, because most of
the recovered area lies on paths with far more slack. The views' slow
session then reads +0.072 ns, and the slow model's least ``clk_core``
period is 8.438 ns. Sign-off with ``--record`` on this layout (commit
4a6b7e4 records it) gave the figures below.

Figures
-------

=========================================  ======================  ======================
Item (slow unless named)                   Release 3.1 (R27)       Release 4.0 (R31)
=========================================  ======================  ======================
die                                        2,897.1 x 1,448.8 um    2,594.2 x 1,297.6 um
die area                                   4.197 mm2               3.366 mm2
utilization at placement, with spares      52.9%, 53.3%            66.1%, 66.5%
standard-cell area, routed                 633,434 um2             621,788 um2
power, typical, sign-off's workload        15.364 mW               13.275 mW
setup, sign-off                            +0.100 ns               +0.078 ns (trc_d1[4])
log bank read, sign-off                    +0.122 ns               +0.198 ns
hold, sign-off                             +0.062 ns               +0.054 ns
clk_core skew, insertion                   0.480, 2.729 ns         0.426, 2.396 ns
clk_core insertion at the tree stage       2.695 ns                2.402 ns
clk_trc skew, insertion                    0.021, 0.576 ns         0.024, 0.596 ns
slowest clock edge (typical, fast)         0.125 (0.083, 0.056)    0.156 (0.102, 0.085)
lane windows                               -0.035 to +0.030 ns     +0.016 to +0.051 ns
lane clock spread (fast)                   0.004 (0.001) ns        0.011 (0.004) ns
bank leads, routed                         0.144 to 0.290 ns       0.226 to 0.349 ns
spare reach, clk_core, clk_trc, clk_dbg    227.9, 217.2, 228.3 um  227.8, 240.9, 166.1 um
IR drop, VDD and VSS                       0.084%, 0.049%          0.037%, 0.069%
least clk_core period, slow model          8.375 ns                8.438 ns
=========================================  ======================  ======================

Sign-off's other checks passed: DRC 0
markers of 862 rules, LVS clean, lines 100% and branches 98.5%, mutants
29 of 30 and 19 of 20, the bench's 17 runs, latency 7.00 and accept rate
1.0. The project's 28 own checks passed, among them the floorplan rules
(the FIFO region at 60.2%, the band at 46.9%), the utilization target's
bad input, the 40 synchronizer stages and 100 spare flops on ungated
leaves, and all 256 read registers on delayed leaves.

Power
-----

``make power-table-4.0`` gave 13.267 mW for the simulated whole workload
against sign-off's 13.275 mW (-0.06%). The parts add up to 13.274 mW by
rounding:

=================================  ============  ============
Part                               3.1 (mW)      4.0 (mW)
=================================  ============  ============
clock tree above gates             5.245         3.667
gated branches                     3.572         3.497
ungated registers, u_channel0/1    0.688         0.686
ungated registers, u_registers     0.092         0.092
other ungated registers            2.098         1.942
macros                             0.959         0.960
combinational logic                2.709         2.430
total                              15.364        13.275
fill window                        109.055       104.421
drain window                       12.266        10.349
=================================  ============  ============

The tree above the gates has 1,524 tree cells against release 3.1's
1,818, because the trunk is shorter (874 um from the port buffer to the
root) and the 0.15 ns aim lets each buffer drive more wire. The
combinational logic draws less on the shorter wires.

Routing and congestion
----------------------

The congestion map of the final placement (``make route-probe``,
OpenROAD's global router, drawn down to 800 pixels) has no overflow where
the 40 um gap had 143 (run R30):

.. image:: r31_congestion.png

On the routed layout the gap carries 140 and 266 nets at the cuts through
the upper and lower bank rows (Metal4 60% and 83% of 167 tracks), the
channel 149 and 112 (Metal4 92% and 88% of 83, Metal2 87% above the band),
and the east strip 291 and 331 (Metal4 63% and 71% of 274). The channel
carries the reset trees of the rows beyond the banks (45 and 81 nets) and
is nearly full.

.. image:: r31_compact_routed.png

Not run here: the views of this layout and the release run, which run on
the clean checkout of run R32.
