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


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Func mode
     - Shift mode
     - Notes
   * - clk_core
     - 1.25 ns (800 MHz)
     - 10 ns
     - Same clock as the stream neighbours at both edges. Uncertainty 35 ps
       setup and 8 ps hold is assumed at the block's pin.
   * - pclk
     - 10 ns (100 MHz)
     - 10 ns
     - Asynchronous to clk_core. Uncertainty 300 ps setup and 8 ps hold.

Both clocks must run while either reset is asserted, because the resets take
effect through synchronizers. The block handles its own crossings between
clk_core and pclk, so the chip constraints treat the two clocks as
asynchronous and need no exception into the block.


Resets
======

rst_core_n resets the clk_core domain and presetn the pclk domain. Both may
be asserted and released at any time, independently and asynchronously to the
clocks. Each takes effect two to three cycles of its own clock after the pin
changes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Minimum low time with both clocks running
   * - rst_core_n
     - 32 clk_core cycles and 4 pclk cycles, 40 ns in func mode
   * - presetn
     - 4 pclk cycles

At power-on, assert both resets, start both clocks, keep the resets low for
the times above, and release them in either order. The core then clears its
table, which takes about 260 clk_core cycles, and raises s_cur_tready within
300 cycles. APB accesses can start once presetn has been released. Until
the pclk side has left reset they are held with wait states, and until it has
seen the core leave reset they end with pslverr and no effect.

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
An access in progress is abandoned. If it was a write, read the register
back after the reset, because the write may or may not have taken effect.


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
wrap. A write clears a counter. OVERFLOW_SEEN, RANGE_SEEN and DRAIN_ERR in
STATUS are sticky and cleared by writing 1. DRAIN_ERR set means a fault of
the block, and the output of that tile is not to be trusted.


Floorplan and pins
==================

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Edge
     - Ports
     - Neighbour budget (func mode)
   * - West
     - s_cur and s_prior interleaved bit by bit, 584 pins on M4 and M6
     - 500 ps outside the block, both directions
   * - East
     - m_out, 292 pins on M4 and M6
     - 625 ps outside the block, both directions
   * - North
     - APB, clocks, resets, scan, 119 pins on M5 and M7 (clk_core on M7 at
       the middle of the edge)
     - APB and scan 4.0 ns each way, resets asynchronous
   * - South
     - none
     -

The stream pins are spread evenly along their edges, with tdata in bit order
from south to north and the handshake pins in the middle. The die is a 3:2
rectangle sized by the floorplan script from the synthesized netlist. The
plan's estimate was 234.9 by 156.6 um, and the first synthesis gives fewer
cells than planned, so the block will be smaller (*VTA specification*,
sections *Size* and *Floorplan*). The input sources should sit against the
west edge and the output consumer against the east edge, because the budgets
leave little wire outside the block. Each port is modelled with a BUFx4
driver and a 5 fF load.
Signal routing inside the block uses M1 to M7, and M8 and M9 carry its power
grid.

Scan
----

The block has 16 scan chains between scan_in[k] and scan_out[k]. Chains 0 to
14 are on clk_core and chain 15 on pclk. Shift mode has scan_en and
test_mode at 1 and both clocks at 10 ns. In shift mode each reset acts
straight from its pin. scan_en and test_mode must be 0 and static in
functional operation.


Power
=====

The block has one supply pair, VDD and VSS. Its power pins are the M9 straps
of its M8 and M9 mesh. The power grid is designed with these assumptions:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Load
     - Power
     - Basis
   * - Feature banks, 4 x fakeram7_256x256
     - 4 x 5 mW
     - assumption
   * - Key banks, 4 x fakeram7_256x32
     - 4 x 1.5 mW
     - assumption
   * - Standard cells
     - from the workload run's activity
     - power analysis not yet run

IR drop
-------

Static IR drop inside the block is held to 3% per rail, measured from the
block's power pins on M9 with those pins at the ideal supply.
The drop of the chip's grid from its bumps to those pins adds to it, so the
chip's budget for that path is its total allowance less the block's 3%. The
block's analysis holds only if the chip grid connects to the block's M9
straps along their whole length.


Hand-off views
==============

``make handoff`` builds every view from a clean checkout into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - View
     - File
     - Contents
   * - GDS
     - vta.gds
     - Layout of the block with the macros merged
   * - LEF
     - vta.lef
     - Abstract with the outline, pins, power pins on M9 and obstructions
   * - Liberty
     - vta_slow.lib, vta_fast.lib
     - Timing model of the block at the slow and fast corners in func mode
   * - Netlist
     - vta.v
     - Verilog netlist after routing, with the scan chains
   * - SPEF
     - vta.spef
     - Extracted parasitics of the routed block
   * - SDC
     - vta.sdc
     - Constraints for func and shift mode (VTA_MODE), slow and fast corner
       (VTA_ROLE)
   * - Grade
     - grade.tcl
     - The aging derate, the transition limits and the clock layer rule,
       written from the installed kit, read by vta.sdc through VTA_GRADE
   * - Layer report
     - vta_clock_layers.rpt
     - Clock wiring by layer, showing nothing below M6 above the leaf buffers
       except pin access

Each timing model is written with only its own corner loaded and with the
inputs driven ideally, so the level above adds its own driver once. The
models leave out the exceptions that name -through or -to points, so they
can be tighter than the block's own timing.

The views carry the status of the build they come from. Until sign-off
passes, the repository's README lists what is pending.
