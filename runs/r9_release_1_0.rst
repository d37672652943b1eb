R9: release 1.0
===============

Release 1.0 is commit bfd9f59. On a clean checkout of it, with ``build/``
linked to a new empty folder, these ran in order, each to its end:

1. ``make signoff SIGNOFF_FLAGS=--record``: every stage from the RTL to the
   GDS, the sign-off command (SIGNOFF PASS, 29 checks) and all 18 own
   checks with their bad inputs. It wrote ``runs/signoff.csv``, which came
   out equal to R7's, because the layout is rebuilt exactly at a fixed
   thread count.
2. ``make views test-check-views``: the hand-off views and their read-back
   check, which also failed as it must on an abstract without ``irq``.
3. ``signoff run signoff/rpl_top.toml --release``: the release bars, with
   the record compared against ``runs/signoff.csv``.

::

   SIGNOFF PASS rpl_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   18 passed, 0 failed
   views: every check passed
   PASS: the missing pin was caught
   PASS  record       19 of 19 items passed
   SIGNOFF PASS rpl_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals R7's (the README's table). At the release the extra
bench does not count, and the mutant check reported three survivors,
number 13 of the whole draw and numbers 100 and 108 of the control draw
(29 of 30 and 18 of 20 caught), above the bars of 85% and 70%.

Views
-----

The per-lane skew report is ``r9_lane_skew.rpt`` beside this record. The
read-back check of the other views gave:

::

   PASS  abstract has all 418 ports
   PASS  abstract signal pins match the ports' directions and lie on Metal1 to Metal5
   PASS  abstract VDD pin on TopMetal1
   PASS  abstract VSS pin on TopMetal1
   PASS  abstract blocks Metal1 to Metal5
   PASS  slow parasitics cover every net with a load (208 drivers without a load have none)
   PASS  slow model times 395 ports by 793 arcs from 3 clocks
   views: slow model, 264 delay tables, mean first entry 1.292 ns, least periods
          {clk_core 7.66324} {clk_dbg 3.68094} {clk_trc 7.81343}
   views: typ model, 264 delay tables, mean first entry 0.796 ns, least periods
          {clk_core 4.82595} {clk_dbg 2.72192} {clk_trc 4.76267}
   views: fast model, 264 delay tables, mean first entry 0.518 ns, least periods
          {clk_core 3.21576} {clk_dbg 2.16869} {clk_trc 3.09058}
   PASS  models' delays and clock periods fall in the order slow, typ, fast

The SPEF of each corner is the nominal extraction with its capacitance
scaled by 1.12, 1.0 and 0.88, and each model is built on its own corner's
SPEF in a session of its own. The models cover the functional mode and
leave out the crossing bounds. No view is committed. The GDS, netlist,
SPEF and Liberty rebuild from this commit with ``make views``.
