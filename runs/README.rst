Runs
====

Each row is a run of the flow that decided something. Slacks are at the
slow corner in the functional mode unless the row says otherwise. The
record of each run is beside this table.

.. list-table::
   :header-rows: 1
   :widths: 8 10 18 10 10 10 10 8 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R1
     - 6734af9
     - synthesis
     - -0.79
     - -14.5
     - --
     - --
     - --
     - 356,651
   * - R1
     - 42101a6
     - detailed placement, ideal clocks
     - +0.93 (clk_core), -0.36 (trace window)
     - -5.62
     - not timed
     - --
     - --
     - 422,516 (synthesis, scan flops)
   * - R2
     - 51067f3
     - routed, ECO, GDS, whole sign-off
     - -0.788
     - --
     - -0.095
     - 0 after reserve change
     - 0
     - 510,307

   * - R3
     - 4f03706
     - routed, ECO, GDS, whole sign-off (SIGNOFF PASS)
     - +0.094
     - 0
     - +0.061
     - 22 edges one track over the reserve
     - 0
     - 501,244
   * - R4
     - 3bcf405
     - make signoff on a clean checkout (SIGNOFF PASS, own checks pass)
     - +0.102
     - 0
     - +0.064
     - 0 (145 edges over the reserve, all with free tracks)
     - 0
     - 503,004
   * - R5
     - cd7eef2
     - make signoff on a clean checkout at depth 32 (all but record, which held R4's figures)
     - +0.027
     - 0
     - +0.050
     - 0 after the FIFO region fix (3,261 nets over the band's east end before)
     - 0
     - 604,440
   * - R6
     - 01443a9
     - make signoff on a clean checkout, twelve-run bench (DRC failed)
     - +0.037
     - 0
     - +0.049
     - 0
     - 2 (NW.b1)
     - 599,890
   * - R7
     - d18f8be
     - make signoff on a clean checkout (SIGNOFF PASS, own checks pass)
     - +0.031
     - 0
     - +0.052
     - 0 (297 edges over the reserve, all with free tracks)
     - 0
     - 596,420
   * - R8
     - not recorded (before da4336f)
     - release 1.0 candidate: make signoff --record and the release run on a clean checkout (SIGNOFF PASS); R9 repeated both after the hand-off parasitics changed, and no figure of R8 is used
     - +0.031
     - 0
     - +0.052
     - 0
     - 0
     - 596,420
   * - R9
     - bfd9f59
     - release 1.0: make signoff, make views and the release run on a clean checkout (SIGNOFF PASS)
     - +0.031
     - 0
     - +0.052
     - 0 (297 edges over the reserve, all with free tracks)
     - 0
     - 596,420

   * - R10
     - 0c0042d
     - ECO 1 on the rebuilt release 1.0 layout, frozen, equivalence, timing and layout groups (bench not yet run)
     - +0.031
     - 0
     - +0.052
     - 0 (incremental)
     - 0
     - 596,840
   * - R11
     - 11fa24a
     - make signoff on a clean checkout: release 1.0 and ECO 1, both SIGNOFF PASS, own checks pass but one bad-input test
     - +0.031
     - 0
     - +0.052
     - 0 (incremental)
     - 0
     - 596,836
   * - R12
     - deb12d9
     - release 1.1: make signoff on a clean checkout and the ECO configuration's release run (SIGNOFF PASS)
     - +0.031
     - 0
     - +0.052
     - 0 (incremental)
     - 0
     - 596,836
   * - R13
     - 69d1f1f
     - 133 MHz grade, first layout: routed, ECO, sign-off timing groups only (bank read clocks as the tree left them)
     - -0.072
     - -0.87
     - +0.017
     - 0
     - not run
     - 603,432 (flow)
   * - R14
     - 69d1f1f
     - 133 MHz grade: bank read registers clocked one buffer later; sign-off slack and clocks
     - +0.023
     - 0
     - +0.029
     - 0
     - not run
     - 604,237 (flow)
   * - R15
     - not recorded (after 700fa5f)
     - make signoff on a clean checkout, stopped during the sign-off step before any verdict; R16 ran it again on a1e4a0c, and no figure of R15 is used
     - --
     - --
     - --
     - --
     - --
     - --
   * - R16
     - a1e4a0c
     - release 2.0: make signoff on a clean checkout (SIGNOFF PASS for rpl_top, rpl_top-eco1 and rpl_top-133, own checks pass), then the grade's release run
     - +0.023
     - 0
     - +0.029
     - 0
     - 0
     - 604,237
   * - R17
     - 9f6a84a
     - release 2.1, first layouts: spare stage, repair and tree stage, each stopped before a routed layout (blocked rows, lane row ends, bank clock lead 0.062 ns)
     - --
     - --
     - --
     - --
     - --
     - --
   * - R18
     - 535577a
     - release 2.1 with a two-stage bank lead: routed, make spare-signoff (sign-off passed but for the record; the clock check failed on skew 0.615 ns and slew 0.226 ns)
     - +0.076
     - 0
     - +0.041
     - 0
     - 0
     - 617,990
   * - R19
     - 938bc88
     - release 2.1: trees from sg13g2_buf_4 up, make spare-signoff --record (SIGNOFF PASS, own checks pass)
     - +0.072
     - 0
     - +0.048
     - 0
     - 0
     - 621,704
   * - R20
     - b3302ab
     - release 2.2: ECO 2 by metal alone on R19's layout, make eco2-signoff --record (SIGNOFF PASS, own checks pass)
     - +0.072
     - 0
     - +0.048
     - 0 (31 nets rerouted)
     - 0
     - 621,704
   * - R21
     - 139ea0a
     - every release: make signoff on a clean checkout (SIGNOFF PASS for all five configurations, own checks pass, equal DEFs), the release runs of releases 2.1 and 2.2, and the views
     - +0.072 (2.1, 2.2)
     - 0
     - +0.048 (2.1, 2.2)
     - 0
     - 0
     - 621,704 (2.1, 2.2)

   * - R22
     - c931252 to 73ce12b
     - release 3.0's first layouts: the tree stage stopped at 2.931 ns of insertion with sg13g2_buf_4 trees; trees of sg13g2_buf_8 and up routed clean but failed the clock check's slew (0.229 ns); two gate fixes and three slew aims routed, 0.12 ns kept
     - +0.147 (flow, kept layout)
     - 0
     - +0.065 (flow)
     - 0
     - 0
     - --
   * - R23
     - 837f8db
     - release 3.0: make rpl32-signoff --record (SIGNOFF PASS, own checks pass)
     - +0.077
     - 0
     - +0.059
     - 0
     - 0
     - 635,757
   * - R24
     - 93fc6bc
     - every release: make signoff on a clean checkout (SIGNOFF PASS for all six configurations, own checks pass, equal DEFs), the release run of release 3.0, and the views
     - +0.077 (3.0)
     - 0
     - +0.059 (3.0)
     - 0
     - 0
     - 635,757 (3.0)
   * - R25
     - b364ecb
     - release 3.0's power measured on its routed layout, by part, unit, domain, gating and tree level, over the whole workload, the fill and the drain
     - --
     - --
     - --
     - --
     - --
     - --
   * - R26
     - 68aec09 to e030f3f
     - release 3.1's first layout: 15.353 mW; tree trials on release 3.0's placement; the bench failed on the gates' reset, fixed by an enable held in reset
     - +0.040
     - 0
     - +0.084
     - 0
     - 0
     - 638,880
   * - R27
     - e030f3f
     - release 3.1: layout and sign-off with --record at 15.364 mW (every check passed but the fault entry, which the interim configuration's absolute folder broke), own checks pass
     - +0.100
     - 0
     - +0.062
     - 0
     - 0
     - 633,434
   * - R28
     - 7b14882
     - every release: make signoff on a clean checkout (SIGNOFF PASS for all seven configurations, own checks pass, equal DEFs), the release run and views of release 3.1, and CI on e49ac3f in 22 min 30 s
     - +0.100 (3.1)
     - 0
     - +0.062 (3.1)
     - 0
     - 0
     - 633,434 (3.1)
   * - R29
     - 9c32f1e
     - routing demand of release 3.1's gap, channel and east strip on its routed DEF: the 40 um gap's Metal4 full (up to 147 nets), the 60 um channel at most 85 nets
     - --
     - --
     - --
     - --
     - --
     - --
   * - R30
     - 1a1e203 and earlier
     - release 4.0's first layouts: tree stage stopped at 3.070 ns (0.12 ns aim), then shorts at compare channel 1's mouth in the routed repair with the 40 and 60 um gaps; the 80 um gap and 40 um channel routed clean; one clock gate edge at 0.181 ns
     - +0.028
     - 0
     - +0.027
     - 0 with the 80 um gap
     - 0 with the 80 um gap
     - 626,110
   * - R31
     - caea3f4 to 4a6b7e4
     - release 4.0: sign-off with --record, own checks and views; the spare check failed on a clock gate that the tree moved, the trace output budget on a far load, and the slow model's period after the area recovery; each fixed in the flow
     - +0.078
     - 0
     - +0.054
     - 0
     - 0
     - 621,788
   * - R32
     - 4a6b7e4
     - every release: make signoff on a clean checkout (SIGNOFF PASS for all eight configurations, own checks pass, equal DEFs), the release run of release 4.0 on a second clean checkout, and CI on 9c32f1e and 28e9756
     - +0.078 (4.0)
     - 0
     - +0.054 (4.0)
     - 0
     - 0
     - 621,788 (4.0)
   * - R33
     - aad75ad to 36f704e
     - release 5.0: trial synthesis and placement at 7.50 ns on release 4.0's routed outline, before clock trees; the FIFO region stopped the floorplan at 60.2%, and a 620 um block fixed it
     - +1.338 (clk_core, ideal clocks)
     - -5.72 (lane clocks ideal)
     - not timed
     - 0
     - --
     - 627,409 (after routing)
   * - R34
     - 36f704e to e9c27f0
     - release 5.0: routed, sign-off with --record (SIGNOFF OPEN), own checks, views and power table; two locked bench runs fail from the bank idle rule and are listed
     - +0.078
     - 0
     - +0.066
     - 0
     - 0
     - 627,409
   * - R35
     - e9c27f0
     - every release: make signoff on a clean checkout (equal DEFs; releases 1.0 to 4.0 SIGNOFF PASS, 5.0 SIGNOFF OPEN on its pending items); release 4.0's power table failed because the grade's period reached release 4.0's stages
     - +0.078 (4.0 and 5.0)
     - 0
     - +0.054 (4.0), +0.066 (5.0)
     - 0
     - 0
     - 621,788 (4.0), 627,409 (5.0)
   * - R36
     - 04f439a
     - releases 4.0 and 5.0: sign-off and own checks again on a clean checkout after the fix, same DEFs
     - +0.078
     - 0
     - +0.054 (4.0), +0.066 (5.0)
     - 0
     - 0
     - 621,788 (4.0), 627,409 (5.0)
   * - R37
     - 8ab6d6f
     - reset mend, first layouts: release 2.3 routed and failed sign-off's setup at a clock gate enable; the tree stage of releases 3.2 and 4.1 stopped
     - -0.044 (2.3)
     - --
     - --
     - --
     - --
     - --
   * - R38
     - 3db005c
     - reset mend, sign-off: 2.3 SIGNOFF PASS; 3.2 and 4.1 SIGNOFF FAIL on two gatesim runs; 5.1 SIGNOFF OPEN on its six items
     - +0.089 (2.3), +0.098 (3.2), +0.006 (4.1), +0.085 (5.1)
     - 0
     - +0.030, +0.071, +0.056, +0.029
     - 0
     - 0
     - 627,020, 642,740, 626,761, 629,218
   * - R39
     - c9ca319
     - lane reset first stage, release 4.1 on release 4.0's floorplan, sign-off: 2.3, 3.2 and 4.1 SIGNOFF PASS; 5.1 SIGNOFF OPEN on its six items; 2.3 misses its own clock-slew check
     - +0.117 (2.3), +0.094 (3.2), +0.081 (4.1), +0.089 (5.1)
     - 0
     - +0.023, +0.025, +0.079, +0.063
     - 0
     - 0
     - 627,948, 650,070, 629,334, 630,651
   * - R40
     - d323655
     - release 2.3's tree buffer placed below bank 2: SIGNOFF PASS and every own check; the other three rebuild the same DEFs
     - +0.121 (2.3)
     - 0
     - +0.045
     - 0
     - 0
     - 624,177
   * - R41
     - 1523d89
     - make signoff on a clean checkout: the four DEFs of runs R39 and R40 byte for byte, the same verdicts, every own check and view check passed
     - +0.121, +0.094, +0.081, +0.089
     - 0
     - +0.045, +0.025, +0.079, +0.063
     - 0
     - 0
     - 624,177, 650,070, 629,334, 630,651
   * - R42
     - cb9f8c7
     - the clock check with the technology LEF's cut resistance on the four DEFs of runs R39 and R40, byte for byte: releases 2.3 and 3.2 miss the clock-path slew (0.331 and 0.210 ns) and 3.2 the clk_core insertion target (3.154 ns); 4.1 and 5.1 pass
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - unchanged
   * - R43
     - d2297fc
     - release 3.2 laid out anew with the tree builder's spacing rule and a 0.13 ns tree aim: clk_core insertion 2.896 ns, slowest clock edge 0.167 ns, SIGNOFF PASS and 37 of 37 own steps; every probe on release 2.3's tree all miss the slew limit or skew (best 0.257 ns), so 2.3 keeps run R40's layout and stays listed
     - +0.095 (3.2)
     - 0
     - +0.067
     - 0
     - 0
     - 644,030
   * - R44
     - d2297fc
     - make signoff on a clean checkout: the four DEFs of run R43 byte for byte and the view checks pass; release 2.3's clock check step misses, and release 3.2's sign-off failed only its record item, whose figures landed in a3048b4; exit 2
     - +0.121, +0.095, +0.081, +0.089
     - 0
     - +0.045, +0.067, +0.079, +0.063
     - 0
     - 0
     - 624,177, 644,030, 629,334, 630,651
   * - R45
     - a3048b4
     - release 3.2's sign-off command on a clean checkout with run R43's record
     - +0.095
     - 0
     - +0.067
     - 0
     - 0
     - 644,030
   * - R46
     - 9b5179c
     - release 2.3 laid out anew with each clock tree net kept on its side of the macros: slowest clock edge 0.190 ns at slow (0.331 ns before), SIGNOFF PASS with 26 of 26 own steps and the views; make signoff on a clean checkout of 12e7013: four DEFs byte for byte, exit 0
     - +0.119
     - 0
     - +0.051
     - 0
     - 0
     - 625,912

Records:

* :doc:`r1_first_synthesis_and_placement`
* :doc:`r2_first_routed_signoff`
* :doc:`r3_timing_closure`
* :doc:`r4_clean_signoff`
* :doc:`r5_drain_depth_32`
* :doc:`r6_drc_nwell`
* :doc:`r7_clean_signoff`
* :doc:`r9_release_1_0`
* :doc:`r10_eco1_trial`
* :doc:`r11_release_1_1`
* :doc:`r13_grade_first_layout`
* :doc:`r14_bank_read_clock`
* :doc:`r16_release_2_0`
* :doc:`r17_spare_first_layout`
* :doc:`r18_spare_two_stage_lead`
* :doc:`r19_release_2_1`
* :doc:`r20_release_2_2`
* :doc:`r21_releases_2_1_and_2_2`
* :doc:`r22_rpl32_first_layouts`
* :doc:`r23_release_3_0`
* :doc:`r24_six_configurations`
* :doc:`r25_power_measurement`
* :doc:`r26_lp_first_layout`
* :doc:`r27_release_3_1`
* :doc:`r28_seven_configurations`
* :doc:`r29_floorplan_demand`
* :doc:`r30_compact_first_layouts`
* :doc:`r31_release_4_0`
* :doc:`r32_eight_configurations`
* :doc:`r33_grade32_trial`
* :doc:`r34_release_5_0`
* :doc:`r35_nine_configurations`
* :doc:`r37_reset_mend_first_layouts`
* :doc:`r38_reset_mend_signoff`
* :doc:`r39_lane_reset_first_stage`
* :doc:`r40_tree_buffer_place`
* :doc:`r41_clean_signoff`
* :doc:`r42_clock_check_extraction`
* :doc:`r43_release_3_2_clock_tree`
* :doc:`r44_clean_signoff`
* :doc:`r46_release_2_3_clock_detours`
