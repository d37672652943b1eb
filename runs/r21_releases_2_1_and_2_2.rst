R21: every release from a clean checkout
========================================

On a clean checkout of commit 139ea0a, with ``build/`` linked to a new
empty folder, these ran in order:

1. ``make signoff``: every stage of releases 1.0, 1.1, 2.0, 2.1 and 2.2
   from the RTL to the GDS, then the five sign-off configurations and all
   own checks of each, side by side (61 minutes, exit 0).
2. ``signoff run --release`` of ``rpl_top-133-base`` and
   ``rpl_top-133-eco2``, side by side, with ``make views
   test-check-views`` beside them.

::

   SIGNOFF PASS rpl_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS rpl_top-eco1: 31 passed; not applicable: rebuilt, levels, faults
   18 passed, 0 failed
   SIGNOFF PASS rpl_top-133: 31 passed; not applicable: rebuilt, levels, faults
   19 passed, 0 failed
   SIGNOFF PASS rpl_top-133-base: 31 passed; not applicable: rebuilt, levels, faults
   21 passed, 0 failed
   SIGNOFF PASS rpl_top-133-eco2: 32 passed; not applicable: rebuilt, levels
   20 passed, 0 failed

Every configuration's record check compared its figures with
``runs/signoff.csv`` and passed. The routed DEFs came out equal to those
of the runs that recorded them (SHA-256):

=======  ===============================  ======================
Release  DEF                              SHA-256, first 16
=======  ===============================  ======================
1.0      ``build/flow/7_eco.def``         caec650173c00419
1.1      ``build/eco1/flow/8_eco1.def``   f56b003cf10d4426
2.0      ``build/grade/flow/7_eco.def``   0e5e2d2971a0bb0a
2.1      ``build/spare/flow/7_eco.def``   022e952aca1bb708
2.2      ``build/eco2/flow/8_eco2.def``   55f964d82dd71232
=======  ===============================  ======================

The release runs then passed with nothing open, each comparing its record
with ``runs/signoff.csv``:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpl_top-133-base: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpl_top-133-eco2: 32 passed; not applicable: rebuilt, levels

``make views test-check-views`` built release 2.2's views (its
``release.txt`` names release 2.2 and ``build/eco2/flow/8_eco2.odb``), read
them back with the slow model's least ``clk_core`` period at 7.334 ns and
all 420 pins equal to release 2.0's abstract, and failed as it must on its
three bad inputs.
