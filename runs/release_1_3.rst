Release 1.3
===========

Release 1.3 is the 937.5 MHz grade of release 1.2, laid out anew in release
1.2's footprint (*VTA specification*, section *Release 1.3 grade at 937.5
MHz*). It was built from a clean clone of commit 63a7dbc with an empty build
folder and the locked limits beside it: ``make signoff SIGNOFF_ARGS=--record
OWN_THREADS=12``, which rebuilt release 1.1 to GDS and signed it off
(signoff-10), ran release 1.2's ECO on it and signed that off (signoff-11),
then synthesized the grade's copies at 1,066 ps, laid them out and signed
them off (signoff-12), each with its own checks. It took 52.9 minutes on 15
cores. The same checkout then ran ``make fast-handoff``, ``make
fast-handoff-check``, ``make fast-handoff-check-test``, ``make
fast-lef-check``, ``make fast-equivalence`` on the final netlist, ``make
fast-classes``, ``make fast-cell-report``, ``make fast-final-picture``,
``make eco-handoff-compare`` and four more DRC draws of the grade's layout.

An earlier clean build of commit 28f4d02 gave SIGNOFF PASS in all three
configurations with the same figures, but its grade's own check
``final-check-test`` failed: its fault case expected the message of the
48,000 cell limit, while the grade checks 52,000. The check caught the fault.
Commit 63a7dbc lets the expected line take either limit.

Sign-off and own checks
-----------------------

All three configurations passed, and every own check passed on each layout::

    signoff-10  SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-11  SIGNOFF PASS vta-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    signoff-12  SIGNOFF PASS vta-fast: 30 passed; not applicable: antenna, rebuilt, levels, record

    vta-fast (signoff-12)
    PASS  bench        16 of 16 items passed, 74 s
    PASS  equiv        6 of 6 items passed, 120 s
    PASS  frozen       4 of 4 items passed, 128 s
    PASS  slack        54 of 54 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  rtl          6 of 6 items passed, 253 s
    PASS  drc          3 of 3 items passed, 504 s
    PASS  mutants      2 of 2 items passed, 546 s
    PASS  ir           2 of 2 items passed, 581 s
    PASS  clocks       24 of 24 items passed, 841 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       5 of 5 items passed, 75 s

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    goals placed_cells pass 44504 (at most 52000)
    goals power_mw pass 46.843 (at most 56)
    faults fast_fault_short_refuse pass caught by bench:run/test=core_reset,period_ns=1.066
    port_skew/func/SS/clk_core 0.0083704 ns (at most 0.0533), 0 of 2441 port registers over

    fast-signoff-run     pass    923 s  SIGNOFF PASS vta-fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    fast-bench           pass     19 s  12 passed, 0 failed
    fast-reset-check     pass      1 s  RESET PASS
    scan-check           pass      4 s  SCAN PASS
    clock-layers         pass      1 s  0 clock wiring faults
    final-check          pass      2 s  pass SLVT cells 6.8% of standard cells, at most 25%
    final-check-test     pass      2 s  final-check-test: the SLVT share and the cell count are caught

The equivalence items of signoff-12 proved the final netlist against the
grade's synthesized netlist and the grade's RTL: 8,638 of 8,638 register next
states and 327 of 327 outputs in each. ``make fast-equivalence`` on the
final netlist gave EQUIVALENT. Release 1.1's rebuilt netlist and DEF equal the
release's (``eco-start-check``), and signoff-10 and signoff-11 gave the
figures of signoff-8 and signoff-9 (runs/signoff.csv is unchanged for vta and
vta-eco).

Layouts
-------

The first attempt was the plan's: synthesis at 1,066 ps and the shared flow
with no other change. It met timing at once. The layouts that followed
mended what it showed beside timing, and are in the table of runs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - fast-1
     - synthesis at 1,066 ps
     - setup +29.9 ps, hold +9.9 ps in sign-off; the frozen check failed
       with 106 north pins moved by the pin placer, the bench failed in the
       empty and core_reset runs, and the decap target fell to 21.1 pF
   * - fast-2
     - release 1.2's pins from a table, the decap target at 800 MHz, the
       refusal window patch and the phase-locked EXPIRED_SEEN sweep
     - the whole bench passed at 1.066 ns; the flow read -13.8 ps of hold at
       feature bank 1's we_in at FF, which hold repair had padded and taken
       back for the setup of the same net's other loads
   * - fast-3
     - a delay cell of its own for a macro input that hold repair leaves
       short (HOLD_ISOLATE_CELL)
     - hold repair gave we_in its cell (``hold repair:
       g_bank[1].u_feat_bank.u_macro/we_in at -15.4 ps given a cell of its
       own``); every check passed but record, which needs ``--record``
   * - release-1.3
     - clean build of 63a7dbc, the layout of fast-3
     - SIGNOFF PASS (signoff-12)

The bench failures of fast-1 are in the specification's section *Grade
patches*. The empty run's EXPIRED_SEEN sweep assumed 8 clk_core cycles to a
pclk cycle::

    ERROR meet sweep step 1: W1C in the cycle of the last expired drop left EXPIRED_SEEN 0

and the core_reset run's short reset trial found an access cut by a 4-cycle
core reset served after it::

    ERROR write cut by a short core reset ended without pslverr, data 00000003
    ERROR AGE_LIMIT after a short core reset during an access: 00000006

Path classes before and after
-----------------------------

The classes of release 1.2's layout at 1.066 ns (run record *Release 1.2 at
1.066 ns*) against the same classes on the grade's layout, from ``make
fast-classes`` with sign-off's parasitics of signoff-12. No endpoint of the
grade fails, and 561 are within 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Class
     - Release 1.2 at 1,066 ps
     - Release 1.3
     - Ends within 100 ps
   * - Transform products (u_in to u_pose)
     - -118.1 ps
     - +61.1 ps
     - 29
   * - Transform sums (u_pose to u_pose)
     - -91.0 ps
     - +56.4 ps
     - 1
   * - m_out_tready to the output stage
     - -83.1 ps
     - +48.0 ps
     - 309
   * - Compare to the feature operation queue
     - -76.4 ps
     - +84.4 ps
     - 54
   * - Compare to registers, tile control, bank issue
     - -63.0 to -45.1 ps
     - +81.3 to +94.6 ps
     - 6
   * - West inputs to the buffer and input stage
     - -57.2, -19.6 ps
     - +46.3, +53.2 ps
     - 9
   * - Feature bus (queue to merge units)
     - -53.7 ps
     - +83.6 ps
     - 12
   * - Core reset to m_out_tvalid
     - -38.2 ps
     - +89.3 ps
     - 1
   * - Merge write into the feature bank
     - -22.1 ps
     - +42.6 ps
     - 20

The worst path of the grade is a merge unit's write data into its feature
bank, +42.6 ps, inside the 722 ps of the merge cycle.

Cells by class
--------------

From ``make fast-cell-report`` on the grade's layout, against release 1.1's
census (release 1.2 added six ECO cells to it).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Class
     - Release 1.1 and 1.2
     - Release 1.3
   * - Synthesis and scan swap
     - 29,143
     - 28,229
   * - Port buffers
     - 963
     - 955
   * - Placement repair for slew, load and fanout
     - 6,198
     - 5,471
   * - Placement setup repair
     - 402
     - 6,585
   * - Clock trees
     - 731
     - 786
   * - Scan enable tree
     - 592
     - 608
   * - Repair after the tree for slew, load and fanout
     - 725
     - 717
   * - Setup repair after the tree
     - 4,470
     - 358
   * - Hold repair
     - 702
     - 782
   * - Repair after global route
     - 12
     - 13
   * - Standard cells without tap, fill and decap cells
     - 43,939 (43,945 in release 1.2)
     - 44,504

Synthesis at the shorter period mapped for speed and gave fewer cells, and
most of the setup repair moved from after the tree to placement.

Threshold voltage
-----------------

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Flavor
     - Release 1.2
     - Release 1.3
     - Share of area, release 1.3
   * - LVT
     - 5,022 (11.4%)
     - 7,529 (16.9%)
     - 13.8%
   * - RVT
     - 36,632 (83.4%)
     - 33,964 (76.3%)
     - 81.4%
   * - SLVT
     - 2,291 (5.2%)
     - 3,011 (6.8%)
     - 4.9%

Power by group
--------------

The workload at TT, with its activity at each grade's clock (signoff-11 and
signoff-12). The macro figures rest on typical-only views, so these are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 1.2, 800 MHz (mW)
     - Release 1.3, 937.5 MHz (mW)
   * - Clock
     - 2.19
     - 2.52
   * - Registers
     - 4.63
     - 5.19
   * - Combinational
     - 2.73
     - 3.19
   * - Banks
     - 34.85
     - 35.94
   * - Total (limit 52.0 and 56.0)
     - 44.39
     - 46.84

The static IR drop is 0.98% on VDD and 1.01% on VSS, and the decap cells
place the 800 MHz target of 24.7 pF.

Hand-off
--------

``make fast-handoff`` wrote the grade's views from signoff-12 into
``build/fast/handoff`` with a manifest. ``make fast-handoff-check`` read 10
of 10 sessions with 0 faults, with 0 unconstrained endpoints and a clean
``check_setup`` in func, shift and capture at both corners, and ``make
fast-handoff-check-test`` named every fault of its damaged copies. ``make
fast-lef-check``::

    vta.lef equal: c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648 against c5dcff50...

So the grade's LEF equals release 1.2's, which equals release 1.1's. Each
mode's SDC sets VTA_CORE_PERIOD to 1066 at its head. The scan chain table
lists chains 0 to 14 of 570 flops and chain 15 of 74.

``make eco-handoff-compare`` at 63a7dbc held the rebuilt release 1.2 views to
release 1.2's manifest. The LEF, both Liberty views, the netlist, the grade
files, the layer report and the scan table were equal, and the three SDC
files differed, in the lines that set and read the period. Commit 5b81c8d
compares the SDC files with those lines put back as release 1.2 wrote them,
and on this build all three are then equal.

DRC
---

The deck judges 74 of the 368 windows in each run. The grade's layout passed
signoff-12's draw and four more, ``signoff run signoff/vta_fast.toml --only
drc --seed N`` for N from 2 to 5, each with its own ``--out``::

    drc seed 2: pass (gds/wires, gds/cells, deck), 290 s
    drc seed 3: pass (gds/wires, gds/cells, deck), 307 s
    drc seed 4: pass (gds/wires, gds/cells, deck), 278 s
    drc seed 5: pass (gds/wires, gds/cells, deck), 280 s

Failed or unchecked
-------------------

- The first clean build failed ``final-check-test`` on the grade, as above.
- The short reset trial of the locked testbench is the only test of the
  refusal window. No trial places a short reset before an access that waits
  for the previous acknowledge, where the window does not refuse it (*VTA
  design review*, F9), and none holds a core reset at exactly the minimum
  length at 1.066 ns.
- The 800 MHz grade keeps the one refused cycle of release 1.2.
- The mutant survivors are those of release 1.2: 15, 93 and 106.
- The DRC draws can overlap, and the windows outside them were not checked.
- Macro timing, power and IR drop are estimates.
- Only R0 has been checked.
