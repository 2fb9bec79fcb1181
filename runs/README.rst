Runs
====

Each row is one run of the flow on the full design, at the slow corner in
the func mode with the aging derate, OCV and uncertainty. Slack before the
clock tree is taken with ideal clocks. Overflow is the global router's count
of tracks over capacity. Area is the standard-cell and macro area reported
by the placer. The records beside this table describe the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-1
     - 3b5c41a
     - synthesis
     - +6 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 16,869
   * - place-1
     - 6d4b952
     - detailed placement
     - -191
     - not kept
     - not timed
     - not kept
     - not routed
     - not kept
   * - place-2
     - d86c285
     - detailed placement
     - -22
     - not kept
     - not timed
     - not kept
     - not routed
     - not kept
   * - place-3
     - 73d92d1
     - detailed placement, repaired
     - 0 (+70.5 worst endpoint)
     - 0
     - not timed
     - 48 tracks on 46 edges (estimate)
     - not routed
     - 19,564
   * - route-1
     - 4929c38
     - GDS, sign-off cut off (signoff-1)
     - +33 (sign-off)
     - 0
     - +13.6 (sign-off)
     - not kept
     - 2 (M4 spacing)
     - not kept
   * - route-2
     - 26ba7bf
     - GDS
     - +25.0 (flow)
     - 0
     - +11.3 (flow)
     - 11 edges over the adjusted capacity, none over the tracks
     - 2 (M4 spacing)
     - 20,394
   * - route-3
     - e2c8bd1
     - GDS, sign-off signoff-2
     - +31.9 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 7 edges over the adjusted capacity, none over the tracks
     - 0 router, 281 deck markers in 2 rules
     - 20,373
   * - route-4
     - 7eb2b85
     - GDS after ECO, sign-off signoff-3
     - +43.0 (sign-off)
     - 0
     - +13.5 (sign-off)
     - 4 edges over the adjusted capacity, none over the tracks
     - 0 router, 0 deck markers judged
     - 20,380
   * - route-5
     - 8e65315
     - GDS after ECO, sign-off signoff-4
     - +24.7 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router, 0 deck markers judged
     - 20,455
   * - route-6
     - 0548ebd
     - GDS after ECO, flow's timing only
     - -0.7 (flow)
     - -0.7 (flow)
     - +12.2 (flow)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router
     - 20,455
   * - release
     - d1573d9
     - clean build to GDS, sign-off signoff-5 (PASS)
     - +24.7 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router, 0 deck markers judged in five draws of 74 windows
     - 20,455
   * - release-1.0.1
     - 2eb4969
     - clean build to GDS, sign-off signoff-6 (PASS), three modes
     - +24.7 (sign-off)
     - 0
     - +13.9 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router, 0 deck markers in 74 windows
     - 20,455
   * - release-1.1
     - 0c14e7c
     - clean build to GDS, sign-off signoff-7 (PASS), three modes
     - +65.9 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 1 edge over the adjusted capacity, none over the tracks
     - 0 router, 0 deck markers in 74 windows
     - 19,640
   * - release-1.2
     - a93533c
     - ECO on the rebuilt release 1.1 GDS, sign-off signoff-8 (PASS) of the start and signoff-9 (PASS) of the ECO, three modes
     - +65.9 (sign-off)
     - 0
     - +8.2 (sign-off)
     - incremental route of 16 nets, which reports no overflow count
     - 0 router, 0 deck markers judged in five draws of 74 windows
     - 19,641
   * - fast-start
     - 68bbe8c
     - release 1.2's layout timed at 1.066 ns by sign-off (timing group only)
     - -118.1 (sign-off)
     - -30,400
     - +8.2 (sign-off)
     - not routed again
     - not run
     - 19,641
   * - fast-1
     - 68bbe8c
     - first grade layout at 1.066 ns, to GDS, whole sign-off run (FAIL: pins moved, two bench runs)
     - +29.9 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 1 edge over the adjusted capacity, all with free tracks
     - 0 router, 0 deck markers in 74 windows
     - not kept
   * - fast-2
     - 047bd91 without the hold isolation of 7fc964e
     - pins restored, decap at 800 MHz, the refusal window patch, to GDS
     - +33.0 (flow)
     - 0
     - -13.8 (flow, feature bank 1 we_in at FF)
     - not kept
     - 0 router
     - not kept
   * - fast-3
     - de95054
     - the hold isolation cell, to GDS, whole sign-off run (30 of 31 checks, record not yet written)
     - +42.6 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0.2% of the die above 100%, none over the tracks
     - 0 router, 0 deck markers in 74 windows
     - 19,661
   * - release-1.3
     - 63a7dbc
     - clean build of all three configurations to GDS, sign-off signoff-10 (vta), signoff-11 (vta-eco) and signoff-12 (vta-fast), each PASS, three modes
     - +42.6 (sign-off, vta-fast)
     - 0
     - +7.8 (sign-off, vta-fast)
     - 0.2% of the die above 100%, none over the tracks
     - 0 router, 0 deck markers judged in five draws of 74 windows on the grade
     - 19,661

   * - spare-1
     - 41ac51b
     - first base layout at 1,140 ps, 52 spare groups of 17 cells within 23 um, to GDS, whole sign-off run (FAIL: record only, after the tie nets were renamed)
     - +157.5 (sign-off)
     - 0
     - +8.7 (sign-off)
     - not kept
     - 0 router, 0 deck markers in 74 windows
     - 19,861
   * - spare-2
     - 3f17110 at 1,130 ps
     - reviewed spare plan (88 groups of 13 cells within 17 um), layout at 1,130 ps, to GDS (FAIL: 48,422 standard cells)
     - +26.8 (flow, at 1,130 ps)
     - 0
     - +9.9 (flow)
     - not kept
     - not run
     - not kept
   * - spare-x1130
     - 3f17110 at 1,130 ps, no spares
     - the same layout without spare cells, to GDS: 47,703 standard cells, so the period sets the count
     - +27.6 (flow, at 1,130 ps)
     - 0
     - +10.3 (flow)
     - not kept
     - not run
     - not kept
   * - spare-x1140
     - 3f17110 at 1,140 ps
     - the reviewed plan at 1,140 ps, to GDS: 45,426 standard cells
     - +43.6 (flow, at 1,140 ps)
     - 0
     - +9.9 (flow)
     - not kept
     - not run
     - not kept
   * - spare-3
     - 3f17110
     - the plan without XNOR2x2 at 1,140 ps, to GDS, whole sign-off run (record only failed); the hand-off read back failed in shift on the spare flops' tied enables
     - +161.6 (sign-off)
     - 0
     - +8.1 (sign-off)
     - not kept
     - 0 router, 0 deck markers in 74 windows
     - 19,721
   * - spare-4
     - 275cd7f
     - spare flops' enables on scan_en, to GDS, whole sign-off run (record only failed)
     - +141.5 (sign-off)
     - 0
     - +7.7 (sign-off)
     - not kept
     - 0 router, 0 deck markers in 74 windows
     - 19,804
   * - release-1.4
     - 31e6cf4
     - clean build of all four configurations to GDS, sign-off signoff-13 (vta), signoff-14 (vta-eco), signoff-15 (vta-fast) and signoff-16 (vta-spare), each PASS, three modes
     - +187.9 (sign-off, vta-spare)
     - 0
     - +8.0 (sign-off, vta-spare)
     - 1 edge over the adjusted capacity, with free tracks; 0.3% of the die above 100%
     - 0 router, 0 deck markers judged in five draws of 74 windows on the base
     - 19,773
   * - metal-1
     - 1ed8180 before its last edit
     - metal-only change on release 1.4's DEF with bit 31's next state in place of the carry: the tapped net of CNT_OVERFLOW ran on M5 and was routed anew when joined, so taps with wire above M4 got branches; on CNT_EXPIRED the next state's NOR2xp33 drove the branch with 102 ps transitions
     - -122.3 (flow at 1,140 ps, CNT_EXPIRED's clock gate enable)
     - -126.3
     - +10.2 (flow)
     - not run
     - 0 new router markers in the change's window
     - 19,773
   * - metal-2
     - 1ed8180
     - the carry into bit 31 in place of the next state, through a spare inverter where only the true carry is near; frozen and whole sign-off run on it
     - -16.0 (flow at 1,140 ps), +100.7 (sign-off, dev build)
     - -16.0
     - +10.2 (flow)
     - not run
     - 0 new router markers in the change's window
     - 19,773
   * - release-1.4.1
     - ece8688
     - clean build of all five configurations to GDS, sign-off signoff-17 (vta), signoff-18 (vta-eco), signoff-19 (vta-fast), signoff-20 (vta-spare) and signoff-21 (vta-metal), each PASS, three modes; the change's own checks passed after a49b653
     - +100.7 (sign-off, vta-metal)
     - 0
     - +8.0 (sign-off, vta-metal)
     - not run (no global route)
     - 0 deck markers judged in the change's draws
     - 19,773
   * - lite-1
     - 0f15e93
     - vta-lite's first layout, 552 rows by 4,160 sites at 1,140 ps, to GDS; whole sign-off run (record only failed, no row yet)
     - +12.7 (flow at 1,140 ps), +122.9 (sign-off)
     - 0
     - +9.6 (sign-off)
     - gcell edges over by 1 or 2 tracks, all with free tracks
     - 0 router, 0 deck markers in 74 windows
     - 19,398
   * - release-1.5
     - a955ac5
     - clean build of all six configurations to GDS, sign-off signoff-22 (vta) to signoff-27 (vta-lite), each PASS, three modes
     - +122.9 (sign-off, vta-lite)
     - 0
     - +9.6 (sign-off, vta-lite)
     - as lite-1
     - 0 deck markers in five draws
     - 19,398
   * - ecc-1
     - 0371889
     - vta-ecc's first layout, 564 rows by 4,250 sites at 1,140 ps, to GDS with release 1.4's repair settings; sign-off stopped at the design check (17 bench runs of at most 12)
     - +43.3 (flow at 1,140 ps)
     - 0
     - +10.1 (flow, fast)
     - 8 tracks on 8 gcell edges, none short
     - 0 router
     - 20,293 (51,208 standard cells, over 48,000)
   * - ecc-2
     - 65f01c5
     - vta-ecc's layout with setup repair after the tree held to failing paths, four threads, to GDS
     - +48.5 (flow at 1,140 ps), +166.3 (sign-off, signoff-29)
     - 0
     - +7.6 (flow and sign-off, fast)
     - 6 tracks on 6 gcell edges, none short
     - 0 router, 0 deck markers in signoff-29's draw
     - 21,917 with taps and decaps (47,909 standard cells)
   * - ecc-3
     - 192d110
     - vta-ecc 1.6.1: the check stage's registers in a fence region over the south strip under the key block, release 1.6's settings, four threads, to GDS, and a full sign-off run
     - -304.2 (placement start, 2,007 ends), +36.3 (flow at 1,140 ps), +151.7 (sign-off)
     - 0
     - +7.6 (flow, fast), +6.1 (sign-off)
     - 1 track on 1 gcell edge, none short
     - 0 router, 0 deck markers in three draws
     - 21,933 with taps and decaps (43,158 standard cells); 46.18 mW, over the goal of 45.50
   * - ecc-4
     - 192d110, region changed (not kept)
     - as ecc-3 with the region held to the strip's top 20 rows, to GDS
     - -537.1 (placement start, 2,255 ends), +13.9 (flow at 1,140 ps)
     - 0
     - +10.2 (flow, fast)
     - 1 track, none short
     - 0 router
     - 21,761 with taps and decaps (42,699 standard cells); dropped for its placement start
   * - ecc-5
     - 3d8c86a, settings on the command line
     - as ecc-3 with release 1.4's setup repair after the tree, to GDS
     - -41.8 after the tree (8 ends), +45.1 (flow at 1,140 ps)
     - 0
     - +8.3 (flow, fast)
     - 3 tracks, none short
     - 0 router
     - 22,100 with taps and decaps (50,071 standard cells, 8,916 buffers from the repair after the tree)
   * - ecc-6
     - 44c2439
     - as ecc-3 with power recovery after the tree, 10 ps kept at 1,140 ps, to GDS, with a power check
     - -304.2 (placement start), +26.5 (flow at 1,140 ps)
     - 0
     - +6.6 (flow, fast)
     - 2 tracks on 2 gcell edges, none short
     - 0 router
     - 21,905 with taps and decaps (43,112 standard cells); 46.08 mW
   * - ecc-7
     - 44c2439, registers held on the command line (not kept)
     - as ecc-6 with the registers held at their size through the repair on placement wires, to GDS, with a power check
     - -304.2 (placement start), +18.1 (flow at 1,140 ps)
     - 0
     - not read
     - not read
     - 0 router
     - 22,006 with taps and decaps (43,034 standard cells); 46.88 mW, dropped
   * - release-1.6
     - 1bb4b30
     - clean builds of all seven configurations to GDS (make signoff until the disk filled, then the remaining configurations' own targets), sign-off signoff-28 (vta) to signoff-34 (vta-lite), each PASS, three modes
     - +166.3 (sign-off, vta-ecc)
     - 0
     - +7.6 (sign-off, vta-ecc)
     - as ecc-2
     - 0 deck markers in three draws (vta-ecc)
     - as ecc-2
   * - t17-1
     - 8b54f8f
     - release 1.7's first layouts, the compare's claim written straight into a map of one bit for two rows, 800 MHz grade and vta-ecc to GDS; vta-lite stopped at the floorplan at 53.0%
     - -307.2 and -727.2 (placement start), +28.5 and +35.9 (flow at 1,140 ps)
     - 0
     - not read
     - not read
     - not read
     - 43,726 and 51,032 standard cells
   * - t17-2
     - bdb33eb
     - claims registered before the map, a clock gate for each bank's map, vta-ecc's map by each bank's row; 800 MHz grade and vta-lite (556 rows) to GDS; vta-ecc (53.1%) and the 937.5 MHz grade (53.01%) stopped at the floorplan
     - -250 (800 MHz placement start), +30.5 and +35.5 (flow at 1,140 ps)
     - 0
     - not read
     - not read
     - not read
     - 51,176 (6,731 buffers after the tree for five ends) and 41,573 standard cells
   * - t17-3
     - 041c32d
     - one bit for four rows, setup repair after the tree held to failing paths, the four configurations to GDS in their own outlines, and their sign-off runs
     - +25.6, -5.1 (937.5 MHz at 1,066 ps), +29.2, +24.9 (flow); +143.2, -6.9, +137.7, +137.6 (sign-off)
     - -9.2 (937.5 MHz, flow)
     - +7.1, +10.7, +9.1, +7.7 (sign-off, SS)
     - not read
     - 0 deck markers judged (one draw each)
     - 43,147, 47,018, 40,700 and 45,718 standard cells
   * - t17-4
     - 4c1e5b0 (taken out in 23a70c5)
     - setup sizing in the eco stage of the 937.5 MHz layout, held to failing paths, then with buffer removal
     - -5.1 (flow), unchanged: every move taken back
     - -9.2
     - +11.9 (flow, slow)
     - not read
     - not read
     - 47,018 standard cells
   * - release-1.7
     - 93a8de1
     - make signoff in a clean clone: vta, vta-eco, vta-spare and vta-lite SIGNOFF PASS, vta-fast FAIL on setup, vta-ecc OPEN on power, 108 minutes
     - +143.2, -6.9, +137.7, +136.4 (sign-off, 800 MHz, 937.5 MHz, vta-lite, vta-ecc)
     - -12.6 (vta-fast, two ends)
     - +7.1, +10.7, +19.1, +13.7 (sign-off, SS)
     - not read
     - 0 deck markers judged (one draw each)
     - 43,147, 47,018, 40,700 and 44,967 standard cells; 45.08, 46.71, 43.65 and 46.07 mW
   * - t17-5
     - 9f57683
     - the 937.5 MHz grade's in-flight entry feature gates enabled by the stream's ready flop, laid out from synthesis with release 1.7's settings and signed off (development)
     - -353.1 (placement start), +25.5 (flow at 1,066 ps), +35.8 (sign-off)
     - 0
     - +18.9 (sign-off, SS)
     - not read
     - 0 deck markers judged (one draw)
     - 46,807 standard cells
   * - release-1.7.1
     - 9f57683
     - make signoff in a clean clone: vta, vta-eco, vta-spare, vta-fast and vta-lite SIGNOFF PASS, vta-ecc OPEN on power, 128 minutes
     - +143.2, +35.8, +137.7, +136.4 (sign-off, 800 MHz, 937.5 MHz, vta-lite, vta-ecc)
     - 0
     - +7.1, +18.9, +19.1, +13.7 (sign-off, SS)
     - not read
     - 0 deck markers judged (one draw each)
     - 43,147, 46,807, 40,700 and 44,967 standard cells; 45.08, 46.89, 43.65 and 46.07 mW
   * - t18-1
     - 07c8f08
     - release 1.8's sources in the four configurations with release 1.7.1's settings, laid out from synthesis, sign-off's slack and electrical checks (development)
     - -321.3, -372.8, -247.4, -465.0 (placement start); +140.1, +33.7, +163.0, +144.0 (sign-off, 800 MHz, 937.5 MHz, vta-lite, vta-ecc)
     - 0
     - +7.4, +9.1, +9.0, +8.3 (sign-off)
     - not read
     - not run
     - 48,690 (over 48,000), 47,127, 46,135 and 50,632 (over 46,000) standard cells
   * - t18-2
     - 9ef3218
     - setup repair on placement wires sizing first (800 MHz, vta-lite, vta-ecc) and 30% of the transition limit kept on global routes (800 MHz), slack and electrical checks (development)
     - +129.1, +33.7, +148.0, +119.1 (sign-off)
     - 0
     - +2.0, +9.1, +6.1, +8.5 (sign-off)
     - not read
     - not run
     - 45,899, 47,127, 41,646 and 45,706 standard cells; vta-ecc 44.46 mW
   * - release-1.8
     - df8f4fd
     - make signoff in a clean clone: vta, vta-eco, vta-spare, vta-fast, vta-lite and vta-ecc SIGNOFF PASS, 120 minutes
     - +129.1, +33.7, +148.0, +119.1 (sign-off, 800 MHz, 937.5 MHz, vta-lite, vta-ecc)
     - 0
     - +2.8, +13.1, +8.0, +17.4 (sign-off, SS); +2.0, +9.1, +6.1, +8.5 (FF)
     - not read
     - 0 deck markers judged (one draw each)
     - 45,899, 47,127, 41,646 and 45,706 standard cells; 43.33, 45.20, 42.02 and 44.46 mW
   * - t19-0
     - uncommitted
     - release 1.8's sources with a map bit for every slot (800 MHz), stopped at the floorplan step: 53.8% at the start, more than a point from 52%
     - not placed
     - not placed
     - not placed
     - not placed
     - not run
     - 17,525.5 um2 synthesized (release 1.8: 17,208.4)
   * - t19-1
     - 1111f3b
     - drain that reads and clears a row in one cycle and passes blocks of four free groups: 800 MHz laid out (development), 937.5 MHz stopped at the floorplan step above 53.0%
     - +19.0 (flow, 800 MHz at 1,140 ps)
     - 0
     - +10.3, +8.9 (flow, SS, FF)
     - not read
     - not run
     - 17,281.7 um2 synthesized (937.5 MHz; release 1.8: 17,218.4)
   * - t19-2
     - c45d6ed
     - the same drain passing one group at a time, both grades laid out from synthesis, sign-off's slack and electrical checks (development); vta-lite with the change stopped at the floorplan step above 53.0%
     - +131.8, +34.0 (sign-off, 800 MHz, 937.5 MHz)
     - 0
     - +3.8, +9.3 (sign-off)
     - not read
     - not run
     - starts 53.0% and 52.9%
   * - release-1.9
     - 1fc39cf
     - make signoff in a clean clone: vta, vta-eco, vta-spare, vta-fast, vta-lite and vta-ecc SIGNOFF PASS, 116 minutes
     - +131.8, +34.0, +148.0, +119.1 (sign-off, 800 MHz, 937.5 MHz, vta-lite, vta-ecc)
     - 0
     - +3.8, +10.9, +8.0, +17.4 (sign-off, SS); +6.3, +9.3, +6.1, +8.5 (FF)
     - not read
     - 0 deck markers judged (one draw each)
     - 47,489, 48,031, 41,646 and 45,706 standard cells; 42.52, 43.91, 41.93 and 44.22 mW

The flow's own timing of the routed layout reads setup more harshly at the
output ports than sign-off does (route-6: -0.7 ps in the flow, +24.7 ps in
sign-off on the same layout), because the flow measures the port budgets
from a different reference register.

Records: `Placement and the output stage <placement.rst>`_, `Routing and the
first sign-off runs <routing.rst>`_, `Cells added by the layout
<cells.rst>`_, `Closure against the limits of RTL freeze <closure.rst>`_,
`Release 1.0 <release.rst>`_, `Release 1.0.1 <release_1_0_1.rst>`_, `Area and power recovery
<recovery.rst>`_, `Output stage beside the east pins <output_stage.rst>`_, `Drive
strength of the scan flops <drive_strength.rst>`_, `Hold repair cells <hold.rst>`_,
`Release 1.1 <release_1_1.rst>`_, `Release 1.2 <release_1_2.rst>`_, `Release 1.4.1 <release_1_4_1.rst>`_, `Release 1.2 at 1.066 ns
<fast_start.rst>`_, `Release 1.3 <release_1_3.rst>`_, `Release 1.4 <release_1_4.rst>`_, `Release 1.5 <release_1_5.rst>`_,
`Release 1.6 <release_1_6.rst>`_, `Release 1.6.1 <release_1_6_1.rst>`_, `Release 1.7 <release_1_7.rst>`_, `Release 1.7.1 <release_1_7_1.rst>`_.
