Release 1.7
===========

Release 1.7 changes the hash table of the four delivered configurations and
lays each one out again in its own outline: the 800 MHz grade as a new base
with spare cells and release 1.4.1's function, the 937.5 MHz grade in
release 1.2's footprint, vta-lite and vta-ecc (*VTA specification*, section
*Release 1.7 table changes*). It mends two faults. A compact tile lost most
of its voxels to overflow, because the old hash put a patch of W by W cells
on about 4 W hashes: the bench's 24 by 24 patch at z = 241 lost 413 of its
576 voxels. A standard tile whose cells fall in one bank after another took
2,103 to 2,118 cycles, because every probe window reads all four key banks
and each insert then waits for a cycle without a window.

Bench figures before and after
------------------------------

The bench patches add compact tiles to the overflow run and two one-bank
standard tiles (input A, three lines along y; input B, cells on hash base +
4 (i mod 256) + (i div 256)) to the workload run, whose tile_cycles is now
the largest of the six tiles. On the sources of the last releases they fail
as the faults predict.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Random tiles
     - Input A
     - Input B
     - Largest compact loss
   * - Release 1.4.1 and 1.3
     - 1,612 to 1,634
     - 2,105
     - 2,103
     - 473 of 576
   * - vta-ecc 1.6.1
     - 1,629 to 1,651
     - 2,106
     - 2,104
     - 473 of 576
   * - vta-lite 1.5 (limit 2,400)
     - 1,910 to 1,928
     - 2,118
     - 2,118
     - 473 of 576
   * - Release 1.7, 800 and 937.5 MHz
     - 1,513
     - 1,628
     - 1,823
     - 7 of 576
   * - Release 1.7, vta-ecc
     - 1,528
     - 1,629
     - 1,824
     - 7 of 576
   * - Release 1.7, vta-lite
     - 1,882
     - 1,893
     - 1,931
     - 7 of 576

Development layouts
-------------------

The first layouts wrote the compare's claim straight into the map of taken
slots, with one bit for two rows. vta-ecc's placement started with 3,129
failing ends at -727.2 ps, 1,107 of them from the compare into bank issue,
where the claim drove 512 map registers, and its layout closed with 51,032
standard cells against the goal of 46,000. vta-lite's floorplan stopped at
53.0% in release 1.5's outline. The claim was then registered in bank issue
and reaches the map a cycle later, each bank's part of the map got a clock
gate, and vta-ecc's map decodes each bank's own claim row after the review's
case T1. With these the 800 MHz layout's repair after the tree inserted 6,731
buffers for five failing ends (51,176 standard cells), so setup repair after
the tree is held to failing paths in every configuration, as in vta-ecc
since release 1.6. The 937.5 MHz grade then stopped at 53.01% in release
1.2's frozen footprint, and vta-ecc at 53.1% in release 1.6's, so the map
keeps one bit for four rows. Every configuration then starts in its own
outline.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 16 16 14

   * - Configuration
     - Start
     - Placement start
     - Flow setup
     - Standard cells
     - SLVT
   * - 800 MHz
     - 52.6%
     - 2,032 ends, -250.2 ps
     - +25.6 ps at 1,140
     - 43,147
     - 9.4%
   * - 937.5 MHz
     - 52.5%
     - 2,375 ends, -417.7 ps
     - -5.1 ps at 1,066
     - 47,018
     - 9.3%
   * - vta-lite
     - 52.5%
     - 1,815 ends, -319.7 ps
     - +29.2 ps at 1,140
     - 40,700
     - 8.3%
   * - vta-ecc
     - 52.6%
     - 2,074 ends, -386.6 ps
     - +24.9 ps at 1,140
     - 45,718
     - 8.2%

The sign-off runs of these layouts passed every check but the record of
figures (new figures, which ``--record`` writes) and two faults whose
patches no longer applied after the table patches, which were written again
(``lite_fault_voxel_stall``, ``ecc_fault_failed_as_key``). The 800 MHz grade
gave +143.2 ps, hold +7.1 ps and 45.09 mW; vta-lite +137.7 ps, hold +9.1 ps
and 43.65 mW; vta-ecc +137.6 ps, hold +7.7 ps and 45.85 mW, over its goal of
45.50 mW (pending).

Release build
-------------

The release build is one ``make signoff SIGNOFF_ARGS=--record`` in a clean
clone of commit 93a8de1 with an empty build folder, which took 108 minutes
and ended with exit 2. It built the base's and release 1.2's layouts, then
ran the six parts three at a time. The layouts of the 800 MHz and 937.5 MHz
grades and vta-lite equal the development layouts above (the final DEFs'
SHA-256 agree), and vta-ecc's follows the compare's last change.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Part
     - Result
   * - vta (1.1)
     - SIGNOFF PASS; own checks passed
   * - vta-eco (1.2)
     - SIGNOFF PASS; own checks, design and bench checks and view comparison
       passed
   * - vta-fast (1.7)
     - SIGNOFF FAIL on setup only: -6.9 ps at SS in func, two ends; hold
       +10.7 and +9.0 ps, 46.71 mW, 47,018 standard cells; own checks and
       flow checks passed; hand-off refused
   * - vta-spare (1.7)
     - SIGNOFF PASS: +143.2 ps, hold +7.1 and +8.9 ps, 45.08 mW, 43,147
       standard cells and 1,144 spares, IR drop 0.89%; own checks, the
       saturating counters' faults, hand-off read back (0 untimed ends) and
       release 1.2's abstract passed
   * - vta-lite (1.7)
     - SIGNOFF PASS: +137.7 ps, hold +19.1 and +9.1 ps, 43.65 mW, 40,700
       standard cells; own checks, faults, hand-off read back, release 1.5's
       abstract and pin order passed
   * - vta-ecc (1.7)
     - SIGNOFF OPEN on the power goal alone: 46.07 mW (registers 5.18, clock
       tree 2.67, combinational 3.66, macros 34.57 mW); +136.4 ps, hold +13.7
       and +7.5 ps, 44,967 standard cells, SLVT 12.7%; hand-off read back,
       release 1.6's abstract and pin order passed; the claim proof and the
       scan cut case failed on scripts that predate the change (mended in
       4dbbea8 and 5e68f63 and run again outside a release build)

::

    SIGNOFF PASS vta-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS vta-lite: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL vta-fast (not signed off): 28 passed; failed: slack; ...
      fail setup/func/SS: -0.006875 ns (at least 0), s_cur_tuser to u_ifb.g_entry[4].u_feature_gate.u_cell/ENA
    SIGNOFF OPEN vta-ecc (not signed off): 27 passed; open: goals; ...
      fail power_mw: 46.07 (at most 45.5)

The lock comparison does not apply in a clone outside the project's home,
and the record of figures was written by the build (``runs/signoff.csv``).
The disk peaked 20.0 GB above the start.

The 937.5 MHz grade
-------------------

Sign-off found two setup misses at the slow corner, -6.9 and -5.7 ps, from
s_cur_tuser to the enables of in-flight entries 4 and 1's feature gates::

    Startpoint: s_cur_tuser (input port clocked by clk_core)
    Endpoint: u_ifb.g_entry[4].u_feature_gate.u_cell
                                           -0.0069   slack (VIOLATED)

The west inputs have 500 ps outside, counted from the registers' mean clock
arrival, and a gate's enable is timed at the gate's own clock pin, about 80
ps earlier, so this class is the grade's tightest (release 1.3's plan,
*Path classes at 1,066 ps*, gave it -63.0 ps before its layout). The flow
had -99.4 ps after the tree and -26.8 ps at global routing, and its repairs
changed no cell on these paths. Setup sizing in the eco stage on the routed
database, held to the failing paths and then with buffer removal allowed,
took back every move, so it was removed again. The miss is listed as
pending. The class needs the enable logic placed beside the gates or an
enable that does not wait for tuser, which changes the RTL, and neither was
tried. On the routed layout, timed by the flow's extraction, the paths from
s_cur_tuser and s_cur_tvalid to entry 4's gate enable have -4.1 and +7.2 ps,
so an enable from tvalid alone would keep about 11 ps over today's.

Models
------

The pipeline model with probes without a window passed (1,649,069 states,
6,017,972 rules, 212 s with 3 threads beside the layouts), and its copy
without the check against the probe in compare fails with a second key in
one slot. The error runs keep the rule, and a write-back or lost word sets
its slot's bit: vta-ecc's pipeline model passed (854,937 states, 175 s), and
the copy without that bit fails with a second key in a lost word's slot. The
cycle model keeps the RTL's map of four rows and gives 1,606, 1,623 and
1,698 cycles at depth 7 for the random tile and inputs A and B.

Not run or open
---------------

* The 937.5 MHz grade's setup miss above (pending).
* vta-ecc's power goal (pending), 46.07 mW in the release build against
  45.85 mW in the development layout.
* The standard tile that the review built for second windows takes about
  2,500 cycles (T2); the interface bounds the throughput claim.
* Four runs of vta-ecc's own bench fail on error counting and are listed
  misses (pending).
