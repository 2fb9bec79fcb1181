Closure against the limits of RTL freeze
========================================

The limits were locked again at RTL freeze. They hold the die area as a
goal between 34,300 and 35,100 um2 and a planned size of 60,000 cells. The
die of route-4 (35,030.9 um2) lies inside the goal and was kept. This record
covers the flow changes made against those limits, the sign-off runs on
their layouts, and the worst paths of the release layout. The cells that the
layout adds are in *Cells added by the layout*.

Power grid
----------

The grid stage of route-4 warned (PDN-0257) that the VDD rail at
y = 120.681 um, above key banks 2 and 3, had no via up over two pitches of
the straps. The core's M5 straps stop at the halo of the macro grid, which
was 2.0 um like the rows' own, and the first row above the banks starts
0.025 um beyond it, so the straps ended just short of its rail. The rail was
held only through the cells' M1, which the grid check accepts.

The macro grid's halo above and below the banks is now 1.0 um
(``MACRO_GRID_HALO_Y``), and the grid stage gives no warning. The flow's
supply check stops on any stretch of M2 rail longer than 10.8 um, two strap
pitches, without a via up. On the grid of route-4 it reports::

    supply check: VDD rail at y 120.681 has 21.60 um without a via up from x 12.372
    supply check: VDD rail at y 120.681 has 16.20 um without a via up from x 33.972

and on the new grid it passes all 1,863 rails. Its fault case takes the vias
up off 37.8 um of one rail on the placed design and must be reported
(``make flow-checks-test``).

Clock entry
-----------

In route-4 the ECO added a BUFx16f under the clk_core pin, because the net
from the pin to the tree's root buffer, 21.5 um away, reached 46.0 ps after
routing. The buffer is now placed in the row under the pin before the tree
is built, held in place and kept from repair, so the tree grows from its
output. After the tree, each clock driver whose sinks exceed 40 ps (the
45 ps limit less 5 ps) on estimated wires goes up the tree's buffer sizes.
One driver was stepped up, ``clkbuf_10_1__f_clk_core_port`` (BUFx12f to
BUFx24), which feeds leaf buffers on both sides of the macro band. Its sinks
still read 42.0 ps on estimated wires at the largest size.

.. list-table::
   :header-rows: 1

   * - Worst clock sink transition (slow corner, flow's extraction)
     - route-4
     - release
   * - after the tree
     - not reported by the flow then
     - 43.3 ps
   * - after global route
     - not reported by the flow then
     - 43.4 ps
   * - routed, before the ECO
     - 46.0 ps, on the net from the clk_core pin
     - 42.7 ps
   * - after the ECO
     - under the ECO's 40 ps target
     - 42.7 ps, no change made
   * - sign-off, TT
     - 27.8 ps (signoff-3)
     - 24.9 ps (signoff-5)

The routed tree meets the 45 ps limit before the ECO, and the ECO changed
nothing. Sign-off's worst clock transition at TT is 24.9 ps. The root buffer
adds about 10 ps to the insertion delay, which the output paths of m_out pay:
worst setup went from +43.0 ps (signoff-3) to +24.7 ps.

Decap cells and fill
--------------------

The flow's settings allowed only fillers after routing, but the platform
appends its decap cells to the fill list, and route-4 held 35,150 decap cells
placed as fill after routing. The list is now given on make's command line,
and the ECO stage stops on a decap cell named as fill.

Decap cells are placed before detailed routing, where the drop map of the
slow corner points. The drop map runs the clock nets at full activity, so
the leaf clusters and the dense logic of the strips draw the most. The
amount equals the capacitance that the logic switches in one cycle of the
workload, with the banks' share taken off since each bank holds its own::

    (54.4 - 26.0) mW / (0.7 V)^2 / 800 MHz = 72.4 pF

The kit's decap cells were measured in the circuit simulator at TT and
0.7 V (``make decap-cap``: DECAPx10 5.36 fF down to DECAPx1 0.56 fF in RVT).
The flow placed 24,735 of them, 4,626.6 um2 and 72.4 pF. The router ended
with 0 violations, and the DRC deck found no marker beyond a stock block's.

Mutants
-------

The draw leaves three survivors: 15 and 22 over all modules, and 106 in
control logic. None of them changes an output, so no test at the ports can
catch them, and formal proofs did not finish (the sign-off command's own
proof of 106 stopped at its limit too). Each now meets a check of the rule
that it breaks, stated in the specification (*VTA specification*, sections
*Clock gating*, *Merge* and *Feature operations*). The checks are bound into
the in-flight buffer, the merge units and the feature operation queue from
``tb/vta_unit_checks.sv``, and are active in all twelve runs.

* 15 inverts the clock of the probe-field gate of in-flight entry 0, so the
  fields load at the falling edge. Every feature and probe field of every
  entry must change only at a rising edge of clk_core. With the mutant made
  in a copy of the RTL, all twelve runs fail at the first falling edge of
  reset, where every gate is forced on.
* 106 reads bank 1 for a merge that takes the forwarding register. Each
  bank's port is held in every cycle to the rule of *Merge*, from the
  checker's own record of the unit's writes. With the mutant in a copy of
  the RTL, nine runs fail. The workload, range and empty runs have no merge
  that takes the forwarding register of bank 1.
* 22 changes place 6 of the feature operation queue, which is never filled.
  The queue holds at most five operations, as derived in *Feature
  operations*, and the bound is asserted. The collisions run reaches five,
  and a copy of the check with a bound of four fails there. No input reaches
  place 6, so 22 stays a survivor.

The first failing line of each case::

    u_ifb.g_entry[0].stored_age changed at 1.250 ns, not at a rising edge of clk_core
    g_bank[1].u_merge.u_bank_check.a_read: feature bank read 1, expected 0: merge 1 to row 5,
      bank writing 0, last write to row 5, drain 0
    u_fop.u_bound_check.a_bound: u_fop holds 5 operations, above its bound of 4

The twelve runs pass with the checks, in 2.0 s together against 0.95 s
without them, and also pass in the simulator from X.

The checks reach inside the design. The sign-off's bench must stay at the
ports, and its design check fails the bench with them in it
(``bench/inside: 3 places where the bench reaches inside the design``), so
they are built by ``make bench`` only. The sign-off simulates its mutants on
a flattened netlist that keeps only the port names, where no checker can
bind. The mutant check, run again on this bench with the frozen RTL, leaves
the same three survivors:

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - signoff-5
     - Mutant check on this bench
   * - Over all modules
     - 28 of 30
     - 28 of 30
   * - In control logic
     - 19 of 20
     - 19 of 20
   * - Survivors
     - 15, 22, 106
     - 15, 22, 106

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup (SS)
     - Hold (FF)
     - Notes
   * - signoff-4
     - route-5, commit 8e65315
     - FAIL, 28 passed
     - +24.7 ps
     - +13.9 ps
     - record failed on wire length (476,330 um against 466,325 recorded);
       the layout held 39,031 decap cells, 14,296 of them as fill
   * - signoff-5
     - release, commit d1573d9, clean checkout
     - PASS, 27 passed
     - +24.7 ps
     - +13.9 ps
     - run with --record; lock not applicable in the clean checkout, and
       passed in signoff-4 from the project's own tree

The release run's lines::

    PASS  slack        36 of 36 items passed, 345 s
    PASS  clocks       16 of 16 items passed, 1224 s
    PASS  ir           2 of 2 items passed, 756 s
            drop/VDD 1.1021 % (at most 3), drop/VSS 1.1396 % (at most 3)
    PASS  power        4 of 4 items passed, 312 s
            54.46 mW on the run test=workload, mode func, corner TT
    PASS  drc          3 of 3 items passed, 1375 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2 35031 (at least 34300, at most 35100)
    SIGNOFF PASS vta: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The DRC deck also ran on the release layout with seeds 2, 3, 4 and 5, each on
74 windows, and passed each time. The draws can overlap, and the number of
distinct windows that the five runs covered was not counted.

Worst paths
-----------

``make worst-paths`` on the release views. Depth counts the cells of the data
path with the launching register, and the span is the sum of each net's pin
box half perimeter.

.. list-table::
   :header-rows: 1

   * - Check
     - Slack (ps)
     - Depth
     - Span (um)
     - Start and end
     - What limits it, and what would be tried next
   * - setup, func, SS
     - +25.3
     - 18
     - 304.6
     - u_drain.o_data[163] to m_out_tdata[163]
     - The output register sits far from the east edge, and 16 repeaters
       carry the bit to its pin. Keep the output registers in the east
       column with a tighter region.
   * - setup, func, SS
     - +31.9
     - 46
     - 78.6
     - u_regs.trans_active[1] to u_pose.low_sum[23]
     - The pose's half products and sums are deep adder chains. A carry-save
       stage or a retimed register would shorten them (an RTL change).
   * - setup, func, SS
     - +36.1
     - 39
     - 97.3
     - u_pose.low_sum[4] to u_pose.result_in_range
     - As above, the range compare after the sum.
   * - setup, func, SS
     - +36.5
     - 48
     - 60.8
     - u_regs.trans_active[50] to u_pose.low_sum[73]
     - As the second path.
   * - setup, func, SS
     - +39.7
     - 52
     - 64.4
     - u_pose.high_product[61] to u_pose.high_sum[42]
     - As the second path.
   * - hold, func, FF
     - +13.9
     - 2
     - 7.6
     - u_issue.queue_word[240] to u_drain.rb_key[271]
     - Neighbouring registers with short wires; the hold margin of repair
       (12 ps) sets it. A larger margin would add hold buffers.
   * - hold, func, SS
     - +26.4
     - 4
     - 38.8
     - u_in.voxel_key[16] to u_pose.low_sum[29]
     - A scan hop; as above.
   * - setup, shift, SS
     - +5,234.6
     - 10
     - 53.3
     - apb_psel to u_apb.wdata[14]
     - The 4.0 ns APB input budget; nothing is needed.

Not done
--------

No formal proof closed for the three surviving mutants. The DRC deck judged
sampled windows only. The macro figures rest on typical-only views and are
estimates.
