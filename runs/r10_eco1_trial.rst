R10: first ECO 1 runs on the release 1.0 database
==================================================

The ECO script ``flow/eco1.tcl`` ran on ``build/flow/7_eco.odb`` as rebuilt
from release 1.0, with the netlist of the patched RTL for the new register
names. Four tries were made on the working tree of commit 0c0042d, the
last of which is that commit's script apart from its final reports. The
first two stopped on faults of the script itself (a glob that missed the
escaped bit brackets of the database's names, and a loop over cells that
it had just deleted). The second of those had repaired on placement
estimates before routing and added 16 buffers, so the repair moved behind
a first routing and extraction of the change.

Third try: the repair moved release 1.0 cells
---------------------------------------------

The gate change itself went in as planned (26 cells, 26 new nets, 22 nets
with new pins), was placed with every release 1.0 cell locked and routed
clean. The repair that followed had every release 1.0 cell and every
unchanged net set dont_touch, but the cells were locked only around the
script's own legalization. The layout tool's repair legalizes the buffers
that it inserts itself, and it made room by moving neighbours:

::

   [INFO RSZ-0038] Inserted 23 buffers in 15 nets.
   eco1: legalization moved 323 release 1.0 cells, such as
   _17667_ sg13g2_inv_1 {2303040 653940} MY -> sg13g2_inv_1 {2305920 653940} MY
   _17669_ sg13g2_nand2_1 {2280480 661500} R0 -> sg13g2_nand2_1 {2284800 661500} R0

dont_touch stops sizing and removal but not a move, which is review
finding ECO1-3 as it occurs. The script now locks every release 1.0 cell
for the whole change, takes the fill out at its start and places it again
at its end, and stops if any release 1.0 cell has moved, changed size or
gone away. A probe of the sign-off command's frozen check, on a copy of
``7_eco.def`` with 50 fill cells deleted, gave ``cells_removed=0``: fill is
not counted as a placed cell.

Fourth try: passed
------------------

::

   eco1: close decode _18712_ drives 1 packer pins on _01789_
   eco1: u_packer.flush_wait\[0\]$_DFFE_PP0P_ on clknet_leaf_186_clock_core_trunk14046, ...
   eco1: u_packer.flush_wait\[2\]$_DFFE_PP0P_ on clknet_leaf_188_clock_core_trunk14046, ...
   eco1: gate change adds 26 cells and 26 nets, and changes the pins of 22 nets
   eco1: repair added 1 cells
   eco1: 27 cells added, 0 release 1.0 cells moved or resized, 0 removed
   eco1: 0 routing violations
   eco1: 0 antenna violations

With the cells locked the repair found one slew miss, on the flush request
net, which runs about 1 mm from the register group (x = 1,629 um,
y = 985 um) to the packer group (2,324 um, 665 um), and buffered it. The
frozen, equivalence, RTL, timing and layout groups of the
ECO configuration then ran on this layout:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 3 changes
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   figures: cells_added=27 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=61

Of the 61 rerouted nets, 49 are those that the script changed and 12 were
moved aside by the router. The worst setup (+0.031 ns on ``trc_d1[7]``) and
hold (+0.052 ns) are release 1.0's, because no new path comes near them.

Unchecked in R10: the bench, coverage and mutants (the bench's flush cases
did not exist yet), power, IR drop and DRC.
