R46: release 2.3's clock tree kept on its own side of the macros
================================================================

Release 2.3's layout of run R40 passed the sign-off command, but the
clock check, which extracts with the technology LEF's cut resistance and
scales the wire capacitance to the corner, read its worst ``clk_core``
edge over the 0.20 ns clock-path limit of
``constraints/rpl_top.clock_slew.sdc``:

::

   MISS  clk_core func slow clock slew 0.331 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 20 of 9049 pins over
   MISS  clk_core func typ clock slew 0.274 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 3 of 9049 pins over
   MISS  clk_core func fast clock slew 0.232 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 2 of 9049 pins over

This run rebuilt that layout byte for byte (DEF SHA-256
3a4fc68d3d79c170...), found the cause, and laid release 2.3 out again
with a tree stage that keeps each tree net on its own side of the
macros.

Cause
-----

The slow edges were tree nets routed at two to three times their half
perimeter. ``clknet_0__00734_``, the first net behind channel 0's record
gate, is driven by an ``sg13g2_buf_16`` at (714, 1068) um in the channel
between channel 0's value macros, and two of its five loads stand at
(556, 720) um, under the tag macro. Its pins span 756 um, but its wire
was 1,829 um long, 1,235 um of it on Metal5, and the path to the far
loads had 1,400 ohms. No vertical wire crosses a macro here, so the only
ways between the column's channels are the 40 um gap east of the column
and the 60 um margin west of it, and at y = 900 um the gap held 73 Metal4
wires of 71 nets on its 83 tracks. The router took that net and six other
clock nets round the column's west end. Banks 1 and 3 did the same to
nets whose loads lay on both sides of them (``clknet_leaf_21``: 704 um
span, 1,550 um of wire). The tree builder clusters sinks by plain
distance and cannot see this.

Fix
---

``flow/clock_detours.tcl`` measures, after the tree is built, each
load's shortest route that runs upright only beside the macros.

* A load whose route is 400 um or more and 1.3 times the plain distance
  moves to the tree buffer of the same source (clock port or clock gate)
  and the same level that reaches it in under half the length, with a
  fanout under 8. 16 loads moved, for example ``clkbuf_leaf_7__00734_``
  from 894 to 174 um.
* A tree buffer whose farthest load lies 800 um or more away gets a copy
  beside it on the same input: for the loads of one side where both sides
  reach 400 um, else for its loads that do. 10 nets were split, the root
  among them.

Every sink keeps its number of stages. Release 2.3's settings
(``flow/mend_133.tcl``) alone turn both on, and releases 3.2, 4.1 and 5.1
rebuilt their DEFs byte for byte (65b2edec3c8491fe..., 03e46af4bb9ecaba...,
9c864dd88459a7a7...).

Results
-------

Clock check on the layout before (run R40's) and after (this run's, DEF
SHA-256 fff1e06d18ac9dd3...):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Worst ``clk_core`` edge, slow, typical, fast (both modes)
     - 0.331, 0.274, 0.232 ns
     - 0.190, 0.144, 0.124 ns
   * - Pins over 0.20 ns at slow (walk, timer)
     - 20, 19
     - 0, 0
   * - ``clk_core`` skew and insertion delay, slow
     - 0.530, 2.528 ns
     - 0.517, 2.311 ns
   * - ``clk_trc`` skew and insertion delay, slow
     - 0.030, 0.620 ns
     - 0.028, 0.622 ns
   * - Bank clock pin lead over its read registers, tree stage
     - 0.234 ns
     - 0.220 ns
   * - Sign-off setup and hold
     - +0.121, +0.045 ns
     - +0.119, +0.051 ns
   * - Sign-off power, typical
     - 17.60 mW
     - 17.54 mW
   * - Least ``clk_core`` period of the slow model
     - 7.296 ns
     - 7.334 ns

.. image:: r46_rpl_top_routed.png

``layout_small.png`` is the same layout's small picture.

The worst edges now lie east of the banks' channel: ``clkbuf_3_1__f__00683_/A``
at 0.190 ns, behind the clock gate of net ``_00683_``, on the one-load net
of the split copy ``clock_split_5`` (1,170 um of wire). Ten more nets read
0.177 to 0.189 ns at slow.

Sign-off
--------

``make spare-signoff SPARE_SIGNOFF_FLAGS=--record``, sign-off command 1.6d:

::

   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   19 of 19 items passed, 232 s
   PASS  slack        39 of 39 items passed, 233 s
   PASS  clocks       22 of 22 items passed, 304 s
   PASS  drc          3 of 3 items passed, 1517 s
   figures: ... cell_area_um2=6.2591e+05 ... power_mw=17.545 period_ns=7.5 setup_slack_ns=0.11926 hold_slack_ns=0.050686 ...
   SIGNOFF PASS rpl_top-133-base: 31 passed; not applicable: rebuilt, levels, record

The IR drop is 0.092% on VDD and 0.048% on VSS, the routed cell area
625,912 um2, with no DRC marker and LVS clean. The record item is not
applicable in a ``--record`` run, which wrote release 2.3's figures to
``runs/signoff.csv``.

All 26 own steps passed, the clock check with every mode and corner.
``make views`` built and checked release 2.3's views: 37 checks passed,
the slow model's least ``clk_core`` period 7.334 ns within 7.50 ns.

A clean clone of commit 9b5179c rebuilt release 2.3's DEF byte for byte
(``make spare-gds``), and ``.ci/run`` on another clean clone of it, with
an empty ``HOME``, passed 25 of 25 steps in 2,191 s.

``make signoff`` on a clean clone of commit 12e7013, which adds this
record, exited 0 after 129 minutes. It rebuilt the four handed-off DEFs
byte for byte (fff1e06d18ac9dd3..., 65b2edec3c8491fe...,
03e46af4bb9ecaba..., 9c864dd88459a7a7...):

::

   SIGNOFF PASS rpl_top-133-base: 31 passed; not applicable: lock, rebuilt, levels
   26 passed, 0 failed
   SIGNOFF PASS rpl32_top_lp: 30 passed; not applicable: lock, frozen, rebuilt, levels
   37 passed, 0 failed
   SIGNOFF PASS rpl32_top_compact: 30 passed; not applicable: lock, frozen, rebuilt, levels
   35 passed, 0 failed
   SIGNOFF OPEN rpl32_top_compact_133 (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, rebuilt, levels
   35 passed, 0 failed

The view checks passed, with least ``clk_core`` periods of 7.334 ns
(2.3), 8.409 ns (3.0), 8.344 ns (3.2), 8.330 ns (4.1) and 7.097 ns (5.1).

The first sign-off run of this layout failed the equivalence, netlist,
gate-level, power and drop checks and found no parasitics for the split
nets, because each copy's net had its instance's name, which a Verilog
netlist cannot hold. The nets were renamed (``clock_split_net_N``) and
the layout built again before the run above.

Probes
------

Each is a whole layout from the floorplan, judged by the clock check at
slow in the functional mode:

.. list-table::
   :header-rows: 1
   :widths: 46 20 12 22

   * - Settings
     - Slowest edge, pins over
     - Skew
     - Other result
   * - a rule of doubled width on the 176 clock nets of 300 um span or more
     - 0.599 ns, 34
     - 0.736 ns
     - fast hold -0.109 ns; the wide nets took longer ways
   * - greatest routed length 1.5 times each clock net's span (the layout tool's own per-net limit)
     - 0.259 ns, 22
     - 0.504 ns
     - as in run R43
   * - moves from 400 um
     - 0.223 ns, 4
     - 0.523 ns
     - setup +0.066 ns
   * - moves from 600 um
     - 0.292 ns, 20
     - 0.522 ns
     - the first record gate net went round the west end again
   * - moves from 400 um, doubled width from 900 and 1,200 um spans
     - 0.351 and 0.235 ns, 8 and 4
     - 0.534 and 0.537 ns
     - fast hold -0.030 ns with 900
   * - moves from 400 um, splits from 800 um of both sides only
     - 0.250 ns, 1
     - 0.543 ns
     - one far load beside six near ones
   * - moves from 400 um, splits from 800 um (chosen)
     - 0.190 ns, 0
     - 0.517 ns
     - 
   * - moves from 400 um, splits from 900 um
     - 0.203 ns, 11
     - 0.528 ns
     - 
   * - moves from 300 um, splits from 700 um
     - 0.325 ns, 14
     - 0.519 ns
     - the first record gate net went round the west end
   * - the chosen moves and splits with the per-net length limit of 1.5
     - 0.195 ns, 0
     - 0.518 ns
     - 300/700 and 400/900 with it: 0.237 and 0.203 ns
   * - the same, and ``sg13g2_buf_16`` on every tree buffer with a 500 um route
     - 0.196 ns, 0
     - 0.568 ns
     - 300/700 and 400/700 with it: 0.207 ns and skew 0.610 ns; 400/900: 0.214 ns

The doubled width did not lower the far end's resistance enough to pay
for the longer ways (1,987 against 1,959 um, 745 against 841 ohms on
``clknet_0__00682_``). The per-net length limit and the larger drivers
helped neither the misses nor the margin, so the flow uses neither, and
the per-net limit, which is the layout tool's own command, is not kept.

What the margin means
---------------------

Release 2.3 meets the limit by 10 ps at slow. The settings beside the
chosen ones missed by 3 to 125 ps, since the router's path for a few long
tree nets round the column's ends decides their edges, so a change
elsewhere in release 2.3's layout can bring a miss back. ``make
spare-signoff``'s clock check step shows it if it does. The sign-off
command's electrical check passed on both layouts, before and after,
without showing the clock-path edges at this extraction.

Commands: ``make spare-gds``, ``make spare-clock-check``, ``make
spare-signoff SPARE_SIGNOFF_FLAGS=--record``, ``make views``, ``make
lp-gds cp-gds grade32-gds``, and for the probes the flow's stages with
``FLOW_GRADE_SETTINGS`` extended by one file and the clock check with
``CLOCK_RUNS="func:slow:skew,lanes,slew func:fast:lanes,slew"``.
