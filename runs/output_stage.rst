Output stage beside the east pins
=================================

All runs below are ``make final`` with FLOW_THREADS=4 and SYNTH_THREADS=4,
followed by ``make output-stage``. Distances are Manhattan, from each m_out
output pin to the centre of the register behind it (through repeaters and at
most one gate, so o_valid for m_out_tvalid). The net span of a pair is the sum
of the pin box half perimeters of the nets between register and pin. Slack is
at the slow corner in func mode. At placement and after the clock tree it is
taken on placement parasitics, and after global routing and at the end it is
the figure that the routing session printed (``global route:`` and
``final:`` lines of the stage logs).

Runs
----

outstage-0
   Commit 491e1be, the release layout with the reports added. It reproduces
   the release figures: 60,504 standard cells, and the final worst path
   u_drain.o_data[163] to m_out_tdata[163] at -0.7 ps in the flow's estimate,
   with 17 cells and 304.6 um of net span after the register.

outstage-1
   Not committed. The output and skid registers held at their pins through
   global placement, the east column region kept, and the port buffers moved
   into it before the resizer. Registers were 3.9 um from their pins at most
   after placement but 13.6 um after the clock tree step. The region kept
   the column's clock and scan enable leaf buffers out, so they stood west
   of it. Clock tree WNS +22.4 ps, global route +20.4 ps, final +29.3 ps,
   57,320 cells. Dropped for outstage-2.

outstage-2
   Commit 4bfcdac. The registers held as in outstage-1, with no region.

Cause
-----

Feature bank 3 fills the west side of the east column from y = 34.56 to
118.56 um, so the selection register (s_data) can only stand north or south
of it. Its order broadly follows the pin order (low bits south, high bits
north), so the pin order is not what separates register and pin. The east
column region acted as a fence. The port buffers added by global placement
are outside its group, and none of the 208 found on the output nets of
outstage-0 was placed in the column. They stood at its ends, and the output
and skid registers, pulled by them and by s_data, followed. The middle of the
column stayed almost empty, registers stood up to 135 um from their pins, and
the nets between ran along the column inside the 625 ps output budget.

Cell area east of x = 219.12 um in 30 um bands from the south, as a share of
the column (placed DEF):

==========  =====  =====  =====  =====  =====
Run         0-30   30-60  60-90  90-120 120-150
==========  =====  =====  =====  =====  =====
outstage-0  45%    13%    4%     6%     38%
outstage-2  28%    33%    32%    35%    30%
==========  =====  =====  =====  =====  =====

In outstage-0 no clock leaf buffer and no scan enable leaf buffer stood in
the column (29 and 45 just west of it). In outstage-2 28 and 35 stand in it.

m_out_tready reaches 583 registers first: 288 o_data, 288 k_data, o_valid,
k_valid, o_last, o_user, k_last, k_user and advance. The o_ and k_
registers stood on average 64.4 um from the tready pin in outstage-0 (at
most 84.5 um) and 40.4 um in outstage-2 (at most 78.1 um), in the final DEF.

Change
------

Before the first global placement, each register behind an east output is
set at the east end of the row at its pin's height, with its skid register
(k_ for o_) just west of it, and both are held (FIRM) until the step before
the resizer frees them. The pin heights come from the same procedure as the
pin script. The east column region is gone, so the port buffers, clock
buffers and scan enable buffers can stand beside their loads. The advance
register is left to the placer, because it also drives the capture gates
and the feature banks' enables across the drain.

Results
-------

===========================================  ===================  ===================
Figure                                        outstage-0           outstage-2
===========================================  ===================  ===================
Longest register to pin, placement (um)      131.7 (tdata[287])   3.0
Longest register to pin, global route (um)   135.1 (tdata[287])   3.1
Mean register to pin, global route (um)      37.4                 2.3
Pairs beyond 10 um, global route             269 of 291           0
Longest net span, placement (um)             256.2 (tdata[151])   24.8 (tdata[283])
Longest net span, final DEF (um)             534.2 (tdata[172])   24.6 (tdata[283])
Worst 10 net spans, final DEF (um)           534.2 to 303.2       24.6 to 5.5
m_out_tdata[163], final: distance, span      54.7, 304.6 um       2.7, 2.6 um
m_out outputs, placement (ps)                +178.4               +147.6, data +380.1
m_out outputs, clock tree (ps)               -2.5 (tdata[154])    +69.2, data +328.6
m_out outputs, global route (ps)             -20.6 (tdata[163])   +92.2
m_out outputs, final (ps)                    -0.7 (tdata[163])    +109.1
m_out_tready, placement (ps)                 +97.7                +158.7
m_out_tready, clock tree (ps)                -35.8 (o_data[93])   +62.4
m_out_tready, global route (ps)              +91.8                +51.2
m_out_tready, final (ps)                     +95.4                +58.5
m_out_tready to advance, clock tree (ps)     +9.4                 +79.7
Design WNS, clock tree (ps)                  -35.8                +42.6
Design WNS, global route (ps)                -20.6                +47.5
Design WNS, final (ps)                       -0.7                 +48.3
Fast hold WNS, final (ps)                    +12.2                +10.4
Standard cells, final                        60,504               58,547
DRC after detailed routing                   0                    0
===========================================  ===================  ===================

In outstage-2 the worst m_out output path is no longer a data bit but
u_core_reset.stage2 to m_out_tvalid, through the reset tree and the AND of
o_valid with the reset. The worst path of the design moves to the pose
(u_pose.high_sum[42]). The tready paths lose about 40 ps against outstage-0
after global routing, with the enables now spread over the whole column
rather than at its two ends. The net span of tdata[283] to [287] is longer
than the others (up to 24.6 um); s_data holds zero in those bits.

Lines from the stage logs of outstage-2::

   clock tree: slow setup m_out outputs    69.2 ps, u_core_reset.stage2$_DFF_P_/QN to m_out_tvalid
   clock tree: slow setup m_out_tready     62.4 ps, m_out_tready to u_drain.k_valid$_DFF_P_/D
   global route: slow setup wns    47.5 tns       0.0 ps, worst at u_pose.high_sum[42]$_DFF_P_/D
   final: slow setup wns    48.3 tns       0.0 ps, worst at u_pose.high_sum[42]$_DFF_P_/D

Checks run on outstage-2: ``make floorplan-check`` and ``make final-check``
(7 passed, SLVT 2.8%), and ``make equivalence`` on the placed netlist
(equivalent, exit 0). The stream pins are where they were. The pin placer
put 106 of the north pins elsewhere on the north edge, some on the other of
M5 and M7, since the placement under them changed.

Not run or open
---------------

- The sign-off command was not run, so the release's sign-off slack of
  +24.6 ps on m_out_tdata[163] has no counterpart yet, and ``make
  worst-paths`` was not run, since it needs the hand-off views.
- Fast hold at the end is +10.4 ps, below the 12 ps hold margin, at a scan
  input of the merge forwarding register (outstage-0: +12.2 ps). It was left
  to the hold work.
- A database read back after global routing gives other parasitics than the
  routing session. In outstage-0 it gave -33.4 ps on m_out_tdata[163] against
  -20.6 ps in the session, so only the session's figures are used there.
- The advance register stands 149 um from the tready pin. Holding it at the
  pin was not tried.
- The scan shift simulation and the clock figures were not run on
  outstage-2.
