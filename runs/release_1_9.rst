Release 1.9
===========

Release 1.9 changes the drain of the 800 MHz and 937.5 MHz grades and lays
both out again in release 1.2's footprint (*VTA specification*, section
*Release 1.9 drain*). vta-lite and vta-ecc keep release 1.8's RTL and
layouts.

Cause
-----

A standard tile took more than 2,000 cycles at IFB_DEPTH 5 and 6, which the
grades' RTL accepts. Input E of the cycle model (288 inserts on free slots
of marked groups of two rows, 192 merges back to back in one feature bank,
148 last rows that hold one slot each) took 2,029 and 2,003 cycles in copies
of the bench at those depths. Two costs added up. The drain read a row and
cleared its used words in the next cycle, so the 148 rows of one slot
drained at two cycles a row (737 cycles against 591 for a tile whose rows
all hold more than one slot), and the map's groups of two rows made 288
inserts read and write one key bank. Input G, the same groups with the rows
of one slot first, took 2,033 and 2,007, and input F, the groups packed into
rows 112 to 255, 1,996 and 1,968, its drain set by the 112 empty rows ahead
of the first slot.

A map bit for every slot (input E at 1,802 cycles at depth 5 in the model)
was tried first. Its netlist started the 800 MHz grade at 53.8% in the
frozen outline, and the floorplan step stopped, since the start must lie
within a point of 52%.

Fix
---

The scan reads a row and writes zeros into it in the same cycle, and uses
the row's old word that the key macro returns in a write cycle. It passes
the two rows of a group that the map leaves clear in all four banks in one
cycle, so the map is cleared at the end of the drain instead of at its
start, and a drain lasts at least 256 cycles, the earliest s_cur_tready
after the s_prior tlast that the ports show (``table/drain_pass_rtl.patch``,
``table/drain_pass_tb.patch``). The workload run adds inputs F and G in
banks 0 and 1 to every product's bench (``table/packed_tiles_tb.patch``),
and ``make table-depths`` runs it on copies of the grades' sources built
with IFB_DEPTH 5 and 6, in CI and in the 800 MHz grade's own checks.

A scan that also passed blocks of four free groups at once started the
937.5 MHz grade above 53.0% (stopped at the floorplan step), from about 50
um2 of synthesis differences in logic that the change does not touch, so
the release passes one group at a time. With the grades' patch vta-lite's
netlist started above 53.0% as well; vta-lite and vta-ecc, built only at
depths 4 and 7, keep release 1.8's drain, where they meet their limits.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Workload run, cycles
     - Release 1.8's sources
     - Release 1.9's sources
     - Limit
   * - Input E, depths 5, 6, 7
     - 2,029, 2,003, 1,983
     - 1,885, 1,859, 1,839
     - 2,000
   * - Input F, depths 5, 6, 7
     - 1,996, 1,968, 1,946
     - 1,940, 1,912, 1,890
     - 2,000
   * - Input G, depths 5, 6, 7
     - 2,033, 2,007, 1,987
     - 1,885, 1,859, 1,839
     - 2,000
   * - Random tiles, largest, depths 5, 6, 7
     - 1,664, 1,570, 1,516
     - 1,646, 1,555, 1,503
     - 2,000
   * - vta-ecc (depth 7): E, F, G
     - 1,984, 1,947, 1,988
     - unchanged
     - 2,000
   * - vta-lite (depth 4): E, F, G
     - 2,118, 2,086, 2,122
     - unchanged
     - 2,400

``make table-depths`` fails on release 1.8's sources at both depths and
passes on release 1.9's. The cycle model follows the new drain within one
cycle on inputs E, F and G (1,884, 1,939 and 1,884 at depth 5).

Development layouts
-------------------

Both grades were laid out from synthesis with release 1.8's settings. The
800 MHz grade started at 53.0% and the 937.5 MHz grade at 52.9% in their
outline (release 1.8: 52.7% and 52.8%). Sign-off's slack and electrical
checks passed on both: setup +131.8 ps and hold +3.8 ps (800 MHz, 1.25
ns), setup +34.0 ps and hold +9.3 ps (937.5 MHz, 1.066 ns), with no slew,
capacitance or fanout fault. In the 937.5 MHz grade's flow the worst setup
at the bank gate enables, which the scan's group select now also drives, was
+83.4 ps at 1,066 ps (release 1.8: +45.6 ps), and the path from the key
banks' read data to the gate enables +144.3 ps (+171.3 ps).

Release build
-------------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
1fc39cf took 116 minutes on the 15 cores, with CI running beside it for its
first 17 minutes. Every product was rebuilt from synthesis to GDS and signed
off. The final DEFs of the two grades equal the development layouts', and
those of vta-lite and vta-ecc equal release 1.8's (SHA-256).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Result
   * - vta (1.1)
     - SIGNOFF PASS; own checks passed
   * - vta-eco (1.2)
     - SIGNOFF PASS; own checks, design and bench checks and view comparison
       passed
   * - vta-spare (800 MHz)
     - SIGNOFF PASS; setup +131.8 ps, hold +3.8 ps SS and +6.3 ps FF,
       47,489 standard cells and 1,144 spares, SLVT 7.7%, 42.52 mW, IR drop
       0.77%, mutants 29/30 and 17/20, coverage 99.85%; own checks, ``make
       table-depths``, the refusal window's fault, the spare census,
       hand-off read back and LEF equal to release 1.2's passed
   * - vta-fast (937.5 MHz)
     - SIGNOFF PASS; setup +34.0 ps, hold +10.9 ps SS and +9.3 ps FF,
       48,031 standard cells, SLVT 7.9%, 43.91 mW, IR drop 0.81%, mutants
       29/30 and 18/20; own checks, equivalence, hand-off read back (10 of
       10) and LEF equal to release 1.2's passed
   * - vta-lite
     - SIGNOFF PASS; release 1.8's layout, setup +148.0 ps, hold +8.0 ps SS
       and +6.1 ps FF, 41,646 standard cells, 41.93 mW, mutants 27/30 and
       16/20 (pending, the same survivors as release 1.8's); own checks,
       faults, hand-off read back, LEF and pin order passed
   * - vta-ecc
     - SIGNOFF PASS; release 1.8's layout, setup +119.1 ps, hold +17.4 ps SS
       and +8.5 ps FF, 45,706 standard cells, 44.22 mW (goal 45.50), IR drop
       0.83%, mutants 29/30 and 17/20, coverage 99.59% and 99.37% (pending)

The 800 MHz grade's repair on global routes, which keeps 30% of the
transition limit in hand, buffered 1,547 nets against 2 in release 1.8, so
the grade places 47,489 standard cells against 45,899 (limit 48,000). Its
setup repair on placement wires started from 2,005 failing ends at -293.9
ps (release 1.8: 2,025 at -321.3 ps) and ended after sizing as before. The
cause of the extra buffers was not traced.

The empty tile's first beat now leaves 134 cycles after the s_prior tlast
in the grades (263 in release 1.8), because the scan passes the 128 free
groups of an empty table; its drain still ends 256 cycles or more after it
starts, as the locked bench's port check requires.

CI (``.ci/run``) passed 32 of 32 steps in 16.8 minutes in a clean clone of
commit 1fc39cf with an empty HOME, beside the release build, and in 16.6
minutes in a clean clone of commit 215fa29, alone.

Not checked: the grades' RTL at IFB_DEPTH 4, which no product builds (the
cycle model gives 2,029 cycles against the limit of 2,400); the collisions
and other runs of the bench at depths 5 and 6, of which only the workload
run is run (``make table-depths``); the new path from the map to the key
bank selects beyond the flow's and sign-off's timing of the two layouts.
