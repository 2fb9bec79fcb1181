Release 1.6.1
=============

Release 1.6.1 lays out the key-protected derivative ``vta-ecc`` again in
release 1.6's footprint, with the drain's check stage held in a placement
region under the key block and power recovery after the clock tree (*VTA
specification*, section *Release 1.6.1 layout of vta-ecc*). Its netlist,
outline, pins, macro places, power grid and abstract are release 1.6's.

The release build is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit 44c2439 with an empty build folder and the locked limits
beside it, started at 17:10 UTC. Its start check found 88.8 GB free against
a need of 18.5 GB. It built the base's and release 1.2's layouts first, then
ran the eight parts three at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Part
     - Run
     - Result
   * - vta (1.1)
     - signoff-35
     - SIGNOFF PASS, +65.9 ps, hold +8.4 ps, 44.39 mW; own checks 10 of 10
   * - vta-eco (1.2)
     - signoff-36
     - SIGNOFF PASS, +65.9 ps, hold +8.2 ps, 44.39 mW; own checks and view
       comparison passed
   * - vta-fast (1.3)
     - signoff-37
     - SIGNOFF PASS, +42.6 ps, hold +7.8 ps, 46.84 mW; own checks, released
       flow checks and view comparison passed
   * - vta-spare (1.4)
     - signoff-38
     - SIGNOFF PASS, +187.9 ps, hold +8.0 ps, 45.16 mW; own checks and view
       comparison passed; the part failed in one moved CI step
   * - vta-lite (1.5)
     - signoff-40
     - SIGNOFF PASS, +122.9 ps, hold +9.6 ps, 43.98 mW; own checks, view
       comparison and pin order passed; the part failed in two moved CI steps
   * - vta-ecc (1.6.1)
     - signoff-41
     - SIGNOFF OPEN, open only on the power goal (46.083 mW, pending);
       +142.8 ps, hold +8.4 and +3.7 ps; final DEF equal to the development
       build's (adc1b6e4...); own checks 19 of 19 passed; hand-off refused
   * - Release 1.6 rebuilt
     - none
     - ``make ecc-release-compare`` passed: netlist equal to the manifest,
       final DEF 69f8a2d4... and the GDS without its dates equal to
       ``ecc/release_1_6_layout.sha256``
   * - vta-metal (1.4.1)
     - signoff-39
     - not run, because release 1.4's part failed

The moved CI steps ``spare-window-fault``, ``lite-fop-check-test`` and
``lite-fault-bench`` failed in the parts because the parts ran them with
``MAKE="make -j1"``, which Verilator calls as one command when it builds a
bench (``make -j1: not found``); the same checks passed as the parts' own
checks in the same build, and passed again through
``scripts/make_serial.sh``, which now runs the parts' checks (commit
73d8a0e). make signoff then held release 1.4.1's part back behind release
1.4's, so the build ended without vta-metal, and its exit is a failure.
Release 1.4.1's layout and views were not rebuilt in this build.

The run numbers follow the order of the parts. The figures of the released
configurations equal their release 1.6 records.

Cause of the placement start
----------------------------

``make trace-start`` reads the placement that setup repair on placement
wires starts from (saved by ``flow/place_repair.tcl``), at the layout period
of 1,140 ps, and groups its failing ends by the units of their start and
end. Release 1.4 (vta-spare) and release 1.6 were rebuilt in the development
folder by their own settings; release 1.6's rebuild reproduced its final DEF
(69f8a2d4...) and netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (start unit to end unit)
     - Release 1.4
     - Release 1.6
     - Release 1.6.1
   * - Feature operation queue to the merge units
     - 286, -166.7 ps
     - 993, -567.8 ps
     - 924, -304.2 ps
   * - Bank issue to bank issue
     - 61, -85.9 ps
     - 591, -224.0 ps
     - 536, -187.2 ps
   * - m_out_tready to the drain
     - 331, -170.7 ps
     - 396, -474.0 ps
     - 345, -229.8 ps
   * - Merge units to the banks
     - 49, -74.5 ps
     - 230, -128.5 ps
     - 23, -56.7 ps
   * - All failing ends, worst slack
     - 886, -212.6 ps
     - 2,544, -567.8 ps
     - 2,007, -304.2 ps

Release 1.6's worst path, from ``build/ecc16/flow/trace_start_paths.txt``
(x and y in um, arrival in ps)::

  u_fop.bank[1]$_DFFE_PP_/QN       SDFHx1     104.38 126.09  fanout  2        at   51.8
  load_slew78804/Y ... load_slew78829/Y        94.3 -> 11.3, nine BUFx3/x5 at 637.8 to 1146.8
  _26775_/A1 (in-flight buffer select, channel 143)  OA332x1   11.29  75.60    at 1150.1
  _26777_/Y                        OA211x2     12.04  44.55  net 34.8 um       at 1332.7
  load_slew77890/Y                 BUFx16f     97.36  45.63  net 88.7 um       at 1546.6
  g_bank[2].u_merge.channel[143]$_DFF_P_/D    170.53  74.79                    at 1619.3

The queue's select crosses 93 um west to the in-flight buffer's select
logic, which stands beside that channel's registers in the west column, and
the data crosses 159 um back east to the merge unit. Registers by region
(``make trace-start``):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Registers
     - Release 1.4
     - Release 1.6
     - Release 1.6.1
   * - West column: in-flight buffer, bank issue
     - 0, 608
     - 552, 446
     - 0, 429
   * - Key block: drain, bank issue, in-flight buffer
     - 303, 8, 148
     - 186, 115, 0
     - 0, 165, 37
   * - North strip of the first pair: in-flight buffer, drain
     - 884, 81
     - 438, 387
     - 796, 108
   * - South strip of the first pair: in-flight buffer, drain
     - 838, 238
     - 1,006, 217
     - 1,036, 282

In release 1.6 the check stage's 133 registers stand beside the decoders,
58 in the key block, 43 in the west column and 32 north of the band, and
bank issue's registers in the key block grow from 8 to 115. Channels 128 to
255 of every in-flight entry then move from the north strip into the west
column. The other suspects were checked against the same trace. The first
loads of the key banks' read pins stand 11 to 35 um from them on average
(release 1.4: 20 to 32 um) and the drivers of their write data 4 um (11 to
20 um), so the decoders and encoders stand beside their banks. The error
event registers end six failing paths (-40 to -125 ps), bank issue through
the encoders and the injection to the key banks three (-23 to -36 ps), and
the syndromes three ends in bank issue's queue (up to -121.5 ps) and none in
the drain. The key block and the west column are 1.14 and 1.3 um wider and
the stream pins move by at most 1.7 um. The placement settings differ from
release 1.4's only in the thread count, and release 1.6 placed at eight
threads starts at the same -567.8 ps.

Fixes and what they gained
--------------------------

The check stage's registers are held in a fence region over the south strip
under the key block (``flow/check_stage.tcl``), and the floorplan check
holds them inside it (``make ecc-floorplan-region-test`` shows one moved
out caught). Setup repair after the tree stays held to failing paths, and
power recovery after the tree keeps 10 ps at 1,140 ps. Each layout below is
of the same netlist at four threads; setup is the flow's at 1,140 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 14 12

   * - Layout
     - Placement start
     - Global route
     - Final
     - Standard cells
     - Power
   * - Release 1.6 (rebuilt)
     - 2,544, -567.8 ps
     - +24.4 ps
     - +48.5 ps
     - 47,909
     - 45.71 mW
   * - Region over the strip (A)
     - 2,007, -304.2 ps
     - +26.1 ps
     - +36.3 ps
     - 43,158
     - 46.18 mW
   * - A with power recovery (release)
     - 2,007, -304.2 ps
     - +18.6 ps
     - +26.5 ps
     - 43,112
     - 46.08 mW
   * - Region in the strip's top 20 rows
     - 2,255, -537.1 ps
     - +12.9 ps
     - +13.9 ps
     - 42,699
     - not run
   * - A with release 1.4's repair after the tree
     - 2,007, -304.2 ps
     - +33.5 ps
     - +45.1 ps
     - 50,071
     - not run

Power of release 1.6 and of A comes from full sign-off runs, that of the
release layout from a power check of the development layout (46.083 mW), and
release 1.6's rebuilt layout gave 45.712 mW in a power check as at its
release. Global route overflow stayed at 1 to 8 tracks in every layout.

Sign-off of vta-ecc
-------------------

signoff-41, the release build's run of vta-ecc, gave SIGNOFF OPEN: 28
checks passed and the goals failed only on power, which the pending row
lists. Its final DEF equals the development build of the release layout
(SHA-256 adc1b6e4...), so the DRC draws below and the power check apply to
it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - vta-ecc 1.6.1 (signoff-41)
     - Release 1.6 (signoff-29)
   * - Setup, SS, OCV, aging, 1.25 ns
     - +142.8 ps (u_in.voxel_key[13] to u_pose.high_product[99])
     - +166.3 ps
   * - Hold, SS and FF, every mode
     - +8.4, +3.7 ps
     - +14.4, +7.6 ps
   * - Shift and capture setup
     - +5,230, +5,325 ps
     - +5,192, +5,233 ps
   * - Power, TT workload (estimate)
     - 46.08 mW (goal 45.50 mW, pending)
     - 45.71 mW
   * - IR drop, worst rail
     - 0.96%
     - 0.96%
   * - Placed cells, with the spares
     - 44,256
     - 49,053
   * - Mutants, control mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Line and branch coverage
     - 99.57%, 99.35%
     - 99.57%, 99.35%
   * - Tile cycles
     - 1,651
     - 1,651
   * - DRC
     - 0 judged markers (28,533 in 12 rules that stock blocks break)
     - 0 judged markers

The part's own checks all passed (19 of 19): the bench with its unit checks
(25 runs), the code check and its fault case, the fault bench (7 of 7
caught, the two claim faults among them), the claim proof and its fault
case, the four-state reset run, the floorplan check (8 of 8, the check
stage's registers inside their region) and its region fault case, the scan
shift of all chains, the clock layers (0 faults), the final check (SLVT
5.7% of the standard cells), the spare census and its fault case, the
equivalence of the placed netlist with the copies' RTL (EQUIVALENT), and
the fault cases of the scan, clock and final checks. The hand-off then
refused the run, because it writes views only from a SIGNOFF PASS run, so
the read back, the LEF check against release 1.6's manifest and the pin
order of this layout did not run. The requirements let the hand-off go on
from the best routed layout while a miss is pending, so vta-ecc's hand-off
now takes an OPEN run too (``HANDOFF_VERDICTS``); that change is untried.

The development layout of region A had a full sign-off run (commit
192d110, four threads): SIGNOFF FAIL only on the power goal (46.179 mW
against 45.50) and on the record of the earlier wire length, with every
other check passing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Region A (development)
     - Release 1.6 (signoff-29)
   * - Setup, SS, OCV, aging, 1.25 ns
     - +151.7 ps (m_out_tready to u_drain.k_data[93])
     - +166.3 ps
   * - Hold, SS and FF, every mode
     - +9.8, +6.1 ps
     - +14.4, +7.6 ps
   * - Shift and capture setup
     - +5,207, +5,332 ps
     - +5,192, +5,233 ps
   * - Power, TT workload (estimate)
     - 46.18 mW
     - 45.71 mW
   * - IR drop, worst rail
     - 0.96%
     - 0.96%
   * - Placed cells, with the spares
     - 44,302
     - 49,053
   * - Mutants, control mutants
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Line and branch coverage
     - 99.57%, 99.35%
     - 99.57%, 99.35%
   * - Tile cycles
     - 1,651
     - 1,651

Cells by class
--------------

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class (``make ecc-cell-report``)
     - Release 1.6
     - Release 1.6.1
     - Difference
   * - synthesis and scan swap
     - 30,393
     - 30,601
     - +208
   * - port buffers
     - 960
     - 966
     - +6
   * - scan enable tree
     - 610
     - 609
     - -1
   * - placement repair for slew, load and fanout
     - 5,471
     - 6,525
     - +1,054
   * - placement setup repair
     - 7,669
     - 838
     - -6,831
   * - clock trees
     - 945
     - 984
     - +39
   * - repair after the tree for slew, load and fanout
     - 756
     - 871
     - +115
   * - setup repair after the tree
     - 0
     - 184
     - +184
   * - hold repair
     - 1,076
     - 1,446
     - +370
   * - repair after global route
     - 28
     - 88
     - +60
   * - ECO
     - 1
     - 0
     - -1
   * - Standard cells counted (without tap, fill, decap and spare cells)
     - 47,909
     - 43,112
     - -4,797
   * - spare cells
     - 1,144
     - 1,144
     - 0

The cell report counts a cell in the class of the step that added it, so
cells that a later step removes leave the class of their origin.

Power by group
--------------

Sign-off's power on the TT workload (power check of each layout):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - Release 1.6
     - Region (A)
     - A with power recovery
     - Registers held
   * - Clock tree
     - 2.543 mW
     - 2.692 mW
     - 2.690 mW
     - 2.929 mW
   * - Registers
     - 4.729 mW
     - 4.893 mW
     - 4.892 mW
     - 5.460 mW
   * - Combinational
     - 3.247 mW
     - 3.381 mW
     - 3.289 mW
     - 3.275 mW
   * - SRAM macros
     - 35.192 mW
     - 35.213 mW
     - 35.211 mW
     - 35.211 mW
   * - Total
     - 45.712 mW
     - 46.179 mW
     - 46.083 mW
     - 46.875 mW

Release 1.6's column is its rebuilt layout's power check, equal to
signoff-29's. The region's layout places 4,797 fewer cells, but its repair
on placement wires sizes cells up where release 1.6's buffered: 717 more
registers are SDFHx4 and 356 more SDFHx2, and the clock tree drives their
larger clock pins, so register and clock power rise by 0.31 mW. The region
also lengthens the wire by 3% (441,510 um against 428,810 um). Power
recovery after the tree took 0.10 mW of combinational power off. Holding
the registers at their size through the repair moved the sizing to the
repair after the tree and cost 0.8 mW more. The goal of 45.50 mW is missed
by 0.58 mW and listed as pending.

Survivor 5
----------

Sign-off's mutant 5 holds ``u_compare.match[3]`` at 1 in the claim's change
term. ``ecc/claim_check_rtl.patch`` adds two assertions per bank to the
compare: a claim that is no write-back and matches no key takes an empty
slot (``a_claim_empty``), and its new state differs from the old one and
its change flag is set (``a_claim_change``). Synthesis drops them, so the
netlist is release 1.6's. Every bench run checks them: ``make ecc-bench``
passed 25 of 25 runs and the sign-off bench 12 of 12 with them compiled in,
and ``make ecc-fault-bench`` catches the two new faults only through them
(``ecc_fault_claim_not_empty``, a lost slot taken as empty, by
``g_check[2].a_claim_empty`` in ``ecc_inject``; ``ecc_fault_claim_no_change``
by ``a_claim_change`` in ``workload``). The sign-off bench alone passes the
first of these faults.

``make ecc-claim-proof`` proves the compare and a copy with the mutant equal
on every output with the equivalence tool, inside a wrapper that takes the
change flag only beside a claim and only where the assertions' condition
holds (EQUIVALENT, netlist of the mutant against its own reference first).
The tool takes no condition on inputs, so the wrapper carries it.
``make ecc-claim-proof-test`` drops the condition and fails with the one
difference, at ``claim_new[3]`` for an incoming age of 15, which no entry
carries. The proof rests on the assertions for the condition, on the
interface document's age range for the age, and on bank issue reading the
change flag only beside a claim, which was read from the RTL, not proved.



Worst paths after the change
----------------------------

In signoff-41 the worst clk_core path at SS runs through the transform's
multiplier, from an input register to a product register (slack
+142.8 ps); the key read paths and the queue's selects are not among the
worst::

  u_in.voxel_key[13]$_DFF_P_/QN  SDFHx4      at 0.4813 ns, fanout 8
  load_slew63243/Y                BUFx5       0.5209, fanout 14
  u_pose._7971_ ... _8128_        a chain of full adders and majority gates
  u_pose.high_product[99]/D                   1.4126, required 1.5554

In the development sign-off run of region A the worst path started at
m_out_tready (+151.7 ps). At placement the largest groups stay the queue to
the merge units (924 ends, -304.2 ps) and bank issue (536 ends, -187.2 ps),
as the first table shows.

DRC
---

The deck judges 77 of the die's 384 windows in each run. signoff-41's draw
found 0 judged markers beside 28,533 markers of 12 rules that stock blocks
also break. On the release layout's development build (``build/ecc/b2``,
the same final DEF) the draws with ``--seed`` 2,
3, 4 and 5 ran with ``--only drc``, two at a time, and found 0 judged
markers, beside 30,251, 30,397, 29,492 and 29,426 markers of the 13 or 14
rules that stock blocks also break. The first draw is the release sign-off run's own. The draws can
overlap, and the windows outside them were not checked.

Build time and disk
-------------------

The start check found 88.8 GB free against a need of 18.5 GB: the three
largest part peaks of ``runs/disk_need.txt`` side by side (12,228 MiB) and
2,895 MiB kept, with 25% margin. The base's part measured 2,450 MiB of
build folders and 1,564 MiB of sign-off run at its peak in an earlier run,
and vta-ecc's sign-off run with its five faults 1,626 MiB; the other parts
are taken as these until measured. The cleanup after release 1.2's part
removed 2,735 MiB.

The build took 242.7 minutes (17:10 to 21:13 UTC) on 15 cores and ended with
exit 2, its parts of releases 1.4, 1.4.1, 1.5 and 1.6.1 failed as above.
Its peaks (``build/disk/peaks.txt``)::

  configuration   build MiB  sign-off MiB  total MiB
  vta                 2,214         1,558      3,765
  eco                 2,192         3,324      5,368
  fast                2,627         3,507      6,134
  spare               2,957         3,514      6,374
  lite                3,059         2,484      5,543
  ecc                 3,779         3,206      6,827
  ecc16               1,664             0      1,664
  file system: 43,761 MiB used at the start, peak 71,574 MiB (+27,812 MiB)

The file system's figure includes the development runs, DRC draws and the
CI run that shared the disk during the build. ``runs/disk_need.txt`` now
holds these measured peaks (vta-metal, which did not run, keeps estimates).


What failed or went unchecked
-----------------------------

- vta-ecc's power misses its goal of 45.50 mW (pending), so release 1.6.1
  is not signed off (signoff-41: SIGNOFF OPEN). Three attempts are recorded
  above.
- The release build did not end clean: three moved CI steps failed on its
  own scripting (fixed in 73d8a0e), so vta-metal did not run and release
  1.4.1's views were not compared, and vta-ecc's hand-off refused its OPEN
  run, so its read back, LEF check and pin order did not run (hand-off of
  an OPEN run allowed since, untried). A clean rerun of make signoff is the
  next work.
- The rest of the gap between vta-ecc's placement start and release 1.4's
  (2,007 against 886 failing ends) was not traced. The region closes the
  strip under the key block to every other cell, and the drain's registers
  moved into the first pair's channels.
- ``.ci/run`` was timed alone only at d78b45b (25.2 minutes, 37 steps). The
  CI of this release passed 24 of 24 steps in 23.6 minutes at dcb9f36
  beside the release build, and was not timed on an idle machine; the steps
  that it keeps took 16.0 minutes in the idle run.
- The first run of the ECO stage of ecc-7 ended without a message in its
  log, and the same stage passed when run again.
- The survivor 5 proof rests on the assertions, the interface document's
  age range and a reading of bank issue, as given above.
- The parts of the release build ran three at a time on 15 cores beside
  four DRC draws and development runs, and each sign-off run took about 85
  to 90 minutes (release 1.5's build ran six configurations one after
  another in 135.8 minutes).
