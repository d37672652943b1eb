R11 and R12: release 1.1 (ECO 1)
================================

R11 ran ``make signoff ECO1_SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 11fa24a with ``build/`` linked to a new empty folder. It rebuilt
release 1.0 from the RTL to the GDS, ran its sign-off and own checks,
applied the ECO patches to a copy, synthesized it, ran ``flow/eco1.tcl`` on
the rebuilt routed database, and ran the ECO's sign-off and own checks.
R12 repeated ``make signoff`` on a clean checkout of commit deb12d9, and ran
``signoff run signoff/rpl_top_eco1.toml --release`` in the R11 checkout
moved forward to deb12d9, whose build inputs are those of 11fa24a.

R11
---

::

   SIGNOFF PASS rpl_top
   18 passed, 0 failed
   SIGNOFF PASS rpl_top-eco1
   17 passed, 1 failed
   failed: eco1-test-floorplan-check

Both sign-off runs passed, and every own check of both releases passed
but one bad-input test. On the ECO's routed DEF the floorplan check reports
the global-placement density rules without judging them
(``FLOORPLAN_ROUTED=1``), and that setting reached the crowded-region case
through the environment, so the crowded region was reported and not
caught:

::

   PASS: flipped_macro was caught
   FAIL: the check passed crowded_fifo_region

The case now sets ``FLOORPLAN_ROUTED=0`` (commit a62f96f), since density
is a rule of placement, and on the R11 database both cases were caught
again. The run recorded the ECO configuration's figures in
``runs/signoff.csv`` (commit deb12d9), and the ``rpl_top`` rows came out
unchanged.

The ECO
-------

The layout script gave the same result as in R10, because the release 1.0
database is rebuilt exactly:

::

   eco1: close decode _18712_ drives 1 packer pins on _01789_
   eco1: gate change adds 26 cells and 26 nets, and changes the pins of 22 nets
   eco1: repair added 1 cells
   eco1: 27 cells added, 0 release 1.0 cells moved or resized, 0 removed
   eco1: 0 routing violations
   eco1: 0 antenna violations

=========================================  ===============  ===============
Figure                                     Release 1.0      Release 1.1
=========================================  ===============  ===============
cells added, moved, removed (frozen)       --               27, 0, 0
nets rerouted (frozen)                     --               61
setup slack, sign-off (ns)                 +0.031           +0.031
hold slack, sign-off (ns)                  +0.052           +0.052
setup slack, flow's extraction (ns)        +0.926           +0.926
hold slack at fast, flow's extraction      +0.065           +0.065
clk_core skew, insertion at slow (ns)      0.469, 2.327     0.469, 2.327
power (mW)                                 15.22            15.16
synthesis cells                            22,382           22,235
cell area (um2)                            596,420          596,836
=========================================  ===============  ===============

The flow's own figures leave out the trace port, which its repair treats
as a false path, and use the nominal extraction, so they differ from
sign-off's. Power differs because the ECO's bench runs flush writes in the
workload run. Synthesis of the patched RTL is a new netlist (the reference
of the ECO's equivalence check), which is why its count differs; the layout
keeps release 1.0's cells.

The worst paths through the added cells, from the script's reports:

==================================================  =========  ==========
Path                                                Corner     Slack (ns)
==================================================  =========  ==========
``watermark[1]`` to ``done_data[1]`` (ID read)      slow       +3.06
``flush_wait[2]`` to ``bank_units[2]`` (pad term)   slow       +3.48
``access_address[5]`` to ``done_data[1]``           slow       +4.13
(clk_dbg crossing, 8.51 ns bound)
``flush_wait[2]`` to ``open_fill[0]/SCD`` (scan)    fast       +0.19 hold
``flush_wait[1]`` to ``flush_wait[2]``              fast       +0.20 hold
==================================================  =========  ==========

The three wait flops sit on two ``clk_core`` leaves beside the packer's
east end (``clknet_leaf_186`` and ``clknet_leaf_188``), and join scan
chain 3 in front of ``open_fill[0]``, which grew from 869 to 872 flops. The
scan shift check took its chain lengths from the ECO's netlist and
shifted every chain clean. The picture ``r11_eco1_cells.png`` marks the
added cells; the per-lane skew report of the ECO's layout is
``r11_lane_skew.rpt`` (PASS at slow and fast, lanes unchanged from
release 1.0).

R12
---

``make signoff`` on the clean checkout of deb12d9 passed whole, and the
release run of the ECO configuration passed with nothing open:

::

   SIGNOFF PASS rpl_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS rpl_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 0 failed

   signoff run signoff/rpl_top_eco1.toml --release
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rpl_top-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals R11's. At the release the extra bench does not count,
and the ECO's own mutant draw on the patched RTL left three survivors:
number 13 of the whole draw and numbers 100 and 109 of the control draw
(29 of 30 and 18 of 20 caught, above the bars of 85% and 70%). Number 109
is the ``open_in_bank`` mutant that no port can show (README, Status).
The IR drop is 0.080% on the worse rail, as in release 1.0.

``make views test-check-views`` then built the hand-off views of release
1.1 from the ECO's database in the same checkout and read them back (every
check passed, the abstract without ``irq`` was caught). The abstract has
all 418 ports, as release 1.0's, and the slow model's least ``clk_core``
period is 7.80 ns against 7.66 ns at release 1.0, with the typical and fast
models equal to release 1.0's.

Not run here: the Murphi models (outside CI, unchanged by the ECO).
