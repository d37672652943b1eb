R16: release 2.0, the 133 MHz grade
===================================

R16 ran ``make signoff GRADE_SIGNOFF_FLAGS=--record`` on a clean checkout
of commit a1e4a0c with ``build/`` linked to a new empty folder. It rebuilt
release 1.0 from the RTL to the GDS, applied ECO 1 to that database, laid
out the grade from release 1.1's sources at 7.50 ns on release 1.0's
floorplan, and ran the three sign-off configurations and every own check
of each side by side. An earlier start of the same run on commit ed267f1
stopped in its first minute, because two halves wrote the same scratch file
of a stage hash (fixed in 700fa5f), and a second start on 700fa5f was
stopped by hand once the lead check of review finding G-1 was added.

::

   SIGNOFF PASS rpl_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS rpl_top-133: 30 passed; not applicable: rebuilt, levels, faults, record
   19 passed, 0 failed
   SIGNOFF PASS rpl_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 0 failed

Release 1.0 and ECO 1 rebuilt to the same DEF as in R11 and R12 (equal
SHA-256), and their rows of ``runs/signoff.csv`` came out unchanged. The
grade's record check was not applicable in this run, which wrote its 17
figures to ``runs/signoff.csv``. The grade's layout is that of R14: its
DEF equals the one judged there.

.. image:: r16_grade_routed.png

The grade
---------

::

   cts: u_ring.u_bank0.u_macro clock pin at 2.247 ns leads its read registers by 0.157 to 0.234 ns
   cts: u_ring.u_bank3.u_macro clock pin at 2.268 ns leads its read registers by 0.180 to 0.223 ns
   eco: slow corner setup slack 0.092 ns, hold slack 0.203 ns
   PASS  slack        39 of 39 items passed, 219 s
   PASS  frozen       4 of 4 items passed, 151 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1424 s
           note: survivor 13 (all): ... clk inverted at pin B_CLK of u_channel0.u_dedup.u_tag.u_macro
           note: survivor 100 (control): ... u_drain.core_clear stuck at 1 in 'core_clear && trace_clear_sync'
   PASS  clk_core slow skew 0.470 ns, limit 0.6
   PASS  clk_core slow insertion delay 2.542 ns, limit 3.0
   PASS: the short lead was caught

=====================================  ==============  ==============
Figure                                 Release 1.1     Release 2.0
=====================================  ==============  ==============
``clk_core`` period (ns)               8.51            7.50
setup slack, sign-off (ns)             +0.031          +0.023
hold slack, sign-off (ns)              +0.052          +0.029
bank read slack, sign-off slow (ns)    --              +0.061
clk_core skew, insertion at slow (ns)  0.469, 2.327    0.470, 2.542
clock pin slew at typical (ps)         67              114
synthesis cells (sign-off's count)     22,225          22,492
cell area (um2)                        596,836         604,237
utilization at global placement        52.9%           52.9%
drain FIFO region density              52.9%           53.3%
power (mW)                             15.16           16.68
IR drop VDD, VSS                       0.047%, 0.080%  0.040%, 0.033%
mutants, all and control (own bench)   29/30, 18/20    29/30, 18/20
=====================================  ==============  ==============

The thinnest setup margin is the trace output ``trc_d1[7]`` at +0.023 ns,
the lane bit that is also thinnest in releases 1.0 and 1.1. Its window is
set by the lane trees, which the grade does not change, and the
per-lane skew report passes at both corners (``r16_lane_skew.rpt``: lane 0
-0.018 to +0.008 ns and lane 1 +0.011 to +0.101 ns at slow, lane clocks
0.025 ns apart). Hold is thinnest at +0.029 ns, a removal check of the
register port's read data against the ``clk_dbg`` reset at fast. The
clock pin slew rose to 114 ps, at a read register behind the added
``sg13g2_buf_2``, against sign-off's 150 ps at typical.

Latency is 7.00 cycles at worst on the grade's RTL and routed netlist at
7.50 ns, the bench passes its 12 runs at 7.50 ns with an accept rate of
1.0, the scan shift passes through all eight chains, and the X checks
pass. The mutants that the bench misses are release 1.1's three: 13 and
100 survive every bench, and 109 (``open_in_bank`` bit 2) is caught only
by the latency check, which raises the control figure from 90% to 95% in
the whole run but does not count at a release.

Afterwards, in the same checkout with the recorded figures (those of
commit d04bb24), ``signoff run signoff/rpl_top_133.toml --release`` gave
SIGNOFF PASS with 31 checks, record 19 of 19 and goals 3 of 3, and ``make
test-check-views`` passed: the view check with release 2.0's slow model
at 7.431 ns and its abstract equal to release 1.1's in size and all 420
pins, and its three bad inputs caught.

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpl_top-133: 31 passed; not applicable: rebuilt, levels, faults
   PASS  slow model's least clk_core period 7.431 ns is within 7.500 ns
   MISS  slow model's least clk_core period 7.803 ns is over 7.500 ns
   PASS: release_1_1_period was caught
