Release 1.8
===========

Release 1.8 changes the hash table of every delivered configuration again,
the 800 MHz grade, the 937.5 MHz grade, vta-lite and vta-ecc, and lays each
one out again in its own outline (*VTA specification*, section *Release 1.8
table changes*). It mends two faults of release 1.7.1.

Cause
-----

A standard tile whose inserts read their windows took more than 2,000
cycles. Every first window whose first slot was not free in the map of taken
slots read all four key banks, and each insert behind it then waited for a
cycle without a window, one word per bank. Input C (two cells on each first
slot of one bank, then a third cell on each in the prior part) and input D
(cells on the free rows of groups of four rows whose map bit an earlier cell
had set) took 2,016 and 2,046 cycles in the 800 MHz and 937.5 MHz grades,
2,017 and 2,047 in vta-ecc and 2,024 and 2,071 in vta-lite. In input D bank
issue held a waiting probe for queue room in 501 cycles (cycle model).

The slot hash dropped voxels of thin boxes. Each bit was the parity of the
key bits of a mask, so the hashes of a tile followed the XOR differences of
its cells, and the box of 48 by 2 by 6 cells at x = 102, y = 105, z = 206
reached 248 hashes and lost 101 of its 576 voxels (the boxes of the fault:
101, 101, 54 and 42).

Fix
---

A first window now reads its banks from its first slot on only while the
map says that the slot may be taken, and stops at the first free one. Every
bank that no window reads writes its oldest queued key word in the same
cycle, so key write cycles are gone. The map keeps one bit for two rows (512
bits), and the key write queues three places instead of four, which with
the compare's registered rows in place of bank issue's copy pays for the
larger map (``table/bank_ports_rtl.patch``, ``table/ecc_bank_ports_rtl.patch``).
The hash adds 37x + 91y + 13z to the parity word times 33, modulo 1024
(``table/hash_sum_rtl.patch``). The testbench adds inputs C and D, input E
of the cycle model and two directed cases from the pipeline model to the
workload and collisions runs, and thin boxes and walls to the overflow run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Workload and overflow runs
     - Release 1.7.1's sources
     - Release 1.8's sources
   * - Input C, 800 and 937.5 MHz (vta-ecc, vta-lite)
     - 2,016 (2,017, 2,024)
     - 1,576 (1,577, 1,838)
   * - Input D
     - 2,046 (2,047, 2,071)
     - 1,745 (1,746, 1,854)
   * - Input E
     - not run
     - 1,983 (1,984, 2,118)
   * - Random tiles, largest
     - 1,513 (1,528, 1,882)
     - 1,516 (1,533, 1,891)
   * - Boxes of the fault, lost of 576
     - 101, 101, 54, 42
     - 2, 4, 8, 8
   * - Boxes and walls at random positions, worst
     - not run
     - 10

The cycle model (``make cycle-model``) gives input E 2,022 cycles at
IFB_DEPTH 5 and 1,996 at depth 6, and the review's copies of the bench 2,029
and 2,003, over the limit at depths that no configuration uses. The miss
stays listed (``signoff/pending``, cycle_model_input_e). The pipeline model
(``make model``) passes with the new rules, and its two new rules each give a
counterexample when turned off.

Development layouts
-------------------

The first layouts of the new sources placed 48,690 standard cells in the
800 MHz grade (limit 48,000) and 50,632 in vta-ecc (goal 46,000). Their
setup repair on placement wires met timing after its sizing pass (+26.8 ps)
or left 46 ends (-33.6 ps), and its buffering pass then added 7,180 and
6,331 buffers::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |    TNS     |  Viol
            0 |       0 |       0 |        0 | ... | -321.307 |  -235480.2 |   2032
           1s |       0 |   25070 |        0 | ... |   26.816 |        0.0 |      0
           2b |    1176 |   40465 |     7180 | ... |   57.580 |        0.0 |      0

Release 1.7.1's layout of the 800 MHz grade, rebuilt at commit 222f957, met
timing at +51.4 ps after sizing and took the buffering pass back (165 cells
of setup repair). Sizing first, with buffers only for ends that still miss,
gave 44,249 and 45,706 standard cells. In the 937.5 MHz grade it missed
setup by 15.7 ps in the flow at 1,066 ps, so that grade keeps the stock
repair. Sign-off's slack and electrical checks of the 800 MHz layout then
failed on two pins of one gate (87.1 ps against 75 ps). The flow's
extraction showed three nets from in-flight entry flops in the west column
to feature bus select gates 40 um east, routed in M2 and M3 through crowded
rows of the north strip, at 80 to 99 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - 800 MHz layout
     - Standard cells
     - Slew faults (flow)
     - Sign-off setup
     - Sign-off hold
   * - Stock repair
     - 48,690
     - 0
     - +140.1 ps
     - +7.4 ps
   * - Sizing first
     - 44,249
     - 8 pins
     - +133.2 ps, electrical failed
     - +6.4 ps
   * - Sizing first, skip_buffering in place of the sequence of moves
     - 46,169
     - 12 pins, 8 of them clock
     - not run
     - not run
   * - Sizing first, a buffer halfway on each net (ECO)
     - 44,255
     - 6 pins, 80 to 85 ps
     - not run
     - not run
   * - Sizing first, 20% of the limit kept on global routes
     - 47,145
     - 1 pin, 75.3 ps
     - +139.1 ps
     - +5.8 ps
   * - Sizing first, 30% kept on global routes (release)
     - 45,899
     - 0
     - +129.1 ps
     - +2.0 ps

The ECO's buffers could not be placed near the midpoint of their nets,
whose rows the decap cells fill, and were left at the drivers, so it was
dropped. The release keeps 30% of the limit on global routes in the 800 MHz
grade alone.

Release build
-------------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
df8f4fd took 120 minutes on the 15 cores. Every product was rebuilt
from synthesis to GDS and signed off, and the final DEFs of the four
delivered products equal the development layouts' (SHA-256).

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
     - SIGNOFF PASS; setup +129.1 ps, hold +2.8 ps SS and +2.0 ps FF,
       45,899 standard cells and 1,144 spares, SLVT 11.8%, 43.33 mW, IR
       drop 0.83%, mutants 29/30 and 17/20, coverage 99.85% and 99.66%;
       own checks, the refusal window's fault and the spare census passed
   * - vta-fast (937.5 MHz)
     - SIGNOFF PASS; setup +33.7 ps, hold +13.1 ps SS and +9.1 ps FF,
       47,127 standard cells, SLVT 14.6%, 45.20 mW, IR drop 0.88%, mutants
       29/30 and 18/20; own checks, equivalence, hand-off read back (10 of
       10) and LEF equal to release 1.2's passed
   * - vta-lite
     - SIGNOFF PASS; setup +148.0 ps, hold +8.0 ps SS and +6.1 ps FF,
       41,646 standard cells and 1,144 spares, SLVT 8.5%, 42.02 mW, IR drop
       0.78%, mutants 27/30 and 16/20 (pending against release 1.4.1's 29
       and 17); own checks, faults, hand-off read back, LEF and pin order
       passed
   * - vta-ecc
     - SIGNOFF PASS; setup +119.1 ps, hold +17.4 ps SS and +8.5 ps FF,
       45,706 standard cells and 1,144 spares, SLVT 14.0%, 44.46 mW (goal
       45.50), IR drop 0.84%, mutants 29/30 and 17/20 (release 1.4.1's
       levels), coverage 99.59% and 99.37% (pending)

Every product's workload run gives 1,983 cycles as its tile figure (input
E; vta-lite 2,118, vta-ecc 1,984), and the overflow run loses at most 10
of 576 voxels. The power figures are lower than release 1.7.1's (45.08,
46.89, 43.65 and 46.07 mW) partly because the workload run now sends the
chain, group and sparse tiles from core resets, which lowers the mean
activity. The mutant survivor that holds a map bit at 1 (survivor 21 in
every product) only makes windows read banks they could leave. The own
bench's map check catches it since commit 9b21eab, after the release
build; the sign-off bench does not load unit checks.

CI (``.ci/run``) passed 31 of 31 steps in 14.5 minutes in a clean clone of
commit 78c9f2f with an empty HOME, beside the end of the release build.

Not checked: the throughput at IFB_DEPTH 5 and 6 in the bench (the review's
copies aside), and the power of release 1.8's layouts on release 1.7.1's
workload run.
