Release 1.5
===========

Release 1.5 is the four-entry derivative ``vta-lite``: release 1.4.1's
function with IFB_DEPTH = 4, laid out as a new 800 MHz base with spare cells
in its own outline (*VTA specification*, section *Release 1.5 derivative
vta-lite*). It was built from a clean clone of commit a955ac5 with an empty
build folder and the locked limits beside it: ``make signoff
SIGNOFF_ARGS=--record OWN_THREADS=12``, which rebuilt and signed off release
1.1 (signoff-22), release 1.2's ECO (signoff-23), release 1.3's grade
(signoff-24), release 1.4's base (signoff-25) and release 1.4.1's change
(signoff-26), then laid out the derivative and signed it off (signoff-27),
each with its own checks, compared the rebuilt views of releases 1.2 to
1.4.1, checked the derivative's pin order, and ran the flow steps of the
earlier releases that CI no longer runs. It took 135.8 minutes on 15 cores,
the first hour beside a CI run and four DRC draws, and ended with exit 0:
all six sign-off runs gave SIGNOFF PASS and every own check, comparison
and moved flow step passed. The same checkout then ran the derivative's
hand-off read back and its fault cases.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Run
     - Configuration
     - Setup (ps)
     - Hold SS, FF (ps)
     - Power (mW)
     - IR drop
   * - signoff-22
     - vta (1.1)
     - +65.9
     - +14.4, +8.4
     - 44.39
     - 0.94%
   * - signoff-23
     - vta-eco (1.2)
     - +65.9
     - +14.4, +8.2
     - 44.39
     - 0.94%
   * - signoff-24
     - vta-fast (1.3)
     - +42.6
     - +13.6, +7.8
     - 46.84
     - 1.01%
   * - signoff-25
     - vta-spare (1.4)
     - +187.9
     - +9.4, +8.0
     - 45.16
     - 0.94%
   * - signoff-26
     - vta-metal (1.4.1)
     - +100.7
     - +9.4, +8.0
     - 45.16
     - 0.94%
   * - signoff-27
     - vta-lite (1.5)
     - +122.9
     - +12.1, +9.6
     - 43.98
     - 0.88%

The views of releases 1.2, 1.3 and 1.4 equal their manifests (``make
eco-handoff-compare``, ``fast-handoff-compare``, ``spare-handoff-compare``).
Release 1.4.1 kept no manifest at its release, and its build was lost with
the machine it ran on, so ``make metal-handoff-compare`` holds its rebuilt
LEF to release 1.2's manifest (c5dcff50..., equal) and its final DEF to the
SHA-256 prefix that its record gives::

    e931da427233658e1a8b7807c256c55d318c7f154603eab4588984e28d062cbb  build/metal/flow/vta_final.def

The same prefix check fails on release 1.4's DEF. The manifest of the
rebuilt release 1.4.1 views is kept as ``metal/release_1_4_1_manifest.txt``
(written by ``make metal-handoff`` in this build) for later releases.

A development build of the same flow inputs came first (lite-1 in the runs
table). Its layout passed every check but the record, which needs a row of
``--record``, and its figures are the release's: the final DEFs of the two
builds are equal (SHA-256 a8e2ea88...).

Outline
-------

The plan sized the outline from the derivative's netlist at 52% with every
flop at its scan flop's area, to 552 rows and 4,160 sites, with the spare
cells not counted. The layout has that outline:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Plan
     - Layout
   * - Cells with scan flops, macros
     - 4,810.6 and 12,576.5 um\ :sup:`2`
     - the same (floorplan step)
   * - Core
     - 224.640 x 149.040 um
     - 224.640 x 149.040 um, 552 rows
   * - Die
     - 226.800 x 151.200 um, 34,292 um\ :sup:`2`
     - 34,292.16 um\ :sup:`2` (sign-off, band 34,000 to 34,800)
   * - Starting utilization
     - 51.9%, 52.4% with the spare cells
     - 51.9% (floorplan check, within one point of 52%)
   * - West column
     - 15.82 um
     - key bank 0 at x = 16.902 um
   * - Placed utilization
     -
     - 57.9% of the core with taps and macros (final check)

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Source
     - Standard tile
     - Limit
   * - Phase terms of the plan
     - 2,062 cycles
     - 2,400
   * - Cycle model (``make cycle-model``)
     - 2,103 cycles
     - 2,400
   * - Workload run (``make lite-bench``, sign-off bench_tile_cycles)
     - 1,928 cycles (tiles 1,922 to 1,928)
     - 2,400
   * - Workload over 100 seeds (``make regress REGRESS_CONFIG=lite``)
     - 1,918 to 1,951 cycles
     - 2,400

The reference model is a functional model, with no cycle figure of its own:
it gives each tile's expected output, which the bench compares beat by beat.
Release 1.4.1 measures 1,634 cycles, so four entries cost 294 cycles a tile,
against the 329 that the phase terms give (1,733 to 2,062).

Cells
-----

By unit, from ``make lite-synth-units`` and release 1.4.1's copies
synthesized alike at 1,140 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Release 1.4.1
     - vta-lite
     - Difference
   * - In-flight buffer (``u_ifb``)
     - 3,463
     - 2,209
     - -1,254
   * - Bank issue (``u_issue``)
     - 2,745
     - 2,658
     - -87
   * - Feature operation queue (``u_fop``)
     - 566
     - 444
     - -122
   * - Four merge units
     - 8,528
     - 8,198
     - -330
   * - Other units
     - 14,271
     - 14,245
     - -26
   * - Total
     - 29,573
     - 27,754
     - -1,819

The merge units do not change in the RTL, so their 330 cells are the spread
of synthesis between two runs of different neighbours. The flat netlist has
28,371 cells against 29,958.

By class, from ``make lite-cell-report`` against release 1.4's report (the
metal-only change added no cell):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Class
     - Release 1.4.1
     - vta-lite
     - Difference
   * - synthesis and scan swap
     - 29,346
     - 28,099
     - -1,247
   * - port buffers
     - 959
     - 965
     - +6
   * - scan enable tree
     - 609
     - 610
     - +1
   * - placement repair for slew, load and fanout
     - 6,584
     - 6,524
     - -60
   * - placement setup repair
     - 2,815
     - 93
     - -2,722
   * - clock trees
     - 1,009
     - 817
     - -192
   * - repair after the tree for slew, load and fanout
     - 756
     - 566
     - -190
   * - setup repair after the tree
     - 944
     - 469
     - -475
   * - hold repair
     - 804
     - 998
     - +194
   * - repair after global route
     - 97
     - 125
     - +28
   * - ECO
     - 1
     - 1
     - 0
   * - Standard cells counted (without tap, fill, decap and spare cells)
     - 43,924
     - 39,267
     - -4,657
   * - spare cells
     - 1,144
     - 1,144
     - 0
   * - tap and end cells
     - 4,790
     - 4,636
     - -154
   * - decap cells
     - 10,221
     - 9,864
     - -357

Of the 4,657 cells fewer, 1,247 are the netlist's, almost all from the three
entries of the in-flight buffer and their logic in bank issue and the
queue. Most of the rest is setup repair: 3,197 fewer cells in placement and
after the tree. The derivative's netlist meets the 1,140 ps estimate with
1 ps to spare where release 1.4.1's copies miss it by 12 ps, and its
placement starts at -234.3 ps before repair. The repair cells were not
traced to units, so how much of that difference follows from the smaller
buffer and how much from the spread of placement is not determined. The
clock trees lose 192 cells with the 912 flops. Hold repair adds 194 cells,
which follow the new placement and were not traced.

Timing
------

signoff-27 at 1.25 ns: setup +122.9 ps at SS, hold +12.1 ps at SS and
+9.6 ps at FF in every mode, shift setup +5,196.1 ps and capture setup
+5,243.9 ps, clock skew 18.9 ps, clock transition at most 22.9 ps. The flow's
own timing of the final database at the layout period of 1,140 ps gave
+12.7 ps setup. The worst paths of the handed-off views (``make
lite-worst-paths``)::

    func_slow.max: slack ps, cells on the data path, wire um, start, end
        124.3  16   112.9  m_out_tready -> u_drain.o_data[279]$_DFFE_PP_
        124.7  16   112.7  m_out_tready -> u_drain.o_data[278]$_DFFE_PP_
    func_slow.min:
         12.1   3    46.7  u_drain.s_data[244]$_DFF_P_ -> u_drain.k_data[244]$_DFFE_PP_
         17.1   2     8.3  u_regs.trans_next[2]$_DFFE_PP_ -> u_ifb.g_entry[2].stored_features[158]$_DFF_P_
    func_fast.min:
          9.6   4    52.3  g_bank[1].u_merge.channel[98]$_DFF_P_ -> g_bank[1].u_feat_bank.u_macro
          9.6   3    41.6  u_drain.s_data[53]$_DFF_P_ -> u_drain.k_data[53]$_DFFE_PP_
    shift_slow.max:
       5197.5   9   287.6  scan_en -> g_bank[3].u_merge.u_channel_gate.u_cell

The worst setup path runs from m_out_tready through the drain's selection
to its output register, as in release 1.4, where it was also the limiting
class. The setup goal of 110 ps, which holds the margin for metal-only
changes (L3 of *VTA design review*), is met by 12.9 ps.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group, TT workload
     - Release 1.4.1
     - vta-lite
   * - Clock
     - 2.64 mW
     - 2.62 mW
   * - Registers
     - 4.79 mW
     - 4.59 mW
   * - Combinational
     - 2.87 mW
     - 2.91 mW
   * - Banks
     - 34.86 mW
     - 33.85 mW
   * - Total
     - 45.16 mW
     - 43.98 mW

The figures are sign-off's estimate on typical-only macro views. The banks
take 1.01 mW less, while the workload spreads the same accesses over 18%
more cycles a tile (1,928 against 1,634). The registers take 0.20 mW less
with 912 flops fewer. Static IR drop is 0.88% on the worst rail.

Layout
------

.. image:: lite_layout.png
   :alt: the routed derivative, 226.8 by 151.2 um, with the eight banks in the middle band

The picture is drawn from the final DEF by ``make lite-final-picture``.

Global route left gcell edges over their adjusted capacity by one or two
tracks (GRT-9010, all with free tracks; the tightest area at 117% of what
detailed routing can fill, 0.3% of the die above 100%), and detailed routing
ended with 0 violations. DRC passed in signoff-27's draw and in four more draws with
``--only drc --seed`` 2 to 5, each of 74 of the die's 368 windows, with no
class of marker beyond a stock block's:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Markers judged
     - Markers of the stock block's classes
   * - signoff-27's
     - 0
     - 27,159
   * - ``--seed 2``
     - 0
     - 27,294
   * - ``--seed 3``
     - 0
     - 28,116
   * - ``--seed 4``
     - 0
     - 26,929
   * - ``--seed 5``
     - 0
     - 28,205

The four seeded draws ran on the development build's layout (lite-1), whose
final DEF equals the release build's.

Verification
------------

``make lite-bench`` passed 13 of 13 runs at 1.25 ns with the unit checks;
the collisions run reached the queue's bound of two operations in 2,034
cycles (``fop_occupancy_max 2``). ``make lite-fop-check-test`` showed that
the check fails when it asks for three and when its bound is one. ``make
regress REGRESS_CONFIG=lite REGRESS_SEEDS=100`` ran 1,200 runs (12 runs, 100
seeds, 1.25 ns) with 0 failures. ``make lite-fault-bench``: the buffer full
one entry late fails the empty run on a data error (``ERROR tile 5 beat
1``), and three stall cycles for each prior voxel fail the workload run on
the budget (2,752 cycles). Sign-off's faults check caught both.

The fault asked for as one stall cycle for each prior voxel was written
first and passed the bench at 1,985 cycles: one cycle per prior voxel can
add at most 384 cycles to 1,928, which stays within 2,400. Two cycles give
2,368 and pass too, so the fault patch stalls three cycles.

Mutants: 28 of 30 and 16 of 20 in control logic, against release 1.4.1's
29 and 17. Survivors 5 (a row bit of queue place 2) and 105 (place 3's
shift select) sit in places that the queue's bound of two operations never
fills, so no run can reach them. They stay listed in ``signoff/pending`` as
the derivative's miss of release 1.4.1's levels. The queue was not sized to
its bound, which the plan allowed, since the decision to keep four places
was made before the mutant run and a design change made to remove a
survivor is not taken. Coverage is 99.84% of lines and 99.66% of branches.

Own checks, all passing in the release build: floorplan (52% start within
one point, pin sides, keep-outs, macro orientation, routing layers), scan
shift of all 16 chains (509 to 511 flops on clk_core, 74 on pclk), the
four-state reset run, clock layers, the final check (39,267 standard cells
of 56,000, SLVT 6.4%), the spare census (1,144 cells in 88 full groups,
every control register within the bound) with its fault case, and
equivalence of the placed netlist with the copies' RTL.

Hand-off
--------

``make lite-handoff`` wrote the views with their manifest, kept as
``lite/release_1_5_manifest.txt``, and the spare cell table. The LEF is new
(961ac8a1...), with the outline of 226.800 by 151.200 um. ``make
lite-pin-order`` compared it with release 1.4's LEF, rebuilt in the same
``make signoff``::

    pin order: 4 of 4 edges equal to build/spare/handoff/vta.lef

and ``make lite-pin-order-test`` caught two swapped north pins. ``make
lite-handoff-check`` read the views with the kit's Liberty in 10 of 10
sessions with 0 faults::

    sdc func slow: 0 unconstrained endpoints
    timing func slow: worst setup slack 124.3 ps, worst hold slack 12.1 ps
    sdc func fast: 0 unconstrained endpoints
    timing func fast: worst setup slack 343.4 ps, worst hold slack 9.6 ps
    spare cells: the table's 1144 cells stand in the netlist with their types
    handoff-check: 10 of 10 sessions read their views, 0 faults

and shift and capture likewise at both corners (0 unconstrained endpoints).
``make lite-handoff-check-test`` named every fault of its damaged copies.

CI
--

``.ci/run`` passed 33 of 33 steps in 15.0 minutes in a clean clone of
fc8f979 with an empty HOME, alone on the machine. An earlier run of the same
steps at 8709ea7, beside the release build, took 19.0 minutes.

What failed or went unchecked
-----------------------------

- The mutant figures above, listed as pending.
- The one-cycle stall fault, which cannot break the budget.
- Release 1.4.1's manifest was not kept at its release, and its build was
  lost with the machine, so its rebuilt views are held to release 1.2's LEF
  and the DEF hash prefix in its record (e931da42), and the manifest of the
  rebuilt views is kept from this build on.
- The repair classes were not traced to units, and the change in hold and
  setup repair cells is explained by class only.
- No run added a register to an entry's residence; the plan's figures for
  that case are arithmetic.
- DRC saw five draws of 74 windows of 368, which can overlap.
- Power, macro timing and IR drop are estimates on typical-only macro views.
