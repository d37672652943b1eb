R20: release 2.2, ECO 2 by metal alone
======================================

ECO 2 adds ``CTRL.DEDUP_OFF`` and ``ID`` version 3 to release 2.1's routed
layout (run R19) with spare cells only (commit b3302ab and the Makefile
fixes after it). ``make eco2-signoff ECO2_SIGNOFF_FLAGS=--record`` built
the patched sources, synthesized them at 7.50 ns, made the metal change and
ran the sign-off command and every own check of release 2.1 on it.

The scripts were first written and tried on R18's layout, where the ECO
took 12 spares and rerouted 29 nets. On R19's layout the first run stopped:

::

   Error: eco2.tcl, 877 eco2: no copy of _14693_ can take a load

``_14693_``, the only ``CTRL`` address decode in true polarity, has three
loads but part of its wire on Metal5, so it cannot gain a pin without a
change of a held layer, and it has no buffered copy. The script now lets a
free spare of the driving gate's kind copy that gate on the same inputs
(``spare_49_and`` copies the AND2 ``_31723_``, 323 um away), and, where no
such copy fits, lets a spare buffer take one of a full copy's loads.

::

   eco2: every copy of _14693_ is full or held, so spare_49_and copies _31723_ on its inputs, 323 um from it and the load
   eco2: 12 spares used: spare_16_flop_1, spare_16_mux, spare_28_and, spare_29_buffer, spare_29_inverter_0, spare_29_nand_0, spare_45_and, spare_46_buffer, spare_49_and, spare_49_aoi, spare_49_inverter_0, spare_49_inverter_1
   eco2: cells added 0, removed 0, moved 0, resized 0
   eco2: nets changed 31, nets rerouted 31
   eco2: 0 routing violations
   eco2: 0 antenna violations
   eco2: largest fanout 8, 0 nets over 8
   SIGNOFF PASS rpl_top-133-eco2: 31 passed; not applicable: rebuilt, levels, record
   20 passed, 0 failed

.. image:: r20_eco2_cells.png

The red marks are the 12 spares used. The flop (``spare_16_flop_1``) is a
``clk_core`` sink of release 2.1's tree, 184 um from the enable registers,
and on no scan chain. The 31 changed nets are 13 new nets, 9 tie nets that
lost loads and 9 existing nets that gained or lost a pin. They were routed
on Metal2 to Metal4 alone, with every other net held.

Held layers
-----------

The frozen check compared the final DEF with release 2.1's:

::

   ports | 0 changes
   pins | 0 changes
   pin_order | 0 changes
   outline | 0 changes
   base_layers | 0 changes
   clock_tree | 0 changes
   layer/Metal5 | 0 changes
   layer/Via4 | 0 changes
   layer/TopVia1 | 0 changes
   layer/TopMetal1 | 0 changes
   nets_rerouted | 31 (at most 50)

Equivalence proved 5,372 of 5,372 registers, 54 outputs and 2,984 macro
inputs equal to the ECO 2 sources' netlist. The fault that takes the gate
out of channel 1 was caught by the run ``dedup``:

::

   eco2_gate_one_channel | caught by bench:run/test=dedup,period_ns=7.50: BENCH FAIL, after: 4043.94 ns ERROR bench: ch1: bus read accepted at W-1 of the CTRL write ...

Sign-off figures
----------------

==================================  ===============  ===============
Figure                              R19 (2.1)        R20 (2.2)
==================================  ===============  ===============
worst setup, slow (ns)              +0.072           +0.072
log bank read, slow (ns)            +0.139           +0.139
worst hold, fast (ns)               +0.048           +0.048
clk_core skew, insertion (ns)       0.477, 2.743     0.477, 2.744
slowest clock edge, slow (ns)       0.193            0.193
IR drop, VDD and VSS                0.048%, 0.039%   0.048%, 0.039%
power at typical (mW)               17.88            17.88
mutants, all and control            29/30, 19/20     29/30, 19/20
synthesis cells (sign-off count)    22,492           22,343
DRC, LVS                            0, clean         0, clean
==================================  ===============  ===============

The ECO 2 sources synthesize to fewer cells than release 2.1's netlist,
which counts for the equivalence and size checks only: the layout keeps
release 2.1's cells. The slowest path through the spares has 1.125 ns of
setup slack at slow and 0.177 ns of hold at fast, so the worst paths are
those of release 2.1. The lane windows and the lane clock spread are equal
to R19's (``build/eco2/flow/lane_skew.rpt``).

Not run in R20: the hand-off views and their read-back check, which ran
afterwards (``make views``), and the release bars (``--release``).
