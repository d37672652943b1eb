R25: where release 3.0's power goes
====================================

Release 3.0 of ``rpl32_top`` draws 19.108 mW on sign-off's workload at the
typical corner in the functional mode (run R23). Before any change, its
routed database (R23's layout, rebuilt unchanged in R24) was measured with
``make power-table-3.0`` on commit b364ecb. The target reads sign-off's
per-instance table for the whole workload, simulates the same workload on
the routed netlist for the ring fill (1,621.7 to 13,773.9 ns) and the
drain that follows (to 186,662.4 ns), and sums every table by unit, clock
domain, gated and ungated sink, clock tree level and kind. The full tables
stand in ``build/rpl32/power/table.rst``.

The simulated whole workload gives 19.116 mW against sign-off's 19.108 mW
(+0.04%), so the per-window tables rest on the same activity. The
differences come from the flow's SPEF in place of sign-off's own
extraction, a four-state start from X, and the functional SDC alone.

Windows
-------

=========  ==========  ==========  ==============  ==========
Window     Start (ns)  End (ns)    Internal (mW)   Total (mW)
=========  ==========  ==========  ==============  ==========
whole      0           186,662.4   13.919          19.108
fill       1,621.7     13,773.9    91.939          110.836
drain      13,773.9    186,662.4   11.920          16.227
=========  ==========  ==========  ==============  ==========

The drain takes 93% of the workload, and its 16.227 mW alone lies just
above the 16.2 mW goal, so the goal must be met mostly in the drain, with
the event pipeline idle.

Whole workload
--------------

=================================  ======  ==========  =========
Part                               Cells   Total (mW)  Share (%)
=================================  ======  ==========  =========
clock tree above gates                378       6.123       32.0
gated branches                       5401       3.447       18.0
ungated registers, u_channel1         324       1.630        8.5
ungated registers, u_channel0         324       1.629        8.5
ungated registers, spares             126       0.763        4.0
ungated registers, u_drain            121       0.567        3.0
ungated registers, u_packer            96       0.486        2.5
ungated registers, u_registers        132       0.423        2.2
ungated registers, u_ring              54       0.257        1.3
macros                                 10       0.959        5.0
combinational logic                24,697      2.802       14.7
=================================  ======  ==========  =========

An ungated ``clk_core`` scan flop costs about 5 uW at 117.5 MHz and a
gated one that stays idle 0.3 to 0.7 uW. The largest ungated groups:

=========================================  =====  ==========
Register group                             Count  Total (mW)
=========================================  =====  ==========
``u_channel1.u_dedup.valid_bits[*]``       256       1.285
``u_channel0.u_dedup.valid_bits[*]``       256       1.285
spare flops                                126       0.763
``u_channel*.u_capture.icount_sampled``    96       0.489
``u_packer.bank_row[*]``                    40       0.203
``u_registers.done_data[*]``                32       0.154
``u_drain.u_serializer.sent_count[*]``      32       0.129
``u_registers.flush_idle[*]``               16       0.081
``u_registers.watermark[*]``                13       0.066
=========================================  =====  ==========

The ``clk_core`` tree has 17 levels. Levels 15 and 16, mostly sink
cluster drivers (``sg13g2_buf_8``), hold 917 buffers and 3.684 mW. 191
of them lie above the gates and toggle on every edge, at about 16 uW
each.

Macros count 0.959 mW. Sign-off's power tool weights each SRAM access
energy by the product of the enable pins' duties, as if they were
independent, so its macro figure is about a seventh of the 6.9 mW that the
enables' high time gives. The figure that is judged therefore holds little
to recover at the macros. Their input pins toggling while disabled take
about 0.28 mW by the same assumption, an estimate.

Measures
--------

Each measure follows from a row above. Expected savings are on the whole
workload, at 0.4 uW for a gated idle flop and 16 uW for a cluster driver
above the gates.

========================================================  ==============
Measure                                                    Expected (mW)
========================================================  ==============
Gate the shadow valid bits of each channel, enable          3.3
``table_clear | e1_read``, which moves 512 flops and
about 64 cluster drivers below a gate
Gate the register block's read data (enable ``access``)     0.4
and its configuration (enable ``write_strobe``)
Drive the sink clusters with ``sg13g2_buf_4`` in place      0.5
of ``sg13g2_buf_8``
Expected total                                              4.2, to about 14.9
========================================================  ==============

These were left out:

* ``icount_sampled`` samples the count at every edge and changes with no
  record, so a gate would change what it holds (POW-1).
* The spare flops and the 40 synchronizer stages stay on ungated leaves
  (POW-2).
* The shadow macros are already enabled only for bus reads, and every
  existing gate's enable is already its registers' load condition
  (POW-6).
* ``bank_row``, ``idle_cycles`` and the ring pointers follow the packer
  and the drain on many cycles, for at most 0.4 mW together. They stay
  as the second attempt if the first falls short.
* Holding the macros' inputs saves at most the 0.28 mW estimate.

What was not measured: glitch power (sign-off and the simulation both run
without delays), and the clock power of the lane clocks behind their
dividers, which the tables count as registers of ``clk_trc``.
