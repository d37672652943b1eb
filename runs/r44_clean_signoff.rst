R44 and R45: make signoff on a clean checkout
==============================================

R44 is ``make signoff`` on a clean clone of commit d2297fc, which holds
the flow of release 3.2's new clock tree, run on this machine while CI
ran beside it. It ended at 21:27 UTC after 142 minutes, with exit
status 2. R45 is the sign-off command of
release 3.2 alone (``make lp-signoff-run``) on a clean clone of commit
a3048b4, which adds run R43's record, with R44's build folder copied in,
so that no stage was redone.

R44 rebuilt the four layouts from their sources, byte for byte as run
R43 left them:

::

   3a4fc68d3d79c1706cde2ffc8448d9e876813d1cc2c43e454b4b753d0140e74d  release 2.3
   65b2edec3c8491fe208ce3c13219ec0c9bd08dc1f2a4fd23e24491c91bdc16e3  release 3.2
   03e46af4bb9ecaba15d4c558929d9f2e2e0b9722818493273223d9febf945ca1  release 4.1
   9c864dd88459a7a7492fc0c6122e6be78858ca69b3a7e83718b40c67061321be  release 5.1

The sign-off command (1.6d) and each product's own steps:

::

   SIGNOFF PASS rpl_top-133-base: 31 passed; not applicable: lock, rebuilt, levels
   failed: spare-clock-check
   25 passed, 1 failed
   SIGNOFF FAIL rpl32_top_lp (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, levels
           fail power_mw: 14.908, recorded as 15.599 (within 0.312)
   failed: lp-signoff-run
   36 passed, 1 failed
   SIGNOFF PASS rpl32_top_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   35 passed, 0 failed
   SIGNOFF OPEN rpl32_top_compact_133 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels
   35 passed, 0 failed

- Release 2.3: the clock check step misses the clock-path slew limit, as
  listed in the README's Status (0.331 ns at slow); every other step and
  the sign-off command pass.
- Release 3.2: the record item failed because commit d2297fc still held
  the figures of the layout of run R39 in ``runs/signoff.csv``; run R43's
  figures for the new layout landed in commit a3048b4. Every other item of
  the command and all 36 other steps passed, the clock check among them.
- Release 4.1 passes; release 5.1 stays open on the items that
  ``signoff/pending`` lists.

The view checks that ``make signoff`` runs after the products, with their
bad inputs, all passed; they read release 3.2's slow model at a least
``clk_core`` period of 8.344 ns, within 8.51 ns.

R45, the sign-off command of release 3.2 on the clean checkout of a3048b4:

::

   PASS  electrical   19 of 19 items passed, 337 s
   PASS  drc          3 of 3 items passed, 2048 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rpl32_top_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels

The lock check was not applicable in either checkout, which has no lock
beside it.
