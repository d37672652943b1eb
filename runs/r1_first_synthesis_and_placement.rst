R1: first synthesis and placement
=================================

The first synthesis of the full RTL (commit 6734af9) gave 19,836 cells and
4,256 registers with ``DRAIN_DEPTH`` = 16. Its timing without wires put
both channels' capture 0.79 ns short of the 8.51 ns clock.

::

   Endpoint u_channel1.u_capture.ev_ready$_DFF_PP0_/D, slack -0.7884
   Startpoint u_channel1.u_capture.icount_sampled[14]$_DFF_P_/CLK

The path ran from the sampled instruction count through a 48-bit subtract
of the channel's count base, the stale test and the sync decision into the
ready flop. Synthesis built the subtract as a ripple, and the delta
register behind the same subtract was 0.80 ns short too.

The capture was changed (commit da5589b). The stale test is now a flop,
and the 512 limit is found by equality tests of the upper count bits
against the stored base and the base plus one, behind a 9-bit subtract.
The extra cycle raised the delta bound from 263 to 267, which the
specification now states. Synthesis then reported the capture paths met
in its layout estimate, and the worst estimated path moved to the trace
port outputs.

Placement (commit 42101a6) used a core of 2,491 x 1,236 um at 52%
utilization, with the six shadow macros in the west column and the four
banks along the packer band.

============  ===================
Clock         Placed slack (ns)
============  ===================
clk_core      +0.929
clk_trc       +0.244
clk_dbg       +7.339
tclk0/tclk1   -0.353 / -0.359
============  ===================

The trace window is negative only because clocks were ideal: the lane
clocks get no latency through their dividers before the tree. The bank
read registers had first been placed far from their banks (clk_core
-0.74 ns); the flow now places them along each macro's pin edge before
global placement. Hold was not timed at this stage.
