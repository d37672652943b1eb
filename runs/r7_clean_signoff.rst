R7: SIGNOFF PASS at drain depth 32
==================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
d18f8be, with ``build/`` linked to a new empty folder, rebuilt the block
from the RTL to the GDS, ran the sign-off command and all 18 of the
project's own checks, and renewed ``runs/signoff.csv``. The only change
from R6 is the 2.5 um row gap at the macros' long edges, which cleared
the two NW.b1 markers.

.. image:: r7_routed.png
   :width: 600

::

   PASS  lock         2 of 2 items passed
   PASS  mutants      2 of 2 items passed, 562 s
   PASS  drc          3 of 3 items passed, 1497 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS rpl_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   lane skew: PASS, report in build/flow/lane_skew.rpt
   latency: worst 7.00 clk_core cycles from acceptance to the last unit in the banks
   18 passed, 0 failed

===========================================  ===============  ===============
Figure                                       R4 (depth 16)    R7 (depth 32)
===========================================  ===============  ===============
setup, worst of all modes and corners        +0.102 ns        +0.031 ns
                                                              (``trc_d1[7]``, slow)
register-to-register setup, slow             --               +0.898 ns
hold, worst of all                           +0.064 ns        +0.052 ns (fast)
setup, shift, slow                           +2.896 ns        +2.780 ns
clk_core skew, insertion, slow               0.275, 2.412 ns  0.469, 2.327 ns
clk_trc skew, insertion, slow                0.045, 0.590 ns  0.039, 0.536 ns
lane 0 window, slow                          -0.016..+0.017   -0.014..+0.042
lane 1 window, slow                          -0.004..+0.025   +0.007..+0.095
lane windows, fast                           +/-0.009         -0.008..+0.035
lane clock spread, slow / fast               0.005 / 0.002    0.004 / 0.002
IR drop, VDD / VSS                           0.039%           0.047% / 0.080%
power, typical workload                      13.87 mW         15.22 mW
die                                          2,511 x 1,256    2,573 x 1,290
                                             um               um (3.32 mm2)
utilization, floorplan / routed              52% / 54.8%      52.9% / 55%
routed wire                                  2.57 m           3.25 m
cells (sign-off count, buffers and ties      --               20,148
aside) / synthesis                                            / 22,382
mutants caught, all / control                26/30, 18/20     29/30, 19/20
===========================================  ===============  ===============

The thinnest margin is the trace output ``trc_d1[7]`` at slow: lane 1's
data sit up to 95 ps after its clock edge less 5.0 ns, and sign-off's
check of the +/-4.7 ns output budget with the lane clocks' 100 ps of
uncertainty and 5% OCV leaves 31 ps. The project's lane check, which
judges the +/-300 ps window itself, has 205 ps to spare there. The
clk_core skew of 0.469 ns at slow is inside the 0.6 ns limit but up from
R4, because the tree now also reaches the 32 clock gates of the FIFO over
the east banks.

The IR drop is computed with ideal supplies on the block's TopMetal1 pin
shapes, so it leaves out the chip's grid. The FIFO's own checks ran in the
bench (FIFO wrap, full, drain empty with a full FIFO, restart with a full
FIFO) and in the floorplan rules (region density 52.9% at global
placement).
