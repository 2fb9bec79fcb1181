Hold repair cells
=================

The release 1.0.1 layout holds 5,559 hold repair cells (``make cell-report``).
The cause tables of that layout put 4,268 of them on scan inputs fed by the
chain neighbour, whose clock path splits early in the tree, and about 1,300
on the slow role's late derate of 1.113, which the flow applied at the fast
corner as well. Each run below was built from the synthesized netlist with
``make final FLOW_THREADS=4 SYNTH_THREADS=4`` and counted with
``make cell-report`` and ``make cell-causes``. The stage lines are the
flow's own reports (``clock tree:``, ``global route:`` and ``final:``),
worst slack in ps. Setup is at the slow corner and hold at both corners.
Where a run is said to be signed off, only the slack group of sign-off was
run (``signoff run signoff/vta.toml --only slack -j 4``), in a folder of
its own under the build folder.

Runs
----

============  =========================================  ==========  ======  ============================  ============================
Run           Change                                     Hold cells  Routed  Global route: setup, hold     Sign-off: setup, hold SS, FF
                                                                     cells   slow, hold fast
============  =========================================  ==========  ======  ============================  ============================
hold-1        release 1.0.1 rebuilt (a469de6)                 5,559  90,037  -20.6, 29.6, 12.0 (a)         +24.7, +26.4, +13.9 (signoff-6)
hold-2        chains by leaf net (a506f8d)                    2,636  85,902  +26.2, 30.4, 12.1 (a)         not run
hold-3        each corner its own derates (ba2ad46)           1,708  86,317  +16.9, 27.4, 12.2             not run
hold-4        margin 7 ps (01325e0)                           1,736  86,077  +29.5, 26.0, 7.8              not run
hold-5        nothing kept in hand (61ec39d)                    315  84,982  +17.8, 8.5, 7.4               +30.9, +11.4, +5.0
hold-6        margin 8 ps (not committed)                       333  84,905  +15.4, 9.0, 8.2               +25.1, +12.7, +2.2
hold-7        margin 12 ps (6988874)                            486  85,169  +22.6, 13.3, 12.1             +38.0, +15.8, +9.3
hold-8        delay cells for hold (378e9b5)                    437  85,041  +17.2, 14.6, 12.0             +35.2, +15.4, +8.0
============  =========================================  ==========  ======  ============================  ============================

(a) the fast corner timed with the slow role's derates. Routed cells leave
out fill. Every run routed with no violation left (``DRT-0199``).

Baseline
--------

hold-1 rebuilt release 1.0.1 at four threads and came out equal to it:
5,559 hold cells (4,036 after the tree, 1,522 on global routes), 90,037
routed cells and the same cause tables.

::

    clock tree: slow setup wns   -35.8 tns   -2025.7 ps, worst at u_drain.o_data[93]$_DFFE_PP_/D
    clock tree: fast hold  wns     8.1 tns       0.0 ps, worst at u_drain.k_data[92]$_DFFE_PP_/SI
    global route: slow setup wns   -20.6 tns     -20.6 ps, worst at m_out_tdata[163]
    global route: fast hold  wns    12.0 tns       0.0 ps, worst at u_issue.queue_row[31]$_DFFE_PP_/SI

Scan chains by leaf net
-----------------------

The stitch after global placement orders each chain by place, so that
neighbours on a chain mostly hang on different leaf nets of the tree. The
new step after the tree (``flow/scan_order.tcl``, called from the tree
stage before any repair) groups the scan flops of each clock by the net on
their clock pin, deals the groups into slabs of equal length from west to
east, splitting a group only where a slab ends, and runs each slab south on
its west half and back north on its east half, group by group. Inside a
group each flop goes to the nearest one left. Each chain keeps its clock (0
to 14 on clk_core with 574 or 575 flops, 15 on pclk with 74), a
synchronizer's first stage stays right ahead of its second, and the six
reset synchronizer flops stay off the chains. The 1,280 repeaters that the
old links left without a load are removed, and the links are then repaired
as any other path.

In hold-2 the hold cells fell to 2,636, and those on scan inputs from 4,268
to 809. Setup improved at every stage, and the worst paths moved from the
east outputs into u_pose.

::

    scan order: 16 chains stitched by leaf, 1280 repeaters that drove nothing removed
    global route: slow setup wns    26.2 tns       0.0 ps, worst at u_pose.high_product[158]$_DFF_P_/D
    global route: fast hold  wns    12.1 tns       0.0 ps, worst at u_fop.bank[13]$_DFFE_PP_/SI

``make cell-causes`` stopped on this layout, because five hold cells now
serve a scan_out port, whose hold check against its reference pin has no
capture clock path in the timer's path report. The hold table now reads the
reference pin's arrival off the text report for such an endpoint.

Fast corner derates
-------------------

The constraints set the derates once for the role of the session, and
set_timing_derate takes no corner. From the tree stage on, each corner is
now timed in a mode of its own, read from the loaded constraints, with the
derates of its role (``flow/corner_modes.tcl``). The scenes that the
corners were loaded into stay on a mode without constraints. The global
route stage, the ECO and the final report read the corners the same way,
and each stage still writes the slow corner's constraints.

On the release layout, the flow's extraction timed this way matches
sign-off (signoff-6) at the fast corner. The table gives sign-off's hold
slack less the flow's per endpoint, in ps (``make hold-margin``).

==========================  ======  ======  ======  ============  ==========
Flow's derates at the fast  Least   Median  Most    Flow's worst  Sign-off's
corner                                              endpoint      worst
==========================  ======  ======  ======  ============  ==========
slow role's (1.113 late)     -2.36   +5.37  +33.66         12.18       13.95
fast role's (1.05 late)      -7.32   -0.46  +24.84         13.77       13.95
==========================  ======  ======  ======  ============  ==========

In hold-3 the hold cells fell to 1,708, 720 after the tree and 982 on
global routes.

Hold margin
-----------

``make hold-margin`` compares the flow's hold slack on global routes, the
last view that the repair acts on, with sign-off's on the same routed
layout. On the release layout the largest shortfall over the endpoints
within 30 ps was 6.2 ps, at the fast corner, which gave a margin of 7 ps
(hold-4). The hold cells stayed at 1,736: the router's repair pads ends
that already meet the margin, and 767 of the cells were not needed on the
routed wires. With that padding turned off in the tools' make include,
hold-5 needed 315.

Each new layout was then measured against its own sign-off run:

===========  ============================  ============================
Layout       Largest shortfall, fast (ps)  Largest shortfall, slow (ps)
===========  ============================  ============================
release      6.2 (3,477 endpoints)         3.3 (1 endpoint)
hold-5       7.1 (7,151)                   7.5 (64)
hold-6       11.7 (7,135)                  4.4 (56)
hold-7       5.9 (7,122)                   6.9 (18)
hold-8       10.8 (7,090)                  5.9 (17)
===========  ============================  ============================

::

    -11.74  g_bank[3].u_feat_bank.u_macro/wd_in[101] (flow 17.06, sign-off 5.32)
    -11.10  g_bank[3].u_feat_bank.u_macro/addr_in[2] (flow 27.50, sign-off 16.40)

The shortfall is largest at the feature bank pins of g_bank[3]. The macro's
clock runs on two buffers of its own from high in the tree, and sign-off's
extraction gives that clock path about 6 ps more than the flow's
(223.7 ps against 217.5 ps at the macro's clk pin in hold-6), mostly on the
long trunk wires. The margin is the largest shortfall over all layouts,
11.7 ps, rounded up to 12 ps. Margins of 7 and 8 ps each came from one
layout and left 5.0 and 2.2 ps at sign-off, which passes but does not cover
the next layout. hold-7 repaired to 12 ps with 486 hold cells.

Delay cells
-----------

hold-8 allows HB1xp67 to HB4xp67 (RVT) in hold repair alone. A repair of
setup and hold together is split, setup first, so that the delay cells are
allowed only while hold is repaired. The hold cells fell from 486 to 437
(261 HB1xp67, 112 HB2xp67, 43 HB3xp67, 5 HB4xp67, 16 buffers) and their
area from 40.2 to 28.9 um2. The router started at 2,813 violations against
2,712 and ended with none in both runs.

Sign-off of hold-8
------------------

The committed state (378e9b5) built again gave the same DEF as hold-8. Its
slack group passed 54 of 54 items. Slack in ps:

=======  =======  =====  =======  =====
Mode     Setup    Hold   Setup    Hold
         SS       SS     FF       FF
=======  =======  =====  =======  =====
func        35.2   15.4    315.6    8.0
shift    4,943.8   15.4  5,478.0    8.0
capture  5,233.0   15.4  5,484.6    8.0
=======  =======  =====  =======  =====

The worst hold path at FF is g_bank[3].u_merge.channel[101] to
g_bank[3].u_feat_bank.u_macro/wd_in[101], and at SS
g_bank[0].u_merge.channel[18] to the scan input of
g_bank[3].u_merge.channel[51]. Output hold is 97.6 ps at SS and 40.9 ps at
FF (scan_out[1]), output setup in func 57.8 ps.

``make scan-check`` on the final layout traced 8,698 of 8,698 scan flops
with no chain fault and shifted all 16 chains (16 passed, 0 failed, SCAN
PASS). The hand-off's scan table, run alone, found one clock on each chain
(15 on clk_core, 74 flops on pclk) and no fault, and both synchronizer
first stages are followed by their second stage.

Not done
--------

The whole sign-off was not run: only its slack group, so the electrical,
clocks, crossings, DRC and the other groups have not seen these layouts.
The hand-off views were not written. The margin rests on five layouts, and
the clock path to the macros, which the flow extracts about 6 ps short,
sets it. Matching the flow's extraction of the clock trunks to sign-off's
would let the margin fall, and was not tried. The cause tables still time
the fast corner first with the slow role's derates, as the flow used to,
and then with the fast role's. hold-6 was built with the margin set to
8 ps in the flow's settings and is not a commit.
