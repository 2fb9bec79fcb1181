=================
VTA specification
=================

The VTA is a flat ASAP7 block, top module ``vta``, that aligns one lidar tile
of sparse voxels at a time. The current frame's voxels are inserted into a
hash table of 1,024 slots. Each prior-frame voxel is then moved by the
ego-motion pose and either merged into its match by per-channel maximum or
inserted with its age incremented. Finally the table is drained to the output
stream and cleared. The core runs on clk_core at 800 MHz. The pose, the age
limit and the counters are reached over APB3 on pclk at 100 MHz, which is
asynchronous to clk_core. Nothing is hardened separately.

Everything seen at the ports and registers, including the table semantics
and the outcome of every request that meets another, is specified in *VTA
ports and registers*. This document describes how the design meets it, and
its floorplan and clocking.


Units and pipeline
==================

Each unit is one module or a few, one module per file. The SRAMs, clock gates
and synchronizers sit behind the wrappers ``vta_sram_key``,
``vta_sram_feat``, ``vta_icg``, ``vta_sync`` and ``vta_reset_sync``.

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Unit
     - Work
     - Stages
   * - Input stage and in-flight buffer (``vta_in``, ``vta_ifb``)
     - Registered tready on both west streams. An accepted voxel takes a free
       entry, which holds its features, key, age and state until its feature
       write. IFB_DEPTH entries (4 to 7, planned at 6).
     - 1
   * - Pose transform (``vta_pose``)
     - Nine 16 by 9 bit signed products, three sums with translation and
       rounding, range check. Prior voxels only.
     - 3
   * - Hash and bank issue (``vta_issue``)
     - 10-bit hash, one row address per bank for a window of 4 slots, the key
       write queues, and the choice each cycle between a new probe, a second
       window, a replay and a key write cycle.
     - 1
   * - Key compare (``vta_compare``)
     - Reads the 4 slots of a window, replaces each by its queued key word if
       there is one, picks the match or the empty slot, asks for the second
       window, makes the claim.
     - 1 per window
   * - Merge (``vta_merge``, one per feature bank)
     - Reads the slot, takes the channel maximum and writes back in the next
       cycle, with same-slot forwarding. Inserts write without reading.
     - 2
   * - Drain and output (``vta_drain``)
     - Key row scan and clear, valid-slot queue, feature read, capture beside
       each bank, selection toward the east edge, output register and skid
       buffer.
     - 3 after the feature read
   * - APB slave and registers (``vta_apb``, ``vta_regs``)
     - APB3 on pclk, a four-phase bridge into clk_core, the registers,
       counters and STATUS.
     -
   * - Tile control (``vta_ctrl``)
     - Phases, init sweep, the count of valid unexpired slots, retirement
       tracking, pose take.
     -

A prior voxel is registered at the west edge (edge 0), transformed (edges 1
to 3), hashed (4), read from the key banks (5), compared and claimed (6),
read from its feature bank (7), and merged and written (8). That is 8 cycles
against the limit of 12, and the entry is held for 9. A current voxel skips
the transform, so its feature write is at edge 5 and its entry is held for 6
cycles. The spare cycles are not free. Every cycle added between acceptance
and the feature write lengthens the residence of every entry and costs
384/IFB_DEPTH cycles of the standard tile (see `Throughput`_), so at most one
register may be added on that path, and only where timing needs it.

A drained slot is read from its feature bank (edge f), captured beside its
bank (f+1), selected and carried east (f+2) and registered at the east edge
(f+3), which meets the limit of 4 cycles.


Memories and ordering
=====================

Banks and slots
---------------

Slot s (0 to 1,023) is held in bank s mod 4 at row s div 4, in the key bank
and the feature bank of that number. A window of 4 consecutive slots touches
every bank once, so each bank gets its own row address and the window is read
in one cycle. The probe bound of 8 slots is two windows.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Memory
     - Macro
     - Contents
   * - Key banks 0 to 3
     - fakeram7_256x32
     - Key word [31:29] spare (0), [28] expired, [27:25] age, [24] valid,
       [23:16] z, [15:8] y, [7:0] x
   * - Feature banks 0 to 3
     - fakeram7_256x256
     - 32 INT8 channels of the slot, channel c in bits 8c+7 to 8c

All eight macros are single-port and do one read or one write per cycle. The
kit's model gives an unknown word on rd_out after a cycle with ce_in low and
the old word in a write cycle, so read data is used only in the cycle after
its read, and anything that must survive longer is registered.

Key write queues and claims
---------------------------

Every probe window reads the key banks, so key writes wait in a queue per bank
of up to 4 entries, each holding a row and a key word. The depth is set by the
cycle model. Queued words are written one per bank in a key write cycle, a
cycle in which no window is read. Bank issue inserts a write cycle when a
queue is full, counting claims still in flight, or when no probe is waiting.
A key word is written only when it changes: on an insert, on a change of age
or expired mark, and on a drain clear. A match that changes nothing queues
nothing.

A queued key word is a claim. The compare stage compares the 4 slots of its
window against every queued word of the same bank, in parallel with the SRAM
read, and a hit replaces the SRAM word. The row compares use addresses
registered at issue, so only the final select follows the SRAM data. A claim
on a slot that already has a queued word updates that word in place, so a
slot never has two. A claim that updates a queued word in the cycle in which
that word is being written to its bank keeps the updated word in the queue
and writes it again in a later write cycle, because the bank has taken the
old word.

Claims are made in the compare stage, one per cycle, in arrival order.
Because slots are never freed during a tile, a key can sit in the second
window only if the first window was full when it was inserted, so a probe
that finds an empty slot in its first window never needs its second window.

Second windows and replays
--------------------------

When a probe finds neither a match nor an empty slot in its first window, its
second window is issued in the next cycle, and every younger probe already
issued is cancelled and issued again after it. A later voxel with the same key
therefore always sees the earlier claim and merges into the same slot. A
second window that also holds neither drops the voxel and raises the overflow
event. The result of a tile, including the slot order, equals processing its
voxels one at a time in arrival order, current stream first.

Feature queues
--------------

The feature banks are read for merges and drains and written for merges and
inserts. Each bank has a queue of feature operations, each holding a row, the
kind (insert or merge) and the in-flight entry. Operations of one bank are
done in claim order. The features of the voxel travel from its entry over the
feature bus to the channel register of its bank when the operation starts.
Bank issue counts the free places of each feature queue, including claims in
flight, and holds new probes rather than let the compare stage meet a full
queue.

If the compare stage must stall nonetheless, it keeps its 4 key words in a
register, and the younger probes already issued are cancelled and replayed as
for a second window. The compare stage never uses key words read in an
earlier cycle without that register.

Merge
-----

A merge takes 2 cycles of its bank. The slot is read in the first. In the
second, the read data passes the forwarding select, the 32 signed maximum
units with the incoming features and the insert or merge select straight into
the bank's write data, and is written. An insert is a single write cycle.
The forwarding register holds the last word written with its row. A merge
whose read follows, in the next cycle, a write to the same row takes the word
from the forwarding register, so the merge never depends on the macro's
behaviour right after a write. The entry is freed when its write is done.

Drain
-----

Tile control starts the drain when the s_prior beat with tlast has been
accepted, the in-flight buffer holds no voxel of either stream, and every key
write queue and feature queue is empty. The drain reads key rows 0 to 255 in
order and writes every row with a valid word back as zero. Valid slots enter
the valid-slot queue in slot order. Each leaves it in its own cycle. An
unexpired slot is read from its feature bank and sent. An expired slot is
dropped, and raises the expired event, so at most one expired event occurs
per cycle.

Tile control keeps the count of valid, unexpired slots. A claim adds one for
an insert that is not expired and for a merge that clears the expired mark of
a slot. The drain marks tlast on the beat that reaches this count. If the
count is zero when the drain starts, one empty beat is sent. If the scan ends
before the count is reached, an empty beat with tlast is sent and the drain
error event is raised. The next current phase starts when the scan has ended
and the beat with tlast has been accepted.

Init
----

After a core reset, tile control writes zero to rows 0 to 255 of the four key
banks (256 cycles) before s_cur becomes ready. The feature banks are not
cleared, because a slot's features are written by its insert before they are
read.

Models
------

Two Murphi models are planned before the RTL of bank issue, compare and merge
is finished. The protocol model holds the table at its smallest colliding
size and checks that every voxel lands in the slot of the one-at-a-time
reference. The pipeline model follows issue, compare, the key write queues,
the feature queues and merge cycle by cycle, with only the stalls, replays
and forwarding stated above, and checks slot ownership, data, order and
deadlock. A cycle model of the whole tile counts the throughput terms below
and sets the queue depths.


Throughput
==========

The standard tile has 384 current voxels on distinct cells and 384 prior
voxels, of which 192 match and 192 insert, so 576 slots are drained. With D
the in-flight buffer depth, each phase is bound either by issue (one probe per
cycle plus the cycles in which no new probe issues) or by the buffer (voxels
times residence over D).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Phase
     - Term
     - Estimate
   * - Current
     - max(384 + W_c + R_c, 384 x 6 / D)
     - W_c, key write cycles, 130 to 170. R_c, second windows with replays,
       about 30.
   * - Prior
     - 384 x 9 / D + C_p + R_p
     - C_p, feature-bank conflicts, about 40. R_p, second windows with
       replays, about 60. Key writes fit in the cycles without a probe.
   * - Drain
     - 576 beats at one per cycle, plus the first read
     - about 590
   * - Phase changes and pipeline fill
     -
     - about 40

All terms are estimates until the cycle model and the workload run replace
them.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - D
     - Current
     - Prior
     - Tile
     - Limit
     - Margin
     - Cost per added cycle
   * - 7
     - 564
     - 594
     - 1,790
     - 2,000
     - 210
     - 55
   * - 6
     - 564
     - 676
     - 1,870
     - 2,000
     - 130
     - 64
   * - 5
     - 564
     - 791
     - 1,985
     - 2,000
     - 15
     - 77
   * - 4
     - 576
     - 964
     - 2,170
     - 2,400
     - 230
     - 96

The current phase is issue-bound at depths 5 to 7 and the prior phase is
buffer-bound at every depth. The cost of a cycle added to the residence is
384/D, taken in the prior phase. At depth 6 one added register leaves 66
cycles of margin. Depth 5 has no room for an added register or for a
pessimistic write or conflict estimate, so depth 5 is chosen only if the
workload run shows it meeting the limit. The workload run prints ``FIGURE
tile_cycles N`` together with the write, replay and conflict cycles, and
sign-off holds bench_tile_cycles to 2,000.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Clock
     - Period
     - Uncertainty setup, hold
     - Flops (estimate)
   * - clk_core
     - 1.25 ns func, 10 ns shift
     - 35 ps, 8 ps
     - about 7,350
   * - pclk
     - 10 ns
     - 300 ps, 8 ps
     - about 150

The two clocks are asynchronous. Three groups of signals cross between them:
the bridge request with its held address, data, direction and sequence
bit, the acknowledge with its held read data, response and sequence bit, and
the core reset synchronized into pclk. Request and acknowledge each pass a
``vta_sync``. The held buses are sampled only after the synchronized
handshake, so they need no synchronizer. Their skew against the request or
acknowledge is bounded in the constraints by a maximum data-path delay of one
clk_core period, which is less than the two receiving cycles of the
synchronizer in either direction.

Resets
------

rst_core_n and presetn each pass a ``vta_reset_sync``, two plain flops that
synchronize assertion as well as release. Only that output resets logic, and
it also gates s_cur_tready, s_prior_tready and m_out_tvalid, so no port takes
a transfer while the logic behind it is in reset. Every other flop has a
synchronous reset or none, because ASAP7 has no scan flop with an
asynchronous reset. Datapath flops (entry features, transform, channel and
forwarding registers, drain captures, the core's read-data register) have no
reset. While a domain is in reset, its synchronized reset forces every clock
gate of that domain on, so that gated flops see the edges that reset them.
The minimum reset lengths in *VTA ports and registers* follow from this. The
synchronizer takes 2 to 3 of the 32 clk_core cycles and the rest are margin
for the gated flops. The 4 pclk cycles let the pclk side see every core
reset. With test_mode = 1 each reset comes straight from its pin.

Clock gating
------------

Every gate is a ``vta_icg`` with its test enable on scan_en. Gates are placed
on the in-flight entries, the transform stages, the merge units, the drain
captures and the counters, so that flops holding wide data load only when
they take new data.

Scan
----

Every flop except those of the reset synchronizers is on one of 16 chains. Chains 0 to 14 are on clk_core, about 490 flops each, and chain 15
is on pclk, so no chain changes clock. No chain ends on the first stage of a
synchronizer. The chains are stitched by location after the first global
placement. In shift mode both clocks run at 10 ns, and a load of the longest
chain takes about 4.9 us.

Modes
-----

Func (scan_en = 0, test_mode = 0) runs clk_core at 1.25 ns and pclk at 10 ns.
Shift (scan_en = 1, test_mode = 1) runs both at 10 ns. Each mode has its own
constraints, and both are signed off.


Grade
=====

The grade is written by a script from the installed kit at build time and
only tightens it. The constraints read it, so sign-off sees it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Setting
   * - Late cell derate at the slow corner
     - 1.05 (on-chip variation) x 1.06 (end-of-life aging) = 1.113
   * - Maximum transition
     - 75 ps on data nets, 45 ps on clock nets
   * - Clock routing
     - Clock nets above the leaf buffers on M6 and M7 only, except pin access


Ports and pin budgets
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 14 44

   * - Group
     - Pins
     - Edge
     - Layers
     - Budget outside the block (func)
   * - s_prior
     - 292
     - west, north half
     - M4, M6
     - 500 ps in and out on clk_core
   * - s_cur
     - 292
     - west, south half
     - M4, M6
     - 500 ps in and out on clk_core
   * - m_out
     - 292
     - east
     - M4
     - 625 ps in and out on clk_core
   * - APB
     - 81
     - north
     - M5
     - 4.0 ns each way on pclk
   * - Clocks and resets
     - 4
     - north, middle
     - M7 (clocks), M5
     - resets asynchronous
   * - Test
     - 34
     - north
     - M5
     - 4.0 ns each way in shift mode

The budgets apply to both directions of a stream, because its neighbour sits
at the same distance both ways. Every port is driven by a BUFx4 and loaded by
5 fF in the constraints. s_prior takes the north half of the west edge,
nearer the transform in the north strip. The south edge has no pins.

The pin pitch follows from the outline below (core height 154.4 um,
width 231.8 um) with 5 um kept clear at each corner.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Edge
     - Pins
     - Length used
     - Pitch
   * - West
     - 584
     - 144.4 um
     - 0.25 um mean, 0.49 um per layer on M4 and M6 (10 M4 or 7 M6 tracks)
   * - East
     - 292
     - 144.4 um
     - 0.49 um on M4 (10 tracks)
   * - North
     - 119
     - 221.8 um
     - 1.86 um mean on M5, clear of the M5 straps

The clock pins sit at the middle of the north edge, rst_core_n beside
clk_core, and the APB pins with pclk and presetn above the APB block.


Size
====

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells (estimate)
   * - Input stage and in-flight buffer (6 entries, about 1,500 cells each)
     - 11,000
   * - Pose transform
     - 6,000
   * - Hash, bank issue, claims and key write queues
     - 4,000
   * - Key compare
     - 1,500
   * - Four merge units with forwarding, channel registers and drain captures
     - 16,000
   * - Drain selection and output
     - 4,500
   * - APB, bridge, registers and counters
     - 4,000
   * - Tile control
     - 1,000
   * - Total after synthesis
     - 48,000
   * - Hold buffers added by repair (about 2 per macro input, 1 per port
       input)
     - 3,050

About 7,500 of the synthesized cells are flops. The first synthesis replaces
these counts, and IFB_DEPTH is then set within 4 to 7 to come nearest 50,000
cells while the throughput limit for that depth holds.

The cell area is estimated from the ASAP7 footprints, with a flop (DFFHQNx1)
at 0.292 um2, a mean combinational cell at 0.090 um2 (an assumption, between
a NAND2 at 0.058 um2 and a full adder at 0.204 um2) and a hold buffer
(BUFx2) at 0.073 um2::

   A_cells = 7,500 x 0.292 + 40,500 x 0.090 + 3,050 x 0.073
           = 2,190 + 3,645 + 223 = 6,058 um2   (estimate)

The hold buffers are counted for 1,232 macro inputs (266 on each feature bank,
42 on each key bank) and 583 port inputs. The macros take
4 x 33.25 x 84 + 4 x 8.36 x 42 = 12,576 um2. Every size in `Floorplan`_
follows from A_cells, which is the one number that the first synthesis
updates.


Floorplan
=========

Outline
-------

The core is a 3:2 rectangle with west and east as the short edges, sized for
52% starting utilization of macros and cells::

   A_core = (12,576 + A_cells) / 0.52 = 35,835 um2
   H = sqrt(A_core / 1.5) = 154.6 um,   W = 1.5 H = 231.8 um

Rounded to the placement grid, the core is 231.8 um (4,293 sites) by
154.4 um (572 rows), 35,800 um2 at 52.0%. The die adds 1.62 um at west and
east and 1.08 um at north and south for pin access, 235.1 by 156.6 um, which
keeps 3:2 within 0.1%. The macro row sets a lower bound on the
width: the macros and the gaps between them take 207.7 um (below), and the
two edge columns need at least 20 um. If the first synthesis gives a cell
area below about 5,400 um2, the width stays at 227.7 um and the starting
utilization falls below 52% rather than the columns shrinking.

Regions
-------

Data flows west to east in a loop. Features enter at the west edge, cross the
north strip to the merge channels, and leave from the feature banks through
the south strip to the east edge. The macros form one band 84 um tall in the
middle of the core, with logic strips north and south.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region, west to east
     - Width
     - Contents
   * - West column
     - 15.1 um (the remainder less the east column)
     - Input registers and in-flight buffer beside the west pins, spilling
       into the strips
   * - Gap
     - 2 um
     - Halo of the key banks' backs
   * - Key block
     - 8.36 + 10 + 8.36 um
     - Key banks around one channel with the key compare and the queue heads
   * - Gap
     - 2 um
     - Backs of key banks 1 and 3 and feature bank 0
   * - Feature pair A
     - 33.25 + 20 + 33.25 um
     - Feature banks 0 and 1 around the channel of merge units 0 and 1
   * - Gap
     - 2 um
     - Backs of feature banks 1 and 2
   * - Feature pair B
     - 33.25 + 20 + 33.25 um
     - Feature banks 2 and 3 around the channel of merge units 2 and 3
   * - Gap
     - 2 um
     - Halo of feature bank 3's back
   * - East column
     - 9 um
     - Output register and skid buffer beside the east pins

The macro row is 199.72 um of macros and channels plus 4 gaps of 2 um, or
207.72 um. At W = 231.8 um that leaves 24.1 um for the two columns. The
in-flight buffer (about 1,450 um2 at 6 entries, estimate) does not fit in a
15 um column at a sensible density, so its entries extend into the west ends
of both strips, which keeps the west column to the input registers and entry
muxes.

The strips take the height left by the band and its halos,
(154.4 - 84 - 2 x 2) / 2 = 33.2 um each. The north strip holds the
transform, hash, bank issue, tile control and the APB block under the north
pins, carries the feature bus east, and holds each merge channel's input
register at the channel's north mouth. The south strip holds each bank's
drain capture at its channel's south mouth and the drain selection toward
the east.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macro
     - Orientation
     - Position
   * - Key bank 0
     - MY
     - Key block, west column, north half, pins east
   * - Key bank 1
     - R0
     - Key block, east column, north half, pins west
   * - Key bank 2
     - R180
     - Key block, west column, south half, pins east
   * - Key bank 3
     - MX
     - Key block, east column, south half, pins west
   * - Feature bank 0, 2
     - MY
     - West side of pair A, pair B, pins east
   * - Feature bank 1, 3
     - R0
     - East side of pair A, pair B, pins west

The south key banks are flipped in Y, so the read data pins of all four key
banks (the lowest 16.4 um of an unflipped bank) meet at the mid-height of the
key channel, where the compare sits. Each feature bank has its read data
pins in its lowest 36.8 um and its write data pins from 39.7 um to 76.5 um,
with address, enables and clock at the top. Each merge loop therefore runs
up its channel, and about 512 of its nets cross the channel's mid-height.

Every macro has a halo of 2 um. The key channel is 10 um between macros, or
6 um of rows (504 um2) for the compare and the queue heads. A feature channel
is 20 um between macros, or 16 um of rows (1,344 um2). Two merge units with
their maximum units, selects and forwarding registers take about 450 um2, and
their hold buffers about 80 um2, which fills about 40% of the channel before
the clock tree and repair (estimate). The drain captures and the channel
input registers are placed at the mouths, outside the channel, to keep that
room.

Taps and rows
-------------

The stock tap insertion skips rows shorter than 14 um, which covers the key
channel (6 um) and the east column (9 um). The floorplan script places the
taps in those rows itself. Soft blockages are added at the channel mouths if
global routing shows crowding there.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - Rails on every row
   * - M5
     - Straps 0.12 um wide, a VDD and VSS pair every 2.16 um (planned),
       across the whole core and over the macros, where they meet the
       macros' M4 power pins
   * - M6, M7
     - No straps. Only the via stacks from M5 to M8 pass.
   * - M8, M9
     - Mesh of straps 0.32 um wide, a pair every 10.8 um each way (planned)

The pitches are planned values for the static IR analysis to confirm. The
analysis uses 5 mW for each 256x256 macro and 1.5 mW for each 256x32 macro
(26 mW together), and the cells' power from the workload run's activity,
against 3% per rail.

Clock distribution
------------------

The clock enters at the middle of the north edge. Above the leaf buffers it
is routed on M7 (vertical) and M6 (horizontal) only, which puts the trunk
down the middle of the die, short from the north entry. The macros' clock
pins, at the top edge of each unflipped macro and the bottom edge of the two
flipped key banks, are balanced with the register tree. The port registers
of the west and east columns get short branches, because input hold at the
fast corner grows with their insertion delay. pclk has its own small tree
over the APB block.


Timing budgets
==============

Merge cycle
-----------

The merge cycle runs from the feature bank's clock to its write data pins,
at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - ps
     - Basis
   * - Clock period
     - 1,250
     -
   * - Setup uncertainty
     - -35
     -
   * - Macro read, 218 ps typical x 1.10 x 1.06
     - -254
     - estimate
   * - Macro setup, 50 ps x 1.10
     - -55
     - estimate
   * - Left for forwarding select, 8-bit maximum, write select and wire
     - 906
     - estimate

The macro library has one typical corner. This budget adds 10% to its figures
in place of the 5% derate that sign-off applies, and the aging factor on top, so
these are estimates until sign-off reads the macro at the slow corner. The
906 ps cover about 14 gate levels at about 45 ps (derated) and up to 80 um of
wire, about 40 um from a read pin to the write pin of the same channel plus
the way through the logic.

Key compare
-----------

The key compare has the same macro read (254 ps), then the queued-word
select, a 24-bit equality and the valid test for 4 slots, the priority pick
and the claim into the queue, in about 850 ps with setup and uncertainty
(estimate). The row compares against the queued words run beside the read,
from registered addresses.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget inside the block
   * - West input pin to its register
     - 1,250 - 500 - 35 = 715 ps, setup included
   * - West tready register to pin
     - 715 ps including clock insertion delay and clock-to-output
   * - m_out_tready to the enables of the 292 output flops
     - 1,250 - 625 - 35 = 590 ps, through a buffer tree of 3 levels
   * - East output register to pin
     - 590 ps including clock insertion delay
   * - APB pin to register, register to pin
     - 10 - 4.0 - 0.3 = 5.7 ns
   * - Scan pins in shift mode
     - 10 - 4.0 - 0.3 = 5.7 ns

The minimum input and output delays are 0, so hold at the west input
registers needs data delay at least equal to their clock insertion delay at
the fast corner. The short branches keep this to about one buffer per input.

Feature bus and hold
--------------------

The feature bus has one cycle from the in-flight buffer's read select to a
channel register, over at most about 200 um from the west column to the north
mouth of pair B's channel. Buffered, this is about 300 ps of wire at the slow
corner, plus the 6-to-1 select (estimate). The spare register allowed on the
residence path is kept for this bus.

Every macro input has a hold time of 50 ps in the library, which is also
used at the fast corner. A macro input driven straight from a flop needs
about 50 ps of added delay (50 ps plus 8 ps uncertainty less the flop's
clock-to-output), or about two buffers. Room for them is kept in the
channels.

SLVT cells are kept to 25% of all cells and used only on paths that need
them.


Risks
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Risk
     - Response
   * - The 256-bit feature buses cross the long dimension twice under aged
       timing, the transition limits and a 52% start.
     - Each crossing has its own strip and a whole cycle, with one spare
       register held in reserve.
   * - Four merge loops wrap macros 84 um tall.
     - Facing pairs put each loop in a channel beside its own pins, read
       side low and write side high, with drain captures and input
       registers moved to the channel mouths.
   * - Bank issue compares every in-flight slot against every bank each
       cycle, a high-fanout cone.
     - The row compares run beside the SRAM read from registered addresses,
       off the path from the SRAM data.
   * - The clock-layer rule takes M6 and M7 tracks from the buses.
     - No power straps on M6 and M7, buses kept on M2 to M5 in the strips
       where possible, a short trunk from the north entry.
   * - The macro row leaves 24 um for the two edge columns.
     - The in-flight buffer extends into the strips, and the width does not
       go below 227.7 um.
   * - Input hold at the west registers with a minimum input delay of 0.
     - Short clock branches to the port registers, hold buffers budgeted.
   * - Depth 5 has almost no throughput margin.
     - Depth 5 is used only if the workload run meets the limit with it.
