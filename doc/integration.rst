Integration notes
=================

``rpl_top`` is delivered as a hard block with a LEF abstract, a Liberty
timing model for each corner, a netlist, SDC for each mode and the GDS. This
page gives what the chip must provide around it.

Clocks
------

=============  ==================================================================
Clock          What the chip provides
=============  ==================================================================
``clk_core``   117.5 MHz from the chip's clock pad, the lockstep pairs' clock
``clk_trc``    100 MHz from a second clock pad, asynchronous to ``clk_core``,
               with a duty cycle of 50 +/- 0.5% at the block's pin
``clk_dbg``    25 MHz from the debug access port, asynchronous to both
=============  ==================================================================

The trace window depends on the ``clk_trc`` duty cycle. The data leaves on
the rising edges of ``clk_trc`` and the lane clocks on its falling edges, so
the 5.0 ns offset between a data bit and its lane clock edge is the high
time of ``clk_trc``. A duty error of 0.5% moves every lane clock edge by
50 ps, which the lane clocks' 100 ps of uncertainty covers. A larger error
eats directly into the +/-300 ps window.

Every clock must run while its reset is asserted, for at least the minimum
reset lengths in :doc:`specification`.

Trace port
----------

Route ``trc_clk0``, ``trc_d0``, ``trc_clk1`` and ``trc_d1`` to the pad ring
with matched delays for each lane. The block is timed with 40 fF on each
trace port. At the block's pins each data bit switches within +/-300 ps of
its lane clock's edge less 5.0 ns, so the chip's own skew between a lane's
pads adds to that window. The lane clocks stop low when the drain has no
words, so a pad ring that needs a free-running clock must not be used for
them.

Event and register ports
------------------------

The event ports are timed with 3.8 ns of input delay, and ``evN_ready`` and
``irq`` with 3.4 ns of output delay, all against ``clk_core``. The register
port is timed with 20 ns against ``clk_dbg``. The other ports are timed with
an ``sg13g2_buf_4`` driver and 20 fF of load.

``evN_icount`` must be valid on every cycle, not only with an event, and must
rise by at most 4 per core cycle.

Test
----

``test_mode`` and ``scan_en`` must be 0 in functional mode. In scan shift
both are 1 and every clock runs at 25 MHz. Chains 0 to 5 are clocked by
``clk_core``, chain 6 by ``clk_trc`` and chain 7 by ``clk_dbg``.

Power
-----

The block's supply pins are its TopMetal1 stripes. TopMetal2 is left to the
chip. The static IR drop limit of 3% is shared between the block and the
chip's grid, because their drops add.
