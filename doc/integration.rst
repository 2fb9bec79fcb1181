=======================
VTA integration notes
=======================

The VTA is one hardened block per fusion pipeline, placed four times on the
SoC. Each instance aligns the voxels of one lidar tile at a time, takes the
current and prior frames on two AXI4-Stream inputs at its west edge, sends
the aligned table on one AXI4-Stream output at its east edge, and is
configured over APB3 at its north edge. The instances share nothing. The
behaviour at the ports and registers is specified in *VTA ports and
registers*, and the floorplan and clocking in *VTA specification*.

Release 1.2 (commit a93533c) is an ECO on the layout of release 1.1 (commit
0c14e7c). It added six cells and changed no other cell, the clock tree
included. Figures that name signoff-9 come from the sign-off run of release
1.2's layout, which passed all 30 of its checks (SIGNOFF PASS). Other figures
were measured on release 1.1, in signoff-7 or on its hand-off views.
*Release 1.2* and *Release 1.1* in the runs folder record the runs.

Release 1.3 (commit 63a7dbc) is the 937.5 MHz grade of release 1.2, for SoCs
that run clk_core at 1.066 ns, in the same footprint. Unless a section says
otherwise, these notes hold for both grades, and section *Release 1.3, the
937.5 MHz grade* gives what differs. *Release 1.3* in the runs folder records
its runs.

Release 1.4 is a new base of the 800 MHz grade in the same footprint, laid
out anew with spare cells for metal-only changes and with release 1.3's
refusal window after a core reset. Section *Release 1.4, the 800 MHz base
with spare cells* gives what differs from release 1.2, and *Release 1.4* in
the runs folder records its runs. Release 1.4.1 changes release 1.4 in metal
alone, and its section gives the masks that change.


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Die
     - 229.230 x 152.820 um (35,031 um2), west and east the short edges
   * - Core
     - 227.070 x 150.660 um, 1.08 um inside every edge, 558 rows
   * - Signal layers
     - M1 to M7
   * - Supply layers
     - M8 and M9, with the power pins on M9
   * - Orientation
     - R0

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 12 30

   * - Edge
     - Ports
     - Pins
     - Layers
     - Order
   * - West
     - s_cur and s_prior, interleaved bit by bit
     - 584
     - M4, M6
     - tdata in bit order from south to north, handshake pins in the middle
   * - East
     - m_out
     - 292
     - M4, M6
     - as on the west edge
   * - North
     - APB (81), clk_core, pclk, rst_core_n, presetn (4), scan_en,
       test_mode, scan_in, scan_out (34)
     - 119
     - M5, M7
     - clk_core on M7 at the middle of the edge, the others placed by the
       pin placer
   * - South
     - none
     -
     -
     -

The stream pins are spread evenly along their edges, 2 um clear of each
corner, and alternate between M4 and M6. Each instance is placed in R0 with
its west edge facing the stream sources, its east edge facing the consumer
and its north edge toward the APB and the clocks. The port budgets leave
little wire outside the block, so the sources and the consumer should sit
against those edges. Only R0 has been checked. A turn by 90 degrees is not
possible, because the stream pins are on the horizontal layers, and a
mirrored instance would need its pins and M9 straps checked against the
chip's tracks and power grid.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 20 34

   * - Clock
     - Func mode
     - Shift mode
     - Uncertainty setup, hold
     - Tree
   * - clk_core
     - 1.25 ns (800 MHz)
     - 10 ns
     - 35 ps, 8 ps
     - LVT buffers, from the pin at the middle of the north edge
   * - pclk
     - 10 ns (100 MHz)
     - 10 ns
     - 300 ps, 8 ps
     - LVT buffers, a small tree over the APB block

clk_core is the same clock as the stream neighbours at both edges. pclk is
asynchronous to clk_core. The block handles its own crossings between them,
so the chip constraints treat the two clocks as asynchronous and need no
exception into the block. Above the leaf buffers, the clock nets are routed
on M6 and M7 only, apart from pin access. The worst clock transition is
25.4 ps at TT, against the limit of 45 ps. A BUFx16f in the row under the
clk_core pin drives the tree, so the driver outside the block sees only that
buffer's input.

The insertion delays and the skew of each port group below come from
``make clock-figures`` on the release layout, with the sign-off parasitics,
one corner a session. Least and most are the earliest and latest arrival
at the sinks, and skew is the spread of the latest arrival within the group.

.. list-table::
   :header-rows: 1
   :widths: 10 12 34 10 11 11 12

   * - Corner
     - Clock
     - Sinks
     - Count
     - Least (ps)
     - Most (ps)
     - Skew (ps)
   * - SS
     - clk_core
     - registers
     - 8,548
     - 274.6
     - 360.8
     - 28.7
   * - SS
     - clk_core
     - macro clock pins
     - 8
     - 273.2
     - 348.2
     - 16.4
   * - SS
     - clk_core
     - registers of s_cur and s_prior
     - 1,832
     - 276.0
     - 356.0
     - 16.5
   * - SS
     - clk_core
     - registers of m_out
     - 292
     - 275.5
     - 348.8
     - 12.4
   * - SS
     - pclk
     - registers, those of the APB ports within 0.8 ps
     - 78
     - 87.2
     - 107.2
     - 0.8
   * - FF
     - clk_core
     - registers
     - 8,548
     - 159.1
     - 207.6
     - 24.6
   * - FF
     - clk_core
     - macro clock pins
     - 8
     - 162.1
     - 202.9
     - 17.2
   * - FF
     - clk_core
     - registers of s_cur and s_prior
     - 1,832
     - 162.6
     - 201.1
     - 13.3
   * - FF
     - clk_core
     - registers of m_out
     - 292
     - 164.2
     - 200.7
     - 12.5
   * - FF
     - pclk
     - registers
     - 78
     - 50.4
     - 59.6
     - 1.1

The port budgets count from the mean arrival at the block's port registers,
which sign-off measured at 315.5 ps for clk_core at SS (181.2 ps at FF), with
no port register more than 12.1 ps from it. The level above balances its
stream neighbours to that mean.


Resets
======

rst_core_n resets the clk_core domain and presetn the pclk domain. Both are
asynchronous at the pins and may be asserted and released at any time,
independently. Each passes two plain flops of its own domain on assertion as
well as on release, so it takes effect two to three cycles of its own clock
after the pin changes. Both clocks must run while either reset is asserted,
because the resets act through these synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Reset
     - Domain
     - Minimum low time with both clocks running
   * - rst_core_n
     - clk_core
     - 32 clk_core cycles and 4 pclk cycles, 40 ns in func mode
   * - presetn
     - pclk
     - 4 pclk cycles

At power-on, assert both resets, start both clocks, keep the resets low for
the times above, and release them in either order. The core then clears its
table, which takes about 260 clk_core cycles, and raises s_cur_tready within
300 cycles. APB accesses can start once presetn has been released. Until
the pclk side has left reset they are held with wait states, and until it has
seen the core leave reset they end with pslverr and no effect.

In shift and capture modes (test_mode at 1) each reset acts straight from
its pin, and the tester changes it only while both clocks are stopped.

Core reset during operation
---------------------------

A core reset alone loses the tile in progress and returns every register to
its default (identity pose, age limit 3, counters 0, ONE_POSE 0). The APB
side is not affected, but an access that meets the reset ends with pslverr.
Before rst_core_n is released, the system must:

* make both stream sources abandon the interrupted tile and start again at the
  first s_cur beat of that tile
* make the m_out consumer discard the beats of the partial output tile
* reprogram CTRL, AGE_LIMIT and the pose once the core is out of reset

The block lowers its tready outputs and m_out_tvalid within three clk_core
cycles of the reset and keeps them low until init has ended, so a source or
consumer that also resets with rst_core_n needs no other handshake.

APB reset during operation
--------------------------

A pclk reset alone leaves the core running with its registers and counters.
An access in progress ends as *VTA ports and registers*, section *APB
bridge at resets*, gives. If it was a write, read the register back after
the reset, because the write may or may not have taken effect.

A read-back cannot serve COMMIT, which reads 0. STATUS.COMMIT_PENDING reads
0 both when a cut write to COMMIT had no effect and when a prior phase that
waited for it consumed it at once, and a second commit in that case gives
every later tile the pose of the tile before it. A cut write to COMMIT has
taken effect if COMMIT_PENDING reads 1, or if the prior phase that waited
for it no longer waits (POSE_WAIT reads 0, or PHASE or TILE_COUNT shows that
the tile has gone past that phase). Otherwise COMMIT can be written again.


Programming
===========

Pose values
-----------

The rotation coefficients are the matrix entries times 2^14, rounded, in
signed 16-bit form, so 0x4000 is 1.0 and the range is -2.0 to just under 2.0.
The translation is in voxel units times 2^14, in signed 24-bit form, so the
range is -512 to just under 512 voxels. The rotation is about the tile
origin. To rotate about a centre c, program t' = t + c - R c. The age limit
is the largest age, after the increment, that a prior-only cell may have and
still be sent.

Pose per tile
-------------

For a pose on every tile, set CTRL.ONE_POSE to 1 before the first tile that
is to have its own pose. Then, for each tile in order:

1. Wait until STATUS.COMMIT_PENDING is 0.
2. Write ROT_0 to ROT_8, TRANS_0 to TRANS_2 and, if it changes, AGE_LIMIT.
3. Write 1 to COMMIT.

The prior phase of each tile waits, with STATUS.POSE_WAIT set and
s_prior_tready low, until its commit is written, and consumes exactly one
commit. The pose for the next tile can be written as soon as COMMIT_PENDING
reads 0, which happens when the prior phase of the current tile starts, so
the APB sequence can run a full tile ahead of the streams. A write to the
pose, the age limit or COMMIT while a commit is pending ends with pslverr and
no effect, and can be repeated once COMMIT_PENDING is 0.

Occasional pose changes
-----------------------

With ONE_POSE at 0, a committed pose is used from the start of the next prior
phase and stays active until the next commit. This suits a fixed pose or one
that changes rarely, but ties no commit to a given tile.

Counters and status
-------------------

CNT_TILES, CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED are 32-bit counters that
wrap, except that from release 1.4.1 the three error counters hold at
0xFFFFFFFF. A write clears a counter. OVERFLOW_SEEN, RANGE_SEEN and DRAIN_ERR in
STATUS are sticky and cleared by writing 1. DRAIN_ERR set means a fault of
the block, and the output of that tile is not to be trusted.

From release 1.2, EXPIRED_SEEN (STATUS[19]) is sticky in the same way and is
set by every slot dropped as expired, so one read of STATUS per tile tells
whether CNT_EXPIRED needs reading. A read that shows the tile's new
TILE_COUNT shows all of that tile's drops. To tie the bit to one tile, run
with ONE_POSE at 1 and, for each tile, read STATUS once TILE_COUNT has
advanced, write 0x0008_0000 to clear the bit, and only then write the next
tile's COMMIT. An expired drop is normal operation. Software written for
release 1.1 that treats any of STATUS[31:16] as an error must mask bit 19,
and software that clears the error bits should write 0x0007_0000, since a
write of 0x000F_0000 or 0xFFFF_FFFF also clears EXPIRED_SEEN.


Timing at the ports
===================

Each budget is the time outside the block, counted from the mean clock
arrival at the block's registers. The minimum input and output delays are 0.
Every input is driven by a BUFx4 and every port is loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 14 14 14 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - s_cur and s_prior (west)
     - clk_core
     - 500 ps
     - 500 ps
     - func, shift and capture
   * - m_out (east)
     - clk_core
     - 625 ps
     - 625 ps
     - func, shift and capture
   * - APB
     - pclk
     - 4.0 ns
     - 4.0 ns
     - func, shift and capture
   * - scan_in and scan_out 0 to 14
     - clk_core
     - 4.0 ns
     - 4.0 ns
     - shift and capture, and 500 ps in func
   * - scan_in and scan_out 15
     - pclk
     - 4.0 ns
     - 4.0 ns
     - shift and capture, and 500 ps in func
   * - scan_en
     - clk_core
     - 4.0 ns
     -
     - shift, constant in func and capture
   * - rst_core_n, presetn
     - clk_core, pclk
     - 0
     -
     - every mode, under the exceptions below

The constraints hold these exceptions.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Exception
     - Reason
   * - scan_en and test_mode set to 0 in func, test_mode set to 1 and the
       scan flops' enable pins set to 1 in shift, scan_en set to 0 and
       test_mode to 1 in capture
     - Each mode is timed with its test controls static. In func the scan
       flops take functional data, the clock gates follow their enables and
       the resets pass their synchronizers. In shift the chains are
       selected and the resets come straight from their pins. scan_en's
       value is set at the scan flops rather than at the port, so that the
       clock gates see scan_en as a timed input and pass the clock in the
       kit's Liberty. In capture the flops take functional data, the clock
       gates follow their enables and the resets come straight from their
       pins.
   * - A maximum delay of one clk_core period from rst_core_n and presetn,
       clock latency ignored, and no hold check from them
     - The resets are asynchronous. In func they reach only the two-flop
       synchronizers, and in shift and capture the tester changes them only
       while both clocks are stopped.
   * - A maximum delay of one clk_core period from pclk to clk_core and from
       clk_core to pclk, clock latency ignored, and no hold check between
       them
     - The clocks are asynchronous. Request and acknowledge of the APB
       bridge pass two-flop synchronizers, and the words beside them are
       held while those are high. One core period is less than the two
       receiving cycles of a synchronizer in either direction.

In signoff-9 the slow corner (SS, func) met setup by +65.9 ps and hold by
+14.4 ps, and the fast corner (FF) met hold by +8.2 ps (+8.4 ps in
signoff-7). Shift mode met setup by +5.00 ns and capture mode by +5.24 ns,
and both met hold by +8.2 ps at FF.

The SRAM macros have only a typical timing view. The constraints derate
their delays by 10% either way in place of corner views, with the aging
factor on top at the slow corner (1.166 late). The slack of every path
through a macro, and every arc of the block's timing models that passes a
macro, is therefore an estimate.


Scan
====

The block has 16 scan chains between scan_in[k] and scan_out[k]. Every flop
is on a chain except the six of the reset synchronizers, and no chain
changes clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chains
     - Clock
     - Flops in each chain
   * - 0 to 14
     - clk_core
     - 569 to 571, 8,547 together (chain 9 has 571 from release 1.2, and
       the 15 chains 8,546 in release 1.1)
   * - 15
     - pclk
     - 74

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 16 16 32

   * - Mode
     - scan_en
     - test_mode
     - clk_core
     - pclk
     - Resets
   * - func
     - 0
     - 0
     - 1.25 ns
     - 10 ns
     - through their synchronizers
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - held high, straight from the pins
   * - capture
     - 0
     - 1
     - 10 ns
     - 10 ns
     - straight from the pins

scan_en and test_mode must be 0 and static in functional operation. In shift
mode both clocks run at 100 MHz, every clock gate is held open by scan_en,
and a load of the longest chain takes 571 cycles (5.71 us), 570 in release
1.1. The chains are
stitched by place after the first global placement. Each chain covers a slab
of the die from west to east, running south on the slab's west half and back
north on its east half, so both of its ends lie near the north pins. The
first stage of a synchronizer is always followed by its second stage in the
chain. Each flop passes its scan data on inverted, and whether a chain
inverts depends on the count of its flops and inverters. The scan chain table
of the hand-off gives the polarity of each chain.

In capture mode both clocks come from the tester at 100 MHz, every flop takes
its functional data and the clock gates follow their functional enables.
Capture has constraints of its own and is signed off at both corners.


Power
=====

The block has one supply pair, VDD and VSS. Its power pins are the M9 straps
of its grid, 1.6 um wide and running north to south, with a VDD and VSS pair
every 10.8 um (21 straps of each net). The M8 straps below them run east to
west at the same pitch. The chip grid must connect to every M9 strap along
its whole length, because the block's IR analysis holds each strap at the
ideal supply.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Load
     - Power
     - Basis
   * - Feature banks, 4 x fakeram7_256x256
     - 4 x 5 mW
     - specification, for the static IR analysis
   * - Key banks, 4 x fakeram7_256x32
     - 4 x 1.5 mW
     - specification, for the static IR analysis
   * - Whole block at TT, with the activity of the workload run
     - 44.4 mW
     - signoff-9

The macro figures are the specification's, not figures of the macros' own
views, so the power of the block and its IR drop are estimates.

IR drop
-------

The block is held to a static IR drop of 3% per rail, measured from its M9
pins with the pins at the ideal supply. signoff-9 measured 0.91% on VDD and
0.94% on VSS on the release 1.2 layout, as signoff-7 did on release 1.1.
Drops add through the levels of the hierarchy, so the 3% is the
block's share of the chip's allowance, and the chip's grid from its bumps to
the block's pins must stay within the chip's total allowance less 3%.


Hand-off views
==============

``make handoff`` builds the views from the final database of a layout and
from its sign-off run, into the ``handoff`` folder of the build. It stops
unless that run passed and read the same layout and constraints.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Contents
   * - GDS
     - vta.gds
     - Layout of the block. The SRAM macros are empty cells of their own
       names, since the kit has no layout for them, and the chip's GDS merge
       must bring theirs. Every layer is one of the kit's layer map.
   * - LEF
     - vta.lef
     - Abstract with the outline, pins, power pins on M9 and obstructions
   * - Liberty
     - vta_slow.lib, vta_fast.lib
     - Timing model of the block in func mode at the slow and fast corners
   * - Netlist
     - vta.v
     - Verilog netlist after routing, with the scan chains
   * - SPEF
     - vta_slow.spef, vta_fast.spef
     - Parasitics of the routed block, as sign-off extracted them for each
       corner
   * - SDC
     - vta_func.sdc, vta_shift.sdc, vta_capture.sdc
     - Constraints of each mode for the routed block, at the slow or fast
       corner (VTA_ROLE). Each reads the grade beside it unless VTA_GRADE
       names another.
   * - Grade
     - grade.tcl, write_grade.tcl
     - The derates, the transition limits and the clock layer rule, and the
       script that writes them from the installed kit
   * - Layer report
     - vta_clock_layers.rpt
     - Clock wiring by layer, showing nothing below M6 above the leaf buffers
       except pin access
   * - Scan chains
     - vta_scan_chains.txt
     - Clock, length and polarity of each chain, with its ports and its
       first and last flop
   * - Manifest
     - vta_manifest.txt
     - Release, commit, sign-off run with its verdict and slack, and the
       mode, corner and checksum of each view

The SDC files read with the kit's Liberty and these views alone. The port
budgets count from the clock arrival at one register clock pin per clock and
corner (``-reference_pin``), the register nearest the mean arrival of its
clock in the routed layout, which ``make handoff`` finds with sign-off's
parasitics in one session for each mode and corner. The pins are listed at
the head of each file. ``VTA_ROLE`` names the corner, slow (the default) or
fast (for hold), and the clocks are propagated. Read with the kit's stock
Liberty, every endpoint of every mode is constrained (``check_setup`` is
clean), because shift sets scan_en's value on the scan flops' enable pins and
not at the port.

``make handoff-check`` reads every view once in a fresh session, as the level
above reads it. It reads each mode's constraints at both corners in a session
that can source no file but the views, and fails on any error or warning, on
any ``check_setup`` finding and on a hold path in capture through the logic
that test_mode reaches. ``make clock-figures`` measures the figures of
*Clocks*.

Each timing model is written in a session with only its own corner loaded and
with the inputs driven ideally, so the level above adds its own driver once.
The models leave out the exceptions that name -through or -to points, so they
can be tighter than the block's own timing.

Views of release 1.2
--------------------

Release 1.2 adds EXPIRED_SEEN by an ECO on the release 1.1 layout, so the
abstract already placed in the chip stays valid. Its views compare with
release 1.1's hand-off manifest as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Release 1.2 against release 1.1
   * - LEF
     - Equal byte for byte (``make eco-lef-check``). Outline, pins and
       obstructions do not change, and no floorplan update is needed.
   * - Grade
     - Equal.
   * - GDS
     - Changed. Six cells are added and 17 nets are routed again inside the
       block. Outline, pin shapes and layers are those of release 1.1.
   * - Netlist
     - Changed. It holds the six new cells, and chain 9 has 571 flops.
   * - Liberty
     - Changed. Both views are written again from the new netlist and
       parasitics, with the same ports and pins.
   * - SPEF
     - Changed, for the new cells and the rerouted nets.
   * - SDC
     - Changed only in the reference pins at the head of each file. The new
       register moved the mean clock arrival, so other registers are now
       nearest to it.
   * - Layer report
     - Changed in the leaf wiring below M6. Above the leaf buffers there is
       still no clock wire below M6 except pin access.
   * - Scan chains
     - Chain 9 has 571 flops and its scan_out is inverted against scan_in.

Integration must therefore take the new netlist, Liberty, SPEF, SDC and GDS,
and can keep the LEF.

Release 1.3, the 937.5 MHz grade
--------------------------------

Release 1.3 is a second grade of release 1.2 for SoCs that run clk_core at
937.5 MHz (1.066 ns), laid out anew in release 1.2's footprint. ``make
fast-handoff`` writes its views from its own layout and sign-off run, into
``build/fast/handoff``, with a manifest. Either grade can be placed in the
same place of the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - 937.5 MHz grade against release 1.2
   * - LEF
     - Equal byte for byte (``make fast-lef-check``): outline, pins, pin
       order and obstructions. The pins are restored from release 1.2's
       layout, and sign-off's frozen check holds them.
   * - Ports, registers, software
     - The same. Every cycle count of *VTA ports and registers* holds. The
       minimum core reset is 4 pclk cycles, which is 38 clk_core cycles at
       1.066 ns. After a core reset the core refuses, with pslverr and no
       effect, every request that starts in its first 14 cycles, which with
       resets of the minimum length is never an access that release 1.2
       serves.
   * - Clock
     - clk_core at 1.066 ns in func, 10 ns in shift and capture; pclk, the
       uncertainties, the port budgets and the grade rules unchanged. The
       mean clock arrival at the port registers is 308.4 ps at SS and 175.4 ps at FF (signoff-12), with no port
       register more than 9.3 ps from it.
   * - Liberty
     - New, at 1.066 ns, one corner a session. The timing arcs differ from
       release 1.2's, and the ports and pins are the same.
   * - SDC
     - Each mode's file sets VTA_CORE_PERIOD to 1066 at its head, with its
       own reference pins. The 800 MHz files give 1,250 ps.
   * - Power
     - 46.84 mW on the TT workload at 937.5 MHz, against 44.39 mW at 800
       MHz. The decap target is the 800 MHz one, since the charge switched
       per cycle does not change. IR drop 0.98% on VDD and 1.01% on VSS.
   * - Netlist, SPEF, GDS, layer report
     - New, from the grade's own synthesis and layout.
   * - Scan chains
     - The same 16 chains on the same ports and clocks, stitched again by
       location: chains 0 to 14 of 570 flops and chain 15 of 74, with their
       own polarities in the chain table.

The grade's own figures are those of its sign-off run, signoff-12, and the run
record *Release 1.3* gives them with the hand-off.

Release 1.4, the 800 MHz base with spare cells
----------------------------------------------

Release 1.4 replaces release 1.2 as the 800 MHz product's base. It runs the
same RTL as the 937.5 MHz grade, and it carries 88 groups of spare cells, so
that the fixes of later releases can be made in metal alone with the base
layers kept. ``make spare-handoff`` writes its views from its own layout and
sign-off run into ``build/spare/handoff``, with a manifest.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.4 against release 1.2
   * - LEF
     - Equal byte for byte (``make spare-lef-check``): outline, pins, pin
       order and obstructions.
   * - Ports, registers, software
     - The same at every reset of the minimum length. After a core reset
       the core refuses, with pslverr and no effect, every request that
       starts in its first 14 cycles, as the 937.5 MHz grade does. With
       resets of the minimum length that is never an access that release
       1.2 serves, so software needs no change. A core reset shorter than
       the minimum that cuts an access in its setup cycle now ends that
       access with pslverr, where release 1.2 could serve it.
   * - Clock
     - clk_core at 1.25 ns in func, 10 ns in shift and capture, as release
       1.2. The layout was closed at 1,140 ps, so the worst setup slack at
       1.25 ns is +187.9 ps (signoff-16), which later metal-only changes
       may spend.
   * - Liberty, SDC, SPEF, netlist, GDS, layer report
     - New, from the base's own synthesis and layout, with the same ports
       and pins. Each SDC sets VTA_CORE_PERIOD to 1250.
   * - Spare cells
     - 1,144 cells in 88 groups, listed with their type, group, place and
       tie net in ``vta_spare_cells.txt``, a view of its own. They drive
       nothing and are tied low, and a later metal-only release reads its
       spares from this table.
   * - Power
     - The spares take about 0.17 mW of the TT workload's power, mostly the
       clock pins of their 176 flops.
   * - Scan chains
     - The same 16 chains on the same ports and clocks, stitched again by
       location, with their own lengths and polarities in the chain table.
       The 176 spare flops are outside the chains.

The figures of release 1.4 are those of its sign-off run, and the run record
*Release 1.4* gives them with the hand-off.

Release 1.4.1, a metal-only change of release 1.4
-------------------------------------------------

Release 1.4.1 makes CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED saturate at
0xFFFFFFFF, with seven spare cells of release 1.4 and new wiring on M1 to M4
alone. A chip that carries release 1.4 takes it as a metal re-spin. ``make
metal-handoff`` writes its views from its own layout and sign-off run into
``build/metal/handoff``, with a manifest.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.4.1 against release 1.4
   * - Masks
     - M1, M2, M3, M4, V1, V2 and V3 change. The sign-off frozen check holds
       every cell and its place, the clock tree, and the wiring and fill of
       V0, V4 to V9 and M5 to M9 equal to release 1.4's, so the base layers
       and the upper metal keep their masks.
   * - LEF, ports, pins
     - Unchanged. The LEF equals release 1.2's byte for byte
       (``make metal-lef-check``).
   * - Registers, software
     - The three error counters hold at 0xFFFFFFFF. A write still clears
       them. CNT_TILES and TILE_COUNT wrap as before. Software that reads a
       counter as a difference of two reads must treat 0xFFFFFFFF as
       "at least that many".
   * - Liberty, SDC, SPEF, netlist, GDS, layer report, scan table
     - New, from the changed layout. The netlist, SDC and scan chains keep
       release 1.4's cells, ports and chains.
   * - Spare cells
     - ``vta_spare_cells.txt`` gains a last column, ``used_by``, that names
       the counter whose change took a cell (seven cells of groups 0, 32 and
       40), and "-" for the 1,137 cells still free.

Release 1.5, the four-entry derivative vta-lite
-----------------------------------------------

Release 1.5 is a derivative of release 1.4.1 with an in-flight buffer of
four entries, for SoCs whose fusion pipelines accept a standard tile of up to
2,400 cycles. It is a new base with spare cells in a smaller outline of its
own, so it does not drop into the footprint of releases 1.1 to 1.4.1. ``make
lite-handoff`` writes its views from its own layout and sign-off run into
``build/lite/handoff``, with a manifest and the spare cell table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Die
     - 226.800 x 151.200 um (34,292 um2), west and east the short edges,
       exactly 3:2
   * - Core
     - 224.640 x 149.040 um, 1.08 um inside every edge, 552 rows
   * - West pins
     - 584 on M4 and M6 in turn, from s_cur_tdata[0] at y = 2.124 um to
       s_prior_tdata[287] at y = 149.072 um, 0.252 um apart (0.504 um a layer)
   * - East pins
     - 292 on M4 and M6 in turn, from m_out_tdata[0] at y = 2.268 um to
       m_out_tdata[287] at y = 148.944 um, 0.504 um apart (1.008 um a layer)
   * - North pins
     - 119 on M5 and M7 at y = 151.200 um, from apb_pwdata[31] at
       x = 0.780 um to apb_paddr[0] at x = 225.996 um, with clk_core on M7 at
       x = 113.424 um
   * - Signal and supply layers, orientation
     - As release 1.4.1: M1 to M7, M8 and M9 with the power pins on M9, R0

``lite/pins.txt`` lists every signal pin's layer and shape. The pin sides and
the order of the pins along every edge are release 1.4's, which ``make
lite-pin-order`` checks against release 1.4's LEF. The positions differ:
the stream pins are spread again over the shorter edges, and each north pin
stands at release 1.4's x scaled by 0.9894, on a track of its layer, so a
chip that routes to release 1.4's north pins needs the same order at
slightly shorter pitches.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.5 against release 1.4.1
   * - LEF
     - New: the outline above, the pins at their new positions in the same
       order, and the obstructions of the new layout.
   * - Ports, registers, software
     - The same ports, register map, modes, resets and saturating counters.
       Only the throughput differs: the standard tile takes 1,928 cycles in
       the workload run, against 1,634, and the specification's limit at
       four entries is 2,400 cycles. The fixed latencies are the same.
   * - Clock
     - clk_core at 1.25 ns in func, 10 ns in shift and capture. The layout
       was closed at 1,140 ps, as release 1.4's, so later metal-only
       changes have the same margin to spend.
   * - Liberty, SDC, SPEF, netlist, GDS, layer report
     - New, from the derivative's own synthesis and layout. Each SDC sets
       VTA_CORE_PERIOD to 1250.
   * - Scan chains
     - The same 16 chains on the same ports and clocks, 509 to 511 flops on
       clk_core and 74 on pclk, so a load takes 5.11 us at 100 MHz.
   * - Spare cells
     - 1,144 cells in 88 groups, all free, in ``vta_spare_cells.txt``.

The figures of release 1.5 are those of its sign-off run, and the run record
*Release 1.5* gives them with the hand-off.

Release 1.6, the key-protected derivative vta-ecc
-------------------------------------------------

Release 1.6 is a derivative of release 1.4.1 whose key words carry a code
that corrects one bit error, for SoCs whose safety case asks for protected
table memories. The key banks are fakeram7_256x34, and the feature banks are
not protected. It is a new base with spare cells in an outline of its own.
``make ecc-handoff`` writes its views from its own layout and sign-off run
into ``build/ecc/handoff``, with a manifest and the spare cell table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Value
   * - Die
     - 231.660 x 154.440 um (35,778 um2), west and east the short edges,
       exactly 3:2
   * - Core
     - 229.500 x 152.280 um, 1.08 um inside every edge, 564 rows
   * - West pins
     - 584 on M4 and M6 in turn, from s_cur_tdata[0] at y = 2.124 um to
       s_prior_tdata[287] at y = 152.336 um, about 0.258 um apart (0.515 um
       a layer)
   * - East pins
     - 292 on M4 and M6 in turn, from m_out_tdata[0] at y = 2.268 um to
       m_out_tdata[287] at y = 152.208 um, about 0.515 um apart (1.030 um a
       layer)
   * - North pins
     - 119 on M5 and M7 at y = 154.440 um, from apb_pwdata[31] at
       x = 0.780 um to apb_paddr[0] at x = 230.796 um, with clk_core on M7
       at x = 115.856 um
   * - Signal and supply layers, orientation
     - As release 1.4.1: M1 to M7, M8 and M9 with the power pins on M9, R0

``ecc/pins.txt`` lists every signal pin's layer and shape. The pin sides and
the order of the pins along every edge are release 1.4's, which ``make
ecc-pin-order`` checks against release 1.4's LEF. The stream pins are spread
again over the longer west and east edges, and each north pin stands at
release 1.4's x scaled to the new width, on a track of its layer.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Release 1.6 against release 1.4.1
   * - LEF
     - New: the outline above, the pins at their new positions in the same
       order, and the obstructions of the new layout.
   * - Ports
     - The same ports, modes and resets. No port is added.
   * - Registers
     - CNT_CORRECTED (0x090), CNT_UNCORRECTABLE (0x094) and ECC_INJECT
       (0x098) are added, and STATUS[20] is ECC_UNCORR_SEEN, W1C. Offsets
       0x090 to 0x098, which end with pslverr in release 1.4.1, are now
       mapped. The other registers are release 1.4.1's.
   * - Function
     - The same output for every tile without key errors. A key word with
       one bit error is corrected and written back, and the tile's output
       is unchanged. A word with two bit errors that the code detects is
       dropped as a lost slot, which loses its voxel and can end the tile
       with DRAIN_ERR (*VTA ports and registers*, section *Key protection in
       vta-ecc*).
   * - Throughput
     - The drain decides each row one cycle later, which adds a few cycles
       to a tile without errors (1,651 cycles against 1,634 in the workload
       run), and each corrected word adds about 2 cycles. The fixed
       latencies are the same.
   * - Clock
     - clk_core at 1.25 ns in func, 10 ns in shift and capture. The layout
       was closed at 1,140 ps, as release 1.4's, so later metal-only
       changes have the same margin to spend.
   * - Liberty, SDC, SPEF, netlist, GDS, layer report
     - New, from the derivative's own synthesis and layout. Each SDC sets
       VTA_CORE_PERIOD to 1250, and the grade script names the 256x34 key
       banks.
   * - Scan chains
     - The same 16 chains on the same ports and clocks, 583 or 584 flops on
       clk_core and 74 on pclk, so a load takes about 5.84 us at 100 MHz.
   * - Spare cells
     - 1,144 cells in 88 groups, all free, in ``vta_spare_cells.txt``.

Software can test the code in the field with ECC_INJECT. Between tiles it
writes one enabled position below 34 and a bank, runs a tile, and checks that
CNT_CORRECTED has grown by one and the output is as expected. A count that
stays the same can mean that the flipped word was rewritten before it was
read, so the test then runs again. A test of detection writes two different
positions below 34 whose columns sum to no column (for example bits 3 and
17), and expects CNT_UNCORRECTABLE to grow by one and ECC_UNCORR_SEEN to be
set. Such a tile loses the slot whose word was hit, so it should carry test
data only. The counters saturate and are cleared by a write.

Release 1.6.1, vta-ecc in release 1.6's footprint
--------------------------------------------------

Release 1.6.1 replaces release 1.6's layout of vta-ecc. The function at the
ports and registers, the synthesized netlist, the outline, the pins, the
macro places and the power grid are release 1.6's, and the abstract
``vta.lef`` equals release 1.6's manifest (``make ecc-lef-check``), so the
top-level floorplan and routing need no change. The Liberty views, SPEF,
GDS, final netlist, scan chain table and spare cell table are new and must
be taken together from ``build/ecc/handoff``. The scan chains keep their
ports and clocks, and their order follows the new placement. The estimated
power on the standard workload is higher than release 1.6's (see the release
record), which the SoC's power budget should take.

Release 1.7, the table changes of every product
------------------------------------------------

Release 1.7 replaces the layouts of the 800 MHz grade (release 1.4.1), the
937.5 MHz grade (release 1.3), vta-lite (release 1.5) and vta-ecc (release
1.6.1), with the same function at the ports and registers but for the slot
hash and the throughput. The new hash (*VTA ports and registers*, section
*Hash and probe order*) changes which slot a voxel takes, so the order of a
tile's output beats, which follows the slot order, differs from earlier
releases for the same input. Every consumer of the output stream must take
the beats of a tile in any order, or be held to the new hash. Compact tiles
no longer lose voxels to overflow, and standard tiles whose cells fall in one
bank after another meet the tile limit (*VTA ports and registers*, section
*Throughput*). In vta-ecc an error in an empty slot that a voxel takes
without reading it is overwritten uncounted, so CNT_CORRECTED and
CNT_UNCORRECTABLE can count fewer errors than release 1.6.1 for the same
upsets.

Each product keeps its outline, pins and pin order: the 800 MHz and 937.5
MHz grades in release 1.2's footprint, vta-lite and vta-ecc in their own
(``make spare-lef-check``, ``fast-lef-check``, ``lite-lef-check`` and
``ecc-lef-check``). Every other view is new and must be taken together from
the product's ``handoff`` folder. The 800 MHz grade is a new base with spare
cells, so release 1.4.1's metal-only change is part of its netlist. The
hand-off constraints refuse a grade whose typical-view macros are not the
design's memories, and vta-ecc's sign-off configuration names its own grade.

Release 1.7.1 replaces the 937.5 MHz grade's views again, with the same
ports, pins and function. Its in-flight entries load the beat that a ready
stream offers whether or not it is accepted, so the grade's clock power can
be higher than release 1.7's while a stream is ready and idle. The other
products' views are release 1.7's.

Release 1.8, the table changes of every product again
-----------------------------------------------------

Release 1.8 replaces the views of all four products again, with the same
ports, pins, pin order and registers. The slot hash changes again (*VTA
ports and registers*, section *Hash and probe order*), so a tile's output
beats come in another order than in release 1.7 for the same input, and a
consumer held to the hash must take the new one. Thin boxes no longer lose
voxels to overflow, and standard tiles whose inserts read their windows meet
the tile limit (*VTA ports and registers*, section *Throughput*). In vta-ecc a
window reads its key banks only up to the first slot that is free, so an
error in an empty slot that a voxel takes can go uncounted in more cases
than in release 1.7.

Release 1.9, the drain of the 800 MHz and 937.5 MHz grades
-----------------------------------------------------------

Release 1.9 replaces the views of the 800 MHz and 937.5 MHz grades, with the
same ports, pins, pin order, registers and output order. The drain reads a
key row and writes zeros into it in the same cycle, and passes the rows of a
group that no claim of the tile has marked, so standard tiles meet the limit
at IFB_DEPTH 5 and 6 as well (*VTA ports and registers*, section
*Throughput*). It uses the word that the key macro returns in that write
cycle, the row's word from before the edge, which is what fakeram7_256x32
gives. A macro that replaces the key banks must return the old word of the
row in a write cycle, or the grades need release 1.8's drain, which clears a
row in a second cycle. The drain still lasts at least 256 cycles, so the
earliest s_cur_tready after a tile is unchanged, while the empty beat of a
table without a live slot now leaves about 134 cycles after the s_prior
tlast instead of about 263 (the empty tile run of the release build). vta-lite and vta-ecc keep
release 1.8's views.

Open
----

* Macro timing, the power and the IR drop are estimates, for the reasons
  above.
* The DRC deck judges a sample of 74 of the die's 368 windows in each run. On
  the release 1.2 layout it ran five draws, signoff-9's and four more with
  other seeds, and on the grade's layout five draws likewise. The draws can overlap,
  and the windows outside them were not checked.
* Only R0 has been checked.
