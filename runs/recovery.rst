Area and power recovery
=======================

Release 1.1 takes back area and power at the same clock, outline and grade.
Before any change to the design or the flow, the cells that the layout adds
were explained by their cause on the layout of release 1.0.1. The findings
below set the work that followed.

Causes of the added cells
-------------------------

The release 1.0.1 layout (the layout of route-6) holds 60,504 standard cells
once tap, fill and decap cells are left out, against 29,597 after synthesis.
``make cell-causes`` takes the census of ``make cell-report`` and sorts the
three largest added classes by what each cell serves. The tables below come
from the release build's results folder, run as::

    make cell-causes CELL_RESULTS=REL/flow/results/asap7/vta/base \
      CELL_GRADE=REL/grade/grade.tcl CELL_DIR=build/rel101_cells

where ``REL`` is the release build. The whole target took 44 s on four
threads, 28 s of it in the census. Beside each table a list under
``cells/`` gives the path found for every cell.

The hold and setup tables read ``6_final.odb`` with ``6_final.sdc``, the
func constraints as the flow wrote them after the tree: propagated clocks,
test_mode held at 0, scan_en left free as the flow's repair leaves it, and
the derates of the slow role at both corners. The parasitics are the flow's
own extraction of the routed layout, ``6_final.spef``, read for both corners
(62 drivers have none). Hold is taken at the fast corner and setup at the
slow one. The placement table reads ``3_3_place_gp.odb`` with
``3_place.sdc`` on placement wire estimates at the slow corner.

Hold repair
~~~~~~~~~~~

Each of the 5,559 hold cells is followed forward through further hold
cells, buffers and inverters to the pins it feeds. Between them they serve
3,739 endpoints.

====================================================  =====  =====
Endpoint pins served                                  Cells  Share
====================================================  =====  =====
scan input (SI of an SDFH flop)                       4,268  76.8%
feature bank write data (``wd_in``)                     782  14.1%
data input (D)                                          369   6.6%
scan input and logic gate inputs together                72   1.3%
logic gate inputs only (AO32x1, OA211x2, AO22x1 ...)     53   1.0%
key bank write data or address                           10   0.2%
D and feature bank write data together                    4   0.1%
feature bank address                                      1   0.0%
====================================================  =====  =====

The 797 cells at macro pins are spread over the feature banks of
g_bank[3] (297), g_bank[2] (200), g_bank[0] (147) and g_bank[1] (143), and
the key banks take 10. Of these, 786 start at the ``forward`` and
``channel`` registers of the bank's own ``u_merge`` and 10 in u_issue.

For each endpoint the worst hold path at the fast corner gives the clock
arrival at the capture pin less that at the launch pin. The second column
takes off the reconvergence pessimism that the path gets back, and the
third times the same endpoints with the fast corner's derates of the grade
(late cell derate 1.05) in place of the slow role's 1.113.

===================  ==========  ============================  ===========================
Capture less launch  Difference  Less reconvergence pessimism  Same, fast corner's derates
===================  ==========  ============================  ===========================
below 0 ps                    0                             0                            0
0 to 10 ps                    3                            24                          104
10 to 20 ps                   0                           296                        1,963
20 to 40 ps               3,300                         4,961                        3,488
40 ps and over            2,256                           278                            4
===================  ==========  ============================  ===========================

=============================================  =====  =====
Startpoint of the worst hold path              Cells  Share
=============================================  =====  =====
scan chain neighbour feeding SI, same unit     2,872  51.7%
scan chain neighbour feeding SI, another unit  1,427  25.7%
register in another unit                       1,087  19.6%
register in the same unit                        107   1.9%
input port                                        66   1.2%
=============================================  =====  =====

Most hold cells sit between scan chain neighbours. The flow stitches the
chains by location after the first global placement, and 82.5% of the
cells are on paths whose launch and capture pins lie within 10 um of each
other. Two
thirds of the cells (3,667) get only 5 to 10 ps of pessimism back, so the
two clock paths share roughly the first 30 to 60 ps of a tree of about
200 ps, and the derate gap on the rest adds to the skew. The clk_core
insertion delay at the 8,626 register clock pins spreads as follows (ps):

======  =====  =====  =====  ======
Corner  Side   Least   Most  Spread
======  =====  =====  =====  ======
slow    early  298.1  332.2    34.0
slow    late   362.8  401.4    38.6
fast    early  172.4  205.9    33.5
fast    late   208.3  246.5    38.2
======  =====  =====  =====  ======

The slack of each path less the delay of the hold cells on it estimates
what the endpoint would have without them. The flow repairs hold to a
margin of 12 ps (``HOLD_SLACK_MARGIN``).

============================  ==============  =====================
Slack without the hold cells  Flow's derates  Fast corner's derates
============================  ==============  =====================
below 0 ps                             2,689                  1,382
0 to 12 ps (the margin)                2,099                  2,136
12 ps and over                           771                  2,041
============================  ==============  =====================

About half the hold cells are needed for the constraint itself. A further
38% serve only the flow's margin, and 771 are not needed on the routed
wires. Timed with the fast corner's own derates, the cells needed for the
constraint fall to 1,382, so the slow role's derate applied at the fast
corner accounts for about 1,300 of them. Read with the sign-off
extraction (``parasitics/FF.spef`` of signoff-6) in place of the flow's, the
same rows give 2,894, 1,969 and 696 with the flow's derates and 1,548,
2,126 and 1,885 with the fast corner's.

Setup repair
~~~~~~~~~~~~

The 8,551 cells of placement setup repair (4,432) and setup repair after
the tree (4,119) are each given the worst setup path through them at the
slow corner.

========================  =====  ====================  =====
Endpoint unit             Cells  Startpoint unit       Cells
========================  =====  ====================  =====
u_pose                    1,485  u_drain               1,834
u_drain                   1,440  input ports           1,478
u_ifb                     1,354  u_in                    832
g_bank[0..3].u_feat_bank  1,968  g_bank[0..3].u_merge  1,935
output ports                477  u_regs                  713
g_bank[0..3].u_merge        638  u_fop                   322
u_regs                      350  u_pose                  314
other units                 601  other units             885
no path (scan_en nets)      238  no path (scan_en)       238
========================  =====  ====================  =====

The largest pairs are input ports to u_ifb (1,245), u_drain to u_drain
(1,187), u_in to u_pose (749), each bank's ``u_merge`` to its feature bank
(1,788 over the four banks), u_drain to the output ports (451) and u_regs to
u_pose (422). The 15 startpoint register groups that the most cells serve:

================================  =====  ================================  =====
Group                             Cells  Group                             Cells
================================  =====  ================================  =====
u_in.voxel_key                      750  u_drain.r_key                       231
port s_cur_tdata                    691  u_drain.g_capture[0].captured       226
port s_prior_tdata                  560  u_regs.rot_active                   213
g_bank[3].u_merge.channel           455  u_regs.trans_active                 210
u_drain.o_data                      454  port m_out_tready                   200
g_bank[2].u_merge.channel           331  g_bank[2].u_merge.forward_select    190
u_fop.bank                          315  u_pose.high_product                 180
g_bank[1].u_merge.forward_select    249
================================  =====  ================================  =====

In the routed layout 6,754 of the cells (79.0%) sit on paths with 200 ps of
setup slack or more, 1,133 on paths with 100 to 200 ps and only 85 on paths
under 50 ps. The pin that drives each cell shows the same spread, so few of
the cells split slack loads off a critical net. The repair worked on few
failing endpoints but rebuilt buffering broadly. Before placement repair 63
endpoints failed (worst -322 ps), and the stage removed 8,029 cells while
adding 6,264. After the tree 13 endpoints failed, and the repair removed
4,128 buffers while adding 4,784 (placement and clock tree logs). The 238
cells without a path are on the scan enable tree, which the func
constraints give no input delay.

Timing-driven global placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global placement added 21,979 buffers and inverters, of which 13,780 are in
the routed layout. Each is traced back through the others to the driver of
the net it buffers, in the database of global placement. They sit on 10,386
nets.

==========  =====  ===========  ======
Driver       Nets  Cells added  Routed
==========  =====  ===========  ======
SDFHx1 QN   4,740        9,335   7,174
AO32x1 Y      760        2,213     968
INVx1 Y     1,243        1,834   1,497
FAx1 CON      756        1,414     448
INVx2 Y       628        1,350     779
FAx1 SN       461          915     205
OA211x2 Y     246          601     334
other (68)  1,552        4,317   2,375
==========  =====  ===========  ======

=============  ===========  ===========  ============  ===============
Added cells    under 20 um  20 to 50 um  50 to 100 um  100 um and over
=============  ===========  ===========  ============  ===============
1 load               2,424          579           336               28
2 to 4 loads         5,130        2,946         2,555              677
5 to 16 loads        1,763          771           828            1,785
over 16 loads          138          497           668              854
=============  ===========  ===========  ============  ===============

The span is the half perimeter of the driver and load pins. The counts of
the route-4 record come out again for the drivers (4,740 nets from SDFHx1
QN with 9,335 cells, 1,243 from INVx1, 1,217 from FAx1) and for the 2,157
cells on the 329 nets of more than 16 loads. The record's 7,675 cells on
nets of at most 4 loads and under 20 um come out as 7,554 with this span.

For the transition estimate every load is put back on its driver's net and
the added cells are deleted, in that run only, and the slow corner is timed
on placement wires against the 75 ps limit.

=============================  =====  ===========  ======
Worst transition without them   Nets  Cells added  Routed
=============================  =====  ===========  ======
within the limit               4,478        6,863   5,022
over by up to 25 ps            1,805        2,938   1,748
over by 25 to 75 ps            1,772        3,324   2,304
over by 75 ps and more         2,331        8,854   4,706
=============================  =====  ===========  ======

Of the 13,780 cells in the routed layout, 8,758 sit on nets that would break
the 75 ps limit without the added cells, and 5,022 on nets that would meet
it, which global placement buffered for setup.

Not done
~~~~~~~~

The slack without the hold cells subtracts their delay from the path and
does not time the layout with them removed, so the lighter load on the
driver is left out. The transition estimate takes all added cells out at
once, on the unlegalized placement of global placement with estimated
wires. The setup table gives the worst path in the routed layout, not the
path that the repair saw when it added the cell (placement wires, and
ideal clocks before the tree). The target was run on the release build
only. The build folder of this checkout held no flow results, so the
default ``CELL_RESULTS`` was not exercised.
