Integration notes
=================

``rpl_top`` is delivered as a flat hard block of 2,573.1 x 1,290.1 um with
ten SRAM macros inside. You receive the GDS, a LEF abstract, the routed
netlist, SDC for the functional and the scan shift mode, a Liberty timing
model and SPEF for the slow, typical and fast corners, and the per-lane skew
report (``make views`` builds them, see the README). This page gives what
the block assumes of the chip around it. The ports and the register map are
in :doc:`interface`, and the block's function in :doc:`specification`.

Release 1.1 is a gate-level change (ECO 1) of release 1.0's routed layout,
so its outline, pins, pin order, clock trees and port budgets are those of
release 1.0, and everything on this page holds for both. Software tells
them apart by the version byte of ``ID`` (1 or 2).

Release 2.0 is the 133 MHz grade: release 1.1's function, laid out anew
with ``clk_core`` at 7.50 ns. Its outline, pins and pin order are those of
release 1.1 (the sign-off command's frozen check compares them, and the
view check compares the two abstracts pin by pin), so the chip can take
either grade without a change of floorplan or routing. It reads ``ID`` as
0x52504C02, like release 1.1. Everything on this page holds for it except
the ``clk_core`` period, given in Clocks below, and its timing models,
which are its own. The SDC files of its views set the core period to
7.50 ns in their first lines, where those of releases 1.0 and 1.1 keep
8.51 ns.

Release 2.1 is the grade laid out again with spare cells and a clock-path
slew limit of 0.20 ns, and release 2.2 is ECO 2 (``CTRL.DEDUP_OFF`` and
``ID`` version 3) made on release 2.1's layout by metal alone. Release 2.3
is release 2.2's function with the reset mend, laid out anew with spare
cells. All three keep release 1.1's outline, pins and pin order and the
grade's clocks and port budgets, so everything said of release 2.0 holds
for them, with timing models of their own. Their views add
``rpl_top.clock_slew.sdc``, which holds the slew limit for both modes.
``make views`` builds the views of release 2.3, the hand-off. The views
of releases 1.0 to 2.2 build at commit ad3603a.

The reset mend of releases 2.3, 3.2, 4.1 and 5.1 changes what you see at
the ports in two cases. ``reg_ack`` never rises while ``rst_core_n`` is
low: an access cut by a core reset is performed after it and acknowledged
at the third ``clk_dbg`` edge after ``rst_core_n`` rises or later, once the
core domain has performed it, in the test mode too. A drain restart reaches the trace lanes at the second rising
``clk_trc`` edge after ``rst_trc_n`` falls, so every lane clock edge
before then keeps its data through its window. The register map and
``ID`` values are unchanged, so software cannot tell a mended release from
the one it replaces.

``rpl32_top`` (release 3.0, and releases 3.1 and 3.2 in its place) is a second
product of the family: release 2.2's function with a 32 KiB ring, at the
117.5 MHz core clock, in a larger block of its own. Its ports, clocks, resets, port budgets, trace
port and test modes are ``rpl_top``'s, so everything on this page holds
for it except its outline, the place of its core clock pins, its power
figures and its views, which rpl32_top below gives.

``rpl32_top_compact`` (release 4.0, and release 4.1 in its place) is the third product: release 3.1's
function in a smaller block with pins of its own, described in
rpl32_top_compact below. Everything said of ``rpl32_top`` holds for it
except its outline, pin places, power figures and views.

Releases 5.0 and 5.1 are the 133 MHz grade of ``rpl32_top_compact``, in
its slot and under its name, described in rpl32_top_compact at 133 MHz
below.

Spare cells and metal-only fixes
--------------------------------

From release 2.1 the base layers hold 56 clusters of spare cells, each
with two ``sg13g2_dfrbp_1`` flops, a multiplexer, two NAND2, two NOR2, two
inverters, an AOI21, an OAI21, an XOR2, an AND2 and an ``sg13g2_buf_4``,
with two tie-low and two tie-high cells and two antenna diodes. Every
standard cell lies within 250 um of a cluster. The combinational spares
have their inputs tied and their outputs open. The spare flops are clocked
from an ungated leaf of the tree of the registers around them and reset by
that domain's synchronized reset, with D tied low, and they are on no scan
chain.

A fix by metal alone rewires spare pins and the nets that they join on
Metal1 to Metal4 and their vias. It adds, removes, moves and resizes no
cell, leaves the clock and reset trees as they are, and keeps Metal5,
Via4, TopVia1 and TopMetal1, so the masks of the base layers and from
Via4 up are reused. The changed nets are routed in a session of their own
in which every other net is held, and their wiring is spliced back
(``flow/eco2.tcl`` and the two scripts that follow it). A net that is
already routed on Metal5 cannot gain or lose a pin that way, so a fix takes
a copy of its signal, or a spare copy of the gate that drives it.

ECO 2 changes only Metal1 to Metal4 and their vias. It uses 12 spares: a
``clk_core`` spare flop for ``DEDUP_OFF`` with a multiplexer as its write
enable, an AOI21 and inverters for its read-back in ``CTRL`` bit 3, an
inverter and a NAND2 for ``ID`` bit 0, an AND2 that copies the ``CTRL``
address decode, an AND2 ahead of each channel's registered hit, and two
buffers on the long net to the channels. The flop that holds ``DEDUP_OFF``
is a spare flop, so it is on no scan chain: scan does not load or observe
the bit, and a scan test leaves it as the last functional clock left it.
The scan shift check still passes through every chain of release 2.2.

Clocks
------

=============  ============================  ==========================================
Clock          Source                        Relation
=============  ============================  ==========================================
``clk_core``   the chip's clock pad,         asynchronous to ``clk_trc`` and
               117.5 MHz (8.51 ns), the      ``clk_dbg``
               lockstep pairs' clock;
               133.3 MHz (7.50 ns) for
               releases 2.0 to 2.2 of
               ``rpl_top``
``clk_trc``    a second clock pad, 100 MHz,  asynchronous to both others
               duty cycle 50 +/- 0.5% at
               the block's pin
``clk_dbg``    the debug access port,        asynchronous to both others
               25 MHz
``trc_clk0``,  divided in the block from     outputs, center-aligned with their data
``trc_clk1``   the falling edge of
               ``clk_trc``, 50 MHz
=============  ============================  ==========================================

The trace window rests on the ``clk_trc`` duty cycle. The data leaves on the
rising edges of ``clk_trc`` and the lane clocks on its falling edges, so the
5.0 ns offset between a data bit and its lane clock edge is the high time of
``clk_trc``. A duty error of 0.5% moves every lane clock edge by 50 ps,
which the lane clocks' 100 ps of uncertainty covers. A larger error eats
directly into the +/-300 ps window, so the chip's clock path to the
``clk_trc`` pin must hold the duty cycle within 50 +/- 0.5%.

Every crossing between the clocks is synchronized inside the block. Declare
the three input clocks asynchronous in the chip's constraints, as the
block's SDC does.

Resets
------

Each reset is asynchronous, active low, and synchronized inside the block.
Every clock must run while its reset is asserted, and each reset must be
released away from a rising edge of its own clock.

================  ================================  ==========================================
Reset             Minimum length                    A reset of this domain alone
================  ================================  ==========================================
``rst_core_n``    10 ``clk_core`` cycles (85.1 ns)  returns every register to its reset value,
                                                    loses the words not yet sent, and restarts
                                                    both channels and the trace port
``rst_trc_n``     10 ``clk_trc`` cycles (100 ns)    starts a drain restart: ready falls, unsent
                                                    words are lost, ``LOST`` is set if a word
                                                    was lost, and both channels restart
``rst_dbg_n``     4 ``clk_dbg`` cycles (160 ns)     returns the register port front end to idle
================  ================================  ==========================================

The edge at which ready rises again after each reset is given in
:doc:`interface` (Ready after a reset).

Port budgets
------------

All budgets are at the block's pins, against the clock named, with the
clock's insertion delay inside the block already counted. They are the
same for every release. The ``clk_core`` budgets are absolute, so at
release 2.0's 7.50 ns the chip keeps the same 3.8 ns and 3.4 ns outside
the block. Inputs are
driven by ``sg13g2_buf_4`` and outputs see 20 fF unless the table says
otherwise.

=============================  ==========  =================================
Ports                          Clock       Budget
=============================  ==========  =================================
``evN_valid``, ``evN_type``,   clk_core    input delay 3.8 ns (max), 0 (min)
``evN_addr``, ``evN_value``,
``evN_icount``
``evN_ready``, ``irq``         clk_core    output delay 3.4 ns (max), 0 (min)
``reg_*``                      clk_dbg     input and output delay 20 ns
``trc_d0``, ``trc_d1``         lane clock  +/-4.7 ns on both edges, 40 fF load
``trc_clk0``, ``trc_clk1``     --          40 fF load
``scan_in``, ``scan_out``      each chain  10 ns in scan shift at 25 MHz
=============================  ==========  =================================

``evN_icount`` must be valid on every cycle, not only with an event, and
must rise by at most 4 per core cycle.

Trace port
----------

At the block's pins each data bit switches within +/-300 ps of its lane
clock's edge less 5.0 ns, at the slow and the fast corner, with 40 fF on
every trace port, and the two lane clocks are within 1.0 ns of each other.
The per-lane skew report gives every bit and edge. What the chip adds
between the block's pins and the board is outside that window: the skew
between a lane's pads, the routing from the block to the pad ring, and the
board's trace lengths. Route each lane's nine signals to adjacent pads with
matched lengths. The lane clocks stop low when the drain has no words, so
the pad ring must not need a free-running clock on them.

Power
-----

The block's supply pins are its TopMetal1 stripes (``VDD`` and ``VSS``, 5 um
wide at a 75.6 um pitch), which run over the whole block. Metal5 carries
the macros' grids. Connect the chip's grid to the TopMetal1 stripes from
TopMetal2 with vias along their length.

The static IR-drop limit of 3% per rail is shared between the block and the
chip's grid, because their drops add. The block's own grid drops, with
ideal supplies on its TopMetal1 stripes, are these (sign-off, typical
corner, sustained workload), and the chip's grid may take the rest of the
3%, up to the TopMetal1 stripes.

===================================  ==========  ==========  ==========  ======
Product and release                  Power       ``VDD``     ``VSS``     Run
===================================  ==========  ==========  ==========  ======
``rpl_top`` release 2.2 (and 2.1)    17.88 mW    0.048%      0.039%      R20
``rpl32_top`` release 3.0            19.11 mW    0.080%      0.043%      R23
``rpl32_top`` release 3.1            15.36 mW    0.084%      0.049%      R27
``rpl32_top_compact`` release 4.0    13.28 mW    0.037%      0.069%      R31
``rpl32_top_compact`` release 5.0    14.32 mW    0.062%      0.104%      R34
``rpl_top`` release 2.3              17.54 mW    0.092%      0.048%      R46
``rpl32_top`` release 3.2            14.91 mW    0.062%      0.044%      R43
``rpl32_top_compact`` release 4.1    13.66 mW    0.032%      0.074%      R39
``rpl32_top_compact`` release 5.1    14.16 mW    0.070%      0.064%      R39
===================================  ==========  ==========  ==========  ======

Release 1.0 drew 15.2 mW with 0.047% and 0.080% (run R7).

TopMetal2 is left to the chip. Where you run TopMetal2 lines wider than
5 um side by side over the block for more than 50 um, keep them 5 um apart,
as the kit's rule TM2.bR requires, in power straps and rings too.

Pins
----

Events enter on the west edge, facing the cores. The trace port leaves on
the east edge, facing the pad ring, lane 0 above lane 1 with each lane's
clock in the middle of its data pins. The register port and ``clk_dbg`` are
on the north edge over the channel between the upper banks, ``clk_core`` and
``rst_core_n`` at the north centre, ``clk_trc`` and ``rst_trc_n`` at the east
centre, and the test ports on the south edge. Signal pins are on Metal2 and
Metal3.

Test
----

``test_mode`` and ``scan_en`` must be 0 in the functional mode. In scan shift
both are 1 and every clock runs at 25 MHz. With ``test_mode`` = 1 and
``scan_en`` = 0 the block works as in the functional mode, except that each
reset acts straight from its port, so the edge counts of :doc:`interface`
(Ready after a reset) do not apply.

=======  ============  ==========================================
Chain    Clock         Flops in release 2.3
=======  ============  ==========================================
0 to 5   ``clk_core``  870 each but chain 5, which holds 868
6        ``clk_trc``   96, the two falling-edge lane dividers first
7        ``clk_dbg``   63
=======  ============  ==========================================

rpl32_top
---------

``rpl32_top`` is a flat hard block of 2,897.1 x 1,448.8 um (4.197
mm\ :sup:`2`) with the same ten-macro arrangement, its log banks being
1024x64 macros. Its views are ``rpl32_top.gds``, ``rpl32_top.lef``,
``rpl32_top.v``, the SDC files of both modes and ``rpl32_top.clock_slew.sdc``
(core period 8.51 ns), Liberty and SPEF for the slow, typical and fast
corners and its own per-lane skew report, which ``make views-3.0`` builds
into ``build/views-3.0/``. Its GDS cell, abstract and Liberty cell are
named ``rpl32_top``, so they never clash with ``rpl_top``'s.

Every pin has the name, direction, layer and edge of ``rpl_top``'s, and
each edge keeps its order, at the new edge lengths. On the north edge the
register port lies over the channel between the upper banks, from x =
1,427 to 1,827 um, and ``clk_core`` and ``rst_core_n`` lie 120 um or more
west of it, near x = 1,297 um, not at the edge's centre. The view check
compares the abstract's pins with release 2.2's by name and edge.

Its clocks, resets, port budgets, trace port, supply pins and test modes
are ``rpl_top``'s at 117.5 MHz. Its scan chains 0 to 5 hold 872 flops
each but chain 5, which holds 867, and in release 3.2 chain 6 holds 96 and
chain 7 63 (93 and 61 in releases 3.0 and 3.1), and
the ``DEDUP_OFF`` flop is on chain 2, so scan loads and observes it. The
slow model's least ``clk_core`` period is 8.388 ns (after run R23),
against the 8.51 ns target.

Releases 3.1 and 3.2 replace release 3.0 with the same views under the
same names, which ``make views-3.2`` builds for release 3.2 into
``build/views-3.2/``. Their abstract has release 3.0's size and every
pin's layer and shape, supplies included, and the view check compares the
two. Release 3.1's slow model's least ``clk_core`` period is 8.375 ns (run
R28) and release 3.2's is 8.344 ns (run R44). Release 3.1 draws 15.36 mW on the
sustained workload where release 3.0 draws 19.11 mW (see Power), and
release 3.2 draws 14.91 mW (run R43). Their timing models are their own, so time the
chip again with them.

Timing models
-------------

Each corner's SPEF is the routed block's nominal extraction, with the
technology LEF's via resistance, and every capacitance scaled to the
corner (1.12 at slow, 1.0 at typical, 0.88 at fast), because the kit's
extraction rules have one corner only.

The Liberty models are written from the routed block, one corner per
session, for the functional mode only. Each release's models are its own.
The least ``clk_core`` period in the slow model is 7.431 ns for release
2.0 (run R16), 7.334 ns for release 2.1 (after run R19) and 7.334 ns
for release 2.3 (run R46), against
7.803 ns for release 1.1, and the view check of each release of the grade
fails if it exceeds 7.50 ns. They leave out the bounds that the
SDC puts on the crossings between the clocks (exceptions with ``-through``
or ``-to``), so a crossing appears in them as an ordinary path. At the chip
level, keep the three input clocks asynchronous and add no timing between
them. Scan shift timing must be taken from the netlist, the SPEF and the
shift SDC, since no model covers it.

The SDC files of every release load on their own in a static timing
session, with the delivered netlist as the top design and its SPEF, and
need no other script, variable or setting. Each file fixes its release's
core period and propagates every clock through the routed trees. Budgets
against ``clk_core``, ``clk_trc`` and ``clk_dbg`` count from the clock pin
of one register of that clock, named near the top of the file and given to
``set_input_delay`` and ``set_output_delay`` as ``-reference_pin``. Each is
the register nearest its clock's mean arrival at the slow, typical and fast
corners together (2 ps or less from the mean at each corner for release
1.0), so the files time the ports as the block's sign-off did. Read a mode's
file first, then the release's other SDC files, then the corner's SPEF.
Every views target reads its files back in this way in OpenSTA, with the
slow SPEF and no access to the sign-off installation, and fails on any
error or warning and on any file that reads the environment or sources a
script.

rpl32_top_compact
-----------------

``rpl32_top_compact`` (release 4.0) is release 3.1's function, registers,
``ID`` (0x52504C13), clocks, resets, port budgets, trace port and test
modes in a flat hard block of 2,594.2 x 1,297.6 um (3.366 mm\ :sup:`2`),
303 x 151 um smaller than ``rpl32_top``, with the same ten macros in the
same arrangement. It is not a drop-in replacement for ``rpl32_top``: its
pins keep their names, directions, layers, edges and order, but sit at
new places along the shorter edges. Its views are ``rpl32_top_compact.gds``
(top cell ``rpl32_top_compact``), ``rpl32_top_compact.lef``,
``rpl32_top_compact.v`` (module ``rpl32_top_compact``), the SDC files of
both modes and ``rpl32_top_compact.clock_slew.sdc`` (core period 8.51 ns),
Liberty (cell ``rpl32_top_compact``) and SPEF for the slow, typical and
fast corners, and its per-lane skew report, which ``make views-4.1``
builds for release 4.1, on release 4.0's die and pins, into
``build/views-4.1/``. A library can hold ``rpl32_top`` and
``rpl32_top_compact`` side by side, and neither fits the other's slot by
name. The views check reads the name back from every view, compares the
abstract with the routed layout in size and in every pin, the GDS with the
signed-off GDS shape for shape, and the netlist with the signed-off
netlist by equivalence.

===========  ============================================================
Edge         Pins (die coordinates)
===========  ============================================================
west         ``ev0_*`` from y = 662.3 to 1,121.0 um, ``ev1_*`` from 169.3 to
             661.5 um, ``ev0_ready``, ``ev1_ready`` and ``irq`` at 661.5 to
             663.2 um
north        ``clk_core`` at x = 1,317.6 um, ``rst_core_n`` at 1,336.8 um,
             the register port with ``clk_dbg`` and ``rst_dbg_n`` from 1,457.8
             to 1,857.1 um
east         lane 0 from y = 692.6 to 699.3 um with ``trc_clk0`` at 695.9 um,
             ``clk_trc`` at 658.1 um, ``rst_trc_n`` at 638.8 um, lane 1 from
             619.5 to 626.2 um with ``trc_clk1`` at 622.9 um
south        ``test_mode``, ``scan_en``, ``scan_in*`` and ``scan_out*`` from
             x = 1,197.6 to 1,396.3 um
===========  ============================================================

Its supply pins are the TopMetal1 straps of ``rpl32_top``'s grid (5 um at
a 75.6 um pitch), 40 of ``VDD`` and 38 of ``VSS`` on the smaller die, and
it draws 13.28 mW on the sustained workload (see Power). Its scan chains
hold the same counts of flops as ``rpl32_top``'s. Its slow model's least
``clk_core`` period is 8.438 ns (run R31). Its timing models are its
own, so time the chip with them.

Release 4.1 replaces release 4.0 in the same slot with the reset mend,
laid out anew from release 3.2's netlist with release 4.0's settings, so
its outline and pins are release 4.0's. ``make views-4.1`` builds its
views into ``build/views-4.1/``. It draws 13.66 mW (run R39) on the sustained
workload, and its slow model's least ``clk_core`` period is
8.330 ns (run R39).

rpl32_top_compact at 133 MHz
----------------------------

Release 5.0 is the 133 MHz grade of ``rpl32_top_compact``: release 4.0's
function, registers, ``ID`` (0x52504C13), clocks other than ``clk_core``,
resets, port budgets, trace port, test modes, outline and pins, with
``clk_core`` at 7.50 ns. It is a drop-in for release 4.0's slot. Its
outline, pins and pin order are release 4.0's (the sign-off command's
frozen check compares them with release 4.0's routed layout, and the view
check compares the two abstracts pin by pin), and its views carry the same
name, ``rpl32_top_compact``, so a chip holds one grade or the other, never
both. Release 5.1 is the same grade with the reset mend, in release 4.1's
slot, and ``make views-5.1`` builds its views into ``build/views-5.1/``.
What follows holds for both, with release 5.1's figures where they
differ.

Both grades read ``ID`` as 0x52504C13, so software cannot tell them apart.
The views can: ``release.txt`` names release 5.0 and the 133 MHz grade,
the SDC files of both modes set the core period to 7.50 ns in their first
lines where release 4.0's keep 8.51 ns, and release 5.0's views add
``rpl32_top_compact.bank_read.sdc``. That file holds the two-cycle log
bank read inside the block (a multicycle path from each bank's clock pin
to its read registers). It changes nothing at the block's ports, but read
it with the other two files whenever you time the block from its netlist
and SPEF, or the bank reads show about 0.8 ns short. The Liberty models
already leave those paths out: the slow model's least ``clk_core`` period
is 7.423 ns for release 5.0 (run R34) and 7.097 ns for release 5.1 (run
R39). Time the chip with the grade's own models and a
``clk_core`` of 7.50 ns or more.

A chip whose lockstep pairs run at 117.5 MHz takes release 4.0, and one
that runs them at 133.3 MHz takes release 5.0. Release 5.0 was laid out
and judged at 7.50 ns alone. Its trace port carries a burst's records
later than release 4.0's. The drain reads nothing while the packer writes
every bank at every other edge or more often, that is at two or more ring
words in each cycle. Full records on one channel and hit tokens on the
other (8 units a cycle) already carry no ring word out of the port in a
700-cycle burst, and full records at 80% valid on both channels, with
random gaps, carry between a third and three fifths of the 200 MB/s during
200- and 700-cycle bursts (see :doc:`specification`, Drain rate). The
grade is not signed off while two runs of the locked bench miss on that
(see the README's status). It draws 14.32 mW on the sustained workload at
7.50 ns (see Power).
