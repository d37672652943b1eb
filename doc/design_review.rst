Design review
=============

The plan was reviewed twice by reading, before design work. The first
review found DR-1 to DR-9, whose fixes were made in the plan before the
specification was written. The second found R2-1 to R2-4, whose fixes are
in :doc:`specification` and :doc:`interface`. The change to a 32-entry
drain FIFO and its floorplan was reviewed the same way, from the
requirements and the plan only, and gave R3-1 to R3-14. The software flush
of release 1.1 (ECO 1) was reviewed by reading the change request against
the requirements, the specification and the release 1.0 sources, and gave
ECO1-1 to ECO1-5. The 133 MHz grade (release 2.0) was reviewed by reading
the requirements, the plan and the specification's grade section, after
its first two layouts (runs R13 and R14), and gave G-1 to G-6. The spare
cells of release 2.1 and ECO 2 of release 2.2 were reviewed twice by
reading, before the first layout of release 2.1. The first review read the
change request against the requirements, the plan and the project as
released, and gave SPARE-1 to SPARE-5, whose fixes are in the plan. The
second read the requirements and the specification's sections on the
spares and ECO 2, and gave SPARE-6 to SPARE-11. The derivative ``rpl32_top``
(release 3.0) was reviewed once by reading, before its first layout,
against the requirements, the plan, the project as released and the kit's
SRAM views, and gave DER-1 to DER-3. The power recovery of release 3.1 was
reviewed once by reading, before its first layout, and gave POW-1 to POW-6
and SPEC32-1 to SPEC32-4. The area recovery of release 4.0 was reviewed
once by reading, before its first layout, and gave AREA-1 to AREA-10. The
133 MHz grade of ``rpl32_top_compact`` (release 5.0) was reviewed once by
reading, before its RTL patch and its first layout, and gave GRADE32-1 to
GRADE32-14. The reset mend of releases 2.3, 3.2, 4.1 and 5.1 was reviewed
once by reading, after its first layouts, against the requirements, the
plan and the specification, and gave MEND-1 to MEND-4 (last table).
MEND-5 comes from the sign-off runs of those layouts (run R38). Each row
names the test or run that fails if the fault returns.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - blocking
     - 3% of the 20 ns lane period (0.6 ns) would exceed the +/-300 ps window by itself, and a 1% ``clk_trc`` duty error moves every lane edge by 100 ps
     - Lane clocks carry 100 ps of setup and hold uncertainty (50 ps hold figure plus 50 ps for a 50 +/- 0.5% duty cycle required at the pin). Divider inverter, tree imbalance and OCV are timed inside the window.
     - sign-off slack on ``trc_d0`` and ``trc_d1`` at slow and fast; the per-lane skew report
   * - DR-2
     - serious
     - With both channels valid from the first cycle no sync is ever sent, and a channel idle on a full ring has no slot for the sync its delta needs
     - First record after a log start is a start sync. A stale base holds ready low and the sync takes the slot. Syncs count in the ring reservation.
     - bench ``workload`` (absolute counts from the first record); bench ``ring``  (one channel stalled on a full ring past the delta range)
   * - DR-3
     - serious
     - A registered ready admits two more cycles of events after the decision, overwriting unread words at the first ring fill
     - Ready falls when free space no longer covers the pipeline plus two cycles of 112-bit records on both channels
     - bench ``ring`` (all 112-bit misses, gapless decoded stream)
   * - DR-4
     - serious
     - Valid bits cleared while an unlogged read still had its table write pending, so the first logged read hit an entry the replayer never saw
     - Log start at an acceptance edge, ready low until earlier events pass their table write, valid bits and forwarding select cleared together
     - Murphi table model; bench ``flush_enable`` (enable 1-0-1 in mid-traffic with reads to one index)
   * - DR-5
     - serious
     - A reset of one drain side alone gave repeated words or an impossible FIFO occupancy, and the decoder lost its framing
     - Either reset clears both pointers and the serializer by a handshake, the stream restarts with a control word and each channel with a start sync
     - bench ``resets`` (each reset alone and all together, at minimum length, at every phase of a word) and ``restart``
   * - DR-6
     - serious
     - The 16-entry FIFO's flops do not fit the east end of the packer band
     - FIFO in the east strip beside banks 1 and 3 at full height; depth chosen among those that fit below 65% density
     - floorplan rules script (east strip density)
   * - DR-7
     - minor
     - Drain empty pulsed for a core cycle while a flushed word was still being sent
     - Formed in ``clk_core`` from the ring, the read registers and the FIFO pointers; see R2-4
     - bench ``registers`` and ``workload`` (``irq`` with only drain empty enabled stays low while words leave)
   * - DR-8
     - minor
     - At peak writes the next bank is free one cycle in six, so the drain delivered 157 MB/s
     - Drain reads ahead among the next four closed words
     - bench ``workload`` (trace port occupancy during the fill)
   * - DR-9
     - minor
     - Setting the FIFO depth to reach a cell count read as padding
     - None. The depth stays within 8 to 32 and serves the pointer round trip and the port's busy time
     - specification; bench ``workload``
   * - R2-1
     - serious
     - The trace port had no valid signal, so a value equal to the idle pattern or the sync word was dropped or taken as a restart
     - Lane clocks stop low between words when idle. The first word after every pause is a control word, known by position, never by value
     - bench ``dedup`` (values equal to zero and to the control word's tag in records that start mid-word)
   * - R2-2
     - serious
     - After a ``clk_trc`` reset alone, the stream resumed mid-record and hit tokens referred to records the decoder never received
     - A drain restart discards every unread ring word, closes the open word with pads, and restarts both channels with cleared valid bits and start syncs
     - bench ``restart`` (restarts with many words and hit tokens pending)
   * - R2-3
     - serious
     - One domain's reset cleared the other domain's FIFO side asynchronously while that domain was sampling it
     - Each reset reaches the other domain as a synchronized level, and the FIFO clear is a handshake, so no pointer jumps by more than one Gray step
     - bench ``resets`` at every phase of a word transfer; crossing check of sign-off
   * - R2-4
     - minor
     - Drain empty read 1 for 20 to 40 ns while the last word waited in the FIFO
     - The FIFO read pointer moves only after a word has left the port; drain empty is formed in ``clk_core``
     - bench ``registers`` and ``workload`` (``irq`` with only drain empty enabled stays low while words leave)
   * - R3-1
     - minor
     - The drain section gave the depth as 16 and Sizes as 32
     - The depth is stated once, 32, with six-bit pointers
     - specification (Drain)
   * - R3-2
     - minor
     - Depth 32 serves no function that depth 8 could not: the pointer round trip is about two words
     - No change. The requirements set the depth within 8 to 32 from the cell count, and 32 comes nearest the planned size. Every entry buffers trace words
     - specification (Sizes); bench FIFO wrap and full runs
   * - R3-3
     - serious
     - During a long drain restart a stale count could send a plain sync ahead of the start sync
     - No change to the design: the ring's hold blocks every slot, syncs included, until the log start. The specification now says so
     - bench ``restart`` and ``resets`` (the first record after each restart is a start sync, checked by the model)
   * - R3-4
     - serious
     - A ``rst_trc_n`` fall inside the count of an earlier release had two readings of when ready rises
     - Each release is counted on its own; ready can rise for one cycle and fall at the fifth edge after the new fall, and that event is lost
     - interface (Ready after a reset)
   * - R3-5
     - serious
     - ``LOST`` was set on every restart in one document and only on a loss in the other; a restart just after a word left can set it with nothing lost
     - ``LOST`` is set when a word that had not completely left was discarded. The race within two core cycles is stated, and a set ``LOST`` never hides a loss
     - bench ``restart`` and the FIFO-full restart run
   * - R3-6
     - serious
     - ``STATUS[3]`` and a ``CTRL.ENx`` write during a restart had no start or end edge
     - Both are tied to the edges of the count
     - interface (Ready after a reset, Requests that meet)
   * - R3-7
     - minor
     - The start sync's slot and its count could be read at the fourth or the fifth edge
     - Decided in the cycle before the fifth edge, registered at it, with the count sampled there
     - bench ready-after-reset predictor
   * - R3-8
     - minor
     - A reset released exactly at a rising edge of its clock has no defined first synchronizer edge
     - Resets are released away from a rising edge of their own clock; the testbench releases at falling edges
     - specification (Resets)
   * - R3-9
     - minor
     - The handshake was given as two hops under 60 ns, which the edge counts do not give
     - Derived from the edges: 55.5 ns, 74 ns with a late edge per hop, inside both minimum lengths
     - bench ``resets`` at the minimum lengths
   * - R3-10
     - minor
     - A bank was said to be free one cycle in six at peak; it is one in eight
     - Corrected; the drain still reads ahead among four words
     - bench ``workload``
   * - R3-11
     - minor
     - The ``clk_trc`` tree was said to serve the east strip, which now holds ``clk_core`` FIFO entries
     - Corrected: the tree serves the band's east end
     - clock check (clk_trc skew and insertion)
   * - R3-12
     - minor
     - ``clk_core`` enters over bank 0, so its tree detours through the channel, and the far FIFO corner is about 3.2 mm of clock wire away
     - No change: the routed insertion delay is 2.33 ns at slow against 3.0 ns (run R7)
     - clock check at slow
   * - R3-13
     - minor
     - The FIFO region's 290,000 um2 could not be recomputed from the plan
     - Band height, bank positions and the region's boxes are given
     - specification (Sizes)
   * - R3-14
     - minor
     - The freeze argument used the time the log is read, not the freeze
     - Restated against the freeze edge
     - latency check

The first review also found these sound: the table's read at E1, write at E2
and distance-1 forwarding; at most four complete words per cycle in four
banks; an eight-word window; the seven-cycle latency against the freeze at
eight cycles; the +/-4.7 ns output delays as the +/-300 ps window; the macro
clock-to-output figures with their registers beside the pins; the event,
ready and interrupt budgets; SRAM input hold met with delay cells; and the
falling-edge dividers at the head of chain 6.

Software flush (ECO 1)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ECO1-1
     - serious
     - With ``FLUSH_IDLE`` = 0 and channel 0 sparse, ``CTRL`` = 0x4 at edge W also clears ``EN0``, but ready is a register and still admits an event at W + 1. A flush that pads only what was appended by then leaves that event's record in a new open word that nothing closes, and ``DRAIN_EMPTY`` reads 1 with the record stuck in the ring.
     - The flush covers every event accepted up to W + 1. A three-bit count waits until W + 6, when such a record has been appended, and the pad comes at the first edge from W + 7 without an append. The specification gives that edge.
     - bench ``flush_enable`` (a lone event at W + 1 after ``CTRL`` = 0x4 with ``FLUSH_IDLE`` = 0, which must leave the port before ``DRAIN_EMPTY`` reads 1)
   * - ECO1-2
     - serious
     - The request must outlive the one-cycle write strobe, so the change adds flops, each a new ``clk_core`` sink. A frozen clock tree fails on them, and a leaf already at the cells' fanout of 8 fails the electrical check with one more pin.
     - The clock tree stays frozen with exactly the three wait flops listed as exceptions. The ECO script puts each on the nearest ungated ``clk_core`` leaf that has fewer than 8 sinks near the packer.
     - sign-off frozen check (clock_tree) and electrical check on the ECO configuration
   * - ECO1-3
     - minor, serious if it occurs
     - The routed repair locks only unchanged cells, so a resized release 1.0 cell can be moved by legalization, and repair can remove buffers. Both break the rule that no release 1.0 cell moves or goes away. The first ECO run showed it: the repair's own legalization moved 323 release 1.0 cells by a few sites (run R10).
     - Every release 1.0 cell and every unchanged net is dont_touch while repair runs, and every release 1.0 cell stays locked for the whole change. The script stops if any of them moved, changed size or went away.
     - the ECO script's own comparison; sign-off frozen check (placement) and the goals cells_moved and cells_removed at 0
   * - ECO1-4
     - minor
     - The runs table of sign-off figures held rows for ``rpl_top`` only, so the ECO configuration's record check could not run and its release run would fail.
     - The ECO configuration was run once with ``--record``, which added its own rows. The ``rpl_top`` rows stay as recorded.
     - release run of the ECO configuration (record)
   * - ECO1-5
     - minor
     - The bench already has twelve runs, the most that the sign-off command takes, so new runs for the flush cases would fail the design check.
     - The flush cases go inside the runs ``flush_enable``, ``registers``, ``resets`` and ``restart``, and flush writes are mixed into ``random`` and ``workload``.
     - sign-off design check on the ECO configuration

The ECO review also found these sound: the ring reserve, since the flush
pads only in a cycle with no append as the idle flush at ``FLUSH_IDLE`` = 1
does; the seven-cycle latency bound; the ``clk_dbg`` to ``clk_core`` access
path, qualified by its request synchronizer; and the configuration name
``rpl_top-eco1`` under the locked limits.

Speed grade 133 MHz (release 2.0)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G-1
     - serious
     - The buffer before the read registers delays them against their own leaf only. The bank's clock pin has a leaf of its own that the tree places freely, within the 0.18 ns spread of the tree stage. The buffer added 0.113 ns on bank 2 in R14. Had the bank's leaf come 0.03 ns after its registers' leaf, the lead would be 0.083 ns, under the 0.094 ns that bank 3's read needed, and the read would fail.
     - The clock tree stage measures each bank's lead over its earliest read register at the slow corner with estimated wires and stops below 0.12 ns (the grade's setting). The leads were 0.157 to 0.281 ns there and 0.157 to 0.390 ns routed.
     - ``make grade-test-bank-clock-lead`` (a setting of 0.5 ns must stop the stage); sign-off slack on the grade
   * - G-2
     - serious
     - The plan let the shadow macros be clocked up to 0.3 ns early inside the 0.6 ns skew limit. The grade's read registers are already the latest sinks, at 0.470 ns of routed skew, so both offsets together reach 0.77 ns.
     - The grade clocks the shadow macros with no offset, and the specification budgets the bank lead inside the limit (0.13 ns left).
     - clock check on the grade (skew at most 0.6 ns, every sink)
   * - G-3
     - minor
     - The bank read budget used 6.85 ns and 0.32 ns, the best ends of the figures it quotes, and showed +0.07 ns. The worst figures (6.89 ns, 0.355 ns) leave +0.007 ns with ideal clocks.
     - The specification takes the worst figures and states the lead of about 0.1 ns that the derates on separate branches need.
     - sign-off slack on the grade
   * - G-4
     - minor
     - The specification and the interface gave ``clk_core`` at 117.5 MHz only, and the reset lengths with their margins at 8.51 ns only. At 7.50 ns, 10 core cycles are 75 ns against a late figure of 70 ns.
     - The clock tables give the grade's period, and the reset section gives both lengths and margins at 7.50 ns (30 and 5 ns).
     - bench ``resets`` and ``restart`` runs at 7.50 ns
   * - G-5
     - minor
     - The drop-in was checked for signal pins only. The floorplan copies signal pins, and the view check compared signal pins, so a change of the TopMetal1 supply pins would pass.
     - The view check compares the supply pins' shapes with release 1.1's abstract too.
     - view check of release 2.0 against release 1.1's abstract (``make views``)
   * - G-6
     - minor
     - The reason on the Gray write pointer's bound said that the receiver never sees two steps at once. Two writes 7.50 ns apart can both pass between two ``clk_trc`` samples, so the synchronized pointer can move by two in one trace cycle, and an assertion written from that sentence would fail.
     - The reason now says that the bound keeps no more than one step in flight, so every sample is a valid code.
     - sign-off crossings and constrained checks

The grade's review also found these sound: the port budgets at 7.50 ns
(3.445 ns inside the block after an event input, 3.845 ns before a ready
or interrupt output, with +1.25 and +1.75 ns routed); every crossing bound
of 7.50 ns in both modes against the receivers' use of the held data; the
reset ports' bound; the outline, utilization (52.0%) and FIFO region
density (53.1%) kept from release 1.0; the latency bound and throughput,
which are counted in edges; insertion delay (2.542 ns); hold after the
later read register clock (+0.029 ns at fast); the paths that start at the
read registers; and the slow Liberty model's least period of 7.431 ns.

Spare cells and ECO 2 (releases 2.1 and 2.2)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SPARE-1
     - serious
     - Every spare cell was to be dont_touch, the flops with their clock tied low. The tree builder stops on a dont_touch flop, so release 2.1's clock tree stage would stop and no routed layout would exist.
     - Only the combinational spares, ties and diodes are dont_touch. The spare flops are live sinks, clocked from an ungated leaf of the clock of the registers around them, reset by that domain's synchronized reset, D tied low.
     - release 2.1's layout reaching the routed stage; the clock check, which counts the spare flops among the sinks
   * - SPARE-2
     - serious
     - The clock-path limit was to be 150 ps or less at the slow corner. The ``clk_core`` port on the north edge reaches the root at the die's centre over 645 to 1,330 um of wire behind the SDC's ``sg13g2_buf_4`` driver, about 207 to 380 ps at slow. The bank read registers behind their ``sg13g2_buf_2`` reach about 175 ps at slow, and a stronger buffer would shorten the bank clock lead (``sg13g2_buf_4`` costs about 0.03 ns of the 0.157 ns lead).
     - The limit is 0.20 ns at every corner, with its reason in the SDC and the specification. Each clock input gets its first buffer beside its port, counted in insertion delay. The bank lead keeps at least 0.12 ns at the tree stage with its last edge inside the limit (see SPARE-7), and the skew is judged again.
     - sign-off's electrical check at every corner; the clock check's slew at every clock network pin at slow, typical and fast in both modes, with its bad input (a 0.02 ns limit); ``make spare-test-bank-clock-lead``
   * - SPARE-3
     - serious
     - ECO 2 was to hang its flop's clock on the nearest ``clk_core`` leaf. Leaves carry eight sinks and the fanout limit of 8 binds clock nets, so a ninth sink fails the electrical check. The load also adds about 29 ps of slew and 25 ps of delay to the leaf's other sinks against 0.13 ns of skew margin, and the nearest leaf may be gated.
     - The spare flops are sinks of the tree in release 2.1, so ECO 2 rewires only D and Q and keeps the clock tree with no exception. A new load goes on a driver with a free place or behind a spare buffer.
     - ``rpl_top-133-eco2`` frozen clock_tree; sign-off's fanout check
   * - SPARE-4
     - serious
     - Routed as ECO 1 was (incremental global route, then detailed route), ECO 2 would move neighbouring wires and clock trunks (ECO 1 rerouted 61 nets, 12 of them untouched by its script), a long net would take Metal5 over the macros, and lowering the top layer on a routed database stops at the old guides.
     - The changed nets are routed in a scratch session read from the DEF, with every held net made special, on Metal2 to Metal4 only, and their wiring is spliced back. The long net's path through the channels is found before the spares are chosen.
     - ``rpl_top-133-eco2`` frozen layers and base_layers; goal ``nets_rerouted`` at most 50
   * - SPARE-5
     - serious
     - The bench was locked and no DEDUP_OFF test was named. The locked bench writes ``CTRL`` bit 3 only in its all-ones write, followed by random addresses, so no run has the bit set while a repeated read could hit. A patch without the gate in one channel, or gating one edge early, passes every run.
     - The bench patch of ECO 2 streams repeated reads on both channels and sets and clears the bit at random phases, mid-traffic and across resets, and checks every record against the stated edge, the read-back and the reset value. A sign-off fault entry removes the gate in one channel.
     - the DEDUP_OFF cases at the start of the bench run ``dedup`` on the ECO 2 sources; the fault entry of ``rpl_top-133-eco2``
   * - SPARE-6
     - serious
     - The first grid rule (one cluster per 230 um square) gave 72 grid clusters and 4 added, 76 in all, against the 35 that the plan stated, because every square held rows. The count, cell area, clock sinks and drain FIFO region density were understated.
     - The clusters sit on every other grid point (a checkerboard), whose 230 um discs tile the plane, so the rule needs about half the points. The specification derives the count from the rule (about 57 with the added clusters) and the run records give the stage's count.
     - the spare stage's log and the spare check's report by type and region
   * - SPARE-7
     - serious
     - The plan built the bank lead from two stages (``sg13g2_buf_2`` into ``sg13g2_buf_4``). Sign-off's timing of release 2.0 shows at most 182 ps at every clock pin with the single ``sg13g2_buf_2``, within 0.20 ns, and the two stages take 0.368 ns against 0.247 ns, so the read registers, already the latest sinks, would come 0.12 ns later and the skew would reach about 0.59 ns of 0.6 ns.
     - Release 2.1 keeps the single ``sg13g2_buf_2``. Its first layout (run R17) stopped at the tree stage with it, because the tree hung banks 0 and 2 on one leaf (leads 0.062 to 0.097 ns). Two stages then routed with 0.615 ns of skew (run R18), as this row foresaw. With the trees built from ``sg13g2_buf_4`` and up, the single buffer gives leads of 0.145 ns and more at the tree stage (run R19).
     - the clock check's skew and slew lines on release 2.1; the tree stage's lead lines; sign-off's bank read slack
   * - SPARE-8
     - serious
     - The plan put ECO 2's long net through the centre band at about 1.2 mm. In release 2.0's placement channel 0's ``e3_hit`` lies north of bank 0 and channel 1's south of bank 2, and the ``CTRL`` logic near x = 1,620 um, so the net runs about 2.1 mm and never passes the centre band.
     - The ECO script finds the endpoints by query on release 2.1's database, finds the net's path before it chooses spares along it, and logs each choice with its distance.
     - ECO 2's log; sign-off setup and hold on both ``e3_hit`` registers and the new flop
   * - SPARE-9
     - serious
     - The majority rule for a cluster's clock gives ``clk_dbg`` to four clusters beside the register block (for example 9 ``clk_dbg`` registers to 7 ``clk_core`` among the 16 nearest). A ``DEDUP_OFF`` flop taken from one of them would reach both ``e3_hit`` registers from ``clk_dbg`` with no synchronizer.
     - The ECO script stops unless the flop that it takes is on the ``clk_core`` tree. The spare check reports, for each clock, the register farthest from a spare flop of that clock.
     - ECO 2's flop check; sign-off crossings on ``rpl_top-133-eco2``; the spare check's report
   * - SPARE-10
     - serious
     - A gate on the encoder's token instead of ahead of ``e3_hit`` gives the same function one edge early (W - 3), and a read-back term ORed in after the gating of write responses makes a ``CTRL`` write return 1. Neither was covered by a named test.
     - The DEDUP_OFF cases of the ECO 2 bench check reads accepted at every offset from W - 4 to W + 1 for a set and a clear, the first repeat after a clear, ``CTRL`` = 0xF reading back 0xB with the write returning 0, ``ID``, each reset, a ``FLUSH`` write that also stores the bit, and the decoder's mirror. Sign-off's equivalence holds the metal change to the patched RTL.
     - the DEDUP_OFF cases of the bench run ``dedup`` on the RTL and, in gate simulation, on the routed netlist; sign-off equivalence on ``rpl_top-133-eco2``
   * - SPARE-11
     - minor
     - The specification gave 13 loads on each tie cell of a cluster with one tie of each level, where its own split is 14 low and 12 high.
     - The text gives 14 and 12, shared by two tie cells of each level (7 and 6 loads).
     - sign-off's fanout check

The second review also found these sound: the cluster's widths and areas
and its 26 tied pins; the coverage of every region by the first grid
rule (every row within 211 um of a cluster before legalization, the west
margin, the channels and the strips included); the slew limit's
derivation (slow to typical ratio 1.59, so 200 ps at slow is about 126 ps
at typical); the lane clock outputs and the clock pins behind gates
(at most 182 ps at slow); the edge rule against the pipeline (a bus read
accepted at E has its hit registered at E + 3); the decoder's mirror under
forced misses; and the free fanout on the ``CTRL`` write enable and
select nets that ECO 2 can use.

Derivative rpl32_top (release 3.0)
----------------------------------

The review hunted faults in the plan for ``rpl32_top`` (release 2.2's
function with four 1024x64 log banks at 117.5 MHz, laid out anew under its
own top module name) against the budgets and at the limits. Its figures
come from the slow Liberty tables and the released scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DER-1
     - serious
     - The plan renamed the top and changed only the ring-size tests. Every bench instantiates ``rpl_top dut``, and the latency bench probes the 512x64 master with a 9-bit row, so on ``rpl32_top`` it sees no bank write on the RTL (every event misses its deadline) and on the netlist folds rows 512 to 1,023 onto 0 to 511. The latency check, a hand-off condition, cannot pass. The top name and bank master were also typed into the synthesis script and the flow settings.
     - The derivative's bench patch covers all four benches, which instantiate ``rpl32_top``, and the latency bench probes the 1024x64 master with a 10-bit row. The latency check's bad input runs on the derivative too. The top name and bank master are settings of the derivative (``flow/rpl32.tcl``) and make variables, and its sign-off configuration lists the 1024x64 macro.
     - the ``rpl32_top`` bench and its latency extra bench; ``make rpl32-latency-bad`` and ``rpl32-latency-gates-bad``
   * - DER-2
     - minor
     - The plan's bank read budget took the 1024x64 table's best corner (7.27 ns) and gave about 0.4 ns with ideal clocks. At the layout's loads and slews the slow clock-to-output is up to 7.41 ns, 7.79 ns with the 5% derate, which with the read register's 0.355 ns setup leaves 0.11 ns, and the derates on the separate clock branches take about 0.1 ns of that.
     - The specification's budget uses the worst figures. The read registers stay one ``sg13g2_buf_2`` after their leaf, and the tree stage stops on a lead under 0.12 ns, on every layout of the derivative.
     - sign-off setup at slow on ``rpl32_top``; the tree stage's lead lines and ``make rpl32-test-bank-clock-lead``
   * - DER-3
     - minor
     - The floorplan script puts ``clk_core`` and ``rst_core_n`` at the die's centre and the register port over the channel between banks 0 and 1 (1,427 to 1,827 um from the west edge). On the derivative's die of about 2,897 um the centre lies near 1,448 um, inside that span, so the pins collide or change order.
     - The specification states the north edge's order and the gap from the core clock pins to the register port, and the floorplan script places them by that gap (``core_clock_pin_gap``). The floorplan rules check holds the order and the gap on every release, with a bad input that moves ``clk_core`` into the register port.
     - the floorplan rules check on ``rpl32_top`` and its bad input ``core_clock_in_register_port``

The review also found these sound: the macros' 1.633 mm\ :sup:`2` from the
LEF; the 2:1 die of about 2,897 x 1,449 um (4.20 mm\ :sup:`2`) within the
4,275,000 um\ :sup:`2` ceiling; an east strip of about 425 um that takes the
drain FIFO region at about 31% density; 253 um of core above and below the
bank rows; 418 signal pins on their edges; the 1024x64 bank's pin places,
input setup and hold and clock capacitance, equal to the 512x64's apart
from ``A_ADDR[9]``; a routed ``clk_core`` trunk of about 1,070 um round
bank 0 through the channel; a ring reserve of 29 words, ``WATERMARK``
0xC00 and the register widths; and a ring fill of about 1,430 cycles in the
bench's workload. It did not check the bench's run time with the larger
ring, the routed skew on the larger die, or hold at the fast corner.

Power recovery of rpl32_top (release 3.1)
-----------------------------------------

The plan for release 3.1 of ``rpl32_top`` (release 3.0's function, outline
and pins at 16.2 mW or less on sign-off's workload) was reviewed once by
reading, before its first layout, against the requirements, the plan, the
derivative's sections of :doc:`specification` and :doc:`interface`, which
had no review of their own, release 3.0's RTL and the kit's Liberty files.
It gave POW-1 to POW-6 on the power plan and SPEC32-1 to SPEC32-4 on the
derivative's specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - POW-1
     - serious
     - An enable built from a unit's valid or access misses registers that change with no record. A ready register gated by acceptance is never clocked once ready is 0, so after a full ring it never rises again. Gated by ``ev_valid`` it rises a cycle late. The idle flush counter only counts in cycles with no record, so the last open word is never padded. Sync, pad and log-start records, masked writes and sticky errors break the same way.
     - A gate's enable is the OR of every condition under which any register behind it changes in release 3.0. Each new gate has an assertion in the lockstep simulation that release 3.0's registers behind it hold while the enable is low. The lockstep simulation adds directed phases: full ring and restart, idle past the flush time and past the delta range, a log start, and each reset alone.
     - the lockstep simulation with its directed phases and gate assertions
   * - POW-2
     - serious
     - The rule that selects registers holding their value most cycles also selects every synchronizer. A ``clk_trc`` write pointer synchronizer gated by FIFO not empty keeps the FIFO empty for good, so the trace port never starts. A request synchronizer gated by the register block's access never acknowledges the first write. A gated drain-empty level raises its interrupt only at the next access.
     - Every synchronizer stage stays on an ungated leaf, as listed in the specification's crossing table. The clock check fails on a synchronizer or spare flop behind a gate and has a bad input for it. About 40 flops, at most 0.14 mW.
     - the clock check's rule on synchronizers and spare flops behind a gate, and its bad input; the bench's drain and register runs
   * - POW-3
     - serious
     - Release 3.1 keeps the top name ``rpl32_top`` and patches module bodies. Compiling releases 3.0 and 3.1 side by side therefore defines each patched module twice. Elaboration fails, or a simulator that keeps the last definition compares 3.1 with itself and always passes. This is the only cycle-exact check, because the locked benches measure the accept rate only until ready first falls.
     - Make builds a renamed copy of release 3.0's modules (or compiles the two into separate libraries) for the lockstep simulation. The simulation must first fail on a planted one-cycle difference.
     - the lockstep simulation's bad inputs (a one-cycle-late enable and a gated synchronizer)
   * - POW-4
     - minor
     - The plan costed a second gate level at about 0.25 ns. At slow, ``sg13g2_slgcp_1`` driving a ``buf_8`` and its wire takes about 0.22 ns and the ``buf_8`` about 0.21 ns, so 0.42 ns in all. That takes release 3.0's 2.682 ns to 3.10 ns, over the 3.0 ns target.
     - No gate in series with another. A coarse gate is budgeted at about 0.42 ns and needs two tree levels removed above it.
     - the tree stage's 2.85 ns stop and the clock check's insertion
   * - POW-5
     - minor
     - The plan costed a toggle on a disabled 1024x64 data pin at 0.23 pJ, which is the rising figure. The falling figure is about 0.10 pJ, so the average is 0.165 pJ and the savings from holding macro inputs were about 40% too high.
     - The plan uses 0.165 pJ a toggle.
     - the measured power table before and after
   * - POW-6
     - minor
     - Release 3.0 already contains two of the plan's levers, so nothing can be saved on them. The shadow macros are enabled only for bus reads: port A's ``A_MEN`` and ``A_REN`` are ``port_read`` (an accepted bus read), and port B's ``B_MEN`` and ``B_WEN`` are ``e1_read``. The enable of every existing gate is already exactly the load condition of the registers behind it: ``accept``, ``port_record``, ``e1_read``, ``e1_valid``, ``e2_valid``, ``e3_valid``, ``unit_load``, ``read_busy``, ``take``, and each FIFO entry's write with its index. A power table that credits "shadow macros enabled only for a bus read" or "narrowed gate enables" with a saving credits a change that does not exist, and the 2.9 mW must come from the other measures.
     - Drop both levers from the plan, or book them at zero. The shadow macros' toggling inputs (``A_ADDR`` follows every accepted event, and ``B_ADDR`` and ``B_DIN`` follow ``e1_address`` and ``e1_value`` at every record, sync records included) are counted under holding macro inputs still.
     - the measured power table before and after
   * - SPEC32-1
     - minor
     - The insertion budget gives release 2.1's latest ``clk_core`` sink as 2.66 ns, the sum of its five stages, taken from run R19's routed layout at slow with the derate. The clock check on that same layout measured 2.743 ns (port buffer and bank lead included), and the plan quotes that figure as well, so 0.083 ns of the measured insertion belongs to no row. The latest sinks are the read registers, which sit behind their bank's ``sg13g2_slgcp_1`` (``u_ring.g_read[b].u_gate``), but no row names that gate. With the missing 0.083 ns carried over, the budget is about 2.99 ns, which leaves about 0.01 ns under the 3.0 ns target rather than the stated 0.09 ns. The total (2.91 ns as stated) also lies above the 2.85 ns stop. The table does not say that it is a routed figure set against an estimate at the stop (in R22 the routed insertion was 0.05 ns above the stage's figure). Release 3.1 is to decide coarse gates, at 0.42 ns each, on the room that this budget shows.
     - Take the stages from R19's path to its latest sink so that they add up to 2.743 ns, and give the clock gate its own row. Restate the budget and the margin. State the allowance from the estimated insertion at the 2.85 ns stop to the routed insertion against the 3.0 ns target.
     - the clock check's insertion on the routed ``rpl32_top`` at slow against 3.0 ns; the tree stage's 2.85 ns stop
   * - SPEC32-2
     - serious
     - POW-2's fix puts the list of synchronizer stages in the specification's crossing table, but release 3.0's specification has no crossing table. In Drain and Resets, its text names the FIFO's Gray pointer synchronizers, the reset synchronizers, and, in general words, the reset levels between domains. Release 3.0's RTL has 40 synchronizer flops in these groups: the write Gray pointer into ``clk_trc`` (6 bits, 12 flops), the read Gray pointer into ``clk_core`` (12), the trace clear into ``clk_core`` (2), the core request and core clear into ``clk_trc`` (4), the register request into ``clk_core`` (``u_registers.u_request_sync``, 2), the register done into ``clk_dbg`` (``u_registers.u_port.u_done_sync``, 2, reset to 1), and three reset synchronizers (6). The specification names the register port's request and done stages nowhere. It also does not say that the 30 flops of the drain's synchronizers have no reset. A gate plan or a clock check that takes its list from the text misses ``u_request_sync``. Gated by the register block's access (``request_sync && !done``), that synchronizer never sees ``reg_req`` rise, so the first register access is never acknowledged.
     - Add a crossing table to the specification. It gives each synchronizer by instance, with its source and destination clock, its stages and its reset, and the total of 40 flops. The clock check finds synchronizers through their wrappers (``rpl_sync2``, ``rpl_reset_sync``) in the netlist, and it fails when their number of stages differs from the table's.
     - the clock check's rule on synchronizers behind a gate, with the crossing table's count, and its bad input; sign-off's crossing check; the bench's ``registers`` run
   * - SPEC32-3
     - minor
     - The interface's register map gives ``ID[7:0]`` as the version (3 in release 2.2). The ``rpl32_top`` subsection gives ``[3:0]`` as the version and ``[7:4]`` as the ring size code, and calls every other field ``rpl_top``'s. Release 3.0 reads 0x52504C13, so a bench check or a driver written from the main table reads version 19, and a check of ``ID[7:0]`` against 3 fails on ``rpl32_top`` although its function is release 2.2's.
     - The main table gives ``[3:0]`` as the version and ``[7:4]`` as the ring size code (0) for every ``rpl_top`` release, so that one definition serves both tops.
     - the bench's ``registers`` run, which reads ``ID`` whole on each top
   * - SPEC32-4
     - minor
     - Sizes and outline says that the FIFO boxes run to the core's top and bottom edges, and that 253 um of core lies above the upper banks and 249 um below the lower ones. With 10 um margins the core spans y = 10.0 to 1,438.8 um. That gives 251.8 and 250.8 um, and boxes of 424.4 x (588.3 + 587.3) um, or 498,925 um\ :sup:`2` rather than the stated 497,305 um\ :sup:`2`. The stated area matches rows from about y = 11.3 to 1,436.4 um (377 rows of 3.78 um), which leave about 249.4 um above and 249.5 um below. None of these readings gives 253 um, and the region's area cannot be recomputed from the section, which R3-13 asked for.
     - State the y extent of the row area, and derive both margins and the box area from it.
     - the floorplan rules check's region area and density on ``rpl32_top``

The review also found these sound: the package and the register file against the derivative's tables. The reserve is 3 + 8 x 2 x 7 = 115 units, or 29 words. The used count (open word less read pointer, modulo 4,096, plus 1, in 13 bits) reaches at most 4,096. Write and read rows wrap from 1,023 to 0 at the 12-bit pointer wrap. ``WATERMARK`` [12:0] resets to 0xC00 (3,072 of 4,096) and is written from the port's 16 data bits. ``RING_USED`` is [12:0], ``WR_PTR`` and ``RD_PTR`` are [11:0], and ``ID`` is 0x52504C13. From the kit's Liberty, the 1024x64's slow clock-to-output is up to 7.414 ns against 6.556 ns for the 512x64, so 0.86 ns longer. At fast it is 2.64 ns against 2.32 ns, so hold at the read registers gains. The bank read's 0.11 ns with ideal clocks also holds. The core, die and 52% follow from 503,494 plus 1,633,384 um\ :sup:`2`. The east strip is 424.4 um at 30.9% density. The register port span is centred over the channel (x = 1,597.5 to 1,657.5 um). ``clk_core`` at 160 um west of the die's centre lies inside the 20 um span that ends 120 um west of the register port. The 100 um gap also holds on ``rpl_top``, whose core clock pins sit at the die's centre (x = 1,286.5 um), about 140 um west of a 400 um register group centred on its channel. The trunk figure errs on the safe side: with the root at the die's centre, the route round bank 0 and down the channel is about 1,240 um on the derivative against about 1,330 um on ``rpl_top``, so the budget's longer trunk overstates it. In the power plan, the 40 synchronizer flops and 0.14 mW, one word every 4.7 core cycles at 200 MB/s, 12.2 us of fill and the 93% drain share all hold. So do test enables on ``scan_en`` and the absence of gates in series in release 3.0. These registers of release 3.0 change with no valid record: ``ev_ready``, ``start_pending``, ``resync_pending``, ``step_error``, ``icount_sampled`` and ``distance_far`` (every edge), the E1 stage and count base on syncs, the valid bits and forwarding select at a log start, ``idle_cycles``, ``flush_wait``, ``open_word`` and ``open_fill`` on pads, ``open_in_bank`` and the bank writes for masked writes and pads, the ring's ``room``, ``ring_used``, ``watermark_level``, ``ring_drained`` and ``lost`` as the drain reads, the restart state and ``log_hold``, and ``error``, ``irq``, ``done`` and ``done_data``. The OR rule and the gate assertions of POW-1 cover all of them, and the lockstep simulation's idle phase past the delta range catches a gated ``icount_sampled``. The largest ungated ``clk_core`` group, the 512 shadow valid bits (about 1.8 mW of clock pins at 3.5 uW each), is absent from the plan's list, but the plan's selection rule picks it up.

It did not check figures from the routed databases and run records other than R19's insertion (leads, skew, slews, spare distances, the power breakdown), so whether the 16.2 mW goal can be reached is still open. The standard-cell Liberty figures (0.355 ns setup, and 0.22 and 0.21 ns for a gate and a ``buf_8``) were not recomputed. The routed trunk's real path, the benches, the lockstep simulation and the integration notes were not checked either.

Area recovery of rpl32_top (release 4.0)
----------------------------------------

The plan for release 4.0 (release 3.1's function in a 2:1 outline of at
most 3.40 mm\ :sup:`2` at 65% starting utilization) was reviewed once by
reading, before its first layout, against the requirements, release 3.1's
sections of :doc:`specification`, its run records, the floorplan scripts
and the macros' LEF. AREA-1 to AREA-5 concern the plan. For AREA-6 to
AREA-10, the scripts and own checks that release 4.0 inherits were read for
values typed in for releases 1.0 to 3.1. ``flow/floorplan.tcl``,
``flow/drain_fifo.tcl``, ``flow/pdn.tcl``, ``flow/settings.tcl``, the
release settings files, ``scripts/check_floorplan.tcl``, the root and lane
branches of ``flow/cts.tcl``, the release 3.1 block of the Makefile and
the release 3.1 sign-off configuration were read in full. The other flow
scripts and own checks were searched for numeric settings and coordinates
and read where one was found.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - AREA-1
     - serious
     - Every release so far was floorplanned at the mission's 52% starting utilization, and the floorplan check holds 52% with a 4 point tolerance in its own code. A 2:1 die of 3.40 mm\ :sup:`2` has a core of about 3.32 mm\ :sup:`2`, so 2.136 mm\ :sup:`2` of macros and cells is at least 64.3% of it, and the check reports a miss on release 4.0 in CI.
     - Release 4.0's floorplan target is 65%, denser than the mission's 52% as the 133 MHz grade's period is shorter than 8.51 ns. It takes routing room away and relaxes nothing. The specification and the README's targets table state it with its reason, and 52% still holds for every earlier release. The check reads each release's target and tolerance from that release's settings.
     - the floorplan check on every release, and its bad input of release 4.0 judged at 52%
   * - AREA-2
     - serious
     - Release 4.0 keeps the top module ``rpl32_top``, and every view is named after the top. Release 3.1 (2,897.1 x 1,448.8 um) and release 4.0 (about 2,593.8 x 1,297.6 um, pins moved) would hand off two GDS cells, abstracts and Liberty cells under one name. A library that holds both keeps one, and a 3.1 cell in a 4.0 slot overhangs by 303 x 151 um, which shows only at chip sign-off.
     - Release 4.0's views (GDS top cell, LEF macro, Liberty cell, netlist module, SDC and SPEF) are named ``rpl32_top_compact`` where they are written, so the RTL and the locked benches keep ``rpl32_top``. The views check reads back the name and size, compares the renamed GDS geometry for geometry with the signed-off one, the LEF with the routed DEF, and the netlist by equivalence. The README and the integration notes list three products.
     - the views check of release 4.0 and its bad inputs
   * - AREA-3
     - minor
     - The plan cited release 1.0 as closing its drain in a 101 um strip, but release 1.0's FIFO region also had a 319.6 x 295.1 um block over each east bank. Release 4.0's east-strip boxes hold about 0.125 mm\ :sup:`2` of rows for 0.154 mm\ :sup:`2` of FIFO cells, and with release 3.0's block width of 0 (``fifo_block_width`` in the derivative's settings, which release 3.1 inherits) the floorplan stops at 123% density. The rows above the upper banks are about 158 um once the 20 um halo is taken off, not 178 um.
     - The specification derives the FIFO boxes with a block over each east bank, about 416 um wide at the floorplan's 60% ceiling and clear of the register block, and states 158 um of rows. Release 4.0's settings give the block width.
     - the floorplan's FIFO density stop, the floorplan check's FIFO region density, placement
   * - AREA-4
     - minor
     - The plan expected the smaller die to shorten the trunks. The tree stage roots ``clk_core`` at the die's centre, which moves about 152 um west while the channel between banks 0 and 1 stays, so the trunk from the north pins down the channel and back to the root grows from about 1,224 um to about 1,300 um, and the insertion budget's trunk row would go unchecked.
     - Derive the budget's trunk row again for the new die, or move the root to the channel's south mouth and check skew again. The tree stage still stops above 2.85 ns.
     - the clock check's insertion, and the tree stage's stop
   * - AREA-5
     - minor
     - The plan made the core 2:1 (a die of 2,584 x 1,302 um, 1.985:1), but the floorplan script makes the die 2:1: a core of about 2,573.8 x 1,277.6 um and a die of about 2,593.8 x 1,297.6 um (3,365,808 um\ :sup:`2`), with an east strip of about 122 um.
     - Take the plan's figures from the script's own sizing.
     - the floorplan check of the outline, sign-off's die area
   * - AREA-6
     - minor
     - The floorplan check types the macro halo (20 um) in its own code. The floorplan takes it from the flow's ``macro_halo``. A release that changes the halo would be checked against halos that the floorplan did not block.
     - The check reads the halo from the release's settings.
     - the floorplan check's halo rule on every release
   * - AREA-7
     - serious
     - Release 3.1's flow variables take the floorplan reference (release 3.0's die, core, macro places and pins). A release 4.0 block that reused them would be built in release 3.0's outline, 4.197 mm\ :sup:`2`, and every stage after the floorplan would still pass.
     - Release 4.0's flow variables name no floorplan reference, and the floorplan sizes the core for the release's own utilization. The CI flow's floorplan check and the early check judge the outline.
     - the floorplan check's utilization and sign-off's die area in the early check
   * - AREA-8
     - serious
     - Release 3.1's views check compares the abstract shape for shape with release 3.0's LEF, its reference. Inherited, it fails on release 4.0 for the right reason (pins moved) but judges nothing useful, and a fix that dropped the comparison would leave the abstract unchecked against the routed layout.
     - Release 4.0 has no reference abstract. Its views check compares the LEF with release 4.0's own routed DEF (size and every pin) and the names of AREA-2.
     - the views check of release 4.0 and its bad inputs
   * - AREA-9
     - minor
     - A sign-off configuration copied from release 3.1's names release 3.1's DEF, GDS and synthesized netlist. Under the name ``rpl32_top_compact`` it would sign off release 3.1's layout, with every figure in range except the die area.
     - Release 4.0's configuration names its own build folder for the DEF and GDS. Its sources and synthesized netlist are release 3.1's, named as such, because release 4.0 is built from them unchanged.
     - sign-off's die area against the 3.40 mm\ :sup:`2` limit
   * - AREA-10
     - minor
     - The insertion budget in the specification takes release 3.0's trunk of about 1,100 um round bank 0 with the root at the die's centre. On release 4.0 the clock pins lie about at the die's centre, over bank 0, so the trunk runs east about 330 um to the channel, down it, and back about 330 um to the root.
     - State the trunk of release 4.0 from its routed layout in the budget table beside releases 2.1 to 3.1 (same fix as AREA-4).
     - the clock check's insertion on release 4.0

The review also found these sound: the macros' 1,633,385 um\ :sup:`2` and release 3.0's core of 4.111 mm\ :sup:`2`. The die is 1.0% under the 3.40 mm\ :sup:`2` ceiling at 65%. The west column binds the height (about 1,082 um with its gaps and halos), which leaves a centre band of about 196 um against release 1.0's 184 um. Four banks in one column are 1,346 um tall, and banks turned upright in facing pairs need about 2,735 um of width. Metal1 and Metal3 obstruct both macros whole and Metal2 and Metal4 leave no free column over their height, so the 40 um gap (83 tracks a layer), the 60 um channel (125) and the east strip (254) are the only upright paths. The west edge holds 301 pins, the north 81, the east 20 and the south 18. With ``core_clock_pin_gap`` at 120 um the north edge's clock pins lie about 130 um west of the register port, and near the die's centre. The packer window, the bank read, the shadow loop, the event inputs and the lanes keep release 3.1's geometry. The spare pitch (230 um), the spare reach (250 um), the 40 synchronizer stages, the bank lead (0.12 ns) and the clock limits come from the specification and hold for release 4.0 unchanged.

It did not check global route capacity against real net counts, the register block's area, skew with FIFO sinks over the banks, hold and slew on real wires, spare placement, the integration notes or the Liberty figures. These are measured on release 3.1's routed database and on release 4.0's layouts in the run records.

133 MHz grade of rpl32_top_compact (release 5.0)
------------------------------------------------

The plan for release 5.0 (release 4.0's function, outline and pins at
``clk_core`` 7.50 ns, with a two-cycle log bank read) was reviewed once by
reading, before its RTL patch and its first layout, against the
requirements, the plan, release 4.0's RTL, constraints, settings and run
records, and the kit's SRAM datasheet, behavioural model and Liberty
files. GRADE32-1 to GRADE32-7 concern the plan. For GRADE32-8 and later,
the flow scripts, constraints, views and own checks that release 5.0
inherits were read for values typed in for 8.51 ns or for a one-cycle bank
read.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GRADE32-1
     - serious
     - The drain reads bank 2 at edge N during a steady fill, and the packer, which writes up to 3.5 banks an edge, writes bank 2 at N+1, 7.50 ns later. The read takes up to 7.35 ns at the datasheet's worst case and 7.79 ns with the late derate. The kit states no cycle time (its Liberty has only a 0.4 ns pulse width) and the behavioural model changes the read data at the edge with no delay, so no bench, equivalence check or timing check sees a read cut short.
     - A bank is never accessed, read or write, at the edge after it was read, so every read has 15 ns. The ring reads a bank only where the packer's next bank writes, one stage before its write registers, hold no write to that bank. The packer never waits for the drain. The README lists the missing cycle time as a limit of the kit.
     - the formal proof and the RTL assertion of no access at the edge after a read, and their bad input that lets the packer write there
   * - GRADE32-2
     - serious
     - A patch that keeps release 4.0's read gate enable loads the read register at N+1, while the multicycle exception times the read at N+2. Timing passes, the benches and the zero-delay models see valid data at N+1, equivalence holds, and at the slow corner the register samples the data about 0.9 ns before it is valid. The first property alone passes on such a patch.
     - A second property: a read register's gate enable is asserted only at the second edge after its bank's read, with ``scan_en`` at 0. It is proved, asserted in the RTL, and seen to fail on a patch that opens the gate one edge early.
     - the formal proof and the RTL assertion of the capture edge, and their bad input with release 4.0's enable
   * - GRADE32-3
     - minor
     - The constraints keep 0.2553 ns of ``clk_core`` setup uncertainty at every period, so a budget at 7.50 ns built from the limit's 0.225 ns is 30 ps optimistic.
     - The budgets use 7.245 ns for register paths, 3.445 and 3.845 ns inside the block for the ready and event ports, and 1.01 ns for the slack that release 4.0's paths lose. The limit's 0.225 ns is a floor.
     - sign-off slack at 7.50 ns
   * - GRADE32-4
     - minor
     - At 200 MB/s and 133.3 MHz the drain needs one ring word every 5.33 core cycles, not every 4.7.
     - Corrected in the specification.
     - none needed
   * - GRADE32-5
     - minor
     - The mission's 52% starting utilization is a target of the mission, and the floorplan check would fail the grade at about 66%.
     - The grade keeps release 4.0's own 65% target within 2 points, with its outline.
     - the floorplan check of release 5.0 and its bad input at 52%
   * - GRADE32-6
     - minor
     - The grade was said to keep release 4.0's clock gates, but the patch moves every read gate's enable one edge later.
     - Stated in the specification.
     - the capture-edge proof
   * - GRADE32-7
     - minor
     - Scaling all power by 8.51/7.50 gives 15.1 mW, but the drain window follows ``clk_trc``. ``rpl_top`` rose 9.6% from 8.51 to 7.50 ns (15.218 to 16.677 mW).
     - About 14.6 mW is expected, about 1.6 mW under the 16.2 mW goal.
     - sign-off power and the power table of release 5.0
   * - GRADE32-8
     - serious
     - Synthesis reads the functional constraints alone. At 7.50 ns it sees the one-cycle bank read about 0.8 ns short, and may relax the whole of ``clk_core`` for it.
     - Synthesis also reads the grade's exception file, which earlier releases never name.
     - the synthesis report of release 5.0, whose worst path is not the bank read
   * - GRADE32-9
     - serious
     - The views' timing model is written from the functional constraints alone, so its least period holds the one-cycle read (8.325 ns with release 4.0's routed layout at 7.50 ns). Release 4.0's views check holds the model to 8.51 ns, which passes 8.325 ns and passes 8.201 ns with the exception.
     - The views read the grade's exception, their constraints carry it, and the check holds the slow model to 7.50 ns.
     - the views check of release 5.0, and its bad input of release 4.0's views judged at 7.50 ns
   * - GRADE32-10
     - serious
     - Release 4.0's settings put a buffer between each bank's read registers and their leaf (64 or more buffers) and stop the tree stage below a 0.12 ns lead. The routed lead check and its two bad inputs stop on a grade without that buffer, and a lead check kept alive would judge a read that has two periods.
     - The grade clocks the read registers from their own leaves with no lead. The lead checks of the tree stage and the routed layout are not run on release 5.0. The bank read is timed by sign-off under the exception, whose reach sign-off records. The bank keeps its sg13g2_buf_8 leaf, which eases hold into the bank's inputs.
     - sign-off setup and hold on the bank read and the bank inputs, and the exceptions record
   * - GRADE32-11
     - serious
     - The constraints take ``clk_core``'s period from CORE_PERIOD in the environment and fall back to 8.51 ns. A step of release 5.0 run without it (the views, the power table, a check) times the grade at 8.51 ns and passes silently.
     - Every release 5.0 target sets CORE_PERIOD to 7.50, and the grade's settings stop any flow script that runs without it.
     - the grade's settings, sourced by every flow script and check
   * - GRADE32-12
     - minor
     - The simulator's checks default to 8.51 ns, and the latency bench of sign-off runs at its own default of 8.51 ns, so the grade's clock ratio to ``clk_trc`` (a word every 5.33 core cycles) would never be simulated.
     - The grade's latency, X and scan checks run at 7.50 ns, and the grade's sign-off configuration gives the latency bench +period_ns=7.50.
     - the latency and X checks of release 5.0 at 7.50 ns
   * - GRADE32-13
     - minor
     - The power table simulates its activity at 8.51 ns, while sign-off's total is at 7.50 ns. About 6.4 of release 4.0's 13.3 mW toggle 1.135 times as often, so the table comes out about 6.5% low and stops at its 3% tolerance.
     - The power table of release 5.0 runs the workload and reads the constraints at 7.50 ns.
     - the power table of release 5.0 against sign-off's total
   * - GRADE32-14
     - minor
     - The worst-path report reads the functional constraints alone and would list the bank read about 0.8 ns short.
     - The report reads the layout's constraints, exceptions included.
     - the worst-path reports in the run records

The review also found these sound: 7.79 + 0.355 ns against 7.245 ns, 0.55 to 0.67 ns short with release 4.0's leads, and +6.675 ns for the bank read with the exception on release 4.0's routed layout at 7.50 ns, with 2.373 ns of hold at fast at the read edge. The 1024x64's input setup and hold equal the 512x64's, with which release 2.0 closed the packer's writes at 7.50 ns. The wrapper drives read enable low on a write, so a write never changes the read data in the model. A read issued as the ring's hold rises lands at least two edges before the discard. The core reset's minimum length holds at 7.50 ns. The locked limits differ from release 4.0's only in period, uncertainty and crossing bound. The constraints' 0.2553 ns of setup uncertainty is 3.4% of 7.50 ns, stricter than the limit's 0.225 ns. These inherited settings hold at 7.50 ns because none of them follows the period: the tree stage's stop at 2.85 ns of insertion, the skew and insertion limits, the 0.15 ns slew aim, the 0.16 ns gate buffer threshold and the 0.20 ns clock-path slew limit, the 0.3 ns kept by area recovery (the gap between the flow's and the views' extraction), the setup, hold and macro hold margins, the 65% target within 2 points, and the crossing and reset bounds of one core period.

It did not check whether the model writer leaves a multicycle path out of its least period, crossing slack on the compact floorplan at 7.50 ns, or the lockstep comparison, which release 5.0 does not run.

Reset mend (releases 2.3, 3.2, 4.1 and 5.1)
-------------------------------------------

The plan of the reset mend (``reg_ack`` held by a synchronizer of
``rst_core_n`` on ``clk_dbg``, ``done_data`` without a reset, and a second
synchronizer of ``rst_trc_n`` that asserts at ``clk_trc`` edges for the
lanes and the launch decision) was reviewed once by reading, against the
requirements, the plan and the specification's reset, crossing, scan and
trace sections. The RTL and the testbenches were not read.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - MEND-1
     - medium
     - ``rst_trc_n`` falls 1 ns after a ``clk_trc`` edge. The lane reset synchronizer's stages take it at the next two edges and the lanes act on it at the third, 29 ns later, so a word whose fourth lane clock edge comes 25 ns after the fall leaves whole, and the core side, which froze the read pointer at the fall, counts it as not sent. The plan said the lanes take the restart one or two edges after the fall.
     - The specification (Resets) and the interface (Trace port, and ``LOST`` in Sticky errors) give the edge count and the ``LOST`` window before the fourth lane clock edge, both as MEND-5 left them.
     - the trace reset bench, which judges every whole word's data and does not depend on the edge count
   * - MEND-2
     - medium
     - The two stages of ``u_reset_lane`` and ``lane_clear`` join chain 6, and the two of ``u_reset_core_dbg`` join chain 7, so a pattern timed to the specification's chain lengths comes out three clocks late on chain 6.
     - The chain lengths are restated from the mended netlists: chain 6 holds 96 flops and chain 7 63 in every product.
     - the scan shift simulation through every chain, whose lengths come from the netlist
   * - MEND-3
     - medium
     - The specification's clock gate table gives ``u_done_gate``'s enable as ``access | ~rst_core_n`` and says every gate's registers load their reset values in reset, while ``done_data`` now holds its value through a core reset.
     - The row gives ``access``, and the paragraph leaves ``u_done_gate`` out with the reason.
     - the lockstep simulation, whose gate judgement covers the new enable; the core reset access bench
   * - MEND-4
     - low
     - ``rst_core_n`` rises just before a ``clk_dbg`` edge, and the first stage of ``u_reset_core_dbg`` resolves to 0, so ``reg_ack`` can rise one ``clk_dbg`` cycle later than two edges after the release.
     - The specification gives two or three edges. Later is always safe.
     - the core reset access bench, which waits for the acknowledge
   * - MEND-5
     - medium
     - A lane clock left high by the power-up state falls only at the fourth falling ``clk_trc`` edge in the reset when both stages of ``u_reset_lane`` start released: the second stage passes the reset at the second rising edge, a launch decided before it toggles the divider once more, and the release waits for two edges without a launch. When the first rising edge comes 15 ns after power-up, that falling edge comes after 50 ns, where the locked bench starts to count lane clock edges, so from one random start of release 3.2's synthesized netlist one lane had an edge more than the other (run R38).
     - The first stage is cleared at the fall and the second takes the reset at the next rising edge, so each lane clock makes its last edge of a reset by the third falling edge after the first rising edge in it. The lanes take a drain restart at the second rising edge after the fall (the third if the second stage resolves late), and the ``LOST`` window before a word's fourth lane clock edge is 15 ns (25 ns).
     - the trace reset bench's power-up case, which starts the lane dividers in that state; the locked bench's gate-level runs from random starts

The review also found these sound: the argument that ``reg_ack`` never takes a done level from before a core reset (``u_reset_core_dbg`` releases only after ``rst_core_n`` has been high at the edge where ``done_sync`` was sampled); the need to assert ``u_reset_core_dbg`` at once, since a synchronously asserted copy would let a stale done level through; ``reg_rdata`` taking a held value when a core reset meets the acknowledge edge; the unchanged minimum reset lengths, ready counts and ``STATUS[3]`` timing, since ``trace_clear`` still takes the reset at once and both trace reset synchronizers release at the same edge; the order of the drain FIFO's clear handshake, since ``lane_clear`` is set before the trace side can see the core side's clear (30 ns against at least 35 ns); the port's data window; the count of 44 synchronizer stages; and the constraint that times ``rst_trc_n`` into its new synchronizer.
