R32: eight configurations from a clean checkout
===============================================

``make signoff`` ran on a clean clone of commit 4a6b7e4, with ``build/``
linked to a new empty folder. It exited 0 after 7,490 s (125
minutes), against 122 minutes for seven configurations in run R28. The
eight layouts took about 13 minutes, and the sign-off runs 40 to 60
minutes each, five at a time.

==========================  =============  =========  ==========
Configuration               Verdict        Checks     Own steps
==========================  =============  =========  ==========
``rpl_top``                 SIGNOFF PASS   30         18 of 18
``rpl_top-eco1``            SIGNOFF PASS   31         18 of 18
``rpl_top-133``             SIGNOFF PASS   31         19 of 19
``rpl_top-133-base``        SIGNOFF PASS   31         22 of 22
``rpl_top-133-eco2``        SIGNOFF PASS   32         20 of 20
``rpl32_top``               SIGNOFF PASS   31         23 of 23
``rpl32_top_lp``            SIGNOFF PASS   31         33 of 33
``rpl32_top_compact``       SIGNOFF PASS   31         30 of 30
==========================  =============  =========  ==========

Release 2.1's steps now include its flow through the spares (6 steps),
and release 3.1's its flow through the spares (8 steps), which CI ran
before. Every record check passed against ``runs/signoff.csv``, whose
rows the run left unchanged. The DEFs of releases 1.0 to 3.1 are
byte-identical to those of run R28, and release 4.0's to run R31's::

   flow/7_eco.def         caec650173c00419   (1.0)
   eco1/flow/8_eco1.def   f56b003cf10d442a   (1.1)
   grade/flow/7_eco.def   0e5e2d2971a0bb0a   (2.0)
   spare/flow/7_eco.def   022e952aca1bb708   (2.1)
   eco2/flow/8_eco2.def   55f964d82dd71232   (2.2)
   rpl32/flow/7_eco.def   512c9fcef0f1a1fb   (3.0)
   rpl32lp/flow/7_eco.def b6e901b566654d4b   (3.1)
   rpl32c/flow/7_eco.def  debb3f5a3f563e8c   (4.0, equal to R31's)

Release 4.0's power table gave 13.275 mW, 104.421 mW in the fill and
10.349 mW in the drain, as in run R31, and release 3.1's sign-off run
15.364 mW, as in run R27.

Release run and views
---------------------

On a second clean clone of the same commit, ``make cp-gds`` and
``signoff run signoff/rpl32_top_compact.toml --release`` gave SIGNOFF PASS
with nothing open (31 checks, record 19 of 19, the fault entry caught) in
1,670 s together. At a release of over 10,000 cells the command leaves the
kit's extra DRC rules out (590 rules ran), and the full run above ran all
862. Neither checks density.

``make views-4.0 test-check-views-4.0`` ran in the working tree on the
same layout (equal DEF) and passed::

   PASS  abstract names macro rpl32_top_compact
   PASS  abstract has the routed die's size, 2594240 1297640 in database units
   PASS  abstract has the routed DEF's 420 pins, supplies included, each on its layers and shapes
   PASS  abstract has the reference's 420 pins, supplies included, each on its side
   PASS  GDS equals the signed-off GDS on all 34 layers, shape for shape, with the top named rpl32_top_compact
   PASS  netlist rpl32_top_compact equals the signed-off netlist rpl32_top, register by register
   PASS  slow model's least clk_core period 8.438 ns is within 8.510 ns

Its five bad inputs (an abstract still named ``rpl32_top``, ``irq`` moved,
the signed-off GDS under the old name, one Metal2 shape moved, a NAND
turned into a NOR) each failed with its own line.

CI
--

CI ran on a clean clone of commit 9c32f1e (14 passed, 0 failed, 20 min
24 s, beside one sign-off run) and of commit 28e9756 (14 passed, 0
failed, 26 min 7 s, beside two clean-checkout sign-off runs and a layout
run). The later commits change the routed repair's area margin,
the sign-off record and documents, and no CI step runs the routed repair.
