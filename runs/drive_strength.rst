Drive strength of the scan flops
================================

All runs below used FLOW_THREADS=4 and SYNTH_THREADS=4, each in a build
folder of its own. The baseline is commit aa7a6fc built the same way. Cell
counts leave out taps, fill, decap cells and the 8 macros. They are read from
the database of each stage. "GP" is 3_3_place_gp, "placed" is 3_place (after
the repair after detailed placement), and "routed" is 6_final. Slack is the
flow's own figure at the slow corner.

Cause
-----

Synthesis does not hold the grade's 75 ps limit. It builds the same netlist,
byte for byte, for any transition limit of 50, 75, 90, 100 or 101 ps, and a
different one at 102 ps, so it sizes for about 101 ps. It maps 8,655 flops
to DFFHQNx1, and the scan swap turned each into SDFHx1. Its QN output
reaches 75 ps at 4.1 fF at the slow corner. The flow bars SDF* from the
repair inside global placement, so that repair could only buffer these
nets. In the baseline, 9,494 of the cells added at GP sit on 4,742 nets
driven by SDFHx1.

The kit's scan flops at SS, RVT (Liberty tables, input slew 10 ps):

  flop     load at 75 ps   clock to QN fall at 2.88 fF   CLK pin   area
  SDFHx1     4.1 fF          95.1 ps                      0.448 fF  0.365 um2
  SDFHx2     7.2 fF          99.2 ps                      0.439 fF  0.379 um2
  SDFHx3     8.7 fF         111.3 ps                      0.438 fF  0.394 um2
  SDFHx4    16.5 fF          73.2 ps                      0.583 fF  0.452 um2

SDFHx2 does drive more load than SDFHx1 at 75 ps (7.2 fF against 4.1 fF),
although *Cells added by the layout* calls it no stronger. It and SDFHx3 are
slower from clock to output, though, and run 2 shows that placement still
buffers them. Only SDFHx4 drives more and is faster too.

Fix
---

The scan swap gives every flop whose QN has two loads or more (the scan-in
load is stitched later and not counted) SDFHx4, and leaves the others at the
drive that synthesis chose (SCAN_STRONG_LOADS = 2, SCAN_STRONG_FLOP = SDFHx4
in flow/config.mk). 5,093 flops change. The outline is set before the swap
from the same-drive twins, so it stays 229.230 x 152.820 um, and placement
starts at 53.3% instead of 52%.

  figure                          baseline      SDFHx4 for 2+ loads
  after scan swap                  29,629        29,629
  GP                               51,546        46,900
  buffers added by GP              21,979        17,067
  placed                           51,561        46,888
  placed WNS before repair         -322.1 ps     -75.3 ps
  placed WNS after repair             0.0 ps       0.0 ps
  after clock tree                 58,713        53,028
  global route                     60,504        54,526
  global route setup, slow          -20.6 ps     +33.9 ps
  routed                           60,504        54,527
  routed setup, slow                 -0.7 ps     +46.1 ps
  routed hold, slow / fast     +24.8 / +12.2  +27.8 / +8.8 ps
  slew, load, fanout violations         0            0
  clock sinks, worst                 42.7 ps      37.3 ps
  global route overflow        1 edge, 1 track  2 edges, 2 tracks
  router violations                      0            0
  hold cells                         5,559        5,251
  standard cell area, routed     7,738.4 um2   7,689.1 um2

The baseline's worst setup path ends at m_out_tdata[163], and that of the
fix at m_out_tdata[130]. The fast hold of the fix, +8.8 ps at
u_apb.wdata[3], is under the 12 ps margin of the hold repair but met.

The cell report (make cell-report) by class:

  class                                           baseline   fix
  synthesis and scan swap                           27,090   27,441
  scan enable tree                                     582      588
  port buffers                                         809      827
  timing-driven placement repair                    13,780   10,451
  placement repair for slew, load and fanout         1,145      983
  placement setup repair                             4,432    6,378
  clock trees                                          916      847
  repair after the tree for slew, load and fanout      838    1,044
  setup repair after the tree                        4,119      436
  hold repair                                        5,559    5,251
  repair after global route                          1,234      280
  ECO                                                    0        1
  decap cells                                       24,735   24,678

The baseline's classes are those of route-6 in *Cells added by the layout*,
cell for cell.

In the fix the ECO resized a clock driver (it added a buffer under the
pclk pin), which the baseline's ECO did not do. It then took the fillers out
with the command that removes every spacer cell, and the kit's decap cells
are spacers too, so all 24,678 decap cells were lost and only fillers came
back. The ECO now takes out the fill cells by name and stops if the number
of decap cells changes (commit 43bbe09). The figures above are from the
layout after that change. With the decap cells kept, routed setup is
+46.1 ps against +46.2 ps without them.

Power was not run on the workload. A rough report_power at TT, with every
input at an activity of 0.1 and the routed parasitics, gave 75.7 mW for the
baseline and 76.2 mW for the fix. With no data activity, only the clocks,
it gave 28.6 and 29.4 mW: SDFHx4 costs about 0.8 mW more clock power in the
flops, which the fewer buffers only partly repay. On this estimate the
workload figure is likely to rise, by up to about 0.8 mW.

Runs
----

  run  change                                  GP      placed  global route
  0    baseline                                51,546  51,561  60,504, -20.6 ps
  1    SDFHx4 for 2+ loads (kept)              46,900  46,888  54,526, +33.9 ps
  2    SDFHx2 for 2, x3 for 3-4, x4 for 5+     50,528  50,672  not carried
  3    SDFHx4 for every flop                   44,988  45,263  54,642, +13.0 ps
  4    SDFHx4 also for one load over 1 fF      46,155  47,362  56,814, -189.8 ps
  5    run 1 and synthesis trees at 6 pins     46,770  47,377  55,798, -194.3 ps
  6    run 1 and x1 logic with 3+ loads to x2  46,686  46,467  54,062, +44.9 ps

Run 2 moved 3,064 flops to SDFHx2, 1,706 to SDFHx3 and 323 to SDFHx4 and
saved only about 1,000 cells at GP, so slower flops with more drive do not
help.

Run 3 gave the fewest cells at GP but not at global route: the faster flops
drew 973 more hold cells, and a clock leaf input reached 55.0 ps at global
route, over the 45 ps clock limit. It also puts every flop's clock power up.

Run 4 (5,514 flops, adding flops with a single heavy load such as a full
adder input) and run 5 each lost about 190 ps on the paths between
m_out_tready, the output stage and m_out_tdata. That path runs through a
long chain of repeaters from the port, and its slack moves by some 200 ps
from one placement to the next, so neither run is a fair test of its
change. Run 5 added 209 cells in synthesis and took back 130 at GP, and run
4 saved 745 at GP and then lost them in setup repair.

Run 6 was not kept. It changed 1,564 INVx1, 1,276 AO32x1 and some 400 other
x1 cells to x2, but the cells that GP adds behind AO32x1 and INVx1 stayed
about the same (2,266 and 879), because the nets that get them have one or
two loads. The 464 cells fewer at global route are within the spread
between runs.

Synthesis settings, judged on the netlist alone (the settings by name are
in the tools' README):

- set_max_transition 50, 75, 90, 100 and 101 ps: the same netlist; 150 ps
  gives 28,292 cells with 122 nets over 150 ps.
- Telling synthesis that layout keeps its buffers: the same netlist, as
  there is no fan-out limit or free period.
- Buffer trees built in synthesis where a signal reaches two register data
  pins or more: 684 more cells and 31.6 um2 more area. The outline holds
  only for 5,148.5 to 5,211.9 um2 of cells with scan flops (5,203.8 now),
  so synthesis can gain at most 8.1 um2 before the die grows. From six pins
  it fits (run 5).
- Wire loads counted 1.5 and 2 times: 1,691 and 1,932 more cells, and still
  few larger flops.
- FAx1 barred: 33,174 cells, 3,569 more, and 327 um2 more area. FAx1 has
  2,329 cells behind it at GP, so this cannot pay, and the die would grow.

What is left
------------

At GP the fix still adds 18,006 cells. By the driver at the root of each
tree: SDFHx4 3,977 on 1,686 nets (mostly u_merge.channel,
u_drain.g_capture.captured and u_drain.s_data, whose flops end up far from
their loads), AO32x1 2,477 (mostly into the feature banks' write data and
into flop D pins), FAx1 2,339 and SDFHx1 1,956. FAx1 reaches 75 ps at 1.6 fF
on CON and 1.9 fF on SN, and a full adder input takes 1.4 to 1.8 fF, so every
full adder that drives another breaks the limit once it has any wire. The
kit has no larger full adder.

The repair after detailed placement (place_repair.tcl) runs without the
flow's barred cells. It sized 618 flops to SDFHx2 and 449 to SDFHx4 in the
baseline, and chose 4,185 INVxp33. This was not changed.

Crosstalk
---------

The router can repair nets against noise from their neighbours. Most of
that repair is tied to its sign-off timing mode, which no step of this flow
turns on, and no log of placement, clock tree, global route, routing or the
ECO has a message on noise or coupling. The part that runs without that mode
(resets, inputs of blocks, wires over blocks) was turned off by hand, once
on the database before global placement and once on the placed database.
The first gave the same cells and slack as the baseline through placement,
the second through global route, and the stages after global route add no
cells. So no buffers are added for crosstalk here. The switch is a command
of the router alone, kept in the database; OpenROAD has no such setting,
and none is needed. The commands are in the tools' README.

Not done
--------

Power was not run on the workload, and the sign-off command was not run.
The placed netlist of the fix was proved equal to the RTL (make equivalence,
exit 0); the routed netlist was not checked. make final-check, scan-check
and clock-layers passed on the routed layout of the fix. Each setting was
run once, at one thread count and one placement seed.
