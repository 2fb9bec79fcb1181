Release 1.4.1
=============

Release 1.4.1 makes CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED saturate at
0xFFFFFFFF, as a metal-only change of release 1.4 made with its spare cells
(*VTA specification*, section *Release 1.4.1 metal-only change*). It was
built from a clean clone of commit ece8688 with an empty build folder and
the locked limits beside it: ``make signoff SIGNOFF_ARGS=--record
OWN_THREADS=12``, which rebuilt and signed off release 1.1 (signoff-17),
release 1.2's ECO (signoff-18), release 1.3's grade (signoff-19) and release
1.4's base (signoff-20), then ran the change on release 1.4's final DEF and
signed it off (signoff-21), each with its own checks, and compared the
rebuilt views of releases 1.2, 1.3 and 1.4 with their manifests. It took
100.1 minutes on 15 cores, beside CI runs. The same checkout then ran the change's hand-off,
its read back, the LEF comparison, equivalence on the final netlist and four
more DRC draws, after the three fixes given below.

Three earlier clean builds were stopped before their sign-off of the
change: the first two to add and then drop again a second bench for the
saturation trials (the mutant check reads the RTL flattened, where the
trials cannot load a count, so with no mutant on that run failed), the third
for the review's two findings (G1 and G2 of *VTA design review*).

Seed regression
---------------

``make regress`` ran every bench run for seeds 1 to 100 at both periods, 8
at a time (11 distinct runs a seed, 2,200 runs, 209 s). The causes are R1 to
R3 of *VTA design review*. Every failing seed is a fixed run of the change's
own bench (``REGRESS_FIXED_RUNS``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Period
     - Run
     - Release 1.4's copies
     - With the testbench fixes
   * - 1.25 ns
     - random
     - 2 of 100 (57, 72)
     - 0
   * - 1.25 ns
     - backpressure
     - 1 of 100 (61)
     - 0
   * - 1.25 ns
     - core_reset
     - 51 of 100
     - 0
   * - 1.25 ns
     - pclk_reset
     - 18 of 100
     - 0
   * - 1.066 ns
     - random
     - 1 of 100 (72)
     - 0
   * - 1.066 ns
     - backpressure
     - 1 of 100 (61)
     - 0
   * - 1.066 ns
     - core_reset
     - 51 of 100
     - 0
   * - 1.066 ns
     - pclk_reset
     - 16 of 100
     - 0
   * - both
     - the other seven runs
     - 0 of 1,400
     - 0
   * - both
     - all
     - 141 of 2,200
     - 0 of 2,200

With the fixes, seeds 101 to 300 passed too (4,400 runs), and the change's
own copies passed seeds 1 to 100 (2,200 runs). Without the fixes, the fixed
runs fail 72 of 72 at 1.25 ns and 69 of 69 at 1.066 ns.

Sign-off and own checks
-----------------------

All five configurations passed::

    signoff-17  SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-18  SIGNOFF PASS vta-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-19  SIGNOFF PASS vta-fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-20  SIGNOFF PASS vta-spare: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-21  SIGNOFF PASS vta-metal: 30 passed; not applicable: antenna, rebuilt, levels, record

    vta-metal (signoff-21)
    PASS  bench        16 of 16 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 119 s
    PASS  slack        54 of 54 items passed, 134 s
    PASS  frozen       19 of 19 items passed, 135 s
    PASS  rtl          6 of 6 items passed, 206 s
    PASS  ir           2 of 2 items passed, 502 s
    PASS  drc          3 of 3 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 535 s
    PASS  clocks       24 of 24 items passed, 896 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       4 of 4 items passed, 34 s

    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals setup_slack_func_SS_ns pass 0.10068 (at least 0.0247)
    goals power_mw pass 45.164 (at most 52)
    faults metal_fault_still_wraps pass the command exited with 2 and printed '0 passed, 1 failed'
    faults metal_fault_tiles_saturate pass the command exited with 2 and printed '0 passed, 1 failed'
    faults metal_fault_one_short pass the command exited with 2 and printed '0 passed, 1 failed'
    faults metal_fault_no_clear pass the command exited with 2 and printed '0 passed, 1 failed'
    mutants control pass 85 % (at least 70), 17 of 20 caught

signoff-17 to -20 give the figures of releases 1.1 to 1.4 again, and
``make eco-start-check`` and ``make metal-start-check`` passed (release
1.4's netlist and DEF equal to its manifest and recorded hash, its GDS equal
without dates). ``make eco-handoff-compare``, ``make fast-handoff-compare``
and ``make spare-handoff-compare`` found every compared view of releases
1.2, 1.3 and 1.4 equal to its manifest.

The own checks of releases 1.1 to 1.4 passed. Of the change's own checks,
``scan-check`` failed in that build on a fault of the make settings, not of
the layout: the checks ran with the change's folder as the flow folder, so
the flow's rules added their stages' prerequisites to the change's final
files, ran the whole flow in that folder, and the check stopped when the
change's DEF was removed under it. The re-made files came out equal to the
signed-off ones (DEF e931da42..., GDS 4c0e53c1... as sign-off read them).
Commit a49b653 keeps the base's folder as the flow folder for those checks,
and the same checkout then ran them again on the unchanged layout, 15 of 15
passing::

    metal-bench          pass     71 s  85 passed, 0 failed
    metal-bench-fast     pass     93 s  82 passed, 0 failed
    metal-fault-bench    pass    121 s  metal-fault-bench: the saturate run fails on every fault at 1.25 ns: ...
    metal-reset-check    pass      3 s  RESET PASS
    metal-start-check    pass     12 s  release start: PASS
    scan-check           pass      4 s  SCAN PASS
    clock-layers         pass      2 s  0 clock wiring faults
    final-check          pass      3 s  pass SLVT cells 7.1% of standard cells, at most 25%
    metal-census         pass      2 s  pass spare census: types, groups, ties, open outputs, places and used cells as recorded
    metal-paths          pass     12 s  paths: ...
    metal-start-check-test pass   12 s  metal-start-check-test: the changed GDS is caught
    scan-check-test      pass      4 s  scan-check-test: the cut chain is caught
    clock-layers-test    pass      1 s  clock-layers-test: the good case passes and the trunk on M4 is caught
    final-check-test     pass      3 s  final-check-test: the SLVT share and the cell count are caught
    metal-census-test    pass      2 s  metal-census-test: every damage of the record is caught

The census of the changed layout::

    7 spare cells used by a change: spare_g0_inv_1 spare_g0_nand2_1 spare_g0_oai21_1 spare_g32_nand2_1 spare_g32_oai21_1 spare_g40_nand2_1 spare_g40_oai21_1
    cells at most 1.57 um from their group's centre, bound 2.0 um
    after the change: 245 control registers beyond 17.0 um of a full group, not judged
    pass spare census: types, groups, ties, open outputs, places and used cells as recorded

The change
----------

The stage found the carry into bit 31 of each counter by its function and
took seven spares from the spare table::

    metal: overflow carry candidates net80841, u_regs.u_count_overflow._088_
    metal: range carry candidates not net84170, not net80849, not net80848, u_regs.u_count_range._095_
    metal: expired carry candidates not net84167, net84166
    metal: overflow uses spare_g0_oai21_1, spare_g0_nand2_1, spare_g0_inv_1 of group 0; carry net80841, ...
    metal: range uses spare_g32_oai21_1, spare_g32_nand2_1 of group 32; carry not net84170, ...
    metal: expired uses spare_g40_oai21_1, spare_g40_nand2_1 of group 40; carry not net84167, ...
    metal: net80841 has wire on M5 V4, so it gains a branch to its M2 wire at 121.8 123.8 um, 16.0 um from the new pin
    metal: net84167 has wire on M5 M6 M7 V4 V5 V6, so it gains a branch to its M4 wire at 120.9 133.7 um, 10.7 um from the new pin
    metal: 20 nets routed anew, 2 branches, 7 spares used

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Counter
     - Group
     - Spares
     - Distances from the group's centre
   * - CNT_OVERFLOW
     - 0
     - OAI21x1, NAND2x1, INVx1
     - register 3.9, enable OR2 8.4, clock gate 8.4, carry 15.9, clear_n
       3.1 um
   * - CNT_RANGE
     - 32
     - OAI21x1, NAND2x1
     - register 6.5, enable OR2 11.6, clock gate 10.9, carry 7.4, clear_n
       1.4 um
   * - CNT_EXPIRED
     - 40
     - OAI21x1, NAND2x1
     - register 13.7, enable OR2 11.6, clock gate 11.6, carry 12.4,
       clear_n 6.2 um

22 nets were routed: the three old enable nets, six new enable nets, the
new carry_n net, nine tapped nets and the three tie nets. The new wire is
0.6 um of M1, 11.1 um of M2, 90.4 um of M3 and 41.3 um of M4, with 65 V1, 76
V2 and 58 V3 vias. The router's own rule check of the spliced DEF, over the
change's window, found no marker that release 1.4's DEF lacks (see DRC). The changed
layout's DEF equals the one of the development build (SHA-256 e931da42...).

.. image:: metal_change.png
   :alt: the register block after the change, with the used spares in red, the other spares in orange and the changed wire by layer

Masks
-----

The frozen check of signoff-21 against release 1.4's DEF::

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    frozen base_layers pass 0 changes
    frozen clock_tree pass 0 changes
    frozen layer/V0 pass 0 changes
    frozen layer/V4 pass 0 changes
    frozen layer/M5 pass 0 changes
    frozen layer/V5 pass 0 changes
    frozen layer/M6 pass 0 changes
    frozen layer/V6 pass 0 changes
    frozen layer/M7 pass 0 changes
    frozen layer/V7 pass 0 changes
    frozen layer/M8 pass 0 changes
    frozen layer/V8 pass 0 changes
    frozen layer/M9 pass 0 changes
    frozen layer/V9 pass 0 changes
    frozen layer/Pad pass 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

M1 to M4 and V1 to V3, the layers not held, carry the change, so a re-spin
of release 1.4 needs new masks for those seven layers. Every other layer,
every cell and its place, and the clock tree are release 1.4's.

Changed paths
-------------

Sign-off's slack (func, SS for setup and FF for hold, at 1.25 ns), release
1.4 (signoff-20) against release 1.4.1 (signoff-21):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup, 1.4
     - Setup, 1.4.1
     - Hold FF, 1.4
     - Hold FF, 1.4.1
   * - CNT_OVERFLOW clock gate enable
     - +211.2 ps
     - +150.7 ps
     - +145.3 ps
     - +109.4 ps
   * - CNT_OVERFLOW bit 31 next state
     - +295.1 ps
     - +295.1 ps
     - +44.1 ps
     - +45.6 ps
   * - CNT_RANGE clock gate enable
     - +533.0 ps
     - +173.7 ps
     - +116.6 ps
     - +111.2 ps
   * - CNT_RANGE bit 31 next state
     - +329.4 ps
     - +315.5 ps
     - +39.2 ps
     - +42.2 ps
   * - CNT_EXPIRED clock gate enable
     - +403.4 ps
     - +100.7 ps
     - +195.2 ps
     - +115.4 ps
   * - CNT_EXPIRED bit 31 next state
     - +250.8 ps
     - +242.9 ps
     - +40.8 ps
     - +43.0 ps

Before the change the enables were reached by the events; after it, by
the carry through the two spare gates. The estimate before routing was
about +145, +180 and +100 ps.

The flow's timing at the 1,140 ps layout period (``make metal-paths``)
gives the enables +97.5, +419.8 and +288.3 ps before and +36.0, +54.9 and
-16.0 ps after. The worst setup of the layout moves from the base's +187.9
ps to +100.7 ps (signoff-21) at the enable of CNT_EXPIRED, whose path runs from count[1]
through the ripple carry of bits 2 to 30, the spare OAI21 and NAND2.

Power
-----

The TT workload gives 45.164 mW (clock 2.64, registers 4.79, combinational
2.87, banks 34.86, an estimate on typical-only macro views), as release 1.4
did. The workload reaches no count near all ones, so the used spares switch
with the enables alone: together about 7 nW in the instance table, against
0.5 nW of leakage before. Hold is +9.4 ps at SS and +8.0 ps at FF in every
mode, shift and capture setup +5,226 ps, IR drop 0.94%.

Hand-off
--------

``make metal-handoff`` wrote the views with the manifest of release 1.4.1.
Against release 1.4's manifest, the LEF (c5dcff50...), grade.tcl,
write_grade.tcl, the layer report and the scan chain table are equal; the
GDS, netlist, Liberty, SPEF, SDC and spare table changed. The first
hand-off of this checkout failed twice, each fixed by a commit that touches
no layout:

- The scan table took the 176 spare flops for chain flops left out, since a
  DEF holds no dont_touch and the change's database, read from it, had lost
  the marks by which the flow knows its spares. Commit e551bc4 sets them
  again from the spare table when the spliced DEF is read, and the database
  was written again from the same DEF (e931da42...).
- The LEF differed from release 1.2's in the order of its pins alone: the
  database read from a DEF lists the supply pins first. Commit 2a44264 puts
  them after the signal pins, where a database from the flow has them, so
  the views of releases 1.2 to 1.4 do not change.

Then ``make metal-lef-check``::

    vta.lef equal: c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648 against c5dcff50...

``make metal-handoff-check`` read the views with the kit's Liberty in 10 of
10 sessions with 0 faults::

    sdc func slow: 0 unconstrained endpoints
    timing func slow: worst setup slack 100.7 ps, worst hold slack 9.4 ps
    sdc func fast: 0 unconstrained endpoints
    timing func fast: worst setup slack 381.8 ps, worst hold slack 8.0 ps
    spare cells: the table's 1144 cells stand in the netlist with their types
    handoff-check: 10 of 10 sessions read their views, 0 faults

and shift and capture likewise at both corners.

``make metal-equivalence`` proved the final netlist equal to the
resynthesized copies' RTL (EQUIVALENT, exit 0).

DRC
---

signoff-21's draw and four more (``signoff run signoff/vta_metal.toml
--only drc --seed N`` for N = 2 to 5, each in its own folder) passed, each
judging 74 of the die's 368 windows with no marker outside the 13 or 14
rules that stock blocks break too. Whether a draw held the change's window
was not determined. The router's rule check of the spliced DEF over the
change's window (``drt::check_drc_cmd`` in a scratch session, not a
committed check) found the same 42 markers as release 1.4's DEF, all in
those rules.

What failed or went unchecked
-----------------------------

- The mutant check in control logic gives 17 of 20, against release 1.4's
  18: mutant 90 (CNT_RANGE's all-ones term stuck at 0) survives, since the
  sign-off bench cannot reach a full count. The fault patch of a counter
  that still wraps is that mutant, and the own bench's saturation trials
  catch it.
- Saturation is simulated on the RTL alone. No netlist run preloads a
  counter, so the changed layout rests on equivalence for it.
- The DRC deck judged 74 of 368 windows in each of five draws, which can
  overlap, and whether they held the change's window was not determined.
- After the change, 245 control registers lie beyond 17 um of a full group;
  the census reports this and does not judge it.
- Only the core_reset run carries the fault case of the fixed merge check.
