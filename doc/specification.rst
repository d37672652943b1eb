Replay logger specification
===========================

The replay logger (``rpl_top``) records every nondeterministic input of the
two lockstep core pairs of the microcontroller, so that a fault can be
replayed exactly on the bench. Each pair sends events over its own
valid/ready port on ``clk_core``. The logger stamps each event with an
instruction-count delta, replaces a bus-read value that its shadow table
already holds with a short hit token, encodes the event as a record of 16 to
112 bits, packs the records of both channels into 64-bit words of a 16 KiB
ring held in four SRAM banks, and drains the ring through a flop FIFO to a
16-bit DDR trace port on ``clk_trc``. A register port on ``clk_dbg`` carries
configuration and status.

The ports, the register map and the trace framing are given in
:doc:`interface`. This document gives the behaviour behind them, the
pipeline, and the floorplan and clocking that the implementation follows.

Events and capture
------------------

An event is accepted at a rising edge of ``clk_core`` where ``evN_valid``
and ``evN_ready`` are both high. It carries a type, an address and a value.
``evN_icount`` is the pair's retired-instruction count. It is sampled at
every edge, not only with an event, and it must meet these rules:

* It never decreases, and it wraps modulo 2\ :sup:`48`.
* Between two consecutive rising edges of ``clk_core`` it rises by at most
  ``ICOUNT_STEP_MAX`` = 4.

The value sampled with an accepted event is that event's count.

Event types
~~~~~~~~~~~

===========  ==========================  =====================================
Type code    Event                       Logged as
===========  ==========================  =====================================
0            bus read                    hit token or full record
1            interrupt entry             full record
2            DMA completion              full record
3 to 15      reserved                    full record, type as given
===========  ==========================  =====================================

Instruction-count delta
~~~~~~~~~~~~~~~~~~~~~~~

Every record of a channel except a pad carries a delta, the count of the
record minus the count of the channel's previous record (modulo
2\ :sup:`48`). A sync record carries the full 48-bit count instead. The count
of a sync record is the value of ``evN_icount`` at the edge where the sync
takes its slot.

A channel's count base goes stale when the sampled count minus the count of
its last record reaches 256. The capture then holds ``evN_ready`` low and
sends a sync record in the next slot that carries no event and for which the
ring has room. The stale test is registered, so it lags the count by one
cycle, and ready lags it by one more. An event accepted before ready falls
is itself a record and renews the base, so no sync follows, although ready
may already have fallen for a cycle or two. Under the step limit, the delta
of an accepted event therefore never exceeds 255 + 3 x 4 = 267, inside the
9-bit field of a full record.

At the full step rate of 4 per cycle, an idle channel sends one 64-bit sync
about every 66 cycles, which costs the ring one bit per cycle and channel.

Beyond the step limit, an accepted event can have a delta above 511. Its
record then carries 511, the sticky error ``STEP`` is set, and ready falls
so that a sync follows in the first slot for which the ring has room,
within three slots when it has room (events already admitted by the
registered ready are logged first). Ready stays low until that sync. The
replayed counts from that record up to the sync are wrong. A channel that
is disabled before that sync sends none, and its next record is the start
sync of its next log start.

Log start
~~~~~~~~~

A log start happens at the release of ``rst_core_n``, when a channel's
enable bit (``CTRL.EN0`` or ``CTRL.EN1``) is written from 0 to 1, and at a
restart of the drain (see Resets). For the channel concerned:

1. ``evN_ready`` is held low until every event accepted earlier has passed
   its shadow-table write.
2. The channel's valid bits and its forwarding select are cleared together,
   in one cycle.
3. The first record is a sync record with its start flag set. It takes a
   slot in which ready is still low, and ready rises at the edge at which
   the start sync is registered, when the ring has room, so the first event
   can move at the edge after it, as after a reset.

A replayer clears its mirror of the channel's shadow table when it reads a
sync record with the start flag.

While a channel is disabled, its ready is low and it sends no records, syncs
included. Events accepted before the enable bit fell are logged normally.

Record format
-------------

A record is one to seven 16-bit units. Unit 0 is the header, and payload
units follow in order, low half first.

===========  ======  ============================================  ========
Kind         Code    Header bits                                   Units
===========  ======  ============================================  ========
pad          00      all zero                                      1
hit token    01      [15:14] 01, [13] channel, [12:5] index,       1
                     [4:0] delta
full         10      [15:14] 10, [13] channel, [12:9] type,        7
                     [8:0] delta
sync         11      [15:14] 11, [13] channel, [12] start,         4
                     [11:0] zero
===========  ======  ============================================  ========

Payload of a full record: units 1 and 2 hold ``addr[15:0]`` and
``addr[31:16]``, units 3 to 6 hold ``value[15:0]`` up to ``value[63:48]``.
Payload of a sync record: units 1 to 3 hold ``icount[15:0]`` up to
``icount[47:32]``.

A pad unit closes a word. Every unit from a pad to the end of its 64-bit
word is a pad, and a decoder continues with unit 0 of the next word.

Read dedup
----------

Each channel has a direct-mapped shadow table of 256 entries. A bus read at
address ``a`` uses index ``a[10:3]`` and the 24-bit tag
``{a[31:11], a[2:0]}``. An entry holds a tag, a 64-bit value and a valid bit.
The tag and the two value halves are held in three 256 x 32 two-port macros
(the tag in bits [23:0] of its word); the valid bits are flops.

A bus read is a hit when its entry is valid and both its tag and its value
equal the entry's. A hit whose delta fits the 5-bit field (0 to 31) is
logged as a hit token. Every other bus read, including a hit with a larger
delta, is logged as a full record.

The table is written on every bus read with the event's own tag and value,
and the entry is marked valid, whether the read was a hit or not. The next
content of an entry therefore never depends on the compare, and a replayer
keeps an exact mirror: it writes the entry for each full bus-read record,
and for a hit token it takes the address and value from the entry.

Table timing
~~~~~~~~~~~~

Port A of each macro reads the entry at edge E1 (the macro latches the
address from the port register). Port B writes the entry one cycle later, at
E2. When two bus reads of a channel are accepted at consecutive edges and
use the same index, the second one reads the entry at the same edge as the
first one writes it. A read and a write of one address at the same edge give
undefined read data in this macro, so that read data is never used: the
second read takes the first one's tag and value from a forwarding register
instead. The select for this is registered one cycle ahead. Reads further
apart see the written entry in the macro, so a forwarding distance of one
covers every case.

The valid bits are read at E1 as well and forwarded in the same way.

Pipeline and latency
--------------------

=====  =====================  ==================================================
Edge   Unit                   Registered at this edge
=====  =====================  ==================================================
E0     capture                event accepted into the port register
E1     capture, read dedup    delta, sync decision, lookup address in the macros
E2     read dedup             macro read data in the register beside the pins
E3     read dedup             hit, after the 88-bit compare and forwarding mux
E4     encoder                record and its length in units
E5     packer                 units merged into the window words
E6     ring                   complete words written to their banks
E7     ring                   the open word, written with its unit mask
=====  =====================  ==================================================

An accepted event is in the log banks at E7 at the latest, seven cycles
after its acceptance. The safety checker freezes the pairs eight cycles
after a miscompare. An event accepted at the miscompare's edge M is in the
banks at M + 7, before the freeze at M + 8, so the log is complete at the
freeze.

Throughput is one event per channel per core cycle. The workload run of the
testbench measures it as ``accept_rate``.

Packer and ring
---------------

The ring holds 2,048 words of 64 bits. Word ``w`` lies in bank ``w mod 4``
at row ``w / 4``, so consecutive words lie in different banks. Units are
appended in ring order, each word filled from unit 0 (bits [15:0]) to unit 3
(bits [63:48]). Records arriving at the same edge are appended channel 0
first.

The packer's window is eight words (32 units), the two words being written
and up to six more. Each cycle appends at most 14 units, so at most four
words complete in one cycle, always in four different banks.

Write rules:

* A word that completes at E5 is written whole at E6.
* The open word, when it holds units that are not yet in its bank, is
  written at E7 with a mask of those units. The units that complete it later
  are written again with the whole word.
* Bank writes have priority over drain reads. Two writes never meet in one
  bank at one edge, because the open word of one cycle and the words that
  the next cycle completes lie in different rows of different banks or are
  the same word.

A word is closed when it is complete. The drain reads only closed words.

Idle flush
~~~~~~~~~~

When no record has been appended for ``FLUSH_IDLE`` cycles and the open word
holds at least one unit, the packer fills the rest of the word with pad
units, which closes it. The pad is made at the ``FLUSH_IDLE``-th edge after
the last append, unless a record is appended at that edge. ``FLUSH_IDLE`` = 0
disables the flush.

Software flush
~~~~~~~~~~~~~~

Release 1.1 adds a flush on request (``CTRL.FLUSH``, see :doc:`interface`).
The register write loads a three-bit wait count in the packer with 7. The
count steps down once a cycle to 1, and 1 arms the flush. An armed flush
pads the open word as the idle flush does, at the first edge without an
append, and the count returns to 0 once the open word is empty. An event
accepted at W + 1 is appended at W + 6, so the count of 7 arms the flush in
the cycle before W + 7, after every covered record has been appended. The
pad takes a cycle that has no append, so it never needs ring space beyond
the open word and leaves the reserve as it is.

Ring full and ready
~~~~~~~~~~~~~~~~~~~

The free space is 2,048 words less the words from the drain's read pointer
up to and including the open word. Ready is a register, so a decision at one
edge still admits the events of the next edge. Each channel's ready is high
only while the free space covers every record that can be in the pipeline
(stages E0 to E5, sync records included, at most 14 units per stage) plus two
more cycles of 112-bit records on both channels (7 words). The ring
implements this as a fixed reservation, ``RING_RESERVE`` words, derived in
the ring's source. Ready rises again as the drain frees words.

Watermark
~~~~~~~~~

The level ``WATERMARK`` of ``IRQ_RAW`` is high while the used space (2,048
less the free space) is at or above the ``WATERMARK`` register. It ends when
the drain has brought the used space below the register.

Drain
-----

The drain reads closed words in ring order into a register row beside each
bank's pins and moves each word to the drain FIFO in the next cycle. At peak
writes (14 units per cycle, so 3.5 bank writes per edge) a given bank is
free about one cycle in eight, so the drain reads
ahead into any bank's read register among the next four closed words and
passes the words on in ring order.

The drain FIFO holds ``DRAIN_DEPTH`` words in flops. The depth is 32, the
top of the accepted range of 8 to 32, which comes nearest the planned size
(see Sizes). Its pointers have six bits, a wrap bit over a five-bit index. Its write side is on ``clk_core`` and its read side on
``clk_trc``. The pointers cross in Gray code through two-flop synchronizers,
and a FIFO entry is read as held data once the synchronized write pointer
shows it. The serializer reads each word by its own index, but the pointer
that it passes to the core side moves past a word only at the ``clk_trc``
edge after the word's last unit was launched, once that unit's lane clock
edge has passed. A word in the serializer therefore still counts as held,
and a trace reset that cuts a word's last unit makes it count as lost. The
FIFO takes no word from the ring once the core side has seen the trace
side's clear, so no word is written at the edge at which the loss is
judged.

Drain empty
~~~~~~~~~~~

The level ``DRAIN_EMPTY`` of ``IRQ_RAW`` is formed in ``clk_core``. It is
high when the ring holds no closed word that the drain has not read, no
bank read register holds a word, no word is on its way to the FIFO, and the
FIFO's write pointer equals the synchronized read pointer. Because the read
pointer moves only after a word has left the port, the level never shows
empty while a word is in the FIFO or in the serializer. An open word that is
not yet flushed does not count.

Serializer and trace framing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every rising edge of ``clk_trc`` launches one 16-bit unit on the two lanes
(lane 0 the low byte, lane 1 the high byte), so a word takes four
``clk_trc`` cycles. Each lane clock is divided by two from the falling edge
of ``clk_trc``: its edges fall 5.0 ns after each data launch, in the middle
of each data bit. The framing rules are given in :doc:`interface`.

While words are available, both lane clocks run without a break. When the
FIFO has no word at a word boundary, both lane clocks stop low, and they stay
stopped for at least four ``clk_trc`` cycles, so at least 50 ns lie between
a word's last lane clock edge and the next edge. The first word after every
pause, and after every reset, is a control word. Data can therefore never
imitate idle time or a control word: idle time has no lane clock edges, and
a control word is recognised by its position, never by its value.

Clocks, resets and modes
------------------------

================  ============  ===========  =========================================
Clock             Source        Period       Sinks
================  ============  ===========  =========================================
``clk_core``      port          8.51 ns,     capture to the FIFO write side, ten macros
                                7.50 ns in
                                the 133 MHz
                                grade
``clk_trc``       port          10 ns        FIFO read side, serializer, trace lanes
``tclk0/tclk1``   divided       20 ns        forwarded on ``trc_clk0``/``trc_clk1``
``clk_dbg``       port          40 ns        register port front end
================  ============  ===========  =========================================

``clk_core``, ``clk_trc`` and ``clk_dbg`` are asynchronous to each other.
Each domain has its own active-low reset port. A reset is asserted
asynchronously and released through a two-flop synchronizer in its domain.
Two more synchronizers carry a reset where its asynchronous assertion must
not reach: the trace lanes, the toggle flop of the lane dividers and the
serializer's launch decision take ``rst_trc_n`` through ``u_reset_lane``,
which asserts and releases at rising ``clk_trc`` edges, and the register
port takes ``rst_core_n`` through ``u_reset_core_dbg`` on ``clk_dbg``,
asserted at once. In ``test_mode`` each reset comes straight from its port,
except through ``u_reset_core_dbg``, which holds ``reg_ack`` and resets no
flop, so it keeps its release edges there too.

Resets
~~~~~~

Every clock must run while its reset is asserted. Outside its reset a
clock may stop low and start again, ``clk_trc`` only while the port is in a
pause and ``clk_dbg`` only while no register access is open, and the block
goes on where it stopped.

=================  ==================  ==============================================
Reset              Minimum length      What it clears
=================  ==================  ==============================================
``rst_core_n``     10 ``clk_core``     the whole core domain: capture, shadow valid
                   cycles              bits, packer, ring pointers, registers; and,
                                       through the drain handshake, both sides of the
                                       drain FIFO and the serializer
``rst_trc_n``      10 ``clk_trc``      the FIFO read side and serializer; and, through
                   cycles              the handshake, the FIFO write side and the
                                       ring's unread words (a drain restart)
``rst_dbg_n``      4 ``clk_dbg``       the register port front end
                   cycles
=================  ==================  ==============================================

One domain's reset never clears a flop of another domain asynchronously,
except the register port's own synchronizer of ``rst_core_n``. It reaches
the other domain as a level through a two-flop synchronizer and acts there
as a synchronous clear. The clear of the drain FIFO is a
handshake: the side whose reset is asserted keeps its pointer until the
other side is in its clear, so neither side ever samples a pointer that
jumps by more than one Gray step. After a ``clk_trc`` reset the core side
enters its clear at its third edge (25.5 ns) and the trace side sees that at
its third edge after (30 ns), 55.5 ns in all, or 74 ns if every synchronizer
takes one more edge. After a ``clk_core`` reset the two hops run the other
way and take the same time. The minimum lengths (100 ns for ``rst_trc_n``
and 85.1 ns for ``rst_core_n``) cover the late figure by 26 and 11 ns. In
the 133 MHz grade the same counts give 100 ns and 75 ns against a late
figure of 70 ns (four core edges of 7.50 ns and four trace edges), which
they cover by 30 and 5 ns.

Each reset must be released away from a rising edge of its own clock, so
its synchronizer's first edge is defined. The testbench releases every
reset at a falling edge.

From the fall of ready in a drain restart or a reset until the log start,
a channel makes no record at all, stale and step syncs included, because
the ring's hold blocks every slot. The first record after the restart is
therefore the start sync.

No port accepts a transfer while the logic behind it is in reset:
``evN_ready`` is low while the core domain is in reset or in a drain
restart, and ``reg_ack`` stays low until both the front end and the core
domain are out of reset. ``reg_ack`` rises only while ``u_reset_core_dbg``
is released, two or three ``clk_dbg`` edges after ``rst_core_n`` rises, so
an access that a core reset cuts is performed after the reset and
acknowledged then.
The core side's read data register has no reset and holds the value of
the last access until the next one.

The first stage of ``u_reset_lane`` is cleared at the fall of
``rst_trc_n`` and its second stage takes the reset at the next rising
``clk_trc`` edge, so the lanes take a drain restart at the second rising
edge after the fall (the third if the second stage resolves late), never
between edges. A word whose fourth lane clock edge comes before then keeps
its data through that edge's window, and a later word is cut without its
fourth edge. Whatever state its flops start in, each lane clock makes its
last edge of the reset by the third falling ``clk_trc`` edge after the
first rising edge after the fall (one edge later if the second stage
resolves late), and is low from then on until the restart. The core side
starts its restart at the fall, so it can count such a word as not sent
although it left the port whole (see :doc:`interface`, Sticky errors).

A reset of ``clk_trc`` alone starts a drain restart in the core domain:

1. Both channels' ready go low.
2. Once the records in the pipeline are in the window, the open word is
   closed with pads, and the drain's read pointer is moved to the write
   pointer. Every word that was in the ring, the FIFO or the serializer and
   had not completely left the port is lost, and the sticky error ``LOST`` is
   set.
3. When the reset has ended on both sides, each channel makes a log start:
   its valid bits are cleared and its first record is a start sync.
4. The serializer's first word is a control word of kind restart.

A reset of ``clk_core`` alone loses the same words and also returns every
register to its reset value (so ``LOST`` is clear afterwards). Each channel
then makes a log start, and the trace port sends a restart control word
ahead of the new words.

A reset of ``clk_dbg`` alone returns the front end to idle. An access that
is open when it asserts is performed at most once; whether it is performed
is not defined.

The events lost by a restart are exactly those whose records were not
completely sent before the restart control word. The events of each channel
that a decoder recovers are a gapless run from the channel's previous log
start, then a gapless run from the first event accepted after the restart.

Modes
~~~~~

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``shift``, both are 1 and every clock runs at 25 MHz. Scan uses eight
chains, of which chains 0 to 5 are on ``clk_core``, chain 6 on ``clk_trc``
with the falling-edge dividers at its head, and chain 7 on ``clk_dbg``.
With ``test_mode`` = 1 and ``scan_en`` = 0 the block works as in ``func``,
except that each reset acts straight from its port, so the edge counts of
:doc:`interface` (Ready after a reset) do not apply.

Floorplan
---------

The block is implemented flat. Each channel's shadow loop sits beside its
own macros, so a partition line would only add boundaries to the two paths
that decide timing.

The outline is a 2:1 rectangle whose core is sized for 52% utilization at
the floorplan. The macros take 1.18 mm\ :sup:`2` (six 2P macros of 702.8 x
137.0 um and four 1P banks of 784.5 x 191.3 um). The standard-cell area is
taken from synthesis with every flop counted as its scan twin (see Sizes
below). The core width is set by the macro row: the margin to the west edge
(60 um), the west column of shadow macros (703 um), a 40 um gap, two banks
(1,569 um) with a 60 um routing channel between them, a 20 um halo, and an
east strip for the drain.

Macros
~~~~~~

============================  ===================  ===============================
Macros                        Place                Orientation
============================  ===================  ===============================
channel 0: value low, value   west column, upper   value low R0 at the top; value
high, tag                     half, top down       high MX facing it across the
                                                   compare channel; tag R0 facing
                                                   the centre band
channel 1: tag, value high,   west column, lower   mirror image of channel 0
value low                     half, top down
banks 0 and 1                 above the packer     R0, pins facing down into it
                              band, west to east
banks 2 and 3                 below the packer     MX, pins facing up into it
                              band, west to east
============================  ===================  ===============================

Every macro pin lies on one long edge in Metal2. The data bits are spread
over the whole width and the address and control pins lie in the middle, so
each macro's pin edge faces the logic that drives and reads it. Every macro
has a 20 um halo on its edges without pins. The floorplan script finds the
macros by querying the netlist for the two macro masters and the channel or
bank in each instance's name, never by a typed list.

Regions
~~~~~~~

* The centre band of the west column holds both channels' capture, tag
  compare and encoder, next to the event pins.
* The packer band runs along the middle of the die from the west column to
  the east edge. Both records are registered at its west end and broadcast
  east, so the encoders' output registers and the core reset synchronizer
  sit there too. The packer, ring, encoder, serializer and lane cells are
  fenced into the band during global placement, because nothing can route
  upright across a bank and a cell placed behind a bank detours round it.
  Each window word and each bank read register row sits beside its bank's
  pin edge. The serializer and the two trace lanes sit at the band's east
  end, lane 0 above lane 1 beside their pins.
* The drain FIFO has a region of its own in two halves, one above and one
  below the band. Each half is the east strip beside the banks and a block
  420 um wide from the east edge over the east bank. The FIFO's write side
  is the ring's word register in the band and its read side the serializer
  at the band's east end, so both reach each half along the east strip. The
  region holds the 32 entries, their clock gates, the write decode and the
  read multiplexer, and is fenced during global placement.
* A 60 um routing channel separates the banks of each row. Wires between
  the band and the rows behind the banks pass through it instead of round
  the east bank.
* The register block sits north of the banks under the register port pins,
  which are centred over the channel between banks 0 and 1.

Each fence is dropped once global placement has been legalized, before
timing repair, because repair and clock buffers belong to no fence.

Pins
~~~~

============================  =========================================
Ports                         Edge
============================  =========================================
``ev0_*``                     west, upper half
``ev1_*``                     west, lower half
``evN_ready``, ``irq``         west, centre
``clk_core``, ``rst_core_n``  north, centre
``clk_dbg``, ``rst_dbg_n``,   north, over the channel between banks 0
``reg_*``                     and 1
``clk_trc``, ``rst_trc_n``    east, centre
``trc_clk0``, ``trc_d0``      east, upper lane
``trc_clk1``, ``trc_d1``      east, lower lane
scan and test ports           south
============================  =========================================

Signals route on Metal1 to Metal5. TopMetal2 is left to the chip.

Sizes
~~~~~

The first synthesis (run R1 in runs/) gave these sizes at the slow corner,
and synthesis at ``DRAIN_DEPTH`` = 32 (run R5) gave the last row.

=====================================  ========  ============
Item                                   Cells     Area (um2)
=====================================  ========  ============
whole block, ``DRAIN_DEPTH`` = 16      19,776    1,537,414
macros                                 10        1,178,009
registers at depth 16                  4,336     --
drain unit, depth 8                    1,446     38,122
drain unit, depth 16                   2,546     69,367
drain unit, depth 32                   4,853     131,942
whole block, ``DRAIN_DEPTH`` = 32      22,413    1,602,491
=====================================  ========  ============

The drain FIFO depth is the parameter that moves size most, and its range
is 8 to 32. Depth 32 comes nearest the planned 32,000 cells, so
``DRAIN_DEPTH`` is 32. The block is then 22,413 cells, 70% of the estimate,
which was made before any synthesis, with the parameter at the top of its
range. No logic is added to reach a size.

With scan flops the standard cells take 0.50 mm\ :sup:`2`, so 52%
utilization gives a core of 2,553 x 1,270 um and a die of 2,573 x 1,290 um
(3.32 mm\ :sup:`2`, under the 3.37 mm\ :sup:`2` ceiling) for the final RTL
(run R7). The macro row with its channel and halos takes 2,452 um of that
width, which leaves an east strip of 101 um.

The packer band is 251 um high. In die coordinates the upper banks span
y = 771.1 to 962.5 um and the lower banks y = 328.9 to 520.2 um (run R7),
and the FIFO region has these boxes (the lower half mirrors the upper).

===========================  ===================  ===================
Box                          x (um)               y (um)
===========================  ===================  ===================
upper east strip             2,462.3 to 2,562.7   771.1 to 1,277.6
upper block over bank 1      2,142.7 to 2,462.3   982.5 to 1,277.6
lower east strip             2,462.3 to 2,562.7   11.3 to 520.2
lower block under bank 3     2,142.7 to 2,462.3   11.3 to 308.9
===========================  ===================  ===================

The FIFO's cells (entries and gates as scan flops, write decode and read
multiplexer) take 154,000 um\ :sup:`2`, more than the whole east strip. The
two halves of its region give 291,000 um\ :sup:`2`, so the FIFO starts at
53% density, below the 65% limit. The floorplan script stops above 60%, and
the floorplan rules check holds the region below 65% on the placed design.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the rows, TopMetal1 stripes that are the
block's supply pins, and Metal5 stripes over each macro that cross its
Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and rise to the
TopMetal1 stripes. Metal5 runs parallel to the rails, so core-wide Metal5
stripes would block the rails' vias to TopMetal1, and the core rails
connect straight to TopMetal1 instead. Nothing is drawn on TopMetal2. Static
IR drop must stay within 3% of the supply on each rail, which is the
block's share of the limit.

Clock trees and trace lanes
---------------------------

The ``clk_core`` tree is rooted near the die's centre and reaches about
5,000 flops and all ten macros. Skew counts every sink, macro clock pins
included, and must stay within 0.6 ns at the slow corner, with an insertion
delay within 3.0 ns. The shadow macros may be clocked up to 0.3 ns early,
which shortens the read path and the input hold, and that offset counts
inside the skew limit. The 133 MHz grade spends that room on the log
banks instead (see Speed grade 133 MHz). The ``clk_trc`` tree serves the serializer, the lanes and the FIFO's
read-side synchronizers at the band's east end, with at most 0.5 ns of skew
and 2.7 ns of insertion delay. No ``clk_trc`` flop lies in the FIFO region,
whose entries are written on ``clk_core``.

Each trace lane is one cluster beside its pins, with eight launch flops on
the rising edge of ``clk_trc`` and the divider flop on the falling edge. Its
flops, the divider's clock inverter, its port buffers and the buffer on
the divider's scan output sit in one row pattern that is the same for both
lanes, and each output has the same buffer. The scan buffer keeps the scan
wire of chain 6 off the lane clock, which would otherwise load one lane
clock more than the other. A lane buffer of the ``clk_trc`` tree drives three leaves: launch
flops 0 to 3, launch flops 4 to 7, and the divider's inverter alone. The
lighter leaf makes up for the inverter's delay, which centres the data on
the lane clock. A single leaf of nine pins would exceed the kit's fanout
limit of 8. The SDC times each lane's
data against its lane clock, generated on the output port, with an output
delay of +4.7 ns maximum and -4.7 ns minimum on both edges. That is the
+/-300 ps window around the lane clock edge less 5.0 ns.

Trace window budget
~~~~~~~~~~~~~~~~~~~

=============================================  ===========
Item                                           Budget
=============================================  ===========
window at the pins                             +/-300 ps
lane clock uncertainty (hold figure plus duty  100 ps
cycle error of 0.5%)
divider clock inverter (slow, fast)            about 90 ps, 30 ps
tree rise and fall imbalance, OCV, lane        rest, timed by sign-off
mismatch
=============================================  ===========

Scan
----

Scan uses eight chains, stitched by location after the first global
placement. Chains 0 to 5 are on ``clk_core``, chain 6 on ``clk_trc`` with
the falling-edge dividers at its head, and chain 7 on ``clk_dbg``. Each
divider captures its scan data half a cycle after the flop before it, so
chain 6 of release 2.3 shifts through its 96 flops in 95 clocks. No chain
crosses a domain, and none ends on a synchronizer's first stage. Clock gates
are the kit's ``sg13g2_slgcp_1`` behind a wrapper, with the test enable on
``scan_en``. ``scan_en`` is buffered as a tree.

Speed grade 133 MHz
-------------------

A second grade of the block runs ``clk_core`` at 133.3 MHz (7.50 ns) with
release 1.1's function: the same ports, registers (``ID`` 0x52504C02),
pipeline, 7-cycle latency bound and throughput of one event per channel per
core cycle. ``clk_trc``, the lane clocks, ``clk_dbg``, scan shift and every
port budget stay as they are. The port budgets are absolute, so 3.44 ns of
the 7.50 ns remain inside the block after an event input and 3.84 ns before
a ready or interrupt output. Every bound on a crossing or reset port that
touches ``clk_core`` becomes one core period, 7.50 ns.

The grade is a new layout of release 1.1's sources synthesized at 7.50 ns,
not a change of release 1.1's layout. It must drop into the same place on
the chip, so it keeps release 1.0's die and core boxes, macro origins and
orientations and pin shapes. The floorplan script reads these from release
1.0's floorplan database instead of sizing the core from the netlist's
area. At 7.50 ns synthesis gives 22,502 cells and 503,100 um\ :sup:`2` with
scan flops, within 100 um\ :sup:`2` of release 1.1, so the grade starts at
the same 52% utilization and the drain FIFO region at 53% density (run R13).

Log bank read
~~~~~~~~~~~~~

The log banks set the least period. A bank's read data leaves its pins up
to 6.56 ns after its clock at the slow corner, 6.89 ns with the 5% late
derate. Its read register is a scan flop, whose setup at the slow corner
is up to 0.355 ns.

=============================================  ===========
Item                                           Time (ns)
=============================================  ===========
period                                         7.50
setup uncertainty (3.4%)                       -0.255
clock to read data, slow, 5% late derate       -6.89
read register setup, slow                      -0.355
wire from the pin to the register              about 0
left with ideal clocks                         +0.007
=============================================  ===========

With propagated clocks the 5% derates on the separate branches to the
bank's clock pin and to its read registers take about 0.1 ns more, so the
bank's clock pin must lead its read registers by about 0.1 ns at the slow
corner. Bank 3's read failed sign-off by 0.072 ns with a lead of 0.02 ns
and passed by 0.061 ns with a lead of 0.157 ns (runs R13 and R14).

The clock tree stage of the grade gives the lead by structure. It puts one
buffer between each leaf and the bank's read registers that it drives,
and leaves the bank's clock pin on its own leaf. The tree places that leaf
freely, so the stage then measures each bank's lead with estimated wires
and stops if one is below 0.12 ns. The routed leads are 0.16 to 0.39 ns
(run R14). The read registers stay in the rows beside each bank's pin
edge, each next to its data pin.

The lead counts inside the 0.6 ns skew limit, because the read registers
become the latest ``clk_core`` sinks. The routed skew is 0.470 ns, which
leaves 0.13 ns. The grade clocks the shadow macros with no offset, and
their read keeps about 1.3 ns of slack after routing (5.66 ns of
clock-to-output against 7.245 ns).

Spare cells (release 2.1)
-------------------------

Release 2.1 is the 133 MHz grade laid out again with a reserve of spare
cells in its base layers, so that a late fix can be made in the metal masks
alone. Its function, sources, netlist, period, outline, macros and pins are
release 2.0's (``ID`` 0x52504C02, 7.50 ns). The spares are placed after
global placement and before timing repair, so repair, the clock trees and
routing see them as part of the design.

Cluster
~~~~~~~

The spares come in clusters. Each cluster holds the cells that a small
functional fix needs: a register, a select, a few gates of each polarity
and a buffer for a long net.

=====================  =====  ==========================================
Cell                   Count  Connection
=====================  =====  ==========================================
``sg13g2_dfrbp_1``     2      clock from an ungated leaf of the local
                              domain, reset from that domain's
                              synchronized reset, D tied low, Q open
``sg13g2_mux2_1``      1      inputs tied, output open
``sg13g2_nand2_1``     2      inputs tied, output open
``sg13g2_nor2_1``      2      inputs tied, output open
``sg13g2_inv_1``       2      input tied, output open
``sg13g2_a21oi_1``     1      inputs tied, output open
``sg13g2_o21ai_1``     1      inputs tied, output open
``sg13g2_xor2_1``      1      inputs tied, output open
``sg13g2_and2_1``      1      inputs tied, output open
``sg13g2_buf_4``       1      input tied, output open
``sg13g2_tielo``       2      ties of the cluster's own inputs
``sg13g2_tiehi``       2      ties of the cluster's own inputs
``sg13g2_antennanp``   2      unconnected, for antenna repair of new wires
=====================  =====  ==========================================

The fourteen logic cells take 58.1 um of row, 220 um\ :sup:`2`, and the
whole cluster 68.6 um of row, 259 um\ :sup:`2`. The cluster's 26 tied
inputs are shared by four tie cells, because the kit's fanout limit of 8
would be broken by one tie-low and one tie-high cell (14 and 12 loads). The
flops' D pins and the inputs of the multiplexer, inverters, NOR and XOR
gates and buffer are tied low (14 pins on two cells), those of the NAND,
AND, AOI and OAI gates high (12 pins on two cells), so no input floats and
each output rests at a fixed level.

The combinational spares, the ties and the diodes are kept from repair
(dont_touch), so repair neither removes nor sizes them. The spare flops are
not, because the clock tree builder stops on a fixed sink. They are live
sinks of the tree, clocked from an ungated leaf of the clock of the logic
around them and reset by that domain's synchronized reset. A metal fix then
rewires only their D and Q pins and never touches a clock or reset net.
They are plain flops, so they are on no scan chain.

Grid and count
~~~~~~~~~~~~~~

No standard cell may lie farther than 250 um (Manhattan, cell centre to the
centre of a cluster) from a cluster. The clusters are placed on every other
point of a square grid with a pitch of 230 um, the points that the dark
squares of a checkerboard share at their corners. The Manhattan discs of
one pitch around these points tile the plane, so no point lies farther than
230 um from one, and 20 um of the reach is left for legalization. A grid
point beyond the core or inside a macro or its halo moves to the nearest
row. Every row is then sampled every 10 um along its middle, and wherever a
sample is farther than 230 um from every cluster, a cluster is added at the
nearest row point, worst sample first. The script finds the rows and
macros by query and names no place.

The core is 2,553 x 1,266 um and its rows cover 1.93 mm\ :sup:`2`. A disc
of 230 um covers 0.106 mm\ :sup:`2`, so a core without macros would need
about 31 clusters inside and 12 more along its edges. The macros cut the
rows into strips: the west margin, the channels between the shadow macros,
the centre band, the packer band, the 20 um channel between the banks, the
rows north and south of the banks and the east strip. A grid point inside a
macro moves up to 100 um, which opens gaps that the added clusters close.
The rule gives 45 grid points and 11 added clusters, 56 in all: 784 logic
cells and 1,120 cells with ties and diodes, 2.3% of the 34,564 placed cells
of the routed layout (3.2% with ties and diodes). They take 14,530
um\ :sup:`2`, 2.3% of the routed cell area, and take utilization at
placement from 52.9% to 53.3% (run R19). The added clusters
make the grid denser in the west column, along the ends of the bank rows
and along the core's edges, where a moved point or the edge leaves rows
out of reach. The floorplan check judges the logic without the spares and
reports both figures. The stage's log gives the exact count (run records).

The project's spare check reads the final layout, reports the spares by
type and region and, for each clock domain, the register farthest from a
spare flop of its domain, and fails where a standard cell is farther than
250 um from every cluster. Its bad input removes the cluster that the
most cells have as their only cluster within reach.

Clock-path slew
~~~~~~~~~~~~~~~

Release 2.1's constraints limit the slew of every clock path to 0.20 ns
(``set_max_transition -clock_path``) in both modes. Sign-off judges the
clock pins against 150 ps at the typical corner, and the tree's slews at the
slow corner are about 1.5 times those at typical (175 ps against 114 ps at
the bank read registers of release 2.0), so 200 ps at the slow corner is at
least as tight. The limit binds every corner. Sign-off's electrical check
holds every clock net to it, and the project's clock check reads the slew
at every pin of each clock network (buffers, gates, inverters and clock
pins) at the slow, typical and fast corners in both modes on the final
layout.

Two parts of release 2.0's tree come close to the limit:

* Each clock port is driven by the SDC's ``sg13g2_buf_4`` through its whole
  net. The ``clk_core`` port is on the north edge, 650 um or more from the
  tree's root at the die's centre, so its edge reaches the root at about
  0.2 to 0.38 ns at the slow corner with sign-off's wires. Each clock input
  therefore gets its first buffer (``sg13g2_buf_16``) beside its port, and
  the tree starts behind it. The buffer counts in the insertion delay.
* The log banks' read registers sit behind one ``sg13g2_buf_2`` each,
  which reach 182 ps at the slow corner in sign-off's timing of release
  2.0 (114 ps at typical), within the limit. A stronger single buffer
  (``sg13g2_buf_4``) would shorten the bank clock lead by about 0.03 ns,
  and two stages (``sg13g2_buf_2`` into ``sg13g2_buf_4``) delay the read
  registers, already the latest ``clk_core`` sinks, by about 0.12 ns, which
  took the routed skew to 0.615 ns in run R18. The single
  ``sg13g2_buf_2`` therefore stays, and the clock tree stage still stops
  where a bank's clock pin leads its read registers by less than 0.12 ns.

The tree builder aims at the constraints' clock-path limit on its own, but
with its own choice of cells it drove the branches behind clock gates
with ``sg13g2_buf_1`` and ``sg13g2_buf_2``, whose edges reached 0.226 ns
once routed (run R18). Release 2.1's trees are built from
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only.

ECO 2 (release 2.2)
-------------------

Release 2.2 adds ``CTRL.DEDUP_OFF`` (see the interface description) and
version 3 of ``ID`` to release 2.1 by a change of the metal layers alone.
Every bus read still writes its tag and value into the shadow table, and
only the registered hit (``e3_hit``, at E3) decides a hit token, so forcing
no hit keeps a replayer's mirror equal to the table. The record of a forced
miss is a full bus-read record, which an all-miss stream already produces,
so the packer's worst case does not change.

In release 2.1's netlist the change needs:

* one spare flop for the bit, with a spare ``sg13g2_mux2_1`` as its
  write enable, in the register block;
* the bit's read-back term in ``CTRL`` bit 3 and the new ``ID`` bit 0 term
  in the read data;
* one gate per channel between the hit compare and ``e3_hit``;
* spare buffers on the net from the register block to both channels.

No cell is added, removed, moved or resized, fill included, and the clock
and reset trees are not touched. The spare flop must already be a sink of
the ``clk_core`` tree. Spare flops near the register block can be on
``clk_dbg``, whose registers are many there, so the ECO script stops
unless the flop that it takes is clocked from ``clk_core``. Every net keeps
a fanout of 8 or less, so a new load goes on a driver with a free place,
behind a spare buffer that also takes one of the driver's loads, or on a
spare copy of the gate that drives the signal.

A net routed on Metal5 cannot gain a load without a change of Metal5. In
release 2.1 the only ``CTRL`` address decode in true polarity is such a
net, so a spare ``sg13g2_and2_1`` copies the AND2 that drives it, on the
same two inputs, and the read-back takes the copy. Release 2.2 uses 12
spares in all (run R20).

The base layers and Metal5, Via4, TopVia1 and TopMetal1 stay as they are,
so the fix lies on Metal1 to Metal4 and their vias. The router moves
neighbouring wires when it reroutes on a routed database, and it refuses a
lower top layer there, so the changed nets are routed in a scratch session
read from the DEF, with every other net made special, on Metal2 to Metal4
alone. Their wiring is then spliced into the routed layout. The net from
the register block to both channels' ``e3_hit`` registers runs about 2 mm
in release 2.0's placement (one branch north of bank 0, the other down the
channel between the banks, across the packer band and west under bank 2),
and release 2.1 is placed anew. So the ECO script finds the endpoints by
query on release 2.1's database, finds the net's path through the
channels before it chooses the buffers among the spares along it, and logs
each choice with its distance. Antennas on the new wires are repaired by a
layer change or with the spare diodes.

Derivative rpl32_top (release 3.0)
----------------------------------

``rpl32_top`` is the replay logger with a 32 KiB ring. Its four log banks
are ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, so the ring holds 4,096
words and the cores can run a burst twice as long before the ring fills
and ready deasserts. Every other part is release 2.2's: the two channels,
the six shadow macros, ``DRAIN_DEPTH`` = 32, ``CTRL.FLUSH`` and
``CTRL.DEDUP_OFF``, the ports, clocks, modes and every target of the
mission at ``clk_core`` = 117.5 MHz (8.51 ns). The 133 MHz grade is not
offered, because the 1024x64 bank's clock-to-output is 0.85 ns longer than
the 512x64's (see Log bank read at 8.51 ns). The block is laid out anew from
its RTL as release 3.0, under its own top module name, so that its GDS
cell, abstract and Liberty cell never clash with ``rpl_top``'s in a chip
database.

Sources and registers
~~~~~~~~~~~~~~~~~~~~~

The derivative's sources are release 2.2's with one more set of patches
(``ring32/``) applied to a copy. The package sets ``RING_WORDS`` to 4,096
and ``BANK_ROWS`` to 1,024, and the widths that follow from them grow by
one bit. A wrapper of the 1024x64 macro has the 512x64 wrapper's interface
with a 10-bit address. Register addresses do not change.

===============  ========================  ==========================
Field            ``rpl_top``               ``rpl32_top``
===============  ========================  ==========================
``WATERMARK``    [11:0], reset 0x600       [12:0], reset 0xC00
``RING_USED``    [11:0]                    [12:0]
``WR_PTR``       [10:0]                    [11:0]
``RD_PTR``       [10:0]                    [11:0]
``ID``           0x52504C03 (release 2.2)  0x52504C13
===============  ========================  ==========================

``ID`` keeps 'RPL' in [31:8] and the function version in [3:0]. Bits
[7:4] give the ring size as 2,048 << ``ID[7:4]`` words, which is 0 in every
``rpl_top`` release, so software can tell the ring from the ``ID`` alone.
The watermark resets to three quarters of the ring, as in ``rpl_top``. The
ring reserve for records in flight stays 29 words, because it follows from
the pipeline and not from the ring size.

Sizes and outline
~~~~~~~~~~~~~~~~~

The derivative's first synthesis gave 22,402 cells, 5,381 of them
registers, and 503,494 um\ :sup:`2` of standard cells with every flop
counted as its scan twin (run R22). The ten macros take 1,633,384
um\ :sup:`2`. At 52% utilization in a 2:1 die with 10 um margins this
gives a core of 2,877.1 x 1,428.8 um and a die of 2,897.1 x 1,448.8 um
(4.197 mm\ :sup:`2`, under the 4.275 mm\ :sup:`2` ceiling). The spare
clusters are added after global placement, so they do not count in this
sizing. The floorplan check reports utilization with and without them.

The macro row keeps ``rpl_top``'s arrangement: the shadow macros in the
west column, the banks in two rows with their pin edges facing the packer
band and a 60 um channel between the banks of each row. It takes 2,452 um
of the core's width, so the east strip is 425 um wide. The packer band is
253 um high. In die coordinates the upper banks span y = 850.5 to 1,187.0
um and the lower banks y = 260.8 to 597.3 um. The standard-cell rows span
y = 11.3 to 1,436.4 um, so 249.4 um of rows lie above the upper banks and
249.5 um below the lower ones. The register block sits north of the upper
banks, under the register port.

The east strip is wide enough to hold the drain FIFO region alone, so the
region has no block over the east banks. Its two boxes are the east strip
(x = 2,462.3 to 2,886.7 um, 424.4 um) from the band's north edge (y =
850.5 um) to the top of the rows and from the band's south edge (y = 597.3
um) to the bottom of the rows, 585.9 and 586.0 um high, or 497,300
um\ :sup:`2` in all. The floorplan check measures the density over the
row area that the region leaves free, 496,180 um\ :sup:`2`, in which the
FIFO's cells take about 31%.

Pins
~~~~

Every port keeps its edge and order. Events enter on the west edge beside
each channel's macros, the trace port leaves on the east edge with lane 0
above lane 1 and each lane clock in the middle of its data pins,
``clk_trc`` and ``rst_trc_n`` sit at the east centre and the test ports on
the south edge. On the north edge the register port (``clk_dbg``,
``rst_dbg_n`` and ``reg_*``) lies over the channel between banks 0 and 1,
from x = 1,427.9 to 1,827.9 um. The die's centre, at x = 1,448.6 um, falls
inside that span, so the core clock pins cannot sit at the centre as in
``rpl_top``. The north edge's order from west to east is ``clk_core`` and
``rst_core_n``, then the register port. The core clock pins lie in a 20 um
span that ends 120 um west of the register port, so at least 100 um lies
between the easternmost core clock pin and the westernmost register port
pin. The floorplan rules check holds that gap on every release.

Log bank read at 8.51 ns
~~~~~~~~~~~~~~~~~~~~~~~~

The 1024x64 bank's read data leaves its pins up to 7.41 ns after its clock
at the slow corner at the layout's loads and slews, 7.79 ns with the 5%
late derate.

=============================================  ===========
Item                                           Time (ns)
=============================================  ===========
period                                         8.51
setup uncertainty (3%)                         -0.255
clock to read data, slow, 5% late derate       -7.79
read register setup, slow                      -0.355
wire from the pin to the register              about 0
left with ideal clocks                         +0.11
=============================================  ===========

The derates on the separate branches to the bank's clock pin and to its
read registers take about 0.1 ns of that, so the derivative keeps the
grade's structure on every layout. The read registers are clocked one
``sg13g2_buf_2`` after their leaf, and the clock tree stage stops where a
bank's clock pin leads its read registers by less than 0.12 ns with
estimated wires. Release 2.1 read its banks with 0.139 ns of slack at 7.50
ns with that lead. Release 3.0 reads them with 0.105 ns at sign-off, with
routed leads of 0.15 to 0.38 ns (run R23).

Clock insertion budget
~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` port sits 160 um west of the die's centre on the north
edge, and the tree's root at the die's centre lies in the packer band
below bank 0. The trunk from the port's buffer to the root runs round
bank 0 and down the channel between the upper banks, about 1,100 um
against about 1,000 um in release 2.1, and the tree reaches about 12%
farther. The budget below takes release 2.1's stages on the clock path to
its latest sink, a bank read register behind its bank's read gate, from
its routed layout at the slow corner (run R19, 2.743 ns in the clock
check), and adds the longer trunk and reach.

==========================================  =============  ===========
Stage (ns)                                  Release 2.1    Budget
==========================================  =============  ===========
clock input and port buffer                 0.164          0.17
trunk to the root, and the root             0.388          0.45
tree levels down to the read gate           1.100          1.25
read gate (``sg13g2_slgcp_1``)              0.157          0.16
tree levels below the gate                  0.559          0.56
leaf                                        0.175          0.18
read register buffer (bank lead)            0.200          0.20
latest sink                                 2.743          2.97
==========================================  =============  ===========

The 3.0 ns target leaves 0.03 ns over the budget, which is a routed
figure. The clock tree stage measures the latest ``clk_core`` sink, every register and macro clock pin,
with estimated wires at the slow corner, and stops above 2.85 ns. Skew
must stay within 0.6 ns with every sink counted, the spare flops and macro
clock pins included. ``clk_trc`` keeps its 0.5 ns skew and 2.7 ns insertion
limits.

The first tree, built from ``sg13g2_buf_4`` and stronger as in release
2.1, stopped at 2.931 ns (run R22). The builder had repeated the trunk and
the long branches with ``sg13g2_buf_4``, and its first buffer behind the
root sat 1,200 um west at the centre of the shadow column's sinks, so the
banks' clock pins came at 2.65 to 2.74 ns. The derivative therefore builds
its trees from ``sg13g2_buf_8`` and ``sg13g2_buf_16``, which brought the
latest sink to 2.28 ns. With these larger buffers the routed edge at the
first buffer behind a clock gate reached 0.229 ns at slow, so the builder
aims at 0.12 ns edges. The tree stage then gives 2.63 ns and the routed
layout 2.68 ns, with 0.45 ns of skew (run R22).

Production practice
~~~~~~~~~~~~~~~~~~~

The derivative keeps release 2.1's practice. Spare clusters sit on the
230 um checkerboard over every standard-cell region, with the spare
coverage check. The clock paths keep the 0.20 ns slew limit, with an
``sg13g2_buf_16`` beside each clock port and trees of ``sg13g2_buf_8``
and stronger (see Clock insertion budget), and the clock check reads the
slew at every clock-tree pin at slow, typical and fast in both modes. Scan chains run through every
flop but the spare flops, the ``DEDUP_OFF`` flop included, with the scan
shift check.

The spare flops are clocked like most registers around their cluster, so
clusters near the register block can be on ``clk_dbg`` alone (release 2.1
has a ``clk_core`` register 354 um from the nearest ``clk_core`` spare
flop). In the derivative every ``clk_core`` register must lie within
250 um of a ``clk_core`` spare flop. The spare stage gives the second flop
of a cluster to ``clk_core`` where a ``clk_core`` register is farther than
230 um from such a flop, and the spare check fails on a ``clk_core``
register beyond 250 um. Its bad input removes every spare flop above the
packer band.

Power recovery (release 3.1)
----------------------------

Release 3.1 of ``rpl32_top`` is release 3.0's function, ports, registers,
``ID`` (0x52504C13), clocks, modes, macros, outline and pin places, with
at most 16.2 mW on sign-off's workload at the typical corner in the
functional mode, against release 3.0's 19.11 mW (run R23). It is a drop-in
replacement for release 3.0: the same top module name, abstract and
Liberty arcs. Its sources are release 3.0's with one more patch set
(``lowpower/``) applied to a copy, and its layout is new from that RTL.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The workload fills the ring with both channels valid on every cycle for
12.2 us, then stops the traffic and drains the ring over the trace port
for the remaining 93% of its 186.7 us. Release 3.0 draws 110.8 mW in the
fill and 16.2 mW in the drain (run R25), and release 3.1 109.1 and 12.3
mW (run R27). The table sums sign-off's per-instance power of each run,
and the windows come from the simulator's activity on the routed netlist
(``make power-table-3.0`` and ``power-table-3.1`` at commit ad3603a). Most
of the drain's power is clock: the ``clk_core`` tree above the gates toggles on every edge, and so
does every ungated register, at about 5 uW each. The two largest ungated
groups are the shadow tables' valid bits, 256 per channel, which change
only at a bus read or a log start.

============================================  ========  ========  ==========
Part (whole workload)                         3.0 (mW)  3.1 (mW)  Saved (mW)
============================================  ========  ========  ==========
clock tree above the gates                    6.123     5.245     0.878
gated branches (gates, trees, registers)      3.447     3.572     -0.125
ungated registers of the channels             3.259     0.688     2.571
ungated registers of the register block       0.423     0.092     0.331
other ungated registers (spares, drain, ...)  2.094     2.098     -0.004
macros                                        0.959     0.959     0
combinational logic                           2.802     2.709     0.093
total                                         19.108    15.364    3.744
fill window (12.2 us)                         110.836   109.055   1.781
drain window (172.9 us)                       16.227    12.266    3.961
============================================  ========  ========  ==========

Sign-off's power tool weights each SRAM access by the product of its
enable pins' duties, so its macro figure is a fraction of the access
energy. The macros hold little of the figure that is judged, and release
3.1 leaves them alone.

Measures
~~~~~~~~

=====================================================  =============  ==================
Measure                                                Expected (mW)  Measured (mW)
=====================================================  =============  ==================
Gate each channel's valid bits (512 registers)         3.3            2.45
Gate the register block's read data and configuration  0.4            0.33
Drive the sink clusters with sg13g2_buf_4              0.5            0.88, with the
                                                                      valid bits' leaves
total                                                  4.2            3.74
=====================================================  =============  ==================

The expected figures are run R25's: 0.4 uW for a gated idle register
against 5 uW ungated, and 16 uW for a cluster driver above the gates. The
channels' ungated registers fell by 2.57 mW, of which the gated branches
took back 0.12 mW. The tree above the gates fell by 0.88 mW for the valid
bits' cluster drivers and the smaller leaves together, less than the 1.5
mW expected, because the smaller leaves need more cells (1,818 tree cells
against 1,374).

Every new gate is the ``rpl_clock_gate`` wrapper of ``sg13g2_slgcp_1``
with its test enable on ``scan_en``, so scan shift clocks every register.
No gate stands in series with another, because a second gate level with
its buffer costs about 0.42 ns at slow. A gate's enable is the OR of
every condition under which a register behind it changes in release 3.0.

=====================================  ====================================  ===============================
Gate                                   Enable                                Registers behind it
=====================================  ====================================  ===============================
``u_channel*.u_dedup.u_valid_gate``    ``table_clear | e1_read | ~rst_n``    ``valid_bits`` (256 a channel)
``u_registers.u_done_gate``            ``access``                            ``done_data`` (32)
``u_registers.u_config_gate``          ``write_strobe | ~rst_core_n``        ``enable``, ``dedup_off``,
                                                                             ``flush_idle``, ``watermark``,
                                                                             ``irq_enable`` (35)
=====================================  ====================================  ===============================

Left out, with the reason:

* ``icount_sampled`` samples the instruction count at every edge and is
  read by the stale check between records, so it changes with no record.
* The spare flops and every synchronizer stage stay on ungated leaves
  (see Crossings).
* The shadow macros are already enabled only for a bus read, and every
  gate of release 3.0 already has its registers' load condition as its
  enable, so neither can be narrowed.
* ``bank_row``, ``idle_cycles`` and the ring pointers follow the packer or
  the drain on many cycles, for at most 0.4 mW together.

Gate enables
~~~~~~~~~~~~

An enable is timed against the gate's clock pin, which lies a few tree
levels above the registers, so its clock comes early: 1.5 to 2.1 ns at
slow, against up to 2.73 ns at the registers. The event ports' input
delay follows the registers' clock latency, so an enable that is derived
from ``ev*_valid`` has the least room. Release 3.0 already had one, the
port gate of each channel, and release 3.1 adds none. Its budget at slow,
for channel 1 of run R27:

===============================================  ===========
Item (slow)                                      Time (ns)
===============================================  ===========
register clock latency that the input follows    2.406
event input delay                                3.800
input buffer and AND with ready                  0.550
enable at the gate                               6.756
gate clock, next cycle                           9.875
setup uncertainty                                -0.255
gate setup (``sg13g2_slgcp_1``)                  -0.230
slack                                            +2.634
===============================================  ===========

Channel 0's port gate has 2.115 ns. The new gates' enables come from
registers of their own unit and from the synchronized reset, whose net
spans the die. ``u_channel1.u_dedup.u_valid_gate`` has the least slack of
them, 1.225 ns, on the reset's path. ``scripts/gate_enable_slack.tcl``
reports every gate.

Each new gate's enable also holds the reset, except ``u_done_gate``'s,
whose registers have no reset (see Resets). The registers behind the
other gates load their reset values from the clock in reset as they did
on the free clock, because a two-state simulator starts with the
synchronized reset already low and gives the registers no falling edge
(run R26).

Crossings
~~~~~~~~~

Every crossing between clocks passes a two-flop synchronizer, and every
stage stays on an ungated leaf in every release. A gated synchronizer
never sees the other side change: a write pointer synchronizer gated by
FIFO not empty would keep the FIFO empty for good. The check of ungated
clocks fails on any stage or spare flop behind a clock gate, and on a
count of stages other than 44.

===========================================  ==================  ============  =====  =======================
Synchronizer                                 From                To            Flops  Reset
===========================================  ==================  ============  =====  =======================
``u_drain.u_serializer.g_write_sync[0..5]``  write Gray pointer  ``clk_trc``   12     none
``u_drain.g_read_sync[0..5]``                read Gray pointer   ``clk_core``  12     none
``u_drain.u_clear_sync``                     trace clear         ``clk_core``  2      none
``u_drain.u_serializer.u_clear_sync``        core clear          ``clk_trc``   2      none
``u_drain.u_serializer.u_request_sync``      core request        ``clk_trc``   2      none
``u_registers.u_request_sync``               register request    ``clk_core``  2      ``rst_core_n``, to 0
``u_registers.u_port.u_done_sync``           done                ``clk_dbg``   2      ``rst_dbg_n``, to 1
``u_reset_core``, ``_trc``, ``_dbg``         reset ports         own clock     6      asserted asynchronously
``u_reset_lane``                             ``rst_trc_n``       ``clk_trc``   2      first stage, at once
``u_reset_core_dbg``                         ``rst_core_n``      ``clk_dbg``   2      asserted asynchronously
===========================================  ==================  ============  =====  =======================

Clock trees
~~~~~~~~~~~

Release 3.0's leaves were ``sg13g2_buf_8``, and the sink cluster drivers
above the gates toggle on every edge, so release 3.1 drives the sink
clusters with ``sg13g2_buf_4`` (``clock_leaf_buffer``). The rest of the
tree stays ``sg13g2_buf_8`` and ``sg13g2_buf_16`` with the 0.12 ns slew
aim. Small leaves delay a bank's clock pin as much as its read registers,
which took the lead under 0.12 ns in a trial on release 3.0's placement
(run R26), so each bank's clock pin keeps a ``sg13g2_buf_8`` leaf
(``bank_clock_leaf_buffer``). At most four read registers hang on one
delayed ``sg13g2_buf_2`` (``bank_read_clock_group``). Release 3.0's
slowest edge at slow, 0.188 ns at a read register behind eight, is gone,
and release 3.1's slowest edge anywhere in its trees is 0.125 ns.

The insertion budget follows the path to the latest sink, a bank read
register, which lies behind its bank's read gate. The stages add up to
the clock check's routed insertion at slow on each release (runs R19,
R23 and R27, read by ``scripts/clock_path_stages.tcl``). The new
gates stand beside the read gates, never in series with them.

==========================================  ===========  ===========  ===========  ========
Stage (ns)                                  Release 2.1  Release 3.0  Release 3.1  Budget
==========================================  ===========  ===========  ===========  ========
clock input and port buffer                 0.164        0.163        0.167        0.17
trunk to the root, and the root             0.388        0.318        0.326        0.45
tree levels down to the read gate           1.100        1.104        1.366
read gate (``sg13g2_slgcp_1``)              0.157        0.183        0.185
tree levels below the gate                  0.559        0.589        0.337
leaf                                        0.175        0.117        0.178
root to the register's leaf, in all         1.991        1.993        2.066        2.15
read register buffer (bank lead)            0.200        0.208        0.170        0.20
latest sink                                 2.743        2.682        2.729        2.97
==========================================  ===========  ===========  ===========  ========

The tree places the read gates at its own depth, so the levels above and
below a gate trade against each other and are budgeted together. The
budget leaves 0.03 ns under the 3.0 ns target. The tree stage measures
with estimated wires and stops above 2.85 ns. Routing added 0.055 ns on
release 3.0 and 0.034 ns on release 3.1. Skew stays within 0.6 ns with
every sink, 0.480 ns on release 3.1.

Layout
~~~~~~

The floorplan takes release 3.0's die, core, macro places and every pin's
layer and shape from release 3.0's floorplan, so the abstract and the
views' pin list are release 3.0's. The power table gives no reason to move
a macro. The power grid is release 3.0's. Every register must lie within
250 um of a spare flop of its own clock, for ``clk_core``, ``clk_trc`` and
``clk_dbg`` alike. The spare stage gives the second flop of the nearest
free cluster to each clock in turn, and no clock takes a flop that another
has taken. The spare check fails on a register beyond 250 um of every
spare flop of its clock, and its bad input removes the ``clk_dbg`` spare
flops.

Area recovery (release 4.0)
---------------------------

Release 4.0 is release 3.1's function, RTL, ports, registers, ``ID``
(0x52504C13), clocks, modes, macros and clock gates in a smaller block of
its own, ``rpl32_top_compact``. Its die is at most 3.40 mm\ :sup:`2` in a
2:1 outline, its power at most 16.2 mW on sign-off's workload, and every
other target of ``rpl32_top`` holds at 8.51 ns. It is built from release
3.1's sources and synthesized netlist unchanged, laid out anew with
``flow/rpl32_compact.tcl`` over release 3.1's settings. Its pins move with
the smaller edges, so it is not a drop-in replacement for release 3.1, and
its hand-off views carry the name ``rpl32_top_compact`` (see
:doc:`integration`).

Outline
~~~~~~~

The floorplan target is 65% starting utilization, denser than the
mission's 52%. A 2:1 die of 3.40 mm\ :sup:`2` has a core of about 3.32
mm\ :sup:`2`, in which the 2.137 mm\ :sup:`2` of macros and cells is
64.3%, so no lower target fits the ceiling. The target takes routing room
away and relaxes no other limit, as the 133 MHz grade's shorter period
does. The mission's 52% still holds for every other release.

The floorplan script sizes the die, not the core, to 2:1. With 503,420
um\ :sup:`2` of standard cells (every flop counted as its scan twin) and
1,633,384 um\ :sup:`2` of macros at 65%, and 10 um margins, the core is
2,574.2 x 1,277.6 um and the die 2,594.2 x 1,297.6 um (3,366,370
um\ :sup:`2`, 1.0% under the ceiling). Global placement adds port
buffers and ties, and the floorplan check reads 66.1% after placement and
66.5% with the spare clusters, so release 4.0's settings hold the target
within 2 points, where the other releases keep 4.

Macro row and passages
~~~~~~~~~~~~~~~~~~~~~~

The macros keep release 3.0's arrangement: the shadow macros in the west
column, two bank rows with their pin edges facing the packer band, so that
the data flows from west to east and every pin edge faces the logic that
uses it. Four banks in one column would be 1,346 um tall, more than the
die, and banks turned upright in facing pairs need about 2,735 um of
width. The west column binds the height: 1,082 um with its gaps and halos
leaves a centre band of 192 um.

Nothing routes upright across a macro (Metal1 and Metal3 are obstructed
over it, and Metal2 and Metal4 have no free column), so every vertical
wire between the band and the rows above and below the banks goes
through the gap between the column and the west banks, the channel
between the banks of each row, or the east strip. Release 3.1's routed
layout (run R29) set their widths. Its 40 um gap carried up to 147 nets
with Metal4 full, and its 60 um channel at most 85. Release 4.0 widens
the gap to 80 um and narrows the channel to 40 um, which leaves the east
strip 102 um:

==================================  ==========  ==========  ===========
Passage (x in um)                   Width (um)  Tracks a    Nets at
                                                layer       release 4.0
==================================  ==========  ==========  ===========
gap, 773.0 to 853.4                 80.4        167         140 and 266
channel, 1,637.9 to 1,678.0         40.2        83          149 and 112
east strip, 2,462.5 to the edge     131.7       274         291 and 331
==================================  ==========  ==========  ===========

The net counts are those of release 4.0's routed layout at a cut through
each bank row (upper and lower), from ``scripts/floorplan_demand.tcl`` on
release 4.0's DEF (run R31). The gap's Metal4 is 60% and 83% used, the
channel's 92% and 88%, and the strip's 63% and 71%. Most of the channel's
nets are the reset trees of the rows beyond the banks. The widths include
the 20 um halos, and the strip's includes the 10 um margin. With the 40 um gap
the lower banks' corner stood beside the mouth of compare channel 1, and
the routed repair left shorts there (run R30).

In the y direction the lower banks span y = 185.2 to 521.7 um and the
upper banks y = 774.9 to 1,111.4 um, with the 253.2 um packer band between
them. Release 3.1's band held its 205,464 um\ :sup:`2` of cells at 51.3%,
so the band keeps its height. With the 20 um halos on the banks' outer
edges, 153.8 um of rows lie above the upper banks and below the lower ones
(y = 1,131.4 to 1,285.2 um and 11.3 to 165.2 um). The register block sits
in the rows above bank 0, under the register port.

Drain FIFO region
~~~~~~~~~~~~~~~~~

The drain FIFO's 4,551 cells take 153,888 um\ :sup:`2` with scan flops,
and the floorplan stops above 60% density in their region. The east strip
beside the banks, from each band edge to the row ends, holds about 0.105
mm\ :sup:`2` of rows, so each half of the region adds a block over its east
bank: x = 1,984.2 to 2,482.5 um, from the bank's halo to the core's edge
(``fifo_block_width`` 600 um from the core's east edge, strip included).
The four boxes take 256,879 um\ :sup:`2`, in which the FIFO is 59.9% at
the floorplan. The blocks start 127 um east of the register port's east
end (x = 1,857.1 um), so they stay clear of the register block.

Pins
~~~~

Every port keeps its edge and order, at the new edge lengths:

==========  =====  ===============================================================
Edge        Pins   Place
==========  =====  ===============================================================
west        301    ``ev0_*`` from y = 662.3 to 1,121.0 um beside channel 0's
                   macros, ``ev1_*`` from 169.3 to 661.5 um, ``ev0_ready``,
                   ``ev1_ready`` and ``irq`` at 661.5 to 663.2 um
north       79     ``clk_core`` at x = 1,317.6 um and ``rst_core_n`` at 1,336.8
                   um, then ``clk_dbg``, ``rst_dbg_n`` and ``reg_*`` from 1,457.8
                   to 1,857.1 um over the channel between banks 0 and 1
east        20     lane 0 from y = 692.6 to 699.3 um with ``trc_clk0`` at 695.9
                   um, lane 1 from 619.5 to 626.2 um with ``trc_clk1`` at 622.9
                   um, ``clk_trc`` at 658.1 um and ``rst_trc_n`` at 638.8 um
south       18     test ports from x = 1,197.6 to 1,396.3 um
==========  =====  ===============================================================

The core clock pins lie 121 um west of the register port. Signal pins are
on Metal2 and Metal3. The supply pins are the grid's TopMetal1 straps.

Power grid
~~~~~~~~~~

The grid is release 3.0's, laid on the new die: Metal1 rails, TopMetal1
straps 5 um wide at a 75.6 um pitch from 20 um, which are the block's
supply pins (40 shapes of ``VDD`` and 38 of ``VSS``), and Metal5 straps 2
um wide at a 20 um pitch over every macro, joined to the macros' Metal4
pins and to TopMetal1. TopMetal2 stays empty. Sign-off's static drop is
0.037% on ``VDD`` and 0.069% on ``VSS`` at 13.28 mW, with ideal
supplies on the TopMetal1 straps (run R31).

Clock trees
~~~~~~~~~~~

The ``clk_core`` pins lie over bank 0, so the trunk runs east over the
bank to the channel between banks 0 and 1 and down it in any case. Release
4.0 roots the tree at the channel's south mouth (x = 1,657.9 um, y =
750.9 um, in the band), which saves the 360 um back west that a root at
the die's centre would add, and its trunk is about 880 um against about
1,224 um on release 3.0. The tree aims at 0.15 ns edges. At release 3.1's
0.12 ns aim the builder repeated every branch between the band, the gap,
the channel and the rows over the banks and balanced the tree at 3.04 to
3.07 ns, over the tree stage's 2.85 ns stop (run R30). The routed repair
puts a ``sg13g2_buf_4`` behind any clock gate whose routed edge at slow is
over 0.16 ns. On run R30's layout two packer units' gates, each driving
two leaves about 100 um apart, needed one (0.181 and 0.163 ns). On the
signed-off layout none does, and the slowest clock edge at slow is 0.156
ns.

The insertion budget keeps its stages. Release 4.0's column comes from
the clock check's routed insertion at slow, read by
``scripts/clock_path_stages.tcl`` on the path to the latest sink, a read
register of bank 0 (run R31). Its trunk has no repeater: the port's
``sg13g2_buf_16`` drives the 874 um to the root.

==========================================  ===========  ===========  ========
Stage (ns)                                  Release 3.1  Release 4.0  Budget
==========================================  ===========  ===========  ========
port buffer, trunk and root                 0.493        0.369        0.62
root to the register's leaf, in all         2.066        1.864        2.15
read register buffer (bank lead)            0.170        0.163        0.20
latest sink                                 2.729        2.396        2.97
==========================================  ===========  ===========  ========

Skew stays within 0.6 ns with every sink (0.426 ns), and the tree stage
still stops above 2.85 ns (2.40 ns at the stage on release 4.0).

Layout
~~~~~~

Release 4.0 keeps release 3.1's production practice: spare clusters on
the 230 um grid with every register within 250 um of a spare flop of its
own clock for ``clk_core``, ``clk_trc`` and ``clk_dbg``. The tree builder
moves a clock gate toward its registers, and it moved one drain FIFO
entry's gate, whose registers lie above and below the band, 253 um into
the strip beside the band, 269.7 um from every ``clk_core`` spare flop
(run R31). Release 4.0 therefore gives ``clk_core`` the second flop of
every cluster whose first flop has another clock, so that every cluster
holds a ``clk_core`` flop, and the other clocks keep their first flops.
It keeps scan through
every flop but the spares with chains stitched by placement, the
synchronizers and spare flops on ungated leaves, and the bank lead on the
routed database for every read register. The routed repair gives the
slack beyond 0.3 ns back to cell area (``repair_timing -recover_power``),
and repairs hold again after it. The views' slow session reads the routed
wires slower than the flow's extraction does, so a recovery down to the
flow's 0.05 ns setup margin left a path of channel 0's capture at -0.121
ns there and the slow model's least ``clk_core`` period at 8.631 ns (run
R31). With 0.3 ns in hand the period is 8.438 ns.

The trace port is kept out of the flow's repair, because its generated
clocks mix the corners in one session, so each lane's window rests on the
lane branch alone. On release 4.0's smaller strip one of lane 1's data
flops drove, besides its port buffer, an inverter 140 um away, and its
launch missed the output budget by 0.068 ns at slow (run R31). The routed
repair therefore puts a ``sg13g2_buf_2`` beside each of the 18 trace port
flops, data and lane clocks alike, for every load but the port buffer, so
that each flop drives its port buffer and one buffer, and the lanes keep
their balance. With the data flops alone buffered, lane 0's data came
0.020 ns early for the output hold, because its clock flop kept a load 57
um away.

133 MHz grade of rpl32_top_compact (release 5.0)
------------------------------------------------

Release 5.0 is a speed grade of ``rpl32_top_compact``: release 4.0's
function, ports, registers, ``ID`` (0x52504C13), clocks other than
``clk_core``, modes, macros, outline, macro places and pins, with
``clk_core`` at 7.50 ns (133.3 MHz). Its crossing and reset bounds follow
the period to 7.50 ns, and the constraints keep 0.2553 ns of ``clk_core``
setup uncertainty, so 7.245 ns remain for a register path and 3.445 and
3.845 ns inside the block for the ready and event ports. It is built from
release 3.1's sources with one further patch, ``grade32/rtl.patch``,
synthesized at 7.50 ns and laid out with ``flow/rpl32_compact_133.tcl``
over release 4.0's settings. The floorplan reads release 4.0's die and
core boxes, macro origins and orientations and pin shapes from its routed
layout, so the grade drops into release 4.0's slot, and its views carry
the name ``rpl32_top_compact`` (see :doc:`integration`). Its starting
utilization target stays release 4.0's 65% within 2 points.

Log bank read
~~~~~~~~~~~~~

The 1024x64 bank's read data leaves its pins up to 7.41 ns after its
clock at the slow corner, 7.79 ns with the 5% late derate, and the read
register needs up to 0.355 ns of setup. Against 7.245 ns that is about
0.9 ns short with ideal clocks, and 0.55 to 0.67 ns short with release
4.0's bank clock leads, so no tree or placement can close a one-cycle
read. The kit gives the macro a one-cycle access (7.35 ns at its
worst-case corner) and no cycle time: its Liberty has a 0.4 ns minimum
pulse width and no minimum period, and its behavioural model changes the
read data at the clock edge with no delay. Nothing in the kit says that
the macro may start another access while a read is still in progress.

The grade therefore reads each bank in two cycles and leaves it idle
between them:

=======  ==========================================================
Edge     Bank b
=======  ==========================================================
N        read (enable without write enable)
N+1      no access, read or write
N+2      the read register loads; the bank may be read or written
=======  ==========================================================

Every read has 15 ns to itself, twice the worst-case access time, and
the read data holds until the capture because the macro changes it only
at an enabled read (the wrapper drives read enable low on a write).
Writes still follow writes at every edge, and the packer never waits for
the drain. The ring reads bank b at edge N only where the packer's next
writes (``write_ahead``, the packer's ``write_next`` one stage before its
bank write registers) show no write to b at N+1. A second read stage,
``read_capture``, is the read gate's enable, one edge later than release
4.0's, and ``read_full`` is set from it. A bank with a read in either
stage or a full read register is not read again. A discard clears both
stages, and ``ring_drained`` and ``lost`` count the second stage as a
read in flight. The write path and the 7-cycle latency are unchanged.

Static timing gives the read two cycles with a multicycle path of 2 for
setup and 1 for hold from each bank's ``A_CLK`` through ``A_DOUT`` to
its 64 read registers, and nowhere else
(``constraints/rpl_top.bank_read.sdc``, which only release 5.0 names).
Synthesis, every layout stage, the views and sign-off read it. Two
properties make the exception sound. Each is stated in the RTL patch as
an assertion that the locked benches run, and proved formally on the
patched packer and ring (``make grade32-proof``, sby with abc pdr, with
``scan_en`` at 0 and the core reset free to assert at any cycle after the
first edge):

* P1: a read of bank b at edge N is followed by no access to b at N+1.
* P2: the enable of bank b's read gate (``g_read[b].u_gate``) is asserted
  at edge E only if b was read at edge E-2.

``make grade32-proof-bad`` applies each bad input to a copy of the
grade's sources, and the proof must fail on its own property:
``tests/faults/grade32_read_then_write.patch`` lets the packer write a
bank at the edge after a read (P1), and
``tests/faults/grade32_capture_early.patch`` gives the read gate release
4.0's enable (P2). The benches and the zero-delay models cannot see the
second, because the model's read data is already valid one edge after
the read.

Drain rate
~~~~~~~~~~

At 200 MB/s and 133.3 MHz the trace port takes one ring word every 5.33
core cycles. While the packer writes every bank at every other edge or
more often, that is at two or more ring words in each cycle, no bank is
free at two edges in a row and the drain reads nothing. The drain FIFO
then empties at the port's rate, and the ring holds the backlog until the
bursts end. Full records on both channels do this, and so do full records
on one channel with hit tokens on the other (8 units a cycle), which carry
no ring word out of the port in a 700-cycle burst. Full records at 80%
valid on both channels, with random gaps, carry between a third and three
fifths of the 200 MB/s during 200- and 700-cycle bursts. No event is
lost, but the trace port carries a burst's records later than release 4.0
does. Two of the locked bench's runs see this (run R34). In
``flush_enable`` one of channel 1's events is still on its way 680 core
cycles after a FLUSH write, where the bench judges the open word, and in
``random`` with seed 1 the run's course changes so that its one FLUSH
write is cut by a reset and none is judged. Both pass with
the bank idle rule taken out, which P1 shows to be unsafe, so the misses
follow from the rule and stay listed (see the README's status).

Clock trees and layout
~~~~~~~~~~~~~~~~~~~~~~

The read registers no longer need a lead. They hang on their own leaves
with no delay buffer, and the tree stage has no lead to stop on. Each
bank keeps its ``sg13g2_buf_8`` leaf, which clocks it early and eases hold
into its inputs. The latest ``clk_core`` sink is now a packer unit
register behind its clock gate. The insertion budget loses the read
register buffer row (run R34, slow, read by
``scripts/clock_path_stages.tcl``):

==========================================  ===========  ===========  ========
Stage (ns)                                  Release 4.0  Release 5.0  Budget
==========================================  ===========  ===========  ========
port buffer, trunk and root                 0.369        0.375        0.62
root to the register's leaf, in all         1.864        1.826        2.15
read register buffer (bank lead)            0.163        none         0.20
latest sink                                 2.396        2.201        2.97
==========================================  ===========  ===========  ========

Skew is 0.331 ns with every sink, and the tree stage still stops above
2.85 ns. At 7.50 ns synthesis gives 22,562 cells against release 3.1's
22,425, and the drain FIFO's cells grow to 154,806 um\ :sup:`2`, 60.2% of
release 4.0's region, over the floorplan's 60% ceiling. The grade widens
the FIFO's block over each east bank from 600 to 620 um (58.9%). Placed
utilization is 66.2% with the spares. Release 4.0's production practice
carries over unchanged: spare clusters with every register within 250 um
of a spare flop of its own clock, scan through every flop but the spares,
the 0.20 ns clock-path slew limit, synchronizers and spare flops on
ungated leaves, the trace port flops' load buffers, and area recovery
with 0.3 ns kept in hand.

Model checking
--------------

Two Murphi models check the shadow table's rules before and beside the RTL,
run by ``make model`` (outside CI, about three minutes). Each model is also
run with a deliberate fault switched on by a constant, and the script
requires the checker to find it.

=====================  ============================================  ==============================
Model                  What it checks                                Faults it is seen to catch
=====================  ============================================  ==============================
``shadow_messages``    One channel's shadow table against the        valid bits kept at a log start;
                       replayer's mirror, with hit tokens, full      no log start after a drain
                       reads, syncs, enable, a drain restart that    restart
                       drops a suffix of the records, and a core
                       reset. Hit tokens need a valid matching
                       entry, records come in order, and nothing
                       comes before a start sync.
``dedup_pipeline``     The table pipeline cycle by cycle (E0 to      forwarding disabled; the wait
                       E3), with undefined read data when a read     for table writes ending one
                       meets a write of its address, distance-1      edge early, with and without
                       forwarding and the log start. Every hit       the forwarding select kept
                       decision equals the compare against the
                       true previous content, and undefined data
                       never reaches a decision.
=====================  ============================================  ==============================

Both models use one channel, two entries, two tags and two values. They
leave out the second channel, the deltas (only whether a delta fits is
chosen), units, words, pads and the flush, the ring reservation, the
``STEP`` error, and the bank writes at E5 to E7, which the latency check
covers instead.

The models fixed these rules, which the RTL keeps:

* A log start's valid-bit clear never meets or precedes the table write of
  an earlier bus read. The clear takes effect at the edge at which the
  start sync enters E1, and the sync takes its slot only when the slot
  before it holds no bus read, whose write would fall on that edge.
* The valid bits read at the edge of a write give the old value, because
  they are flops. Port A reads only for bus reads.
* A replayer waits for a start sync after power-up and after each restart
  word. A plain sync leaves its mirror as it is.
