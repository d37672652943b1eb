R5: drain depth 32 and its floorplan
====================================

``DRAIN_DEPTH`` went from 16 to 32 (commit e1f80ea), the depth in the
accepted range that comes nearest the planned size. Synthesis gave 22,413
cells and 5,368 registers. The 32-entry FIFO needs 154,000 um\ :sup:`2` with
its scan flops, write decode and read multiplexer, more than the whole east
strip, so it got a fenced region of its own beside and over the east banks,
and a 60 um routing channel now separates the banks of each row. Each run
below rebuilt the layout at four layout threads, and the last one (commit
cd7eef2) was ``make signoff`` on a clean checkout.

FIFO region
-----------

The first placement with the FIFO region failed global routing. The
router reported that 3,261 nets had to cross the edge of the band's east
end (x = 1,850 to 2,573 um, y = 504 to 770 um), where it counted 1,920
tracks, and it stopped with congestion (the router's lines are in
``tools/log_excerpts.rst``).

Counting the nets by the regions of their pins showed 1,489 nets from a
FIFO entry's output in the region to the band's east end. The read
multiplexer had stayed outside the region: its first level is built of
``a22oi`` cells that take two entry bits and two selects, and the rule that
joined a cell to the FIFO needed more than half of its inputs from members.
With half or more, the region holds the whole multiplexer (4,653 cells
instead of 2,610), only 69 write data nets and a few enable, scan and
reset nets cross, and global routing finished with every edge inside the
free tracks. The larger cell set took the region to 60.7%, above the
floorplan script's 60% stop, so each block over an east bank grew from
360 to 420 um (53.3%).

Six FIFO flops lay outside the region after global placement, which does
not enforce a fence exactly. Global placement is now legalized with the
fences in place before they are dropped, and every entry lies in the
region.

Register block wires
--------------------

R3 noted nets between the register block north of bank 1 and the band
going round the bank. The register port pins now sit over the channel
between banks 0 and 1. ``scripts/register_wires.py`` traces every
connection between a register block flop and a flop of the band's units
through the logic between them, and compares each net's routed wire with
the box around its pins.

==========================================  ===============  ===============
Routed nets between register block and band  R4 (depth 16)    R5 (depth 32)
==========================================  ===============  ===============
connections, nets                            567, 360         720, 461
routed wire against pin boxes                95,818 um,       113,112 um,
                                             1.77 times       1.35 times
nets over twice their box plus 100 um        38               20
wire beyond those nets' boxes                32,533 um        13,991 um
worst net                                    1,622 um for a   1,447 um for a
                                             346 um box       283 um box
==========================================  ===============  ===============

The remaining detours are status nets from the drain at the east end to the
register block, which now sits about 900 um west of it.

Closure
-------

Sign-off's slack, electrical and clocks checks were run after each change
(``--only``, own output folders).

* The routed repair stage called the router's own repair command. It now
  uses OpenROAD's extraction, ``repair_design``, ``repair_timing``,
  incremental global routing and ``detailed_route`` (commit 852141f), and
  the tree builder's own options moved into a hook under ``tools/``.
* The old repair reported 256 capacitance misses. The report names all 256
  read data pins ``u_ring.u_bankN.u_macro/A_DOUT[0..63]``. The platform's
  copy of the bank's Liberty gives them ``max_capacitance : "6.4e-14"``
  (line 1462) in a library whose capacitance unit is 1 pF, so the limit read
  as zero. The kit's copy gives 0.064 pF, and the pins carry 2.7 to 5.5 fF.
  Sign-off's own copy has the right figure and found no miss. The flow now
  reads the kit's Liberty for the SRAMs, and the misses are gone.
* Sign-off found 9, then 4, flop and buffer outputs over the 300 fF limit
  (worst ``u_channel1.u_dedup.e3_value[14]`` at 323 fF), which the flow's
  nominal extraction had left at the limit. Repair now aims 10% under the
  slew and load limits.
* Sign-off then missed setup by 0.175 ns into
  ``u_packer.g_unit[22].value[6]``. Its last stage was a ``nand4_1``
  driving 117 fF of wire at a 2.1 ns slew. The flow read 107 fF there and
  +0.366 ns, sign-off's maximum RC (nominal capacitance times 1.12) 0.69 ns
  later. Repair now holds data slews under 1.0 ns, so such a stage gets a
  buffer, and the routed repair uses the 50 ps setup margin of the earlier
  stages.

::

   fail setup/func/slow_1p08V_125C: -0.32116 ns, u_packer.open_word[0]$_DFF_PP0_/Q
        to u_packer.g_unit[22].value[6]$_DFF_P_/D
   fail capacitance/func/slow_1p08V_125C: 4 pins over; worst
        u_channel1.u_dedup.e3_value[14]$_DFF_P_/Q 323 fF (at most 300)
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed

``make signoff`` on a clean checkout of commit cd7eef2 then passed every
sign-off check except ``record``, which compares with the depth-16 figures
of R4, and all 15 own checks that it ran. Its DRC found no marker in
1,415 s.

===================================  ===============  ===============
Figure                               R4 (depth 16)    R5 (cd7eef2)
===================================  ===============  ===============
synthesis cells                      19,766           22,403
die                                  2,511 x 1,256    2,573 x 1,286
                                     um               um
cell area                            503,004 um2      604,440 um2
routed wire                          2.57 m           3.44 m
setup, worst of all (sign-off)       +0.102 ns        +0.027 ns (trc_d1)
register-to-register setup, slow     --               +0.708 ns
hold, worst of all (sign-off)        +0.064 ns        +0.050 ns
clk_core skew, insertion, slow       0.275, 2.412 ns  0.445, 2.452 ns
lane windows, slow                   -0.016..+0.025   -0.018..+0.095
power, typical workload              13.87 mW         15.61 mW
===================================  ===============  ===============

Not checked in this run: the per-lane skew report and its bad input, which
were added after commit cd7eef2. The bench of this run had eleven runs; the
FIFO and ready-after-reset checks came later (R6).
