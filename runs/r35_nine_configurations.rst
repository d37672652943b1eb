R35: nine configurations from a clean checkout, and R36
=======================================================

``make signoff`` ran on a clean clone of commit e9c27f0, with ``build/``
linked to a new empty folder and an empty HOME. The nine layouts took
about 11 minutes, and the nine DEFs are byte-identical to run R32's for
releases 1.0 to 4.0 and to run R34's for release 5.0::

   flow/7_eco.def           caec650173c00419   (1.0)
   eco1/flow/8_eco1.def     f56b003cf10d442a   (1.1)
   grade/flow/7_eco.def     0e5e2d2971a0bb0a   (2.0)
   spare/flow/7_eco.def     022e952aca1bb708   (2.1)
   eco2/flow/8_eco2.def     55f964d82dd71232   (2.2)
   rpl32/flow/7_eco.def     512c9fcef0f1a1fb   (3.0)
   rpl32lp/flow/7_eco.def   b6e901b566654d4b   (3.1)
   rpl32c/flow/7_eco.def    debb3f5a3f563e8c   (4.0)
   grade32/flow/7_eco.def   35213527060d00a1   (5.0)

==============================  ==============  ============  ==========
Configuration                   Verdict         Checks        Own steps
==============================  ==============  ============  ==========
``rpl_top``                     SIGNOFF PASS    30            18 of 18
``rpl_top-eco1``                SIGNOFF PASS    31            18 of 18
``rpl_top-133``                 SIGNOFF PASS    31            19 of 19
``rpl_top-133-base``            SIGNOFF PASS    31            22 of 22
``rpl_top-133-eco2``            SIGNOFF PASS    32            20 of 20
``rpl32_top``                   SIGNOFF PASS    31            23 of 23
``rpl32_top_lp``                SIGNOFF PASS    31            33 of 33
``rpl32_top_compact``           SIGNOFF PASS    31            30 of 31
``rpl32_top_compact_133``       SIGNOFF OPEN    28, 4 open    33 of 33
==============================  ==============  ============  ==========

Release 5.0's run ended OPEN on its six pending items (bench, coverage,
mutants and gate-level simulation), with every other check passing and
its record rows unchanged. ``runs/signoff.csv`` was left unchanged by
every record check. The run took 127 minutes.

make exited with status 2, because one step of release 4.0 failed::

   power_table: ERROR whole: ANTENNA_1 is in the power table, not in the DEF

``grade32-signoff-run`` exported ``CORE_PERIOD=7.50`` as a target
variable. Make passes such a variable to the target's prerequisites, and
one of them, the grade's floorplan reference, runs ``make cp-layout``.
Release 4.0's stages record the period in their hashes, so they ran
again at 7.50 ns from 22:23, while release 4.0's own steps read its
layout. Release 4.0's power table read a DEF that was being rewritten.
Later steps rebuilt the stages at 8.51 ns, and the final DEF is the one
above. Commit 04f439a sets the period for the sign-off command alone.

R36: releases 4.0 and 5.0 again
-------------------------------

On a clean clone of commit 04f439a, ``make cp-gds cp-picture
grade32-gds grade32-picture`` rebuilt both layouts to the same DEFs
(debb3f5a3f563e8c and 35213527060d00a1), and ``make cp-signoff`` and
``make grade32-signoff`` ran side by side.

==============================  ==============  ============  ==========
Configuration                   Verdict         Checks        Own steps
==============================  ==============  ============  ==========
``rpl32_top_compact``           SIGNOFF PASS    31            31 of 31
``rpl32_top_compact_133``       SIGNOFF OPEN    28, 4 open    31 of 33
==============================  ==============  ============  ==========

Release 4.0's power table passed (154 s), and no stage of release 4.0 ran
again during either part. Release 5.0's two misses are ``views-5.0`` and
``test-check-views-5.0``, which failed on this partial checkout before
building anything of their own::

   make[1]: *** No rule to make target 'build/spare/flow/7_eco.odb', needed by 'build/eco2/flow/eco2.sha256'.  Stop.

``views-5.0`` builds release 4.0's views first, whose chain reaches back
through release 3.0's to release 2.2's ECO database, and only ``make
signoff`` or ``make spare-gds`` builds release 2.1's layout that it starts
from. Both steps passed in run R35, where every layout is built first. A
checkout that has built only releases 4.0 and 5.0 cannot run ``make
views-5.0``, which is a gap of the Makefile that is still open.

Not run: a whole ``make signoff`` on commit 04f439a, which takes over two
hours, and the release run of release 5.0 (``--release``), which allows no
open item and so cannot pass while six items are pending.
