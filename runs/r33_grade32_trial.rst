R33: trial synthesis and placement of release 5.0
=================================================

Release 5.0 was first synthesized and placed at 7.50 ns, before clock
trees, on release 4.0's die and core boxes, macro origins and
orientations and pin shapes, which ``flow/floorplan_reference.tcl`` read
from release 4.0's routed layout (``build/grade32/floorplan_reference.tcl``,
418 pins and 10 macros). Synthesis and every stage read the bank read's
multicycle exception. A first trial used release 3.1's unpatched sources,
then the grade's sources with ``grade32/rtl.patch`` (commit aad75ad).

Drain FIFO region
-----------------

The floorplan stopped on the first trial::

   floorplan: drain FIFO 4703 cells, 154681 um2 in 256879 um2, density 60.2%
   Error: floorplan.tcl, 213 drain FIFO density 60.2% is above 60%

At 8.51 ns the same region held 153,888 um\ :sup:`2` (59.9%). The grade
widens the FIFO's block over each east bank from 600 to 620 um
(``fifo_block_width``), which gives 263,034 um\ :sup:`2` and 58.9% with the
grade's netlist.

Cells, area and utilization
---------------------------

=====================================  ===============  ===============
Figure                                 Release 4.0      Release 5.0
=====================================  ===============  ===============
cells after synthesis                  22,425           22,562
registers                              5,381            5,385
synthesized area, macros included      2,058,512 um2    2,059,734 um2
starting utilization, floorplan        65.0%            65.2%
placed utilization with the spares     66.5%            66.2%
=====================================  ===============  ===============

The four new registers are the second read stage. The floorplan check
passes every rule (FIFO region 59.2%, compare channels 47.1% and 51.6%,
packer band 47.3%).

Global route
------------

OpenROAD's global router on the placed DEF (``make grade32-probe``) found
no overflow and no crowded gcell edge. Metal2 to Metal5 are 33.7%, 42.8%,
14.5% and 17.7% used.

.. image:: r33_grade32_congestion.png

Placed worst paths
------------------

At slow with scan flops, gates, OCV, uncertainty and estimated wires
(``make grade32-paths``, placed report), with clocks still ideal:

==================================  ==========  =======================================================
Group                               Slack (ns)  Worst path
==================================  ==========  =======================================================
log bank read (two cycles)          +6.433      ``u_bank3`` ``A_DOUT[45]`` to ``g_read[3].value[45]``
packer window to banks              +1.338      ``u_channel1.u_encoder.record_valid`` to ``u_bank2`` ``A_MEN``
shadow macro read                   +1.374      ``u_value_high`` ``A_DOUT[31]`` to ``e2_stored_value[63]``
shadow compare and forwarding       +1.941      ``e2_address[11]`` to ``e3_hit``
capture and event inputs            +1.691      ``ev1_type[0]`` to ``u_capture.port_read``
encoder and packer                  +1.748      ``record_units[0]`` to ``u_packer.g_unit[23].value[3]``
ready and interrupt                 +1.883      ``ev_ready`` to ``ev1_ready``
crossings                           +2.486      ``access_address[5]`` to ``done_data[3]``
==================================  ==========  =======================================================

The placed worst ``clk_core`` slack was +1.338 ns, against +1.38 ns on the
trial of release 3.1's unpatched sources and +0.131 ns for release 4.0 at
8.51 ns, whose worst path then was the one-cycle bank read. The packer's
bank enable now carries the read issue, which depends on the packer's
next writes, and it is the worst placed path, with 1.3 ns in hand. None
of the paths that release 4.0 had within 1.01 ns of failing (the capture
unit's delta paths, the event input and ready paths, the packer's bank
writes) needed an RTL change. The lane clocks read -0.358 and -0.441 ns,
because their generated clocks are ideal before the tree stage.
Detailed routing followed (run R34).
