Release 1.4
===========

Release 1.4 is a new base of the 800 MHz grade in release 1.2's footprint,
with release 1.3's refusal window after a core reset and 88 groups of spare
cells for later metal-only changes (*VTA specification*, section *Release
1.4 base with spare cells*). It was built from a clean clone of commit
31e6cf4 with an empty build folder and the locked limits beside it: ``make
signoff SIGNOFF_ARGS=--record OWN_THREADS=12``, which rebuilt release 1.1 to
GDS and signed it off (signoff-13), ran release 1.2's ECO on it and signed
that off (signoff-14), synthesized and laid out the 937.5 MHz grade and
signed it off (signoff-15), then synthesized the base's copies at 1,140 ps,
laid them out with their spares and signed them off at 1.25 ns (signoff-16),
each with its own checks. It took 95.4 minutes on 15 cores, beside the CI
run and DRC draws of the build below. The same checkout then ran the
base's hand-off, its read back and the LEF comparison, and ``make
eco-handoff-compare`` and ``make fast-handoff-compare``.

An earlier clean build of commit c5f9c27 gave SIGNOFF PASS in all four
configurations with the same figures, but its own spare census failed: it
followed a spare flop's enable to scan_en through buffers only, while
repair had put inverter pairs and delay cells on that tree, so 50 flops
seemed off it, their 25 groups counted as not full, and 955 control
registers seemed out of reach. Commit 31e6cf4 follows the enable through
those cells too and adds a tied enable to the census's fault case. It
changes no layout: the base's final DEF of both builds has the same SHA-256
(1fbb745f...). On that earlier build, with the census of 31e6cf4, the census
and its fault case passed, and it also ran the hand-off fault cases,
equivalence on the final netlist, the cell report, the pictures, the spare
power and the four extra DRC draws that this record gives.

Sign-off and own checks
-----------------------

All four configurations passed, and every own check passed on each
layout::

    signoff-13  SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-14  SIGNOFF PASS vta-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-15  SIGNOFF PASS vta-fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-16  SIGNOFF PASS vta-spare: 30 passed; not applicable: antenna, rebuilt, levels, record

    vta-spare (signoff-16)
    PASS  bench        16 of 16 items passed, 113 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        54 of 54 items passed, 259 s
    PASS  frozen       4 of 4 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 308 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  drc          3 of 3 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 866 s
    PASS  clocks       24 of 24 items passed, 1388 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 116 s

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    goals setup_slack_func_SS_ns pass 0.18787 (at least 0.0247)
    goals power_mw pass 45.164 (at most 52)
    goals placed_cells pass 45068 (at most 49144)
    faults fast_fault_short_refuse pass caught by bench:run/test=core_reset: BENCH FAIL, after: ERROR write cut in its setup cycle by a core reset of ...

    spare-signoff-run    pass   1515 s  SIGNOFF PASS vta-spare: 30 passed; not applicable: antenna, rebuilt, levels, record
    spare-bench          pass     23 s  12 passed, 0 failed
    spare-bench-fast     pass     26 s  12 passed, 0 failed
    spare-window-fault   pass     29 s  spare-window-fault: the one-cycle window fails the bench at 1.25 and 1.066 ns
    spare-reset-check    pass      2 s  RESET PASS
    scan-check           pass      5 s  SCAN PASS
    clock-layers         pass      1 s  0 clock wiring faults
    final-check          pass      3 s  pass SLVT cells 7.1% of standard cells, at most 25%
    spare-census         pass      3 s  pass spare census: types, groups, ties, open outputs, places and reach as planned
    scan-check-test      pass      3 s  scan-check-test: the cut chain is caught
    clock-layers-test    pass      1 s  clock-layers-test: the good case passes and the trunk on M4 is caught
    final-check-test     pass      2 s  final-check-test: the SLVT share and the cell count are caught
    spare-census-test    pass      4 s  spare-census-test: every damage of the copy is caught

signoff-13, -14 and -15 give the figures of releases 1.1, 1.2 and 1.3 again
(setup +65.9 ps for releases 1.1 and 1.2, +42.6 ps for release 1.3, and the
same cell counts and power), and ``make eco-start-check`` passed.

Spare cells
-----------

The spare script placed its groups after global placement::

    spares: 3825 registers in units u_apb u_regs u_ctrl u_issue u_in u_drain
    spares: 594 control registers over a macro counted at the nearest free site
    spares: 76 groups cover the 3825 control registers within 15.0 um
    spares: 12 more groups spread over the logic of the core
    spares: 1144 cells in 88 groups, recorded in .../results/asap7/vta/base/spare_cells.txt

The census of the final layout (``make spare-census``)::

    type                        cells   plan
    SDFHx2_ASAP7_75t_R            176    176
    INVx1_ASAP7_75t_R             176    176
    NAND2x1_ASAP7_75t_R           176    176
    NOR2x1_ASAP7_75t_R             88     88
    AOI21x1_ASAP7_75t_R            88     88
    OAI21x1_ASAP7_75t_R            88     88
    AO22x2_ASAP7_75t_R             88     88
    XOR2x2_ASAP7_75t_R            176    176
    TIELOx1_ASAP7_75t_R            88     88
    1144 spare cells in 88 groups, 88 of them full
    cells at most 1.57 um from their group's centre, bound 2.0 um
    3825 control registers, the farthest 15.5 um from a full group (u_regs.trans_active\[63\]$_DFFE_PP_), bound 17.0 um
    pass spare census: types, groups, ties, open outputs, places and reach as planned

Each group holds 13 cells, and none was resized, moved or removed, or
gained a load, after insertion. ``make spare-census-test`` named every
damage of its copy.

.. image:: spare_cells.png
   :alt: the final layout with the spare cells in red and the control registers in blue

Cells by class
--------------

From ``make spare-cell-report``, by the stage that added each cell:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Class
     - Cells
     - Area (um2)
   * - synthesis and scan swap
     - 29,346
     - 5,511.9
   * - SRAM macros
     - 8
     - 12,576.5
   * - tap and end cells
     - 4,790
     - 139.7
   * - scan enable tree
     - 609
     - 89.0
   * - port buffers
     - 959
     - 68.4
   * - spare cells
     - 1,144
     - 162.9
   * - placement repair for slew, load and fanout
     - 6,584
     - 699.8
   * - placement setup repair
     - 2,815
     - 221.5
   * - clock trees
     - 1,009
     - 193.1
   * - repair after the tree for slew, load and fanout
     - 756
     - 92.5
   * - setup repair after the tree
     - 944
     - 96.1
   * - hold repair
     - 804
     - 53.6
   * - repair after global route
     - 97
     - 7.2
   * - decap cells
     - 10,221
     - 1,626.1
   * - ECO
     - 1
     - 0.3
   * - routed layout, fill left out
     - 60,087
     - 21,538.7

The 43,924 standard cells without tap, fill, decap and spare cells are under
the target of 48,000, and the 1,144 spares are 2.60% of them. By threshold
flavour the standard cells are 14.7% LVT, 78.2% RVT and 7.1% SLVT (12.1%,
82.7% and 5.2% of their area).

Power by group
--------------

The workload at TT at 800 MHz (signoff-16). The macro figures rest on
typical-only views, so these are estimates.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - mW
   * - Clock
     - 2.64
   * - Registers
     - 4.79
   * - Combinational
     - 2.87
   * - Banks
     - 34.86
   * - Total (limit 52.0)
     - 45.16
   * - of which spare cells (``make spare-power``, from the run's instance
       table)
     - 0.171, of which 0.00015 leakage

The spares' share is almost all the clock pin power of their 176 flops. The
static IR drop is 0.91% on VDD and 0.94% on VSS.

Hand-off
--------

``make spare-handoff`` wrote the base's views from signoff-16 into
``build/spare/handoff`` with a manifest of 15 files, the spare cell table
among them. ``make spare-handoff-check`` read 10 of 10 sessions with 0
faults, 0 unconstrained endpoints and a clean ``check_setup`` in func, shift
and capture at both corners, and the table's 1,144 cells stand in the
netlist with their types. ``make spare-handoff-check-test`` named every
fault of its damaged copies, the spare table's among them. ``make
spare-lef-check``::

    vta.lef equal: c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648 against c5dcff50...

``make spare-equivalence`` proved the final netlist equal to the copies'
RTL (EQUIVALENT, exit 0). ``make eco-handoff-compare`` and ``make
fast-handoff-compare`` held the rebuilt views of releases 1.2 and 1.3 to
their manifests: every compared view equal.

DRC
---

Sign-off's DRC judges 74 of the die's 368 windows. signoff-16's draw and
four more, ``signoff run signoff/vta_spare.toml --only drc --seed N`` for N
of 2 to 5 on the earlier build's identical layout, each passed with 0 router
markers and no deck marker beyond a stock block's classes.

Attempts
--------

The run table lists each layout. The first base layout (spare-1), with 52
groups of 17 cells and a 23 um reach from a 110 ps margin, was refused by
sign-off's netlist reader, because each tie cell and its net shared a name;
once the nets were renamed it passed every check but the record. The
plan's review (*VTA design review*, F12 to F24) showed the bound too long
for the drivers' transitions and the delay of a slow spare, and the plan
was derived again from a timing run of the whole path. Its first layout at
1,130 ps (spare-2) counted 48,422 standard cells, over the target. The same
layout without spares counted 47,703 and one at 1,140 ps with spares
45,426, so the period and not the spares set the count, and the base went
back to 1,140 ps with XNOR2x2, whose 114 ps did not fit in 110 ps, left
out (spare-3). Its hand-off read back failed in shift, where the spare
flops' tied enables contradicted the constraints that hold every scan
flop's enable at 1, so the enables joined scan_en (spare-4). The spread
groups had gone to empty corners of the die and were moved to squares
that hold logic before the release.

What failed or went unchecked
-----------------------------

- The first clean build's spare census failed on a fault of the census
  (above).
- The DRC draws can overlap, and the windows outside them were not
  checked.
- No check holds a second group within the bound for a change that needs
  more cells than a group holds (F15), and a read cut by a core reset
  shorter than the minimum can have its answer change just before the edge
  that captures it (F22), which no timing simulation has shown.
- The short reset trials catch refusal windows of up to 9 cycles at 1.25 ns
  and 11 at 1.066 ns, so the bench does not show that 14 are needed.
- Mutants 15, 93 and 106 survive as before.
- Macro timing, power and IR drop are estimates.
