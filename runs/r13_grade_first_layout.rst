R13: first layout of the 133 MHz grade
======================================

R13 is the grade's first pass from release 1.1's sources to a routed
database at ``clk_core`` 7.50 ns. It ran on the working tree of commit
69d1f1f with the grade's settings file holding only its title, so the
clock tree stage added no buffer before the bank read registers. The make
targets that drove it landed in commit ed267f1. It was judged with
``signoff run signoff/rpl_top_133.toml --only
lock,slack,clocks,electrical,sdc,constrained,exceptions,frozen``.

Synthesis and floorplan
-----------------------

Synthesis at 7.50 ns gave 22,502 cells and 1,602,955 um\ :sup:`2` with the
macros, against 22,392 cells and 1,602,974 um\ :sup:`2` for release 1.0 at
8.51 ns. Its wire estimate put the worst path at -1.01 ns, the capture's
39-bit increment of the sampled count (``base_high_next``), before any
repair. Release 1.0's synthesis reads -1.92 ns by the same estimate, and
both close in placement repair.

The floorplan took release 1.0's outline, macros and pins from its
floorplan database:

::

   reference: die 0.000 0.000 2573.120 1290.080, core 10.080 11.340 2562.720 1277.640, 10 macros, 418 pins
   floorplan: outline of build/grade/floorplan_reference.tcl, core 2552.6 x 1266.3 um, cells 503100 um2, macros 1178009 um2, utilization 52.0%
   floorplan: macros on the reference origins, 0 differ from the computed placement
   floorplan: drain FIFO 4728 cells, 154817 um2 in 291363 um2, density 53.1%
   floorplan: 418 pins copied from the reference layout

First placed timing at 7.50 ns
------------------------------

Worst path of each group after placement repair, ideal clocks and estimated
wires at the slow corner (``make grade-paths``, ``3_placed_groups.rpt``),
against release 1.0 at 8.51 ns (``make paths``):

===============================  ===========  ===========  ===============================================
Group                            1.0, 8.51    grade, 7.50  Worst path of the grade
===============================  ===========  ===========  ===============================================
log bank read                    +1.016       +0.057       bank 1 ``A_DOUT[45]`` to ``g_read[1].value[45]``
packer window to banks           +1.445       +0.654       ``read_pointer[2]`` to bank 2 ``A_MEN``
shadow macro read                +2.387       +1.381       ``u_value_low`` ``A_DOUT[0]`` to ``e2_stored_value[0]``
shadow compare and forwarding    +3.259       +1.923       ``e2_value[0]`` to ``e3_hit``
capture                          +1.505       +0.859       ``icount_sampled[10]`` to ``base_high_next[37]``
encoder and packer               +1.914       +0.897       ``open_fill[0]`` to ``g_unit[28].value[4]``
event inputs                     +2.584       +1.857       ``ev1_valid`` to ``port_read``
ready and interrupt              +2.662       +1.645       ``irq`` register to ``irq``
register port                    +17.231      +17.068      ``reg_req`` to ``access_data[6]``
crossings into clk_core          +4.369       +2.825       ``access_address[4]`` to ``done_data[3]``
===============================  ===========  ===========  ===============================================

The trace lanes read -0.35 and -0.43 ns here, as in every run, because
their window is set by the lane tree, which does not exist yet. Every
group but the bank read kept at least 0.65 ns. The bank read is the floor
that the plan predicts: 6.83 ns from the bank's clock to the register pin
(the slow clock-to-output with its 5% derate) and 0.35 ns of scan flop
setup leave 0.06 ns with ideal clocks.

Routed
------

The flow reached the routed repair with 0 routing and antenna violations
and one failing group, bank 3's read:

::

   eco: slow corner setup slack -0.042 ns, hold slack 0.224 ns
   eco: fast corner setup slack 2.529 ns, hold slack 0.071 ns

   FAIL  slack        38 of 39 items passed, 46 s
           fail setup/func/slow_1p08V_125C: -0.07246 ns (at least 0), u_ring.u_bank3.u_macro/A_DOUT[43]
           to u_ring.g_read[3].value[43]$_DFF_P_/D; 31 of 11677 endpoints miss, by 0.8705 ns in all
   PASS  frozen       4 of 4 items passed, 40 s
   PASS  clocks       22 of 22 items passed, 106 s

The clock tree had put each bank's clock pin on a leaf of its own, at
about the arrival of its read registers. With the same query that
``scripts/path_groups.tcl`` now holds (flow's extraction, slow, no
derate):

====  ==============  ===================
Bank  Clock pin (ns)  Read registers (ns)
====  ==============  ===================
0     2.099           2.252 to 2.335
1     2.189           2.252 to 2.277
2     2.189           2.334 to 2.404
3     2.304           2.324 to 2.393
====  ==============  ===================

Bank 3's pin led its registers by 0.02 ns only, and the derates on the two
separate branches of the tree took the rest. Banks 0 to 2, whose pins led
by 0.06 to 0.15 ns, passed. clk_core skew was 0.179 ns and insertion delay
2.348 ns at the tree stage. The fix, a clock offset by structure, is run
R14.

Not run in R13: the bench, DRC, LVS, power and IR drop, and the own checks.
