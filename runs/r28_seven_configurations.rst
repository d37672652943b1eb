R28: seven configurations from a clean checkout
===============================================

``make signoff`` ran on a clean clone of commit 7b14882, with ``build/``
linked to a new empty folder. It exited 0 after 7,305 s (122 minutes),
against 81 minutes for six configurations in run R24. Release 3.1's
sign-off run took 55 minutes of it, beside four others.

======================  =========================  =========  ==========
Configuration           Verdict                    Checks     Own steps
======================  =========================  =========  ==========
``rpl_top``             SIGNOFF PASS               30         18 of 18
``rpl_top-eco1``        SIGNOFF PASS               31         18 of 18
``rpl_top-133``         SIGNOFF PASS               31         19 of 19
``rpl_top-133-base``    SIGNOFF PASS               31         21 of 21
``rpl_top-133-eco2``    SIGNOFF PASS               32         20 of 20
``rpl32_top``           SIGNOFF PASS               31         23 of 23
``rpl32_top_lp``        SIGNOFF PASS               31         32 of 32
======================  =========================  =========  ==========

Every record check passed against ``runs/signoff.csv``, whose rows the
run left unchanged. The DEFs of releases 1.0 to 3.0 are byte-identical
to those of runs R21, R23 and R24, and release 3.1's to run R27's::

   flow/7_eco.def         caec650173c00419   (1.0)
   eco1/flow/8_eco1.def   f56b003cf10d442a   (1.1)
   grade/flow/7_eco.def   0e5e2d2971a0bb0a   (2.0)
   spare/flow/7_eco.def   022e952aca1bb708   (2.1)
   eco2/flow/8_eco2.def   55f964d82dd71232   (2.2)
   rpl32/flow/7_eco.def   512c9fcef0f1a1fb   (3.0)
   rpl32lp/flow/7_eco.def b6e901b566654d4b   (3.1, equal to R27's)

Release 3.1's fault entry, which failed in R27 under the interim
configuration, passed with the committed one (DEDUP_OFF ignored by channel
1 caught by the bench). Its power tables gave 15.364 mW, 109.055 mW in the
fill and 12.266 mW in the drain, as in R27. Its lockstep simulation passed
its fourteen bench runs and three directed seeds in 202 s and its four
planted faults failed in 35 s.

Release run and views
---------------------

On the same checkout, ``signoff run signoff/rpl32_top_lp.toml --release``
gave SIGNOFF PASS with nothing open (31 checks, record 19 of 19, the fault
entry caught) in 1,019 s. At a release of over 10,000 cells the command
leaves the kit's extra DRC rules out (590 rules ran), and the full run
above ran all 862. Neither checks density, as in earlier releases.

``make views-3.1 test-check-views-3.1`` built every release's views in
339 s and passed::

   PASS  abstract has the reference's size, 2897120 1448840 in database units
   PASS  abstract has the reference's 420 pins, supplies included, each on its layers and shapes
   PASS  slow model's least clk_core period 8.375 ns is within 8.510 ns
   MISS  abstract differs from the reference at 1 pins: irq
   PASS: the missing pin was caught

The reference is release 3.0's abstract from the same run.

CI
--

``.ci/run`` on a clean clone of commit 7b14882 with an empty ``HOME``,
beside this run, passed 17 steps in 36 min 49 s. Compiling the benches
with optimization took 320 s in the step-limit check alone, so the
simulator's make include now compiles them without (commit b62406d, 54 s),
and the bench runs of releases 1.1 and 2.0 left CI for their sign-off runs
(commit e49ac3f). On a clean clone of e49ac3f, beside the last two
sign-off runs of this run, CI passed 15 steps in 22 min 30 s:

=====================================  ======
Step                                   Time
=====================================  ======
``signoff-function`` (release 1.0)     210 s
``lp-function`` (release 3.1)          300 s
``lp-lockstep``                        242 s
``lp-ci-flow`` (release 3.1's flow)    193 s
``spare-ci-flow`` (release 2.1's)      123 s
``eco2-function``                      103 s
every other step                       179 s
=====================================  ======

Commits after 7b14882 change the simulator's compile flags and the CI
list, and documents. They change no layout, configuration or check that
``make signoff`` runs, and the lockstep and latency targets that use the
new flags passed in that CI run.
