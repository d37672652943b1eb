R42: the clock check with the technology LEF's cut resistance
=============================================================

The clock check (``scripts/clock_check.tcl``) of commit cb9f8c7 ran on the
routed layouts of releases 2.3, 3.2, 4.1 and 5.1, each rebuilt from commit
c0c2dab's sources on a fresh build folder. The four DEFs equal, byte for
byte, those that runs R39 and R40 signed off (SHA-256 3a4fc68d3d79c170...,
609009ead43942d6..., 03e46af4bb9ecaba..., 9c864dd88459a7a7...), so the
figures below are of the handed-off layouts. No layout was changed.

The check now extracts with the technology LEF's cut resistance (20 ohms a
cut on Via1 to Via4, against the platform's 2), scales the wire capacitance
by 1.12 at slow and 0.88 at fast, stops its walk from the clock ports at
every sequential cell other than a clock gate, and judges the timer's own
count of pins over a slew limit. Commands: ``make spare-clock-check``,
``make lp-clock-check``, ``make cp-clock-check``, ``make
grade32-clock-check`` and ``make spare-test-clock-check``. The sign-off
command (version 1.6d) ran whole on the same layouts of releases 2.3 and
3.2, without ``--record``: ``SIGNOFF PASS rpl_top-133-base: 32 passed``
and ``SIGNOFF PASS rpl32_top_lp: 31 passed``, with ``electrical 19 of 19
items passed`` in both, so it does not show the misses below.

Release 2.3, the clock and slew lines at slow, and typical and fast where they miss:

::

   MISS  timer func slow: 19 pins over a slew limit of the constraints or Liberty
   PASS  clk_core slow skew 0.530 ns, limit 0.6
   PASS  clk_core slow insertion delay 2.528 ns, limit 3.0
   PASS  clk_trc slow skew 0.030 ns, limit 0.5
   PASS  clk_trc slow insertion delay 0.620 ns, limit 2.7
   MISS  clk_core func slow clock slew 0.331 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 20 of 9049 pins over
   PASS  clk_trc func slow clock slew 0.094 ns at u_drain.u_serializer.sent_count[10]$_DFFE_PP_/CLK, limit 0.200, 0 of 170 pins over
   PASS  clk_dbg func slow clock slew 0.065 ns at clkbuf_0_clk_dbg_port15283/A, limit 0.200, 0 of 117 pins over
   MISS  timer func typ: 3 pins over a slew limit of the constraints or Liberty
   MISS  clk_core func typ clock slew 0.274 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 3 of 9049 pins over
   MISS  timer func fast: 2 pins over a slew limit of the constraints or Liberty
   MISS  clk_core func fast clock slew 0.232 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 2 of 9049 pins over
   MISS  timer shift slow: 19 pins over a slew limit of the constraints or Liberty
   MISS  clk_core shift slow clock slew 0.331 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 20 of 9049 pins over
   PASS  clk_trc shift slow clock slew 0.094 ns at u_drain.u_serializer.sent_count[10]$_DFFE_PP_/CLK, limit 0.200, 0 of 170 pins over
   PASS  clk_dbg shift slow clock slew 0.065 ns at clkbuf_0_clk_dbg_port15283/A, limit 0.200, 0 of 117 pins over
   MISS  timer shift typ: 3 pins over a slew limit of the constraints or Liberty
   MISS  clk_core shift typ clock slew 0.274 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 3 of 9049 pins over
   MISS  timer shift fast: 2 pins over a slew limit of the constraints or Liberty
   MISS  clk_core shift fast clock slew 0.232 ns at clkbuf_2_2_0__00734_/A, limit 0.200, 2 of 9049 pins over

Release 3.2, the clock and slew lines at slow, and typical and fast where they miss:

::

   MISS  timer func slow: 1 pins over a slew limit of the constraints or Liberty
   PASS  clk_core slow skew 0.526 ns, limit 0.6
   MISS  clk_core slow insertion delay 3.154 ns, limit 3.0
   PASS  clk_trc slow skew 0.031 ns, limit 0.5
   PASS  clk_trc slow insertion delay 0.481 ns, limit 2.7
   MISS  clk_core func slow clock slew 0.210 ns at clkbuf_12_10_0_clk_core_port14634/A, limit 0.200, 1 of 11394 pins over
   PASS  clk_trc func slow clock slew 0.075 ns at u_drain.u_serializer.g_write_sync[5].u_sync.first_stage$_DFF_P_/CLK, limit 0.200, 0 of 180 pins over
   PASS  clk_dbg func slow clock slew 0.106 ns at clkbuf_2_4__f_clk_dbg_port14636/A, limit 0.200, 0 of 137 pins over
   MISS  timer shift slow: 1 pins over a slew limit of the constraints or Liberty
   MISS  clk_core shift slow clock slew 0.210 ns at clkbuf_12_10_0_clk_core_port14634/A, limit 0.200, 1 of 11394 pins over
   PASS  clk_trc shift slow clock slew 0.075 ns at u_drain.u_serializer.g_write_sync[5].u_sync.first_stage$_DFF_P_/CLK, limit 0.200, 0 of 180 pins over
   PASS  clk_dbg shift slow clock slew 0.106 ns at clkbuf_2_4__f_clk_dbg_port14636/A, limit 0.200, 0 of 137 pins over

Release 4.1, the clock and slew lines at slow, and typical and fast where they miss:

::

   PASS  clk_core slow skew 0.530 ns, limit 0.6
   PASS  clk_core slow insertion delay 2.524 ns, limit 3.0
   PASS  clk_trc slow skew 0.030 ns, limit 0.5
   PASS  clk_trc slow insertion delay 0.477 ns, limit 2.7
   PASS  clk_core func slow clock slew 0.169 ns at clkbuf_3_1_0__00662_/A, limit 0.200, 0 of 10203 pins over
   PASS  clk_trc func slow clock slew 0.077 ns at u_reset_trc.first_stage$_DFF_PN0_/CLK, limit 0.200, 0 of 176 pins over
   PASS  clk_dbg func slow clock slew 0.121 ns at clkbuf_leaf_1_clk_dbg_port14822/A, limit 0.200, 0 of 94 pins over
   PASS  timer func slow: 0 pins over a slew limit of the constraints or Liberty
   PASS  clk_core shift slow clock slew 0.169 ns at clkbuf_3_1_0__00662_/A, limit 0.200, 0 of 10203 pins over
   PASS  clk_trc shift slow clock slew 0.077 ns at u_reset_trc.first_stage$_DFF_PN0_/CLK, limit 0.200, 0 of 176 pins over
   PASS  clk_dbg shift slow clock slew 0.121 ns at clkbuf_leaf_1_clk_dbg_port14822/A, limit 0.200, 0 of 94 pins over
   PASS  timer shift slow: 0 pins over a slew limit of the constraints or Liberty

Release 5.1, the clock and slew lines at slow, and typical and fast where they miss:

::

   PASS  clk_core slow skew 0.346 ns, limit 0.6
   PASS  clk_core slow insertion delay 2.332 ns, limit 3.0
   PASS  clk_trc slow skew 0.033 ns, limit 0.5
   PASS  clk_trc slow insertion delay 0.478 ns, limit 2.7
   PASS  clk_core func slow clock slew 0.185 ns at clkbuf_3_2__f__00661_/A, limit 0.200, 0 of 10132 pins over
   PASS  clk_trc func slow clock slew 0.082 ns at u_drain.u_serializer.sent_count[7]$_DFFE_PP_/CLK, limit 0.200, 0 of 173 pins over
   PASS  clk_dbg func slow clock slew 0.124 ns at clkbuf_leaf_7_clk_dbg_port15859/A, limit 0.200, 0 of 94 pins over
   PASS  timer func slow: 0 pins over a slew limit of the constraints or Liberty
   PASS  clk_core shift slow clock slew 0.185 ns at clkbuf_3_2__f__00661_/A, limit 0.200, 0 of 10132 pins over
   PASS  clk_trc shift slow clock slew 0.082 ns at u_drain.u_serializer.sent_count[7]$_DFFE_PP_/CLK, limit 0.200, 0 of 173 pins over
   PASS  clk_dbg shift slow clock slew 0.124 ns at clkbuf_leaf_7_clk_dbg_port15859/A, limit 0.200, 0 of 94 pins over
   PASS  timer shift slow: 0 pins over a slew limit of the constraints or Liberty

The bad inputs of the clock check on release 2.3's tree-stage database
(``make spare-test-clock-check``) were each caught: a loaded lane, a late
register clock, and a 0.02 ns clock-path limit, which the walk (9,037 of
9,037 ``clk_core`` pins over) and the timer's count (8,056 pins) both miss.

With the sign-off command's slow-corner parasitics of release 2.3, read
into the timer in a session of its own, ``clkbuf_2_2_0__00734_/A`` and
``clkbuf_2_1_0__00734_/A`` read 0.331 ns and ten pins were over, as the
check gives. Release 3.2's one pin reads 0.210 ns here against 0.217 ns
with those parasitics, so the check reads up to 7 ps under them there.
