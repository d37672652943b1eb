R2: first routed layout and whole sign-off
==========================================

The flow was taken from placement through clock trees, routing, a scripted
ECO and the GDS merge (commit 51067f3), and the sign-off command was run
once over the whole design.

.. image:: r2_routed.png
   :width: 600

Results
-------

================================  ===========  ===============
Figure                            Measured     Limit
================================  ===========  ===============
setup, func, slow                 -0.788 ns    0
setup, func, typical              +0.002 ns    0
setup, func, fast                 +0.091 ns    0
hold, func, slow                  -0.095 ns    0
setup, shift, slow                +2.752 ns    0
router violations, DRC markers    0, 0         0
utilization                       55.0%        --
clk_core skew, insertion (slow)   0.813, 3.431 0.6, 3.0 ns
clk_trc skew, insertion (slow)    0.031, 0.505 0.5, 2.7 ns
lane windows (slow)               -0.168 to    +/-0.300 ns
                                  +0.258 ns
lane clock spread (slow)          0.226 ns     1.0 ns
================================  ===========  ===============

The sign-off command passed lock, size, equivalence with the synthesized
netlist and with the RTL, crossings, placement, macros, grid, routing,
antennas, DRC, LVS, corners, parasitics, clocks, sdc, constrained and
exceptions. It failed slack, electrical (13 pins over their capacitance
limit, worst 323.6 fF against 300), and structure, for 18 register port
inputs that no register reads. The bench and the checks that need it
could not run, because the bench was not yet named in the design
description.

::

   fail setup/func/slow: -0.788 ns, record_units[1] to u_packer.g_unit[13].value[5], 29 endpoints
   fail output_setup/func/slow: -0.145 ns at trc_d1[4]
   fail output_hold/func/slow: -0.095 ns at trc_d0[4], 7 endpoints

Diagnosis
---------

Placement had put packer logic in the rows north of banks 0 and 1 and
south of banks 2 and 3, away from the packer band. Nothing routes upright
across the banks, so these nets detour round them: one 220 um connection
took 1,693 um of wire, which the estimated wires at placement never saw.
The same detours added about 0.7 ns to the clk_core tree after it was
built, so skew and insertion went over their limits. Lane 1 sits 0.2 to
0.3 ns later than lane 0, which passes the +/-300 ps window but not the
0.2 ns left after the lane clocks' 100 ps uncertainty.

Global routing overflowed in the gaps between the macros until less track
capacity was held in reserve on Metal2 to Metal5.

Fixes that followed: the packer and ring cells are held in the packer
band, the lane dividers in their lanes, and the 18 unread inputs are
listed with their reason (bits [1:0] of the register address and
``reg_wdata[31:16]``, which no register stores).
