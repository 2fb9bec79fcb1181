Cells added by the layout
=========================

The synthesized netlist has 29,597 standard cells, and the routed layout of
route-4 held 59,413 once the tap cells were left out. ``make cell-report``
reads the database that each stage of the flow saves, names every cell by the
first stage that holds it, and sorts it into a class by that stage and by the
name that the step gave it. Fill cells are left out. The report of the
route-4 flow (commit f90e368, rebuilt) and of route-6 (commit 0548ebd):

.. list-table::
   :header-rows: 1

   * - Class
     - route-4 cells
     - route-4 um2
     - route-6 cells
     - route-6 um2
   * - synthesis and scan swap (after repair resized or removed some)
     - 26,990
     - 5,069.4
     - 27,090
     - 5,090.2
   * - SRAM macros
     - 8
     - 12,576.5
     - 8
     - 12,576.5
   * - tap and end cells
     - 4,790
     - 139.7
     - 4,790
     - 139.7
   * - port buffers
     - 817
     - 54.1
     - 809
     - 55.4
   * - timing-driven global placement (slew, load and setup)
     - 14,473
     - 1,012.5
     - 13,780
     - 955.7
   * - placement repair for slew, load and fanout
     - 1,222
     - 128.1
     - 1,145
     - 117.7
   * - placement setup repair
     - 4,133
     - 338.8
     - 4,432
     - 359.0
   * - clock trees (with the clk_core root buffer in route-6)
     - 915
     - 161.6
     - 916
     - 166.4
   * - scan enable tree
     - 571
     - 66.7
     - 582
     - 67.7
   * - repair after the tree for slew, load and fanout
     - 1,196
     - 126.9
     - 838
     - 89.7
   * - setup repair after the tree
     - 4,533
     - 332.1
     - 4,119
     - 290.8
   * - hold repair (after the tree and at global route)
     - 4,539
     - 370.7
     - 5,559
     - 451.5
   * - repair after global route
     - 23
     - 2.2
     - 1,234
     - 94.2
   * - ECO
     - 1
     - 0.3
     - 0
     - 0
   * - decap cells
     - 35,150 (placed as fill after routing)
     - 7,540.3
     - 24,735 (placed before detailed routing)
     - 4,626.6
   * - total without decap cells
     - 64,211
     - 20,379.6
     - 65,302
     - 20,454.6

The largest class is the repair that the timing-driven global placement makes
at overflows of 0.3 and 0.18 and keeps. It adds 21,979 buffers (+27.7% of the
cell area, GPL-0107 and GPL-1014 in the placement log), of which 14,473 are
still in the routed layout; later setup repair takes the others out. They sit
on 10,386 nets, read in the database of global placement:

* 4,740 of the nets, with 9,335 buffers, are driven by a scan flop
  (SDFHx1). Its QN output reaches the 75 ps transition limit at about 4.3 fF
  at the slow corner (the Liberty's table: 59 ps at 2.9 fF, 97 ps at
  5.8 fF), which is three loads and some 10 um of wire. SDFHx2 is no
  stronger there, and only SDFHx3 and SDFHx4 are.
* 1,243 nets are driven by INVx1 and 1,217 by FAx1, the kit's only full
  adder, whose sum and carry outputs are as weak.
* By fanout and length, 7,675 of the buffers are on nets of at most 4 loads
  and under 20 um, and 2,157 on the 329 nets of more than 16 loads.

Synthesis leaves these trees to layout by design: it counts wide nets as
buffered without building the buffers, and its own report lists 3,213 nets
over the 75 ps limit. The limit that calls for the buffers is the
transition limit of the grade, and the setup of the late paths. Neither the
Liberty nor the constraints limit fanout, and one net broke the load limit.
A placement run that kept none of these buffers (below) found 6,622 nets
over the transition limit once the cells were legal, and 9,642 buffers
mended them; setup repair then added 5,433 and removed 1,259.

Three changes at that cause were judged at placement and carried through
routing. None was kept:

.. list-table::
   :header-rows: 1

   * - Change
     - Cells after global placement
     - Placed setup slack (slow, ideal clocks)
     - Routed, flow's estimate of setup, and cells without fill and decap
   * - none (route-4 flow)
     - 56,344
     - 0 after repair
     - +27.5 ps, 64,211 cells
   * - global placement keeps none of its repair (``-keep_resize_below_overflow 0``)
     - 35,654, then 50,278 after placement repair
     - -574 ps before repair, 0 after
     - -170.2 ps, 59,341 cells
   * - it keeps the second pass only (0.2)
     - not counted
     - 0 after repair
     - +22.8 ps, 61,660 cells
   * - the scan flops free for sizing (SDF* out of the flow's barred cells)
     - 56,421
     - 0 after repair
     - +15.2 ps, 62,886 cells
   * - ``set_opt_config -area_per_period`` 0.3 and 0.6 before global placement
     - +27.9% and +28.0% of area in global placement, as without it
     - 0 after repair
     - +22.4 and +35.7 ps, cells not counted

The experiment builds ran while the clock tree changes of *Closure* were
being made, and some of them carried the clk_core root buffer, so their
totals differ from the first row by that too (a few hundred cells at most).

Keeping none of the buffers of global placement saved 4,870 cells, but the
paths from the drain's output registers then came out 170 ps late after the
tree, and setup repair could not take it back; the change fails the placed
timing once the tree is built. Keeping only the second pass, or freeing the
scan flops for sizing, gave more cells, not fewer: repair still buffers the
flops, because SDFHx2 is no stronger at these loads and the larger flops
cost setup. A lower price of area against period left the repair of global
placement as it was. The class therefore stays, as the price of the 75 ps
limit at the slow corner on the kit's weakest outputs.

The decap cells of route-4 were a fault of the flow. The platform appends its
decap cells to the fill list, so 35,150 of them were placed as fill after
routing, against the flow's rule. Fill is now fillers alone (commit 0548ebd),
and the decap cells of route-6 are placed before detailed routing (see
*Closure*).

Not done: the runs above compare totals only. No run removed the buffers of
global placement one by one to see which of them a later stage still needs.

Release 1.1 removed the class at its causes: the output registers stand at
their pins, flops with two loads or more are SDFHx4, and global placement
then keeps none of its buffers (43,939 routed standard cells, run record
*Release 1.1*).
