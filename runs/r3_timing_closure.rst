R3: timing closure on the routed layout
=======================================

R3 started from the R2 layout, whose setup was 0.79 ns short at slow, and
changed only the placement, clock tree and routing scripts (commit
4f03706). No RTL or constraint changed. Its figures come from
``signoff run signoff/rpl_top.toml --only slack,electrical,clocks`` and
``make clock-check`` on the rebuilt layout.

.. image:: r3_routed.png
   :width: 600

Packer band fence
-----------------

An exclusive fence over the packer band and the east strip, built from the
bank boxes, holds the packer, ring, encoder and drain cells, and every
logic cell whose registers all belong to them (14,182 cells). The rows
behind the banks are left to the register block and to the channels.

The first try kept the fence through repair, and placed slack fell to
-1.71 ns on the reset recovery paths. Repair buffers belong to no group,
so legalization pushed them out of the fence and built chains of about 60
buffers. The fence is now dropped after global placement, and placed
slack went back to +0.85 ns. Routed wire fell from 3,484,689 to 2,501,462
um.

Trace lanes
-----------

Each lane's nine flops, the divider's inverter and the port buffers now
sit in one identical row pattern beside the lane's pins. Scan chain 6 had
ended on lane 1's ``trc_d1[0]`` flop, which put a 270 fF scan wire on a
trace output, so no chain now ends on a flop that drives a port.

Three leaf arrangements were timed at both corners:

===========================================  ==================  ====================
Divider inverter on                          Lane windows (ns)   Sign-off
===========================================  ==================  ====================
the leaf of flops 0 to 3                     -0.124 to -0.047    output hold -0.037
the lane buffer directly                     +0.10 to +0.18      window too late
a one-pin leaf of its own                    -0.014 to +0.042    pass
===========================================  ==================  ====================

Sign-off fixes
--------------

* The ``clk_dbg`` port drove nine pins, one over the kit's fanout limit,
  and now gets a root buffer.
* Setup repair had removed the buffers of ``rst_core_n`` and
  ``rst_dbg_n``, which sign-off requires at every switching port. They
  are now kept.
* The global-route reserve went down to 0.15, 0.1, 0.05 and 0.05 of the
  tracks on Metal2 to Metal5. Edges over the reserve fell from 590 to 22,
  each by one track with free tracks left. A zero reserve in the channels
  beside the banks made it worse (1,091 edges) and was dropped.

Results
-------

=================================  ==============  ==============
Figure                             R2              R3
=================================  ==============  ==============
setup, func, slow                  -0.788 ns       +0.756 ns
hold, func, slow / fast            -0.095 ns       +0.231 / +0.061
trace output setup, slow / fast    -0.145 ns       +0.094 / +0.161
trace output hold, slow / fast     fail            +0.117 / +0.164
pins over capacitance, slow        13              0
clk_core skew, insertion (slow)    0.813, 3.431    0.247, 2.474
clk_trc skew, insertion (slow)     0.031, 0.505    0.048, 0.540
lane 0 window, slow (ns)           -0.168..-0.056  -0.005..+0.033
lane 1 window, slow (ns)           +0.039..+0.258  -0.014..+0.013
lane clock spread, slow            0.226 ns        0.019 ns
=================================  ==============  ==============

Not checked here: the ECO stage found nothing left beyond its own hold
repair (165 buffers and 29 resizes). Its repair reports 256 capacitance
misses that are most likely the banks' read data pins, whose limit its
timer reads as about 0 pF; sign-off's capacitance check finds none.
Configuration and scan nets between the register block north of bank 1
and the band still go round the bank (about 1.6 mm for a 230 um span) and
meet timing.

Whole sign-off
--------------

``signoff run signoff/rpl_top.toml -j 8 --record`` on this layout ended in
SIGNOFF PASS, with every check passed or not applicable (frozen, rebuilt,
levels, faults, and record, which wrote ``runs/signoff.csv``).

::

   PASS  slack        39 of 39 items passed
   PASS  drc          ran 862 KLayout rules, 0 markers
   PASS  lvs          11 of 11 items passed
   PASS  ir           0.040 % (at most 3), 0.482 mV
   PASS  power        13.79 mW on the run test=workload, mode func, corner typ_1p20V_25C
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rpl_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
setup, func, slow / typical / fast     +0.094 / +0.139 / +0.161 ns
hold, func, slow / typical / fast      +0.117 / +0.137 / +0.061 ns
setup, shift, slow                     +3.361 ns
clock latency, skew, port skew         2.393, 0.253, 0.128 ns
clock slew at the clock pins           68 ps
power, typical, workload               13.79 mW
utilization                            54.7%
=====================================  ==========================

The drop of 0.04% is computed with ideal supplies on every TopMetal1 pin
shape of the block, because the chip's bumps are not known here. It shows
that the block's own grid adds little, not what the chip's grid adds.
The own scan shift check found chain 6's falling-edge dividers at
positions 57 and 66 instead of at its head, as the specification's Scan
section requires.
