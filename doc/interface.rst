Replay logger interface
=======================

This is what you see of ``rpl_top`` at its ports and registers. The
behaviour behind them is in :doc:`specification`. The derivative
``rpl32_top`` (release 3.0) has the same ports and register map with a
ring twice as large, and its differences are listed under rpl32_top below.

Ports
-----

=================  ====  =====  ==============================================
Port               Dir   Width  Function
=================  ====  =====  ==============================================
``clk_core``       in    1      core clock, 117.5 MHz (133.3 MHz in release 2.0)
``rst_core_n``     in    1      core domain reset, asynchronous, active low
``ev0_valid``      in    1      channel 0 event valid
``ev0_ready``      out   1      channel 0 ready (a register)
``ev0_type``       in    4      event type
``ev0_addr``       in    32     event address
``ev0_value``      in    64     event value
``ev0_icount``     in    48     retired-instruction count, valid every cycle
``ev1_*``          --    --     channel 1, as ``ev0_*``
``irq``            out   1      interrupt, a level (a register)
``clk_dbg``        in    1      debug clock, 25 MHz
``rst_dbg_n``      in    1      register port reset, asynchronous, active low
``reg_req``        in    1      register request
``reg_we``         in    1      1 for a write
``reg_addr``       in    8      byte address
``reg_wdata``      in    32     write data
``reg_ack``        out   1      acknowledge
``reg_rdata``      out   32     read data, valid while ``reg_ack`` is high
``clk_trc``        in    1      trace clock, 100 MHz, 50 +/- 0.5% duty cycle
``rst_trc_n``      in    1      trace domain reset, asynchronous, active low
``trc_clk0``       out   1      lane 0 clock, 50 MHz DDR, stops when idle
``trc_d0``         out   8      lane 0 data
``trc_clk1``       out   1      lane 1 clock
``trc_d1``         out   8      lane 1 data
``test_mode``      in    1      0 in functional mode
``scan_en``        in    1      scan shift enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
=================  ====  =====  ==============================================

Event port
----------

An event moves at a rising edge of ``clk_core`` where ``evN_valid`` and
``evN_ready`` are both high. ``evN_valid`` may rise whether or not ready is
high, and the event fields must stay stable until the transfer. Ready is a
register and can fall at any edge. With both channels valid on every cycle,
each channel transfers one event per cycle until the ring is full.

``evN_icount`` must be valid on every cycle, never decrease, and rise by at
most 4 from one edge to the next. The type codes and the record format are
in :doc:`specification`.

Ready after a reset
~~~~~~~~~~~~~~~~~~~

Both ``evN_ready`` are low from the moment ``rst_core_n`` falls, and from the
fifth ``clk_core`` edge after ``rst_trc_n`` falls (a drain restart). After
the resets end, logging starts again only when the trace side has left its
clear, and ready rises at a fixed edge after that. Count edges as follows,
where "after" means strictly later in time:

1. If ``rst_core_n`` was asserted, let A be the third rising edge of
   ``clk_core`` at which ``rst_core_n`` is high, and B the third rising
   edge of ``clk_trc`` after A.
2. If ``rst_trc_n`` was asserted, let T be the third rising edge of
   ``clk_trc`` at which ``rst_trc_n`` is high.
3. The trace side leaves its clear at the later of B and T (only those of
   them that exist).
4. Each ``evN_ready`` of an enabled channel rises exactly at the fifth rising
   edge of ``clk_core`` after that, provided the ring has room. The start
   sync is decided in the cycle before that edge and registered at it, with
   ``evN_icount`` as sampled at that fifth edge, so the first event can move
   at the sixth edge.

``STATUS[3]`` (restart in progress) is high from the fourth ``clk_core``
edge after ``rst_trc_n`` falls, or from the core domain's reset, to the
fourth edge of the count above, one edge before ready rises.

Each release is counted on its own. If ``rst_trc_n`` falls again before
ready has risen, ready still rises at the edge that the earlier release
gives, if that edge comes first, and falls again at the fifth edge after
the new fall. Ready can then be high for up to four cycles, and the events
accepted in them are lost in the restart. Ready then rises at the edge
counted from the new release.

A reset of ``clk_dbg`` alone leaves ready unchanged. The count holds for
resets of at least their minimum length (see :doc:`specification`, Resets)
and assumes that no edge of one clock falls at the same instant as an edge
of the other, and that each reset is released away from a rising edge of
its own clock. In silicon each of the four synchronizer hops in the count can
take one more edge of its receiving clock, so ready can rise up to three
``clk_core`` cycles and one ``clk_trc`` cycle later than the count gives,
never earlier.

Register port
-------------

A four-phase handshake on ``clk_dbg``:

1. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access once in the core domain and raises
   ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
   For a write it reads 0.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``. The master may then start the next access.

``reg_addr[7:2]`` selects the register and ``reg_addr[1:0]`` is ignored. A
read of an address that is not in the map returns 0, and a write there
changes nothing. Bits outside the fields of a register read 0, and writes
to them are ignored.

Register map
------------

=======  ===============  ======  ============  ==================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ==================================================
0x00     ``ID``           RO      0x52504C03    identification, [3:0] version (3; releases
                                                1.1 to 2.1 read 0x52504C02, release 1.0
                                                0x52504C01), [7:4] ring size code (0)
0x04     ``CTRL``         RW      0x00000003    [0] ``EN0``, [1] ``EN1``: channel enables;
                                                [2] ``FLUSH``: write 1 to flush, reads 0
                                                (release 1.1); [3] ``DEDUP_OFF``: no
                                                hit tokens (release 2.2)
0x08     ``STATUS``       RO      --            [0] ``ev0_ready``, [1] ``ev1_ready``,
                                                [2] drain empty, [3] restart in progress
0x0C     ``FLUSH_IDLE``   RW      0x00000040    [15:0] idle cycles before a partial word
                                                is padded; 0 disables the flush
0x10     ``WATERMARK``    RW      0x00000600    [11:0] ring words at which ``WATERMARK`` is
                                                raised
0x14     ``IRQ_RAW``      RO      --            [0] ``WATERMARK``, [1] ``DRAIN_EMPTY``,
                                                [2] ``ERR``
0x18     ``IRQ_EN``       RW      0x00000000    [2:0] enables of the ``IRQ_RAW`` bits
0x1C     ``IRQ_STAT``     RO      --            [2:0] ``IRQ_RAW & IRQ_EN``
0x20     ``ERR``          W1C     0x00000000    [0] ``STEP``, [1] ``LOST``: sticky errors
0x24     ``RING_USED``    RO      --            [11:0] used ring words, open word included
0x28     ``WR_PTR``       RO      --            [10:0] ring word of the open word
0x2C     ``RD_PTR``       RO      --            [10:0] next ring word that the drain reads
=======  ===============  ======  ============  ==================================================

rpl32_top
~~~~~~~~~

``rpl32_top`` holds 4,096 ring words (32 KiB) in place of 2,048, and has
release 2.2's function. Its ports, register addresses, access types and
every other field are ``rpl_top``'s. These fields differ:

=======  ===============  ======  ============  ==================================================
Offset   Name             Access  Reset         Fields
=======  ===============  ======  ============  ==================================================
0x00     ``ID``           RO      0x52504C13    [3:0] version (3), [7:4] ring size code (1)
0x10     ``WATERMARK``    RW      0x00000C00    [12:0] ring words at which ``WATERMARK`` is
                                                raised
0x24     ``RING_USED``    RO      --            [12:0] used ring words, open word included
0x28     ``WR_PTR``       RO      --            [11:0] ring word of the open word
0x2C     ``RD_PTR``       RO      --            [11:0] next ring word that the drain reads
=======  ===============  ======  ============  ==================================================

Both blocks read 'RPL' in ``ID[31:8]``. ``ID[7:4]`` gives the ring size as
2,048 << ``ID[7:4]`` words, and reads 0 in every ``rpl_top`` release, so
software can size its buffers from ``ID`` alone. The watermark resets to
three quarters of the ring in both. The trace format and the decoder do
not depend on the ring size.

Software flush
~~~~~~~~~~~~~~

Release 1.1 adds ``CTRL.FLUSH``. In release 1.0 the bit is ignored, and in
both releases it reads 0. Software uses it to push every record that it has
logged out to the trace port without waiting for more events or for the idle
flush, for example before it stops the trace.

Count core edges from W, the ``clk_core`` edge that performs a ``CTRL``
write with bit 2 set. The same write stores ``EN0`` and ``EN1`` as any
``CTRL`` write does. Because ready is a register, an event can still be
accepted at W + 1 even when the write clears the channel's enable. The
flush covers every event accepted at or before W + 1:

1. The record of an event accepted at edge E is appended to the open word at
   E + 5, so every covered record is in the packer by W + 6.
2. From W + 7 on, the flush looks at each edge in turn. If the open word is
   empty in the cycle before the edge, every covered record is in a complete
   word, and the flush ends at that edge without a pad. Otherwise, if no
   record is appended at the edge, the open word is padded there. That edge
   is P. The pad fills the rest of the word exactly as the idle flush does,
   and the word is then complete. A record that is appended at an edge
   before P and after the covered ones is padded with them.
3. The padded word is written to its bank at P + 1, and the drain sends it
   like any other complete word, so the records leave the trace port with no
   further event and whatever ``FLUSH_IDLE`` holds, 0 included.

With no event after W + 1 and both channels idle, P is exactly W + 7 if the
open word holds any unit then. A flush with no open word and no record in
flight changes nothing, and so does a flush whose covered records have all
been packed into complete words by W + 6, even if a later record opens a
new word at W + 7. The flush never adds a ring word of its own: it closes
the open word, which already holds a ring slot, so ready and the ring
reserve are unchanged.

Read dedup off
~~~~~~~~~~~~~~

Release 2.2 adds ``CTRL.DEDUP_OFF``. While it is 1, both channels log every
bus read as a full record with its value, and no hit token is sent. You can
use it when a trace must carry every value, for example while a decoder
that keeps no mirror of the shadow tables reads the port. The shadow tables
are written with every bus read as before, so a decoder that keeps a mirror
stays equal to them and needs no change, and repeated reads hit again as
soon as the bit is cleared. In releases 1.0 to 2.1 the bit is ignored and
reads 0.

The bit is stored by every ``CTRL`` write, reads back as written, and is
cleared by a core reset. A drain restart (``rst_trc_n``) and a debug reset
(``rst_dbg_n``) keep it.

Count core edges from W, the ``clk_core`` edge that performs a ``CTRL``
write. The hit of a bus read accepted at edge E is decided at E + 3 (see
the pipeline in the specification) with the value of ``DEDUP_OFF`` in force
in the cycle before that edge. A bus read accepted at W - 2 or later
therefore follows the written value, and one accepted at W - 3 or earlier
follows the previous value. A write that leaves the bit unchanged has no
effect on the records.

Interrupts
~~~~~~~~~~

The interrupt follows the rule of the reference chapter *UART Module 13,
Interrupts: Sources, Enables and Clear Semantics*, sections 4 and 7: a
level source is reported as raw AND enable and ends when it is serviced, and
only sticky errors are write-one-to-clear.

===============  ================================================  =========================
Source           Condition                                         Ended by
===============  ================================================  =========================
``WATERMARK``    used ring words at or above ``WATERMARK``         draining the ring
``DRAIN_EMPTY``  no closed word left to send, FIFO and             new records reaching the
                 serializer empty                                  drain
``ERR``          any ``ERR`` bit set                               writing 1 to the ``ERR``
                                                                   bits
===============  ================================================  =========================

``IRQ_RAW`` shows the conditions whatever the enables are. ``IRQ_STAT`` is
``IRQ_RAW & IRQ_EN`` with no state of its own, so a write to ``IRQ_RAW`` or
``IRQ_STAT`` changes nothing, and masking a source hides the interrupt but
never the condition. ``irq`` is the OR of ``IRQ_STAT``, registered once in
``clk_core``.

Sticky errors
~~~~~~~~~~~~~

============  =========================================================
Bit           Set when
============  =========================================================
``STEP``      an accepted event's delta exceeded 511 (the count rose by
              more than 4 in one cycle)
``LOST``      a drain restart discarded at least one word that had not
              completely left the port (a reset of ``clk_trc``). A restart
              within two ``clk_core`` cycles after a word's last unit left
              can also set it, because the read pointer and the reset
              cross in separate synchronizers, and so can a restart up to
              15 ns before a word's fourth lane clock edge (25 ns if the
              lanes' reset synchronizer takes one more edge), because the
              lanes finish that word before they take the restart. A set
              ``LOST`` never hides a loss.
============  =========================================================

Writing 1 to a bit clears it and writing 0 leaves it. When an error is set at
the same edge at which its bit is written with 1, the bit stays set.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================  ===========================================
Case                                           Outcome
=============================================  ===========================================
error set and W1C of its bit at one edge       the bit stays set
``CTRL.ENx`` written 1 to 0 while events       events accepted before the write are logged;
flow                                           ready is low from the edge after the write
``CTRL.ENx`` written 0 to 1                    a log start: ready low until the start sync
                                               has its slot
``CTRL.ENx`` written during a drain restart    the value is stored; the channel starts when
(``STATUS[3]`` high)                           the restart ends, at the edge of the count in
                                               Ready after a reset, if its bit is 1
``FLUSH_IDLE`` written while a count runs      the running count is compared with the new
                                               value from the next cycle, and a count
                                               already at or above the new value pads the
                                               open word at the next edge without an
                                               append
``WATERMARK`` or a pointer read while the      the value of one core cycle is returned;
ring moves                                     which one is free
access open when ``rst_dbg_n`` asserts         performed at most once; whether it is
                                               performed is free
``reg_req`` while the core domain is in reset  ``reg_ack`` waits until the core domain is
                                               out of reset, then the access is performed
``reg_req`` still high when ``rst_core_n``     the access is performed again after the
asserts, after its ``reg_ack``                 reset if ``reg_req`` is still high when the
                                               core domain is out of reset. An access
                                               whose ``reg_req`` falls during the reset
                                               was completed before it, and the reset
                                               clears it like any earlier write. A read
                                               keeps the value it was acknowledged with.
``FLUSH`` at the edge of an append             the flush is kept; the records of that edge
                                               and of events up to W + 1 are appended, and
                                               the open word is padded at P as Software
                                               flush gives it (release 1.1)
``FLUSH`` with ``EN0`` or ``EN1`` cleared in   events accepted up to W + 1 are covered; a
the same or an earlier write                   disabled channel sends no sync, so with the
                                               other channel idle the pad is at W + 7
                                               (release 1.1)
``FLUSH`` while the ring is full and ready is  the records in flight are appended within
low                                            the ring reserve and padded as above; the
                                               word leaves when the drain reaches it, and
                                               ready returns as the ring drains (release
                                               1.1)
``FLUSH`` during a drain restart               the restart closes the open word and
(``STATUS[3]`` high)                           discards every unread word as it always
                                               does, setting ``LOST`` if one held a record;
                                               the flush then pads whatever word is open
                                               at its edge P, which may be none (release
                                               1.1)
``FLUSH`` and ``rst_core_n`` asserted before   the reset cancels the flush with the rest of
its edge P                                     the core domain, and the ring is emptied as
                                               for any core reset (release 1.1)
``FLUSH`` and ``rst_trc_n`` asserted before    the drain restart discards the unread words,
the padded word has left                       the padded word included, and sets ``LOST``
                                               (release 1.1)
two ``FLUSH`` writes in a row                  the second write starts its count again, so
                                               P is counted from the later W; the first
                                               write's records are covered because they
                                               come earlier (release 1.1)
``FLUSH_IDLE`` = 0 and a lone event at W + 1   the event's record is padded at W + 7 and
after ``CTRL`` = 0x4                           leaves the port; ``DRAIN_EMPTY`` rises only
                                               after it has left (release 1.1)
=============================================  ===========================================

Trace port
----------

Each lane carries one byte on each edge of its lane clock. The data of a
unit is launched on a rising edge of ``clk_trc``, and the lane clocks toggle
on the falling edges, so every lane clock edge lies in the middle of its data
bit. At the block's ports every data bit switches within +/-300 ps of its
lane clock's edge less 5.0 ns, and the two lane clocks lie within 1.0 ns of
each other.

===============  ==============================  ==============================
Lane clock edge  Lane 0 (``trc_d0``)             Lane 1 (``trc_d1``)
===============  ==============================  ==============================
1st, rising      word bits [7:0]                 word bits [15:8]
2nd, falling     word bits [23:16]               word bits [31:24]
3rd, rising      word bits [39:32]               word bits [47:40]
4th, falling     word bits [55:48]               word bits [63:56]
===============  ==============================  ==============================

A word starts with a rising edge of both lane clocks. Both lane clocks stop
low between words when the FIFO is empty. A pause lasts at least four
``clk_trc`` cycles, so a gap of more than 15 ns between two lane clock edges
marks a pause (edges are 10 ns apart otherwise).

A reset can cut a word while a lane clock is high. That clock then falls
only after a pause, so after a pause a word starts only at a rising edge,
and a falling edge that directly follows a pause ends a cut word and carries
no data. A drain restart reaches the lanes at the second rising
``clk_trc`` edge after ``rst_trc_n`` falls, or the third, so the data of
every lane clock edge before then holds through the edge's window.

The first word after each pause, and the first word after a reset of either
``clk_core`` or ``clk_trc``, is a control word. Every other word is the next
ring word. After ``rst_core_n`` falls, the port can still send words of the
log before the reset until the trace side enters its clear, three
``clk_trc`` edges later, and the word then on the port may be cut.

===========  ===========================================================
Bits         Control word field
===========  ===========================================================
[63:56]      0xC5
[55:48]      kind: 0x01 resume, 0x02 restart
[47:32]      zero
[31:0]       ring words sent since the last restart word, modulo
             2\ :sup:`32`, so 0 in a restart word
===========  ===========================================================

After a resume word the decoder goes on with its record state. After a
restart word it drops any partly decoded record and both mirror tables, and
each channel's next record is a start sync.

Decoding records
~~~~~~~~~~~~~~~~

A decoder reads the ring words in order and, in each, the units from 0 to 3.
It keeps one record state across words and pauses. For each header it reads
the channel, kind and length, takes the payload units that follow, and
rebuilds each event with its exact count. A pad unit ends the word. For a
full bus-read record it writes the channel's mirror entry, and for a hit
token it takes the address and value from the entry (tag and index give
the address).
