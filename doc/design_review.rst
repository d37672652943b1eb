Design review
=============

The plan was reviewed twice by reading, before design work. The first
review found DR-1 to DR-9, whose fixes were made in the plan before the
specification was written. The second found R2-1 to R2-4, whose fixes are
in :doc:`specification` and :doc:`interface`. Each row names the test or run
that fails if the fault returns.

=====  ========  ====================================  ========================================  ==================================
ID     Severity  Failing case                          Fix                                       Covered by
=====  ========  ====================================  ========================================  ==================================
DR-1   blocking  3% of the 20 ns lane period (0.6 ns)   Lane clocks carry 100 ps of setup and     sign-off slack on ``trc_d0`` and
                 would exceed the +/-300 ps window by   hold uncertainty (50 ps hold figure       ``trc_d1`` at slow and fast; the
                 itself, and a 1% ``clk_trc`` duty      plus 50 ps for a 50 +/- 0.5% duty         per-lane skew report
                 error moves every lane edge by 100 ps  cycle required at the pin). Divider
                                                        inverter, tree imbalance and OCV are
                                                        timed inside the window.
DR-2   serious   With both channels valid from the      First record after a log start is a       bench ``workload`` (absolute counts
                 first cycle no sync is ever sent, and  start sync. A stale base holds ready      from the first record); bench
                 a channel idle on a full ring has no   low and the sync takes the slot.          ``ring``  (one channel stalled on a
                 slot for the sync its delta needs      Syncs count in the ring reservation.      full ring past the delta range)
DR-3   serious   A registered ready admits two more     Ready falls when free space no longer     bench ``ring`` (all 112-bit misses,
                 cycles of events after the decision,   covers the pipeline plus two cycles of    gapless decoded stream)
                 overwriting unread words at the first  112-bit records on both channels
                 ring fill
DR-4   serious   Valid bits cleared while an unlogged   Log start at an acceptance edge, ready    Murphi table model; bench
                 read still had its table write         low until earlier events pass their       ``dedup`` (enable 1-0-1 in
                 pending, so the first logged read hit  table write, valid bits and forwarding    mid-traffic with reads to one index)
                 an entry the replayer never saw        select cleared together
DR-5   serious   A reset of one drain side alone gave   Either reset clears both pointers and     bench ``reset_core``,
                 repeated words or an impossible FIFO   the serializer by a handshake, the        ``reset_trc``, ``reset_all``
                 occupancy, and the decoder lost its    stream restarts with a control word and
                 framing                                each channel with a start sync
DR-6   serious   The 16-entry FIFO's flops do not fit   FIFO in the east strip beside banks 1     floorplan rules script (east strip
                 the east end of the packer band        and 3 at full height; depth chosen among  density)
                                                        those that fit below 65% density
DR-7   minor     Drain empty pulsed for a core cycle    Formed in ``clk_core`` from the ring, the bench ``registers`` (drain empty
                 while a flushed word was still being   read registers and the FIFO pointers;     polled while the last words drain)
                 sent                                   see R2-4
DR-8   minor     At peak writes the next bank is free   Drain reads ahead among the next four     bench ``workload`` (trace port
                 one cycle in six, so the drain         closed words                              occupancy during the fill)
                 delivered 157 MB/s
DR-9   minor     Setting the FIFO depth to reach a      None. The depth stays within 8 to 32 and  specification; bench ``workload``
                 cell count read as padding             serves the pointer round trip and the
                                                        port's busy time
R2-1   serious   The trace port had no valid signal,    Lane clocks stop low between words when   bench ``dedup`` (values equal to zero
                 so a value equal to the idle pattern   idle. The first word after every pause    and to the control word's tag in
                 or the sync word was dropped or taken  is a control word, known by position,     records that start mid-word)
                 as a restart                           never by value
R2-2   serious   After a ``clk_trc`` reset alone, the   A drain restart discards every unread     bench ``reset_trc`` (restart with
                 stream resumed mid-record and hit      ring word, closes the open word with      many words and hit tokens pending)
                 tokens referred to records the         pads, and restarts both channels with
                 decoder never received                 cleared valid bits and start syncs
R2-3   serious   One domain's reset cleared the other   Each reset reaches the other domain as a  bench ``reset_trc`` and ``reset_core``
                 domain's FIFO side asynchronously      synchronized level, and the FIFO clear    at every phase of a word transfer;
                 while that domain was sampling it      is a handshake, so no pointer jumps by    crossing check of sign-off
                                                        more than one Gray step
R2-4   minor     Drain empty read 1 for 20 to 40 ns     The FIFO read pointer moves only after a  bench ``registers``
                 while the last word waited in the      word has left the port; drain empty is
                 FIFO                                   formed in ``clk_core``
=====  ========  ====================================  ========================================  ==================================

The first review also found these sound: the table's read at E1, write at E2
and distance-1 forwarding; at most four complete words per cycle in four
banks; an eight-word window; the seven-cycle latency against the freeze at
eight cycles; the +/-4.7 ns output delays as the +/-300 ps window; the macro
clock-to-output figures with their registers beside the pins; the event,
ready and interrupt budgets; SRAM input hold met with delay cells; and the
falling-edge dividers at the head of chain 6.
