Release 1.1
===========

Release 1.1 was built from a clean clone of commit 0c14e7c with an empty
build folder and the locked limits beside it: ``make signoff
SIGNOFF_ARGS=--record OWN_THREADS=12``, then ``make handoff``, ``make
handoff-check``, ``make handoff-check-test``, ``make clock-figures`` and
``make worst-paths`` in the same checkout. ``make signoff`` took 17.4
minutes on 15 cores (sign-off run signoff-7). The flow ran at its pinned
eight threads, and its final DEF equals, byte for byte, that of the same
commit built in the project tree, on which the cell report and the
partial sign-off runs below were made.

Clock, outline, die goal, grade, pin sides and layers are those of release
1.0.1. The outline is now held by the flow (4,205 sites by 558 rows), and
the netlist starts at 51.9% in it.

Sign-off and own checks
-----------------------

::

    signoff-run          pass  SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    final-check          pass  43939 standard cells, at most 48000; SLVT cells 5.2% of standard cells, at most 25%
    final-check-test     pass  final-check-test: the SLVT share and the cell count are caught
    10 passed, 0 failed

The lock item passed with 0 of 6 locked files changed, the testbench among
them. The figures that the run wrote to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (signoff-6)
     - Release 1.1 (signoff-7)
     - Target
   * - Standard cells without tap, fill and decap cells
     - 60,504
     - 43,939
     - at most 48,000
   * - Setup slack, func, SS
     - +24.7 ps
     - +65.9 ps
     - at least +24.7 ps
   * - Hold slack, every mode, SS and FF
     - +26.4 ps, +13.9 ps
     - +14.4 ps, +8.4 ps
     - at least 0
   * - Setup slack, shift and capture, SS
     - +4,549 ps, +5,235 ps
     - +4,996 ps, +5,236 ps
     - at least 0
   * - Power, workload at TT
     - 54.46 mW
     - 44.39 mW
     - at most 52.0 mW
   * - Standard tile
     - 1,634 cycles
     - 1,634 cycles
     - at most 2,000
   * - SLVT share
     - 6.6%
     - 5.2%
     - at most 25%
   * - Static IR drop, VDD and VSS
     - 1.10%, 1.14%
     - 0.91%, 0.94%
     - at most 3%
   * - Clock slew at TT
     - 24.9 ps
     - 25.4 ps
     - at most 45 ps
   * - Cell area, macros left out
     - 7,738 um2
     - 6,924 um2
     -
   * - Signal wire
     - 476,327 um
     - 415,629 um
     -
   * - Mutants, all and control logic
     - 28 of 30, 19 of 20
     - 29 of 30, 18 of 20
     - 85% and 70%
   * - Coverage, lines and branches
     - 99.8%, 99.7%
     - 99.84%, 99.66%
     - 90%

Power by group, workload at TT (mW):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.0.1
     - Release 1.1
   * - Clock tree
     - 2.35
     - 2.19
   * - Registers
     - 3.79
     - 4.63
   * - Combinational cells
     - 3.67
     - 2.73
   * - Banks (Liberty power and the fixed 26.0 mW of the limits)
     - 44.65
     - 34.85
   * - Total
     - 54.46
     - 44.39

The bank clock gates take 9.8 mW off the banks. The registers draw 0.84 mW
more, mostly the clock pins of the 5,093 SDFHx4 flops, and the combinational
cells 0.94 mW less, since far fewer buffers switch.

Hand-off
--------

``make handoff-check`` read the views in 10 of 10 sessions with 0 faults,
and ``make handoff-check-test`` named every fault of the damaged copies.
With the kit's stock Liberty, every mode at both corners has 0
unconstrained endpoints, and the read back gives the sign-off slack::

    sdc func slow: 0 unconstrained endpoints
    timing func slow: worst setup slack 65.9 ps, worst hold slack 14.4 ps
    timing func fast: worst setup slack 342.6 ps, worst hold slack 8.2 ps
    timing shift slow: worst setup slack 4995.2 ps, worst hold slack 14.4 ps
    timing capture fast: worst setup slack 5483.7 ps, worst hold slack 8.2 ps

The worst paths (``make worst-paths``, slack in ps, cells on the data path,
net span in um)::

    func_slow.max
         65.9  43   105.9  u_in.voxel_key[17] -> u_pose.low_product[118]
         66.2  45   132.3  u_in.voxel_key[1] -> u_pose.low_product[138]
    func_fast.min
          8.2   4    43.5  s_cur_tdata[269] -> u_in.voxel_key[13]
          9.3   4    71.6  g_bank[1].u_merge.channel[47] -> g_bank[1].u_feat_bank.u_macro

The transform's first stage, the half products from the west column's
registers, now sets setup. The output port paths, worst in release 1.0.1,
have +150.8 ps.

Cells by class
--------------

``make cell-report``, release 1.0.1 (route-6) against release 1.1:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0.1
     - 1.1
   * - synthesis and scan swap
     - 27,090
     - 29,143
   * - port buffers
     - 809
     - 963
   * - timing-driven global placement
     - 13,780
     - 0
   * - placement repair for slew, load and fanout
     - 1,145
     - 6,198
   * - placement setup repair
     - 4,432
     - 402
   * - clock trees
     - 916
     - 731
   * - scan enable tree
     - 582
     - 592
   * - repair after the tree for slew, load and fanout
     - 838
     - 725
   * - setup repair after the tree
     - 4,119
     - 4,470
   * - hold repair
     - 5,559
     - 702
   * - repair after global route
     - 1,234
     - 12
   * - ECO
     - 0
     - 1
   * - standard cells without tap, fill and decap cells
     - 60,504
     - 43,939
   * - decap cells
     - 24,735
     - 10,247

More synthesized cells survive to the end (29,143 against 27,090), because
global placement keeps none of its buffers and the later repair removes
fewer of the netlist's own. The synthesized netlist has 29,661 cells against
29,597.

Changes, each at its cause
--------------------------

The causes were found on the release 1.0.1 layout before anything changed
(*Area and power recovery*).

Output stage (*Output stage beside the east pins*). The east column region
kept out the port buffers and the clock and scan enable buffers, which stood
at its ends and drew the output registers there. The region is gone, and
each register that drives an m_out pin, with its skid register, is held at
its pin's height through global placement. The longest register to pin
distance after global routing fell from 135.1 to 3.1 um, and the worst net
span from register to pin from 534.2 to 24.6 um (u_drain.o_data[163]: 304.6
to 2.6 um).

Scan flop drive (*Drive strength of the scan flops*). Every flop whose output
has two loads or more is SDFHx4, which drives 16.5 fF at 75 ps against
SDFHx1's 4.1 fF and is faster. The placement repair may not size scan flops
and built buffer trees behind the weak ones. Synthesis builds the same
netlist for any transition limit up to 101 ps, so it could not be made to
see the grade's 75 ps.

Hold (*Hold repair cells*). The chains are cut again after the tree so that
neighbours share a leaf net, each corner is timed with its own role's
derates (the fast corner had the slow role's 1.113), the repair pads no end
that already meets the margin, and the margin of 12 ps is derived from the
shortfall of sign-off's hold slack under the flow's on five layouts. Delay
cells serve hold repair only.

Feature operation queue, pose transform and bank clock gates (*VTA
specification*, *Feature operations*, *Units and pipeline*, *Clock gating*;
review in *Design review*, section *Release 1.1 changes*). The queue has five
places (30 flops fewer), the transform reduces each axis by carry-save
compressors in its second stage and adds 13 bits in its third, and each bank
is clocked only when selected. The transform's second and third stages went
from +21.5 and +23.2 ps to +250.8 and +130.5 ps on the routed layout of the
RTL change alone; the prior latency stays 8.

Global placement keeps none of its timing-driven buffers
(``GPL_KEEP_OVERFLOW = 0``). In *Cells added by the layout* this was tried on
release 1.0 and failed, with the drain's output paths 170 ps late after the
tree. That cause is gone with the output registers at their pins. On the
same commit with FLOW_THREADS=8, keeping them gave 47,828 cells and flow
setup +50.5 ps; keeping none gave 43,939 cells and +55.7 ps, and sign-off
+65.9 ps.

Bank clock gate size. The first run with the gates had the gates' output
pins at 43 to 45 ps at the slow corner in LVT ICGx8DC (45.01 ps on one, over
the clock limit in the flow's report), while their macro pins read 32 to
34 ps. The sizing now judges the gate's output too, and all eight are
ICGx8DC in SLVT, 39 ps at most.

Decap cells follow the workload power with the gates, and the banks' whole
share is taken off (*VTA specification*, *Decoupling*): 24.7 pF against
72.4 pF, 10,247 cells.

Runs that decided
-----------------

.. list-table::
   :header-rows: 1

   * - Run (FLOW_THREADS)
     - Changes on release 1.0.1
     - Standard cells
     - Flow setup, SS (ps)
     - Sign-off setup / hold SS / hold FF (ps)
   * - rebuilt release (4)
     - none
     - 60,504
     - -0.7
     - +24.7 / +26.4 / +13.9 (signoff-6)
   * - output stage (4)
     - registers at their pins
     - 58,547
     - +48.3
     - not run
   * - drive (4)
     - SDFHx4 for two loads or more
     - 54,527
     - +46.1
     - not run
   * - RTL (4)
     - queue, transform, bank gates
     - 58,613
     - +28.0
     - not run
   * - hold-8 (4)
     - chains by leaf, corner derates, no padding, margin 12, delay cells
     - 5,559 to 437 hold cells
     - +17.2 at global route
     - +35.2 / +15.4 / +8.0
   * - integrated, kept (4)
     - all of the above but the margin of 12 and delay cells
     - 47,672
     - +22.8
     - not run
   * - integrated, none kept (4)
     - the same, global placement keeping none
     - 41,519
     - +37.5
     - +46.4 / not reported / +5.3 (slack and electrical only)
   * - main, kept (4)
     - everything, global placement keeping its buffers
     - 47,828
     - +50.5
     - not run
   * - main, none kept (8)
     - everything, LVT bank gates
     - 41,646
     - +63.8
     - not run; one gate output at 45.01 ps in the flow's report
   * - release 1.1 (8)
     - everything, gates sized on their outputs
     - 43,939
     - +55.7
     - +65.9 / +14.4 / +8.4 (signoff-7)

Not done
--------

The survivors of the mutant draw are 15, 93 and 106. The unit checks of
``make bench`` catch 15 and 93; 106 (a feature bank's address held while the
bank is unselected) changes no rule of the design, and no check was written
for it. The DRC deck ran on 74 of the 368 windows. The bank figures rest on
typical-only views and are estimates. The bound of the feature operation
queue is simulated at IFB_DEPTH = 7 only. Capture hold is still covered by
the no-new-path argument of release 1.0.1.
