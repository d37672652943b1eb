R6: clean sign-off of the depth-32 block, one DRC rule short
=============================================================

R6 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 01443a9, with the twelve-run bench, the two fixes for ``LOST`` in
the RTL (commit 4ce05d6) and the clk_trc reset synchronizer fenced beside
the serializer (commit 3bddc24). Every sign-off check passed but DRC, and
all 17 own checks passed, the per-lane skew report and its bad input
included.

::

   FAIL  drc          3 of 4 items passed, 1285 s
         fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell
         regions (different net) is 1.8 um' at (2050.10, 520.84) in rpl_top,
         (1205.78, 520.84) in rpl_top
   SIGNOFF FAIL rpl_top (not signed off): 28 passed; failed: drc
   17 passed, 1 failed

Each marker ran along the whole top edge of a lower bank, from y = 520.43
to 521.25 um. The RTL fix had changed the cell count enough to add one row
to the core, so the lower banks, snapped to the row grid, moved up by one
row (their top from 516.42 to 520.20 um). The first row above them then
lay 1.44 um from the bank, which the floorplan's 1 um row cut kept, and it
is a flipped row with its NWell at the bottom. That NWell started at
521.25 um, and the bank's own NWell reaches 0.23 um past its outline, to
520.43 um, which leaves 0.83 um of PWell against 1.8 um. In R5 the same
row lay 5.2 um from the bank.

The floorplan now removes every row within 2.5 um of a macro's long edge
(0.23 + 1.8 um plus the 0.39 um by which a cell's NWell passes its row),
whatever the row's orientation, and the bank read registers may take rows
up to 24 um from the pin edge instead of 20, since the nearest row is gone
(commit d18f8be).

==================================  ===============  ===============
Figure                              R5 (cd7eef2)     R6 (01443a9)
==================================  ===============  ===============
synthesis cells                     22,403           22,382
die area                            3.309 mm2        3.320 mm2
routed wire                         3.44 m           3.35 m
setup, worst of all                 +0.027 ns        +0.037 ns
hold, worst of all                  +0.050 ns        +0.049 ns
clk_core skew, insertion, slow      0.445, 2.452 ns  0.308, 2.376 ns
clk_trc skew, insertion, slow       0.043, 0.578 ns  0.033, 0.510 ns
power, typical workload             15.61 mW         15.15 mW
DRC markers                         0                2 (NW.b1)
==================================  ===============  ===============

The figures written to ``runs/signoff.csv`` by this run were not kept,
because the run did not pass.
