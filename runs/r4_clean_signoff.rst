R4: chain 6 order and make signoff from a clean checkout
========================================================

R3's scan check found chain 6's falling-edge lane dividers at positions 57
and 66, where the specification's Scan section puts them at the head. They
had been moved mid-chain for two reasons. A chain must not end on a flop
that drives a port, and with a divider first, the functional budget of
``scan_in[6]`` (40% of ``clk_trc``) left the half-cycle path into the
divider 0.153 ns short.

Commit 3bcf405 stitches the two dividers first and gives ``scan_in[6]``
10% of ``clk_trc`` in the functional mode, where scan carries nothing and
the specification gives no budget. A scratch run without further change
showed the chain's wire on the divider output loading one lane clock more
than the other: lane 0 fell to -0.377 ns against the +/-300 ps window and
hold to -0.287 ns. Each divider's scan output now drives a fixed buffer in
the lane's row pattern. Repair had also removed a buffer that placement put
on ``rst_dbg_n``, so repair now keeps every buffer that an input port
drives.

``make signoff SIGNOFF_FLAGS=--record`` was then run on a clean checkout of
that commit. It rebuilt every stage from the RTL to the GDS, ran the
sign-off command and the project's own checks, and renewed
``runs/signoff.csv``.

.. image:: r4_routed.png
   :width: 600

::

   PASS  slack        39 of 39 items passed, 87 s
   PASS  drc          3 of 3 items passed, 1153 s
   SIGNOFF PASS rpl_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  scan chain 6 has 89 flops
   latency: worst 7.00 clk_core cycles from acceptance to the last unit in the banks
   14 passed, 0 failed

==========================================  ================  ================
Figure                                      R3                R4
==========================================  ================  ================
setup, func, slow / typical / fast (ns)     +0.094 / +0.139   +0.102 / +0.142
                                            / +0.161          / +0.164
hold, func, slow / fast (ns)                +0.117 / +0.061   +0.107 / +0.064
setup, shift, slow (ns)                     +3.361            +2.896
clk_core skew, insertion, slow (ns)         0.247, 2.474      0.275, 2.412
clk_trc skew, insertion, slow (ns)          0.048, 0.540      0.045, 0.590
lane 0 window, slow (ns)                    -0.005..+0.033    -0.016..+0.017
lane 1 window, slow (ns)                    -0.014..+0.013    -0.004..+0.025
lane clock spread, slow / fast (ns)         0.019 / --        0.005 / 0.002
chain 6 head                                serializer flop   both dividers
IR drop                                     0.040%            0.039%
power, typical workload                     13.79 mW          13.87 mW
cell area, utilization                      501,244 um2,      503,004 um2,
                                            54.7%             54.8%
==========================================  ================  ================

The own checks that ran after the sign-off command were the clock and
lane check with its three bad inputs, the floorplan rules with a flipped
macro, the latency check on RTL and routed netlist with a six-cycle
deadline, the scan shift through all eight chains with a rewired scan
input, and the X check on RTL and routed netlist with an unreset
synchronizer. The TopMetal2 check was added after this run and was run
by hand on the same GDS: no TopMetal2 shape.

The IR drop is computed with ideal supplies on the block's TopMetal1 pin
shapes, so it leaves out the chip's grid.
