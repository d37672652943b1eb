R43: release 3.2's clock tree laid out anew, and probes on release 2.3's
========================================================================

Run R42's clock check, which extracts with the technology LEF's cut
resistance and scales the wire capacitance to the corner, found releases
2.3 and 3.2 over the 0.20 ns clock-path slew limit of
``constraints/rpl_top.clock_slew.sdc`` (0.331 and 0.210 ns at slow) and
release 3.2's latest ``clk_core`` sink at 3.154 ns against the 3.0 ns
insertion target. This run laid release 3.2 out again with a new clock
tree, and probed release 2.3's tree without finding a layout that meets
the limit.

Release 3.2
-----------

Cause. Release 3.2's tree is deep: the latest sink, a read register of
bank 3, had 9 tree buffers between the ``clk_core`` root and its clock
gate, 4 more behind the gate and the bank's delayed read leaf, each about
0.15 to 0.21 ns at slow. On the same routed database the latest sink
came at 2.059 ns timed with no wire at all, at 2.836 ns with the tree
stage's placement estimate and at 3.154 ns with the extracted wires, so
the routed wires added about 1.1 ns. The trunk already runs on Metal4 and
Metal5 (158 mm of the 169 mm of wire on nets above the registers), so a
higher layer does not help, and the probes below show that a wider wire
does not either: capacitance to the neighbours is the larger part.

Probes. Each is a whole layout from the floorplan on, with one settings
file added after ``flow/rpl32_lp.tcl``, judged by the clock check at slow:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Settings
     - Latest sink
     - Slowest edge
     - Skew
     - Result
   * - none (the handed-off layout of run R39)
     - 3.154 ns
     - 0.210 ns
     - 0.526 ns
     - misses both
   * - ``clock_tree_ndr half``
     - 3.096 ns
     - 0.251 ns
     - 0.484 ns
     - misses both; the gated trees' lower levels keep plain spacing
   * - ``clock_tree_ndr full``
     - 3.010 ns
     - 0.174 ns
     - 0.425 ns
     - misses the insertion target by 10 ps
   * - ``full``, and the rule's wires twice as wide on Metal2 to Metal5
     - 3.102 ns
     - 0.159 ns
     - 0.463 ns
     - misses; the wider wires add capacitance (script not kept)
   * - ``full``, ``bank_read_clock_buffer sg13g2_buf_4``
     - 3.050 ns
     - 0.149 ns
     - 0.438 ns
     - misses
   * - ``full``, ``clock_tree_slew_aim 0.14``
     - 2.844 ns
     - 0.280 ns
     - 0.421 ns
     - misses the slew limit at two pins
   * - ``full``, ``clock_tree_slew_aim 0.13``
     - 2.896 ns
     - 0.167 ns
     - 0.532 ns
     - meets every clock target; handed off

The handed-off settings are ``flow/rpl32_lp_clock.tcl``, which only
release 3.2 takes (``LP_RELEASE_SETTINGS`` in the Makefile), so releases
4.1 and 5.1 keep their trees. ``clock_tree_ndr`` (default ``none``, as
before) sets the tree builder's routing rule, which doubles the spacing
and keeps the width. The latest sink now has 7 tree buffers between the
root and its clock gate.

The layout: ``make lp-gds`` on the committed sources gives a DEF with
SHA-256 65b2edec3c8491fe208ce3c13219ec0c9bd08dc1f2a4fd23e24491c91bdc16e3,
built three times in this run with the same bytes.

``make lp-signoff LP_SIGNOFF_FLAGS=--record`` ran whole on that layout:
``37 passed, 0 failed``. The sign-off command (1.6d):

::

   PASS  electrical   19 of 19 items passed, 626 s
   PASS  slack        39 of 39 items passed, 627 s
   PASS  clocks       22 of 22 items passed, 853 s
   PASS  power        5 of 5 items passed, 1095 s
   PASS  lvs          11 of 11 items passed, 1104 s
   PASS  drc          3 of 3 items passed, 2126 s
   SIGNOFF PASS rpl32_top_lp: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` was not applicable because the working tree held the
uncommitted settings file; the figures went to ``runs/signoff.csv``
(setup +0.095 ns, hold +0.067 ns, 14.91 mW, 644,030 um\ :sup:`2` of
cells). The clock check of the same step list, at slow:

::

   PASS  clk_core slow skew 0.532 ns, limit 0.6
   PASS  clk_core slow insertion delay 2.896 ns, limit 3.0
   PASS  clk_trc slow skew 0.030 ns, limit 0.5
   PASS  clk_trc slow insertion delay 0.479 ns, limit 2.7
   PASS  lane clocks slow trc_clk0 against trc_clk1: 0.009 ns apart, limit 1.0
   PASS  clk_core func slow clock slew 0.167 ns at clkbuf_3_5_0_clk_core_port14634/A, limit 0.200, 0 of 11127 pins over
   PASS  timer func slow: 0 pins over a slew limit of the constraints or Liberty
   PASS  clk_core shift slow clock slew 0.167 ns at clkbuf_3_5_0_clk_core_port14634/A, limit 0.200, 0 of 11127 pins over
   PASS  timer shift slow: 0 pins over a slew limit of the constraints or Liberty

At typical and fast the slowest ``clk_core`` edge is 0.130 and 0.110 ns,
with no pin over in either mode. The bank lead check gives leads of
0.150 ns (bank 3) to 0.204 ns (bank 0) at the earliest read register,
against 0.12 ns. The sign-off command's electrical check, with its own
parasitics, passes the slew at every corner.

.. image:: r43_lp_routed.png

Release 2.3
-----------

Cause. Release 2.3's tree was built to the 0.20 ns limit itself on
placement wires. Behind the routed repair's sizing the slow edges are
tree nets driven by ``sg13g2_buf_16`` whose loads lie far apart, with
1,100 to 2,100 um of routed wire, on Metal4 and Metal5: the net of
``clkbuf_0__00734_`` (channel 0's record gate tree) spans 393 by 363 um
and has 1,812 um of wire, and the leaf ``clkbuf_leaf_0_clk_core_port15281``
drives clock gates of both channels, 840 um apart. The die is crowded:
with the tree builder's rule of doubled spacing the global router
reported 7% of the die asking for more than detailed routing can fill,
up to 138% near (748.8, 475.2) um, and the rule's nets took detours.

Probes, each a whole layout with settings after ``flow/mend_133.tcl``
(the last three with the scripts of ``r43_release_2_3_probes.patch``),
judged by the clock check at slow:

.. list-table::
   :header-rows: 1
   :widths: 40 16 10 10 24

   * - Settings
     - Slowest edge, pins over
     - Skew
     - Latest sink
     - Other result
   * - none (the handed-off layout of run R40)
     - 0.331 ns, 20
     - 0.530 ns
     - 2.528 ns
     - signed off by the command
   * - ``clock_tree_ndr full``
     - 0.554 ns, 20
     - 0.779 ns
     - 2.690 ns
     - rule nets detour round the crowded channels
   * - ``clock_tree_slew_aim 0.12``, ``clock_tree_places {}``
     - 0.222 ns, 1
     - 0.603 ns
     - 3.354 ns
     - setup -0.056 ns after the routed repair
   * - ``clock_tree_slew_aim 0.14``, ``clock_tree_places {}``
     - 0.253 ns, 4
     - 0.712 ns
     - 3.103 ns
     - setup -0.070 ns
   * - a repeater halfway along each wire over 0.18 ns (script not kept)
     - 0.420 ns, 19
     - 1.064 ns
     - 3.155 ns
     - the repeaters delay whole branches
   * - ``clock_length_factor 1.5``
     - 0.259 ns, 22
     - 0.504 ns
     - 2.458 ns
     - setup +0.212, hold +0.073 ns
   * - the same, ``clock_wire_slew_limit 0.18``, ``bank_read_clock_group 4``
     - 0.257 ns, 4
     - 0.523 ns
     - 2.429 ns
     - setup +0.133, hold +0.034 ns; best
   * - the same, ``clock_wire_rounds 2``
     - 0.387 ns, 16
     - 0.627 ns
     - 2.532 ns
     - fast hold -0.062 ns
   * - the same, limit 0.17, ``clock_wire_rounds 3``
     - 0.393 ns, 38
     - 0.678 ns
     - 2.566 ns
     - fast hold -0.058 ns

Probes not in the table: one copy for all the loads over the limit
(0.352 ns, skew 0.598 ns, since those loads lay on both sides of the
driver); the length limit at 1.3 with copies (0.269 ns, 9 pins, skew
0.571 ns); the length limit at 1.5 with that single copy (0.267 ns, 16
pins); and the tree builder's longest wire between two tree cells set to
300 and 400 um (script not kept), whose trees the check read with 3.7 ns
of skew, which was not looked into further. An aim of 0.12 ns that kept
``clock_tree_places`` stopped at the tree stage, because the buffer that
it names does not exist in the new tree, so the aims in the table drop
it. ``clock_length_factor`` gives
every clock net a greatest routed length of that multiple of its pins'
half perimeter, which the router also routes first. The copies give each
load over ``clock_wire_slew_limit`` behind an ``sg13g2_buf_16`` a copy of
that buffer beside it on the same input; the rounds extract again after
the repair's routing and mend what is still over. The copies move the
load onto the net above and the rounds did not converge. The first two
rows of the patch's probes ran earlier states of its scripts (the length
limit set before the incremental route only, and the copies before they
were a procedure); the patch holds the state that the last two ran.

None of these meets the limit with skew, insertion delay and timing kept,
so release 2.3 keeps the layout that run R40 signed off (DEF SHA-256
3a4fc68d3d79c170..., rebuilt in this run byte for byte) and the miss stays
listed: 0.331 ns at slow, 0.274 ns typical, 0.232 ns fast. Its likely
mend is a tree built anew from a floorplan with room for the clock in
the channels beside the value macros, which this run did not try.

Commands: ``make lp-gds``, ``make lp-signoff LP_SIGNOFF_FLAGS=--record``,
``make spare-gds``, and for the probes the flow's stages with
``FLOW_GRADE_SETTINGS`` extended by one file and the clock check with
``CLOCK_RUNS="func:slow:skew,slew func:typ:slew func:fast:slew"``.
