R14: bank read registers clocked after their bank
=================================================

The grade's settings now name ``sg13g2_buf_2`` as the bank read clock
buffer (commit 69d1f1f). After the tree is built, the clock tree stage
finds each bank's read registers as the scan flops on its data pins,
groups their clock pins by leaf net, and puts one buffer between each leaf
and the registers it drives, eight leaves a bank. The bank's own clock pin
stays on its leaf, so it leads its registers by the buffer's delay. The
registers stay in the rows beside the pin edge. Nothing else changed, and
placement is the same as in R13.

::

   cts: 64 read registers of u_ring.u_bank0.u_macro clocked through 8 delayed leaves
   ...
   cts: 64 read registers of u_ring.u_bank3.u_macro clocked through 8 delayed leaves
   eco: slow corner setup slack 0.092 ns, hold slack 0.203 ns
   eco: fast corner setup slack 2.534 ns, hold slack 0.061 ns

====  =======================  =======================
Bank  R13 pin, registers (ns)  R14 pin, registers (ns)
====  =======================  =======================
0     2.099, 2.252 to 2.335    2.120, 2.457 to 2.510
1     2.189, 2.252 to 2.277    2.187, 2.407 to 2.437
2     2.189, 2.334 to 2.404    2.215, 2.473 to 2.531
3     2.304, 2.324 to 2.393    2.320, 2.477 to 2.542
====  =======================  =======================

=========================================  ============  ============
Figure                                     R13           R14
=========================================  ============  ============
bank read slack, flow's extraction (ns)    -0.042        +0.092
bank read slack, sign-off slow (ns)        -0.072        +0.061
worst setup slack, sign-off (ns)           -0.072        +0.023
hold slack, sign-off fast (ns)             +0.017        +0.029
clk_core skew, insertion, tree stage (ns)  0.179, 2.348  0.318, 2.488
clk_core skew, insertion, routed (ns)      --            0.470, 2.542
=========================================  ============  ============

The sign-off figures come from ``signoff run signoff/rpl_top_133.toml
--only slack,clocks`` on the R14 database. Its worst setup path is now the
trace output ``trc_d1[7]`` (+0.023 ns), the same lane bit that is thinnest
in release 1.0 (+0.031 ns), and bank 3's read follows at +0.061 ns:

::

   PASS  slack        39 of 39 items passed, 45 s
   PASS  clocks       22 of 22 items passed, 108 s
   figures: period_ns=7.5 setup_slack_ns=0.0226 hold_slack_ns=0.028842

The routed clock check gives 0.470 ns of clk_core skew against the
0.6 ns limit, 0.15 ns more than before the change. The read registers are
now the latest sinks, so the offset is counted inside the limit. The
first attempt closed the floor, so the fallback of a two-cycle bank read
in the drain was not needed, and the grade has no RTL patch of its own.

The own checks on this database passed (15 of 15, from clock skew to the
X checks of the routed netlist), as did the grade's CI flow (floorplan
rules with both bad inputs, equivalence of the placed netlist, the early
check) and its bench at 7.50 ns (17 of 17 items, accept rate 1.0).
