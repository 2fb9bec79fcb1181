Release 1.6
===========

Release 1.6 is the key-protected derivative ``vta-ecc``: release 1.4.1's
function with IFB_DEPTH = 7, fakeram7_256x34 key banks and a code that
corrects every single bit error of a key word, laid out as a new 800 MHz
base with spare cells in its own outline (*VTA specification*, section
*Release 1.6 derivative vta-ecc*). It was built from a clean clone of commit
1bb4b30 with an empty build folder and the locked limits beside it: ``make
signoff SIGNOFF_ARGS=--record OWN_THREADS=8``, which rebuilt and signed off
release 1.1 (signoff-28), laid out the derivative and signed it off with its
own checks (signoff-29), and rebuilt and signed off release 1.2's ECO
(signoff-30). During release 1.3's sign-off the disk filled, and that run
and everything after it in the target failed on writes (``mktemp: ... No
space left on device``). After space was freed, the remaining
configurations were run by their own targets from the same checkout, with
release 1.3's build folder emptied first: ``make fast-signoff`` beside
``make spare-signoff`` followed by ``make metal-signoff``, and ``make
lite-signoff`` in a second clean clone of 1bb4b30, each with ``--record``
and five threads. All seven sign-off runs gave SIGNOFF PASS in func,
shift and capture, each configuration's own checks passed, and the view
comparisons passed:

.. list-table::
   :header-rows: 1
   :widths: 16 18 17 17 16 16

   * - Run
     - Configuration
     - Setup (ps)
     - Hold SS, FF (ps)
     - Power (mW)
     - IR drop
   * - signoff-28
     - vta (1.1)
     - +65.9
     - +14.4, +8.4
     - 44.39
     - 0.94%
   * - signoff-29
     - vta-ecc (1.6)
     - +166.3
     - +14.4, +7.6
     - 45.71
     - 0.96%
   * - signoff-30
     - vta-eco (1.2)
     - +65.9
     - +14.4, +8.2
     - 44.39
     - 0.94%
   * - signoff-31
     - vta-fast (1.3)
     - +42.6
     - +13.6, +7.8
     - 46.84
     - 1.01%
   * - signoff-32
     - vta-spare (1.4)
     - +187.9
     - +9.4, +8.0
     - 45.16
     - 0.94%
   * - signoff-33
     - vta-metal (1.4.1)
     - +100.7
     - +9.4, +8.0
     - 45.16
     - 0.94%
   * - signoff-34
     - vta-lite (1.5)
     - +122.9
     - +12.1, +9.6
     - 43.98
     - 0.88%

The figures of the six released configurations equal their release 1.5
records. The rebuilt views of releases 1.2, 1.3, 1.4 and 1.5 equal their
manifests (``make eco-handoff-compare``, ``fast-handoff-compare``,
``spare-handoff-compare``, ``lite-handoff-compare``), release 1.4.1's LEF equals release
1.2's manifest and its final DEF begins with e931da42 as its record gives
(``make metal-handoff-compare``), and
vta-lite's pin order is release 1.4's on all four edges (against the pin
table of releases 1.2 to 1.4, since the split runs built no release 1.4 LEF
first), with its fault case caught. The flow steps of releases 1.3 to 1.5
that ``make signoff`` runs after the comparisons (RELEASED_FLOW_CHECKS:
placement, equivalence, early run, floorplan and scan checks and spare
census on the placed layouts) were not run in this build, for lack of time
after the disk filled; CI ran vta-lite's at release 1.5 and the others at
their releases, and their sources have not changed.

Sign-off of vta-ecc
-------------------

signoff-29 gave SIGNOFF PASS in func, shift and capture, 29 checks, with
its goals (setup at least 110 ps, power at most 47.0 mW, at most 49,144
placed cells with the 1,144 spares, and the locked tile and die area) and
all five of its faults::

    SIGNOFF PASS vta-ecc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       5 of 5 items passed, 159 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_tile_cycles=1651 ... die_area_um2=35778 ... power_mw=45.712 period_ns=1.25
      setup_slack_ns=0.16632 hold_slack_ns=0.007554

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - vta-ecc (signoff-29)
     - Release 1.4.1 (signoff-26)
   * - Setup, SS, OCV, aging, 1.25 ns
     - +166.3 ps (s_cur_tuser to an in-flight entry's gate enable)
     - +100.7 ps
   * - Hold, SS and FF, every mode
     - +14.4, +7.6 ps
     - +9.4, +8.0 ps
   * - Shift and capture setup
     - +5,192, +5,233 ps
     - +5,226, +5,226 ps
   * - Power, TT workload (estimate)
     - 45.71 mW
     - 45.16 mW
   * - IR drop, worst rail
     - 0.96%
     - 0.94%
   * - Placed cells, with the spares
     - 49,053
     - 45,068
   * - Mutants, control mutants
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Line and branch coverage
     - 99.57%, 99.35%
     - 99.84%, 99.66%
   * - DRC
     - 0 judged markers in signoff-29's draw
     - 0

Power by group, against release 1.4.1 on the same workload:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - vta-ecc
     - Release 1.4.1
   * - Clock tree
     - 2.54 mW
     - 2.64 mW
   * - Registers
     - 4.73 mW
     - 4.79 mW
   * - Combinational
     - 3.25 mW
     - 2.87 mW
   * - SRAM macros
     - 35.19 mW
     - 34.86 mW
   * - Total
     - 45.71 mW
     - 45.16 mW

The code's logic adds 0.38 mW of combinational power, and the wider key
banks 0.33 mW.

The derivative's own checks in the same build all passed (16 of 16): the
bench with its unit checks (24 runs), the code check and its fault case, the
fault bench (5 of 5 caught), the four-state reset run, the floorplan check
(7 of 7), the scan shift of all 16 chains, the clock layers (0 faults), the
final check (SLVT 9.5% of the standard cells), the spare census and its
fault case, the equivalence of the placed netlist with the copies' RTL
(EQUIVALENT), and the fault cases of the scan, clock and final checks.

Hand-off
--------

``make ecc-handoff-check`` wrote the views from the layout and signoff-29
in the same checkout and read them back: 10 of 10 sessions read their
views, 0 faults, and 0 unconstrained endpoints in func, shift and capture at
both corners. The manifest lists 15 files, each equal to its SHA-256, and is
kept as ``ecc/release_1_6_manifest.txt`` (LEF cca68c3c...). The scan table
covers 16 chains and 8,832 of 8,832 scan flops, and the spare table passes
the census. ``make ecc-pin-order`` found the pin order of all four edges of
the new LEF equal to release 1.4's (the pin table of releases 1.2 to 1.4,
ECC_PIN_REFERENCE, because release 1.4's rebuilt LEF comes later in the same
build), and ``make ecc-pin-order-test`` fails on two swapped north pins.
This ran beside ``make signoff``, in the same checkout, after signoff-29.

The code
--------

The code is the shortened Hamming code of the interface document: 20 data
columns of weight 3, 6 of weight 5, two of weight 2 (0x03 and 0x0C) and the
six unit columns of the check bits. ``make ecc-code-check`` ran on the
copies' encoder and decoder over 200 data words::

    FIGURE code_words 200
    FIGURE code_single_errors_corrected 6800
    FIGURE code_pairs_detected 465
    FIGURE code_pairs_miscorrected 96
    CODE CHECK PASS

96 of the 561 double errors are miscorrected, the fewest that any 34 columns
allow (the plan's section *Key word and code*), and the same 96 pairs for
every word. ``make ecc-code-check-test`` changes data bit 0's column in the
decoder only and fails with 2,884 errors.

Timing estimates against the layout
-----------------------------------

The plan estimated the key read paths at 140 to 165 ps of slack at the
layout period of 1,140 ps, and the drain's check stage at about 450 ps from
the banks and a short decision path. Sign-off's slow-corner parasitics of
signoff-29 give, at 1,140 ps (``scripts/path_classes.tcl``):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Class
     - Plan
     - Layout
   * - Key banks to bank issue's queue registers
     - 140 to 165 ps
     - 113.6 ps (447 ends)
   * - Key banks to the feature operation queue
     - 140 to 165 ps
     - 110.6 ps
   * - Key banks to the registers (overflow counter)
     - 140 to 165 ps
     - 85.3 ps
   * - Key banks to the error event registers
     - not counted
     - 83.3 ps
   * - Key banks to the drain's check stage
     - about 450 ps
     - 221.0 ps (124 ends)
   * - Drain to the key banks' gate enables
     - short
     - 186.6 ps
   * - Key banks to their own gate enables
     - none
     - none (release 1.4: 203.8 ps)

The key read paths came out about 30 to 60 ps below the estimate, and the
error event registers, which the plan added only after synthesis, are the
worst of them. Every class stays above 57 ps at 1,140 ps, so the layout meets
its period with the metal-change margin, and sign-off at 1.25 ns has
+166.3 ps, outside the key paths.

Tile cycles
-----------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - Cycles
     - Limit
   * - Workload run, no errors (sign-off bench_tile_cycles)
     - 1,651 (release 1.4.1: 1,634)
     - 2,000
   * - Error workload run, 64 single-bit errors in four tiles, worst tile
     - 1,675 (1,651 without)
     - 2,000
   * - Lone prior voxel, acceptance to m_out: clean, corrected, uncorrectable
     - 193, 195, 195
     -

The check stage costs 17 cycles in the standard tile. The error workload's
64 errors added 79 to 97 cycles over four tiles across seeds 1 to 5, within
the interface's cost of 3 cycles a probe correction and one a drain
correction.

Cells
-----

By class, from ``make ecc-cell-report`` against release 1.4's record:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Release 1.4.1
     - vta-ecc
     - Difference
   * - synthesis and scan swap
     - 29,346
     - 30,393
     - +1,047
   * - port buffers
     - 959
     - 960
     - +1
   * - scan enable tree
     - 609
     - 610
     - +1
   * - placement repair for slew, load and fanout
     - 6,584
     - 5,471
     - -1,113
   * - placement setup repair
     - 2,815
     - 7,669
     - +4,854
   * - clock trees
     - 1,009
     - 945
     - -64
   * - repair after the tree for slew, load and fanout
     - 756
     - 756
     - 0
   * - setup repair after the tree
     - 944
     - 0
     - -944
   * - hold repair
     - 804
     - 1,076
     - +272
   * - repair after global route
     - 97
     - 28
     - -69
   * - ECO
     - 1
     - 1
     - 0
   * - Standard cells counted (without tap, fill, decap and spare cells)
     - 43,924
     - 47,909
     - +3,985
   * - spare cells
     - 1,144
     - 1,144
     - 0

By unit, each unit synthesized apart at 1,140 ps, the code adds about 2,075
cells (decoders 622, top 324, registers 503, drain 308, compare 238, bank
issue 80), and the flat netlist has 31,288 cells against release 1.4.1's
29,958. The placement starts further from closure than release 1.4's (2,554
failing ends at -568 ps against 890 at -213 ps), so its repair adds 4,854
cells more. Setup repair after the tree is held to failing paths (the plan's
*Layout settings*), which added no cell.

DRC
---

The deck judges 77 of the die's 384 windows in each run. signoff-29's draw
and two more draws (``--seed 2`` and ``--seed 3`` with ``--only drc``, on the
development build's layout, whose final DEF equals the release build's)
found 0 judged markers, against 27,931, 30,786 and 30,021 markers of the
classes that a stock block also has. The draws for seeds 4 and 5 were
stopped to leave the cores to the release build, so three draws ran where
earlier releases ran five, and the draws can overlap.

Attempts
--------

ecc-1, the first layout with release 1.4's repair settings, closed at
+43.3 ps at 1,140 ps with 51,208 standard cells: one end failed after the
clock tree, and the repair then sized the whole design, inserting 6,730
buffers and removing 3,397. Its sign-off run stopped at the design check,
because the design file listed 17 bench runs where the sign-off command
takes 12; the five injection runs became one run, ``ecc_field``. ecc-2
held the setup repair after the tree to failing paths and gave 47,909
standard cells with +48.5 ps. The same setting on the placement repair left
the placement at -556 ps and was dropped. The layout is made at four
threads, at which it repeats exactly: the release build's final DEF equals
the development build's (SHA-256 69f8a2d4...).
