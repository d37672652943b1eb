R24: every release from a clean checkout
========================================

A clean clone of commit 93fc6bc, with ``build/`` linked to a new empty
folder, ran ``make signoff``. It built the six layouts from the RTL and the
patches (releases 1.0, 1.1, 2.0, 2.1, 2.2 and 3.0), then ran the six
sign-off configurations and every own check of each, five at a time. It
ended with exit status 0 after 4,867 s (81 minutes).

=====================  =======  =====================================  ==========
Configuration          Release  Sign-off                               Own steps
=====================  =======  =====================================  ==========
``rpl_top``            1.0      SIGNOFF PASS, 30 checks                18 of 18
``rpl_top-eco1``       1.1      SIGNOFF PASS, 31 checks                18 of 18
``rpl_top-133``        2.0      SIGNOFF PASS, 31 checks                19 of 19
``rpl_top-133-base``   2.1      SIGNOFF PASS, 31 checks                21 of 21
``rpl_top-133-eco2``   2.2      SIGNOFF PASS, 32 checks                20 of 20
``rpl32_top``          3.0      SIGNOFF PASS, 31 checks                23 of 23
=====================  =======  =====================================  ==========

Each configuration's record check compared its figures with the rows of
``runs/signoff.csv``, which this run left unchanged, so ``rpl32_top``'s
matched run R23's. The routed DEFs equal the earlier ones byte for byte
(SHA-256, first 16 digits):

===========================  ================  ===========================
DEF                          SHA-256           Equal to
===========================  ================  ===========================
release 1.0 ``7_eco.def``    caec650173c00419  run R21
release 1.1 ``8_eco1.def``   f56b003cf10d442a  run R21
release 2.0 ``7_eco.def``    0e5e2d2971a0bb0a  run R21
release 2.1 ``7_eco.def``    022e952aca1bb708  runs R19 and R21
release 2.2 ``8_eco2.def``   55f964d82dd71232  runs R20 and R21
release 3.0 ``7_eco.def``    512c9fcef0f1a1fb  run R23
===========================  ================  ===========================

After it, in the same checkout and side by side:

* ``signoff run signoff/rpl32_top.toml --release`` gave SIGNOFF PASS for
  ``rpl32_top``, 31 checks, with nothing open and its record check 19 of
  19, after 1,096 s.
* ``make views-3.0 test-check-views-3.0`` built the views of releases
  1.0, 1.1, 2.0 and 2.2 and then those of release 3.0, and passed after
  278 s: release 3.0's slow model reaches 8.388 ns of ``clk_core`` period,
  its abstract has the routed die's size and release 2.2's 420 pins on
  their edges, and the check failed as it must on a reference abstract
  without ``irq``. Release 2.2's slow model reaches 7.334 ns and release
  2.0's 7.431 ns, as before.

The later commits up to the hand-off change documents only.
