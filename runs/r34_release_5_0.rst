R34: release 5.0, first layout and sign-off
===========================================

Release 5.0 was laid out from run R33's placement with ``make
grade32-layout`` on commit 36f704e, and judged with ``make
grade32-signoff-run G32_SIGNOFF_FLAGS=--record`` and every own check of
``make grade32-signoff`` (commit e9c27f0; later commits change only the
capture-edge assertion, which leaves the synthesized netlist
byte-identical, and the documents). Detailed routing started from a
placement with no global route overflow and +1.338 ns of placed
``clk_core`` slack, and finished with no violation. The layout needed no
further run.

.. image:: r34_grade32_routed.png

Timing and clocks
-----------------

======================================  =====================  =====================
Figure                                  Release 4.0 (R31)      Release 5.0 (R34)
======================================  =====================  =====================
period                                  8.51 ns                7.50 ns
setup, slow, worst                      +0.078 ns (trc_d1[4])  +0.078 ns (trc_d0[3])
setup, slow, register to register       +0.198 ns (bank read)  +0.124 ns (shadow lookup)
log bank read, flow's extraction        one cycle              +6.322 ns in two cycles
hold, fast                              +0.054 ns              +0.066 ns
clk_core skew, insertion (slow)         0.426, 2.396 ns        0.331, 2.201 ns
clk_trc skew, insertion (slow)          0.024, 0.596 ns        0.025, 0.609 ns
slowest clock edge, slow                0.156 ns               0.159 ns
lanes, slow                             +0.016 to +0.051 ns    +0.012 to +0.051 ns
lane clock spread, slow and fast        0.011, 0.004 ns        0.006, 0.002 ns
slow model's least clk_core period      8.438 ns               7.423 ns
======================================  =====================  =====================

The worst register path at slow runs from the capture unit's
``port_address[3]`` to the dedup's ``lookup_valid``. The worst paths of
the groups that release 4.0 had within 1.01 ns of failing, with the
flow's extraction after the routed repair (``make grade32-paths``), are
+0.764 ns for the packer's bank enable (which now carries the read
issue), +0.940 ns for the event inputs into the capture unit's port gate,
and +1.419 ns for the ready outputs. No RTL change was needed for timing.
The area recovery took the routed standard cells from 631,324 to 627,409
um\ :sup:`2` with 0.3 ns kept in hand, and the views' slow model then
gives a least ``clk_core`` period of 7.423 ns, 0.077 ns inside 7.50 ns,
with the bank read's exception read by the views. The model writer leaves
the multicycle path out of its least period. Written once more from the
functional constraints alone (``flow/views.tcl`` into a scratch folder),
the slow model's least ``clk_core`` period was 8.724 ns, and the views'
slow session read -1.224 ns on the bank read.

The grade asks for no bank clock lead. With two periods the read has
6.3 ns in hand, and a lead made by delaying the read registers' clocks
would add 64 or more buffers and take time from the word's next stage
towards the drain. Each bank keeps release 4.0's ``sg13g2_buf_8`` leaf,
which clocks it a little early: the writes into the banks keep +0.764 ns
at slow (the packer's bank enable, their worst path), and hold into the
banks' inputs is met within the design's worst hold of +0.066 ns at
fast. The read registers hang on their own leaves, so the latest sink is
a packer unit register behind its gate (2.201 ns), and the bank clock
pins come 0.03 to 0.08 ns before their read registers with no lead asked.

Power
-----

``make power-table-5.0`` measured release 5.0 with release 4.0's tables
at 7.50 ns. The simulated window gives 14.325 mW against sign-off's
14.323 mW.

===================  ==================  ==================
Kind (whole)         Release 4.0 (mW)    Release 5.0 (mW)
===================  ==================  ==================
clock tree buffers   4.135               4.871
clock gates          0.171               0.190
flops                5.580               5.842
combinational        2.429               2.601
macros               0.960               0.819
total                13.275              14.323
fill window          104.421             112.757
drain window         10.349              11.778
===================  ==================  ==================

The total rose 7.9%, under the 10% that about 14.6 mW assumed. The
clock tree buffers rose 18%, the flops 5% and the logic 7%, and the macros' figure fell
from 0.960 to 0.819 mW, which was not analysed further. IR drop is 0.062%
on ``VDD`` and 0.104% on ``VSS``. DRC gave no marker of 862 rules, and LVS
is clean.

Locked bench
------------

Fifteen of the bench's 17 runs pass at 7.50 ns, the workload with an
accept rate of 1.0 and the latency check at 7.00 cycles. Two fail on the
RTL, the synthesized and the routed netlist alike::

   ERROR bench: records held in the open word after a FLUSH do not match the model at any edge of the write (EN0 cleared by an earlier write, EN1 by the FLUSH write)
   ERROR bench: no FLUSH write was judged

In ``flush_enable`` the case's bursts held 80 events, and after the bench's
680 core cycles one of channel 1's had not yet left the trace port. The
run's summary matches every accepted event later (2,295 and 1,688, none
lost). In ``random`` with seed 1 the run took 30,766 core cycles against
17,464 on the unsafe build below, wrote FLUSH once, and a reset cut that
write, so none was judged. Two probes found the cause:

* With the bank idle rule taken out of the read issue (the proof's first
  bad input, with the first assertion removed), all 17 runs pass. The
  misses therefore come from the reads that the rule holds back while
  the packer writes a bank at the next edge. During full-rate bursts the
  packer writes three or four banks at every edge, so no bank is free at
  two edges in a row.
* Release 3.1's unpatched sources at 7.50 ns (the one-cycle read) pass
  ``flush_enable`` and ``random`` with seed 1 but fail ``resets`` with
  seed 1: a trace reset asserted in test mode cut a word that the decoder
  then took as a whole record, with its top 16 bits zero. Release 5.0
  passes that run. This was not investigated further, and it is listed in
  the README as a weakness of releases 3.0 to 4.0 seen only at a clock
  ratio that they do not run at.

In the workload run the drain made 8 bank reads in the fill's 1,327
cycles, against 298 in 1,417 for release 3.1's sources at 7.50 ns, and
the trace port's use during the fill fell from 1.008 to 0.092. The ring
therefore fills sooner and ready falls about 90 cycles earlier, while
the accept rate, measured until ready falls, stays 1.0. The
``flush_enable`` case was already close at this clock: release 3.1's
unpatched sources fail it in the same way at 7.40 and 7.45 ns and pass
at 7.50 ns. Across 21 ``random`` runs at 7.40 to 7.60 ns, resets cut 4
of 53 FLUSH judgements on release 5.0 against 1 of 50 on release 3.1's
sources.

The rule is the grade's safety rule (GRADE32-1), and any other RTL change
needs its reason from a timing report, so the two runs stay in as listed
misses, and the coverage, mutant and gate-level checks that need every
run to pass stand with them in ``signoff/pending``. The sign-off run ends
SIGNOFF OPEN, with every other check passing. Keeping the drain fed
through a burst would need the packer's written words forwarded to the
drain, or more read-ahead than the ring's four read registers, which is
a change for a later release.

Coverage and mutants on the patched RTL are not signed off, because the
sign-off command measures them over passing runs only. A probe ran the
same command (``--only lock,design,bench,coverage,mutants``) on a copy of
the design file without the two failing runs: over the other 15 runs it
gave 100% of lines (485 of 485) and 97.98% of branches (194 of 198), and
caught 29 of 30 mutants and 19 of 20 control mutants. The probe's
configuration was not kept, and it does not stand in for the sign-off.
