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
``vta_sram_feat``, ``vta_icg``, ``vta_sync`` and ``vta_reset_sync``. Each
bank wrapper also holds the clock gate of its macro (see `Clock gating`_).

.. list-table::
   :header-rows: 1
   :widths: 28 56 16

   * - Unit
     - Work
     - Stages
   * - Input stage and in-flight buffer (``vta_in``, ``vta_ifb``)
     - Registered tready on both west streams. An accepted voxel takes a free
       entry, which holds its features, key, hash, age and expired mark until
       its feature write. IFB_DEPTH entries (4 to 7, set to 7).
     - 1
   * - Pose transform (``vta_pose``)
     - Nine products of a signed 16-bit coefficient and an 8-bit
       coordinate, each formed from the coordinate's two 4-bit halves, a
       carry-save reduction per axis with translation and rounding, the add
       of the upper bits, range check. Prior voxels only.
     - 3
   * - Hash and bank issue (``vta_issue``)
     - 10-bit hash, the probe queue, one row address per bank for a window
       of 4 slots, the key write queues, and the choice each cycle between a
       second window, a replay, a new probe and a key write cycle.
     - 1 for the hash
   * - Key compare (``vta_compare``)
     - Reads the 4 slots of a window, replaces each by its queued key word if
       there is one, picks the match or the empty slot, asks for the second
       window, makes the claim.
     - 1 per window
   * - Feature operation queue (``vta_fop``)
     - One queue of min(IFB_DEPTH, 5) operations in claim order, ordered
       per bank. Starts one operation per cycle on the feature bus.
     - 1
   * - Merge (``vta_merge``, one per feature bank)
     - Reads the slot, takes the channel maximum and writes back in the next
       cycle, with forwarding of the last word written. Inserts write
       without reading.
     - 2
   * - Drain and output (``vta_drain``)
     - Key row scan and clear, valid-slot queue, feature read, capture beside
       each bank, selection toward the east edge, output register and skid
       buffer.
     - 3 after the feature read
   * - APB slave and registers (``vta_apb``, ``vta_regs``,
       ``vta_event_counter``)
     - APB3 on pclk, a four-phase bridge into clk_core, the registers,
       counters and STATUS.
     -
   * - Tile control (``vta_ctrl``)
     - Phases, init sweep, the count of valid unexpired slots, retirement
       tracking, pose take.
     -

A prior voxel is registered at the west edge (edge 0), where its features
are also written into its entry. It is transformed (edges 1 to 3), hashed
into the probe queue (4), read from the key banks (5), compared and claimed
into the feature operation queue (6), started on its feature bank, with the
slot read for a merge (7), and written (8). That is 8 cycles against the
limit of 12. A current voxel skips the transform, so its feature write is at
edge 5. These are the latencies of a voxel accepted into an idle pipeline
that claims in its first window, and the RTL asserts both.

An entry can take a new voxel at the edge of its feature write, because the
voxel's features are in the channel register of its merge unit by then. The
residence of an entry is therefore 8 cycles for a prior voxel and 5 for a
current one. The ready of each stream for the next cycle counts the free
entries, the entries written at this edge and the entries whose feature
operation starts now, which are written at the next edge. An entry freed by
a range or overflow drop is seen by the ready one cycle later.

The spare cycles are not free. Every cycle added between acceptance and the
feature write lengthens the residence of every entry and costs
384/IFB_DEPTH cycles of the standard tile (see `Throughput`_), so at most one
register may be added on that path, and only where timing needs it. The RTL
adds none.

The transform never stalls. Between the hash and bank issue sits a probe
queue of IFB_DEPTH entry numbers in arrival order. The probe fields (key,
hash, incoming age and expired mark) are written into the entry at the hash
edge, and bank issue and the compare read them from there. Every voxel in the
probe queue holds an entry, so the queue can never overflow and the
transform needs no hold logic.

Each stage of the transform has a clock gate of its own, opened by the
stage's valid.

.. list-table::
   :header-rows: 1
   :widths: 8 60 32

   * - Edge
     - Work
     - Registered
   * - 1
     - The 18 half products, each of a 16-bit coefficient (rotation) and a
       4-bit half of a coordinate.
     - 18 half products of 20 bits, entry, age
   * - 2
     - Per axis, eight operands sign-extended to 27 bits (three low half
       products, three high half products shifted left by 4, the
       translation and the rounding constant 2^13) are reduced by six 3:2
       compressors to a sum word S and a carry word C, modulo 2^27. The
       carry out of S[13:0] + C[13:0] is formed beside them.
     - Per axis S[26:14], C[26:14] and that carry (81 bits in all), entry,
       age
   * - 3
     - Per axis, bits 26 to 14 of the total are S[26:14] + C[26:14] plus
       the carry. The voxel is in range if bits 26 to 22 are zero on every
       axis, and its moved key is bits 21 to 14.
     - Moved key, in-range mark, age, expired mark, entry

The rotation is read at edge 1 and the translation at edge 2, from the
active pose. Each half product is at most 2^15 x 15 in magnitude, so each
axis total lies below 3 x 2^15 x 255 + 2^23 + 2^13 < 2^26 and a 27-bit word
in two's complement holds it. The total is therefore S + C modulo 2^27, and
its bits 26 to 14 are S[26:14] + C[26:14] plus the carry out of
S[13:0] + C[13:0], modulo 2^13. The second stage has no carry-propagate
adder but the 14-bit carry, and the third only the 13-bit add, so neither
holds the deep adders that two sums and their join would need.

A drained slot is read from its feature bank (edge f), captured beside its
bank (f+1), selected and carried east (f+2) and registered at the east edge
(f+3), which meets the limit of 4 cycles. The RTL asserts this latency for a
slot read while the output moves.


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

All eight macros are single-port and do one read or one write per cycle.
Each macro's clock passes a gate that its select (ce_in) opens, so a bank
sees a clock edge only in a cycle in which it is selected. Its read data
then holds the last word read, or after a write the old word of the written
row, until the next selected edge. Read data is used only in the cycle after
its read, or, for the drain's key scan from release 1.9, after its write of
zeros, and anything that must survive longer is registered. These are its
consumers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Consumer
     - Read data used
   * - Key compare
     - The key words of a window, in the cycle after bank issue reads them
   * - Drain key scan
     - The key words of a row, in the cycle after its read, to form the
       clear selects or the read of the next row (from release 1.9, in the
       cycle after the read and clear of the row, to fill a row buffer)
   * - Merge
     - The slot's features, in the write cycle that follows the merge's read
   * - Drain capture
     - The slot's features, in the cycle after the drain's feature read

``make bench`` replaces each bank's read data by a random word in every
cycle that does not follow a read of that bank (an unknown word in the
four-state simulator), so a consumer of held data fails. From release 1.9 a
key bank's write of zeros, the drain's or the init sweep's, counts as a
read. A drain that uses
its key words one cycle late, with no bank access between, fails every run
with it, and passes 9 of the 12 runs without it.

Key write queues and claims
---------------------------

Every probe window reads the key banks, so key writes wait in a queue per bank
of 4 entries, each with a valid bit, a row and a key word. The depth of 4 is
set by the cycle model. A key word is written only when it changes: on an
insert, on a change of age or expired mark, and on a drain clear. A match
that changes nothing queues nothing.

A queued key word is a claim. The compare stage compares the 4 slots of its
window against every queued word of the same bank, in parallel with the SRAM
read, and a hit replaces the SRAM word. The row compares use addresses
registered at issue, so only the final select follows the SRAM data. A claim
that changes a slot with a queued word updates that word in place, so a slot
never has two. Any other changed claim takes the lowest free entry of its
bank's queue.

A key write cycle is a cycle in which no window is read. It writes the lowest
valid entry of every bank at once. This is equivalent to writing each queue
in order, because a slot has at most one queued word and words of different
slots can be written in any order. A claim that updates a queued word in the
cycle in which that word is written keeps the updated word queued, and it is
written again in a later write cycle, because the bank has taken the old
word.

Bank issue sends a probe only while every bank's queue has room for one
more claim beyond the claim of the probe now in the compare stage. That
claim is counted against every bank, because its bank is not known until
the compare. If a queue lacks room, bank issue makes a write cycle instead.
With no probe waiting, it makes a write cycle whenever a word is queued.

Claims are made in the compare stage, one per cycle, in arrival order.
Because slots are never freed during a tile, a key can sit in the second
window only if the first window was full when it was inserted, so a probe
that finds an empty slot in its first window never needs its second window.

Second windows and replays
--------------------------

When a probe finds neither a match nor an empty slot in its first window, the
need for its second window is registered at the end of the compare cycle.
Bank issue drives the key banks' addresses in its own cycle, so exactly one
younger probe can have been issued by then. In the next cycle that probe is
cancelled in the compare stage and kept in a one-entry replay register, and
the second window issues, or a write cycle if a queue lacks room. The replay
issues next, and then the probe queue. A second window therefore costs two
issue cycles. A later voxel with the same key always sees the earlier claim
and merges into the same slot. A second window that also holds neither drops
the voxel and raises the overflow event. The result of a tile, including the
slot order, equals processing its voxels one at a time in arrival order,
current stream first.

Feature operations
------------------

The feature banks are read for merges and drains and written for merges and
inserts. A claim pushes one feature operation, holding the bank, the row,
the kind (insert or merge) and the in-flight entry, into one collapsing queue
of min(IFB_DEPTH, 5) places in claim order. An operation waits only for the older
operations of its own bank, so the queue acts as one queue per bank, and of
the bank heads that can start, the oldest starts. One operation starts per
cycle, because one feature bus carries the features from the in-flight
buffer to the channel registers of the four merge units. Claims come at most
one per cycle, so one start per cycle keeps up with them.

Every queued operation holds an in-flight entry, and the pipeline bounds the
queue further, to five operations (below). The queue has min(IFB_DEPTH, 5)
places, five at IFB_DEPTH = 7, so a push always finds a place. Bank issue
needs no count of feature-queue places, and the compare stage never stalls.
No key word is therefore used after the cycle that follows its read, and the
compare stage has no register to hold its key words.

With D = IFB_DEPTH and n operations queued in cycle c, three rules of the
pipeline bound n:

1. An operation started in cycle c writes in cycle c+1, and its entry can
   take a new voxel at the edge of that write. A voxel is claimed at the
   third edge after its acceptance at the earliest (a current voxel), so
   the entry's next operation is queued from cycle c+5 on. The entries whose
   operations started in cycles c-4 to c-1 hold none of the n, and with s
   such starts n is at most D - s.
2. The oldest queued operation is held back only if it is a merge and its
   bank writes another row, and a bank writes only in the cycle after one of
   its operations started. A cycle with a queued operation and no start
   therefore follows a cycle with a start.
3. Claims come at most one per cycle, so n rises by at most one from one
   cycle to the next.

For D of 6 or 7, if n were 6 in cycle c, rule 1 would allow at most D - 6
starts in cycles c-4 to c-1, so at most one, and by rule 3 at least two
operations were queued in each of them. Three of those four cycles would
then have no start, and two of them would be adjacent, which rule 2
excludes. For D of 5 or less, n is at most D, because every queued
operation holds an entry. Five is reached when merges to one bank at rows
other than the one being written start only every other cycle while claims
arrive every cycle.

The queue is then full, and in every other cycle it takes a push while one
of its operations starts. The push finds its place after the started
operation has left and the queue has collapsed, so the queue holds
n - started + pushed operations after the edge, never more than five. The
RTL asserts that every push finds a place (``a_room``). ``make bench``
asserts the bound of five in every cycle of every run, and counts the cycles
in which the full queue starts an operation and takes a push. The collisions
run reaches 714 such cycles (``make bench`` at commit 5eb4dde) and fails if
it reaches none. The other runs reach none. The bench builds the design at
IFB_DEPTH = 7 only, so the other depths rest on the derivation. At depth 7
five places need 30 flops fewer than seven.

Merge
-----

A merge takes 2 cycles of its bank. The slot is read in the first, unless
the merge takes the forwarding register (see below). In the second, the read
data passes the forwarding select, the 32 signed maximum units with the
incoming features and the insert or merge select straight into the bank's
write data, and is written. An insert does not read, and it writes
in the cycle after it starts.

A merge may start in a cycle in which its bank writes only if it goes to the
row being written. An insert may start in any such cycle, and its write
follows the one in progress. The forwarding register of each merge unit
holds the last word that the unit wrote, with its row. Every merge to that
row takes the word from the forwarding register instead of the macro, which
covers a merge started during the write of its row as well as one whose read
would follow that write. Merges to one slot can therefore follow each other
every cycle, and no merge depends on the macro's behaviour right after a
write. The register needs no valid bit, because a merge in a tile always
follows the insert of its slot in the same tile, which writes through the
same unit. The entry is freed at the edge of its write.

A merge that takes the forwarding register does not read its bank. In every
cycle the port of a feature bank does the first of the following that
applies.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bank port
     - Condition
   * - Write, at the operation's row
     - An operation of the bank started in the previous cycle.
   * - Read, at the merge's row
     - A merge of the bank starts, and its row differs from the row of the
       forwarding register.
   * - Read, at the drain's row
     - The drain reads a slot of the bank.
   * - Idle, ce_in low
     - None of the above.

A drain read never falls in a cycle of a feature operation, because the
drain starts with the feature operation queue empty and the next tile's
voxels are accepted only after its last read. ``make bench`` holds every
bank's port to this table in every cycle of every run, from its own record
of the unit's writes.

Ordering rules
--------------

The table models (*Table models*, sections *Results* and *Findings and
decisions*) showed which rules the pipeline needs to give the one-at-a-time
result. Where a rule was turned off in a copy of a model, the copy failed as
shown.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Rule
     - Failure without it
     - Where it is met
   * - A window, a second window included, is compared against every queued
       word of its banks.
     - A second window reads a slot whose claim is still queued, and a
       second key is inserted into it.
     - Key compare
   * - A slot has at most one queued word, and a claim updates it in place.
     - The compare selects from two words and, with three prior voxels of
       falling ages on one cell, stores the wrong age.
     - Key write queues
   * - A word updated in its own write cycle stays queued and is written
       again.
     - The update is lost, and the slot keeps the older age.
     - Key write queues
   * - A key word leaves its queue only when no probe still holds an earlier
       read of the key banks.
     - The probe's read predates the write and the word leaves the queue, so
       neither view holds it and the slot takes a second key.
     - By timing. A read is compared in the next cycle, and a word written
       in that cycle is still queued while the compare runs.
   * - The probe issued behind a probe that asks for its second window is
       cancelled and replayed after it.
     - The younger probe claims before the older one.
     - Bank issue
   * - The claim in the compare stage is counted against the room of every
       bank's key write queue.
     - Not turned off in the models. With the rule, the models never
       overflow a queue and never deadlock.
     - Bank issue
   * - A merge to the row being written, or to the row last written by its
       unit, takes the forwarding register.
     - The macro returns the old word in a write cycle, and the features
       differ from the one-at-a-time result.
     - Merge
   * - Within a window the first match is taken, else the first empty slot.
     - None. This equals the first match among 8 slots, else the first empty
       one, because no slot is freed during a tile. The models check it
       against that rule.
     - Key compare

The models also showed that a compare stage that can stall needs a register
for its key words, and that this register must take the data of every key
write to one of its slots, in the stall cycle and while it holds, with no
probe issued meanwhile. A stall cannot occur in this design (see `Feature
operations`_), so none of this is built.

Drain
-----

Tile control starts the drain when the s_prior beat with tlast has been
accepted, the in-flight buffer holds no voxel of either stream, and every
key write queue is empty. The feature operation queue is then empty as well,
because each of its operations holds an entry.

The drain reads key rows 0 to 255 in order. In the cycle after a read it
writes zero to the banks whose word in that row was valid, or it reads the
next row at once if none was. A row with a valid word enters the valid-slot
queue, which is three rows deep, and a row is read only when that queue has
room for it. The head row of the queue is walked in slot order. Each cycle,
one unexpired slot is read from its feature bank and sent, and, independently,
one expired slot is dropped and raises the expired event. An expired slot
therefore costs no output cycle, and at most one expired event occurs per
cycle.

The feature read, the capture, the selection and the output register advance
together on one registered signal. It is computed from the occupancy of the
output register and the one-beat skid buffer, including the m_out handshake
of the cycle. While the output stalls, the read stage reads the same row
again, so that its data is still on the macro's outputs when the pipeline
moves.

Tile control keeps the count of valid, unexpired slots. A claim adds one for
an insert that is not expired and for a merge that clears the expired mark of
a slot. The drain marks tlast on the beat that reaches this count. If the
count is zero when the drain starts, one empty beat is sent. If the scan ends
before the count is reached, an empty beat with tlast is sent and the drain
error event is raised. Either empty beat is sent after the scan has ended.
The next current phase starts when the scan has ended and the beat with
tlast has been accepted.

Init
----

After a core reset, tile control writes zero to rows 0 to 255 of the four key
banks (256 cycles) before s_cur becomes ready. The feature banks are not
cleared, because a slot's features are written by its insert before they are
read.

Models
------

Two Murphi models check the ordering of the table, and both pass (*Table
models*, section *Results*). The protocol model holds the table at its
smallest colliding size and checks that every voxel lands in the slot of the
one-at-a-time reference. The pipeline
model follows issue, compare, the key write queues, the feature queues and
merge cycle by cycle, and checks slot ownership, data, order and deadlock. A
cycle model of the whole tile counts the throughput terms below and set the
key write queue depth.

The pipeline model has the RTL's issue timing, one probe behind a second
window and one claim in flight. It differs from the RTL in three points. Its
feature queue holds one operation per bank and can fill, so it has the
compare hold that the RTL does not need. It lets only a merge to the row
being written start while its bank writes, where the RTL also lets an insert
start. Its source can take an entry only in the cycle after the entry's
write, where the RTL reuses the entry at the edge of its write. These three
points are covered by the testbench's collisions run, which drives every
directed case of the models back to back and with 1 to 4 idle cycles before
each prior voxel, and not by the model checker.


Throughput
==========

The standard tile has 384 current voxels on distinct cells and 384 prior
voxels, of which 192 match and 192 insert, so 576 slots are drained. With D
the in-flight buffer depth, each phase is bound either by issue (one probe per
cycle plus the cycles in which no new probe issues) or by the buffer (voxels
times residence over D). The residence is 5 cycles for a current voxel and 8
for a prior voxel (see `Units and pipeline`_).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Phase
     - Term
     - Estimate
   * - Current
     - max(384 + W_c + R_c, 384 x 5 / D)
     - W_c, key write cycles, 130 to 170. R_c, second windows with replays,
       about 30.
   * - Prior
     - 384 x 8 / D + C_p + R_p
     - C_p, feature-bank conflicts, about 40. R_p, second windows with
       replays, about 60. Key writes fit in the cycles without a probe.
   * - Drain
     - 576 beats at one per cycle, plus the first read
     - about 590
   * - Phase changes and pipeline fill
     -
     - about 40

The table compares these estimates with the cycle model (*Table models*,
section *Cycle model*, key write queues of 4) and, at the depth in use, with
the workload run of the testbench. Both are from ``make cycle-model`` and
``make bench`` at commit 5eb4dde. They equal the figures of release 1.0.1,
because neither the residences nor the issue rules changed since.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 14 14 14 12 14

   * - D
     - Current
     - Prior
     - Tile, estimate
     - Cycle model
     - Workload run
     - Limit
     - Cost per added cycle
   * - 7
     - 564
     - 539
     - 1,733
     - 1,731
     - 1,634
     - 2,000
     - 55
   * - 6
     - 564
     - 612
     - 1,806
     - 1,788
     -
     - 2,000
     - 64
   * - 5
     - 564
     - 714
     - 1,908
     - 1,895
     -
     - 2,000
     - 77
   * - 4
     - 564
     - 868
     - 2,062
     - 2,103
     -
     - 2,400
     - 96

The current phase is bound by issue at every depth in this estimate, and the
prior phase by the buffer. The cost of a cycle added to the residence is
384/D, taken in the prior phase. The cycle model frees an entry one cycle
after its feature write and cancels up to two probes behind a second window,
one cycle and one probe more than the RTL. At depth 7 it counts 1,731 cycles
where the workload run measures 1,634.

IFB_DEPTH is 7, chosen on size (see `Size`_). The workload run drives four
standard tiles at this depth and prints ``FIGURE tile_cycles N`` for the
largest of them, 1,634 cycles, 366 below the limit. It also prints the
cycles of each phase per tile (526 current, 511 prior and 598 drain for that
tile). The key write, replay and conflict cycles are counted by the cycle
model only, because the testbench sees only the ports. Sign-off holds
bench_tile_cycles to 2,000.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 14 20 36 30

   * - Clock
     - Period
     - Uncertainty setup, hold
     - Flops
   * - clk_core
     - 1.25 ns func, 10 ns shift and capture
     - 35 ps, 8 ps
     - 8,548
   * - pclk
     - 10 ns
     - 300 ps, 8 ps
     - 78

The flops are counted by the clock that reaches them in the placed design
of ``make place`` at commit 5eb4dde.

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
asynchronous reset. Datapath flops (entry features and probe fields,
transform, probe and feature queue contents, key write queue rows and words,
channel and forwarding registers, drain captures, the core's read-data
register) have no reset. Only their valid bits are reset. While a domain is
in reset, its synchronized reset forces every register clock gate of that
domain on, so that gated flops see the edges that reset them. The bank
clock gates are not forced on (see `Clock gating`_). The minimum reset
lengths in *VTA ports and registers* follow from this. The synchronizer takes 2 to 3
of the 32 clk_core cycles and the rest are margin for the gated flops. The 4
pclk cycles let the pclk side see every core reset. With test_mode = 1 each
reset comes straight from its pin.

Clock gating
------------

Every gate is a ``vta_icg`` with its test enable on scan_en. Gates are placed
on the in-flight entries (features and probe fields separately), the three
transform stages, the channel and forwarding registers of the merge units,
the drain captures and selection, and the counters, so that flops holding
wide data load only when they take new data.

A gated flop loads only at a rising edge of clk_core. ``make bench`` checks
this for the feature and probe fields of every in-flight entry.

Each bank wrapper has a gate in front of its macro's clock pin, enabled by
the bank's select (ce) of the same cycle. A macro's clock pin draws its
energy at every edge, selected or not, about 2.16 mW per bank at 800 MHz
and TT, or 17.26 mW of the workload's 54.46 mW (sign-off run signoff-6,
power by instance). In the window of that run the key banks are selected in
about 70% of cycles and the feature banks in about 18%. With tiles back to
back the key banks' share is higher, at least 80% of the standard tile. At
70% a key bank's clock pin still draws about 1.5 mW. At these shares the
gates save about 9.7 mW (estimate). No power run has been made with them.

Reset does not force the bank gates on. Their enable is the select alone,
because a bank holds no state that a reset clears (the init sweep clears the
key banks by selected writes), and no register depends on a bank edge in
reset. ``make bench`` checks that each bank's gated clock rises at exactly
the edges at which the bank is selected, while scan_en is 0. A gate with its
enable tied to 1 or inverted fails every run.

Scan
----

Every flop except those of the reset synchronizers is on one of 16 chains.
Chains 0 to 14 are on clk_core with 569 or 570 flops each (chain 9 has 571
from release 1.2), and chain 15 is on pclk with 74 flops, so no chain changes clock. No chain ends on the first
stage of a synchronizer, which is kept right ahead of its second stage.

The chains are stitched by location after the first global placement, and
cut again once the clock tree is built, before any timing repair. The scan
flops of each clock are then grouped by the leaf net on their clock pin, the
groups are dealt into chains of equal length from west to east (a group is
split only where a chain is full), and each chain runs south on its west
half and back north on its east half, group by group, so that both ends lie
near the scan pins on the north edge. Neighbours on a chain mostly share a
leaf net, so their hold check sees the skew of one net and not that of two
branches that split high in the tree. In shift mode both clocks run at 10 ns
(100 MHz), and a load of the longest chain, 570 flops, takes 5.70 us (571 flops and 5.71 us from release 1.2). The
chain lengths are those of ``make scan-check`` on the release 1.1 layout,
which leaves the six flops of the three reset synchronizers off the chains.

A flop whose output has two loads or more becomes SDFHx4, the strongest scan
flop, and every other flop keeps the drive that synthesis gave it. SDFHx1
reaches the 75 ps transition limit at 4.1 fF at the slow corner, and the
repair in global placement, which may not size scan flops, built buffer trees
behind it. The change and its figures are in the run record *Drive strength
of the scan flops*.

Modes
-----

Three modes are constrained and signed off, each with its test controls
static.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 14 14 36

   * - Mode
     - scan_en
     - test_mode
     - clk_core
     - pclk
     - Flops take
   * - func
     - 0
     - 0
     - 1.25 ns
     - 10 ns
     - functional data, resets through their synchronizers
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
     - scan data, every clock gate open
   * - capture
     - 0
     - 1
     - 10 ns
     - 10 ns
     - functional data, resets straight from their pins

In capture both clocks come from the tester. The clock gates follow their
functional enables, and the port budgets are those of func, with 4.0 ns on
the scan ports as in shift.

The case values of each mode are the exceptions that set it up. In func and
capture scan_en and test_mode are set at their ports. In shift, scan_en's 1
is set on the enable pins of the scan flops and not on the port, because at
the port it would also reach the test pins of the clock gates, and the kit's
clock gate model passes no rising clock edge with its test pin held at 1. The gated
flops would then go untimed in any session that reads the kit's Liberty. The
gates see scan_en as a timed input instead, under the 4.0 ns scan budget.

The resets keep one exception in every mode: a maximum delay of one core
period and no hold check. In func they reach only the two-flop
synchronizers. In shift and capture, where test_mode takes them straight to
the logic, the tester changes them only while both clocks are stopped, so
they have no hold relation to either clock. The exceptions between the two
clocks are those of func, bounded by the mode's core period, since the
bridge's synchronizers serve in every mode and one period of 10 ns is still
less than the two receiving cycles of a synchronizer.

The flow repairs hold against func with scan_en left free, which covers
func and shift. Capture differs from func only in test_mode, which reaches
nothing but the three reset selects (``u_bypass`` of each
``vta_reset_sync``). In capture these pass only the reset pins, which have no
hold check, so capture adds no hold path that the flow leaves unrepaired.
The hand-off read-back shows it at both corners on the routed netlist: it
lists the logic that test_mode reaches past its buffers and fails if any
hold path passes through it.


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
   * - Macro cell delay derate, for the macros' typical view
     - Late 1.10 (on-chip variation) x 1.06 (aging) = 1.166 at the slow
       corner and 1.10 at the fast and typical corners, early 0.90 at
       every corner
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
   * - s_cur and s_prior
     - 584
     - west
     - M4, M6
     - 500 ps in and out on clk_core
   * - m_out
     - 292
     - east
     - M4, M6
     - 625 ps in and out on clk_core
   * - APB
     - 81
     - north
     - M5, M7
     - 4.0 ns each way on pclk
   * - Clocks and resets
     - 4
     - north
     - M7 (clk_core), M5, M7
     - resets asynchronous
   * - Test
     - 34
     - north
     - M5, M7
     - 4.0 ns each way in shift and capture

The budgets apply to both directions of a stream, because its neighbour sits
at the same distance both ways. Every port is driven by a BUFx4 and loaded by
5 fF in the constraints.

The pin script spreads each stream edge evenly from south to north, 2 um
clear of each corner, and alternates the pins between M4 and M6. On the west
edge the two input streams are interleaved bit by bit, because both feed the
same input register and in-flight entries. Each stream's tdata runs in bit
order with the handshake pins in the middle. m_out is laid out the same way
on the east edge, so the output register sits at the east edge. clk_core is
placed at the middle of the north edge on M7. The pin placer places the
other north pins on M5 or M7. The south edge has no pins.

In the die of 229.230 by 152.820 um the pitches are these. The pin counts
are those of the placed DEF of ``make place`` at commit 304d3d2.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - Edge
     - Pins
     - Length used
     - Pitch
   * - West
     - 584
     - 148.82 um
     - 0.255 um mean, 0.510 um per layer (10.6 M4 or 8.0 M6 tracks)
   * - East
     - 292
     - 148.82 um
     - 0.510 um mean, 1.019 um per layer
   * - North
     - 119
     - up to 229.23 um
     - 1.93 um mean, placed by the pin placer

The stream pins sit on their layer's tracks, so neighbouring west pins lie
0.204 to 0.308 um apart in that DEF.


Size
====

The planned size is about 30,000 cells after synthesis. It replaces the
first planned size of 50,000 cells and was corrected to the count of the
first synthesis. The table below keeps the first estimate as the plan's
estimate. The sign-off limits hold 60,000 cells, twice the planned size.

IFB_DEPTH was to be set within 4 to 7 to come nearest the first planned size
while the throughput limit for that depth holds, and it is set to 7, its
maximum. No function was added or cut to move the count.

The table puts the plan's estimate beside the count of ``make synth-units``
at commit 5eb4dde, which synthesizes each module alone and counts the cells
under each instance. The eight macros are left out of the counts (the run
reports 29,572 cells with them). Synthesis times each module against an
estimate of the whole design, so a unit's count moves by a few hundred cells
when another unit changes. With only the queue changed, for example, the
transform's count went from 4,565 to 3,946 while its RTL stayed the same.

.. list-table::
   :header-rows: 1
   :widths: 49 17 17 17

   * - Unit
     - The plan's estimate
     - Synthesized
     - Difference
   * - Input stage and in-flight buffer (``vta_in`` 380, ``vta_ifb`` 3,470)
     - 11,000
     - 3,850
     - -7,150
   * - Pose transform (``vta_pose``)
     - 6,000
     - 4,056
     - -1,944
   * - Hash, bank issue, claims and key write queues (``vta_issue``)
     - 4,000
     - 2,743
     - -1,257
   * - Key compare (``vta_compare``)
     - 1,500
     - 801
     - -699
   * - Feature operation queue (``vta_fop``)
     - none
     - 571
     - +571
   * - Four merge units with forwarding and channel registers
       (``vta_merge`` of banks 0 to 3 with 2,131, 2,100, 2,072 and 2,071).
       The estimate also holds the drain captures.
     - 16,000
     - 8,374
     - -7,626
   * - Drain captures, selection and output (``vta_drain``)
     - 4,500
     - 6,109
     - +1,609
   * - APB, bridge, registers and counters (``vta_apb`` 285, ``vta_regs``
       2,571)
     - 4,000
     - 2,856
     - -1,144
   * - Tile control (``vta_ctrl``)
     - 1,000
     - 134
     - -866
   * - Top level, core reset synchronizer and the eight bank clock gates
     - none
     - 70
     - +70
   * - Total after synthesis
     - 48,000
     - 29,564
     - -18,436
   * - Hold buffers added by repair (about 2 per macro input, 1 per port
       input)
     - 3,050
     - added after synthesis
     -

The plan's estimate has about 7,500 flops and 40,500 other cells. The design
has 8,626 flops and 20,938 other cells, so the difference lies in the
logic. The cell types that synthesis reports for each module show where.

Input stage and in-flight buffer
   Each of the 7 entries holds 294 flops (features, key, hash, age and
   expired mark) and takes about 500 cells, where the estimate allowed 1,500
   for each of 6. An entry loads through two clock gates, one for its
   features and one for its probe fields, and its flops need no load select.
   The three read ports are 7-to-1 selects of AND-OR cells, about 900 cells
   for 294 bits. The input stage registers only the key, age and entry number
   (34 flops), because the features are written from the selected stream
   straight into their entry at the acceptance edge.

Pose transform
   No product is formed whole. Each of the nine products is split into two
   products of the 16-bit coefficient and a 4-bit half of the coordinate, and
   the 18 half products (360 flops) are reduced per axis to a sum and a
   carry word, of which bits 26 to 14 and the fraction's carry are kept (81
   flops). The transform has no 16 by 8 bit multiplier and no adder that
   joins the halves of one product. Its arithmetic is 1,074 full adders and
   15 majority cells, and it has 488 flops. About 1,080 of its cells are
   inverters, because the kit's full adder gives its sum and carry inverted
   and its flop has only an inverted output.

Hash, bank issue and key write queues
   Of the 644 flops, 608 are the key write queues (4 banks of 4 entries, each
   with a valid bit, a row and a 29-bit key word), and each loads through a
   select. The probe queue holds only entry numbers (7 of 3 bits), because the
   probe fields are written into the in-flight entry. The claims are made in
   the key compare.

Key compare
   The compare has 39 flops and holds no key word, because it never stalls
   (see `Feature operations`_). Most of its 206 XOR and XNOR cells form the
   four 24-bit key compares and the 16 row compares against the queued words.

Feature operation queue
   The estimate has no row for it. It holds 5 places of 15 bits (75 flops)
   with the order per bank and the grant, the bound derived in `Feature
   operations`_. With a place for each of the 7 entries it took 829 cells
   (``make synth-units`` at commit 636e00c).

Merge units
   Each unit has 534 flops (channel register 256, forwarding register 256,
   rows, entry and selects 22) and about 1,550 other cells. The read data
   passes the forwarding select, the 32 signed maximum units and the write
   select straight into the bank's write data, and no register holds it. The
   maximum units are compares of AND-OR cells, with no adder in the unit. The
   channel and forwarding registers load through clock gates, not through
   selects. The drain captures (4 x 256 flops), which the estimate counts
   here, are in the drain unit.

Drain
   The drain has 2,376 flops. Beside the four drain captures (1,024 flops) it
   holds the selection register, the output register and the skid buffer,
   each of 288 bits with its flags, and three row buffers of four key words
   (375 flops). The merge units and the drain together have 14,475 cells
   against the estimate's 20,500.

APB, bridge, registers and counters
   The unit has 745 flops, of which the next and the active pose sets take
   438 and the four counters 128. Each counter increments through AND-OR
   cells, about 120 cells beside its 32 flops and clock gate, with no adder.

Tile control
   Tile control holds a 3-bit state, the 8-bit init row and the 11-bit count
   of valid, unexpired slots (22 flops). It tracks retirement by waiting until
   the in-flight buffer and every key write queue are empty, and holds
   nothing per voxel.

Bank wrappers
   Each of the eight holds its macro and the macro's clock gate, an ICGx1 in
   synthesis, which the layout flow sizes up (see `Clock distribution`_).

Synthesized as one netlist, with logic optimized across module borders, the
design has 29,661 cells without the macros (``make synth`` at commit
5eb4dde), 97 more than the sum of the units. Release 1.0.1 had 29,597. The
routed layout of ``make final`` at the same commit has 58,613 standard
cells, with taps, fill and decaps left out, so the layout flow adds about
28,950 cells to the synthesized netlist, of which the estimate counted only
the 3,050 hold buffers. The release 1.0 layout had 60,504. The classes of
added cells are accounted for in the run record *Cells added by the layout*.

The plan's cell area was estimated from the ASAP7 footprints, with a flop
(DFFHQNx1) at 0.292 um2, a mean combinational cell at 0.090 um2 (an
assumption, between a NAND2 at 0.058 um2 and a full adder at 0.204 um2) and a
hold buffer (BUFx2) at 0.073 um2::

   A_cells = 7,500 x 0.292 + 40,500 x 0.090 + 3,050 x 0.073
           = 2,190 + 3,645 + 223 = 6,058 um2   (estimate)

The hold buffers are counted for 1,232 macro inputs (266 on each feature bank,
42 on each key bank) and 583 port inputs. The macros take
4 x 33.25 x 84 + 4 x 8.36 x 42 = 12,576 um2.

The outline was not sized from this estimate but from the netlist frozen at
RTL freeze, with every flop at the area of its scan flop, and it is held
since (see the section *Outline* of `Floorplan`_). That netlist had 4,569.3 um2 of cells, and each of
its 8,704 flops grows by 0.0729 um2 (five sites) as a scan flop::

   A_cells = 4,569.3 + 8,704 x 0.0729 = 5,203.8 um2
   A_core  = (12,576.5 + 5,203.8) / 0.52 = 34,193 um2
   (1.5 H - 2.16) (H - 2.16) = A_core   gives   H = 152.8 um

Rounded to the placement grid, the core is 227.070 um (4,205 sites) by
150.660 um (558 rows), 34,210 um2 at 52.0%, and the die is 229.230 by
152.820 um. These are the outline of route-4, signed off in run signoff-3,
and the outline in use. The netlist of release 1.1 has 4,555.3 um2 of cells
and 8,626 flops, 5,184.1 um2 with scan flops, and starts at 51.9% in that
outline (floorplan step of ``make place`` at commit 5eb4dde). The sizes in
`Floorplan`_ that follow from the plan's A_cells are the plan's.

Each flop is counted here at the scan flop of its own drive. The scan swap
then gives the 5,093 flops with two loads or more the strongest scan flop
(see `Scan`_; ``make place`` at commit 8767a1b), which adds 444.8 um2 after
the outline is set, so placement starts at 53.3% and the outline stays as it
is.


Floorplan
=========

Outline
-------

The die is a 3:2 rectangle with west and east as the short edges, and the
core lies inside it with a margin of 1.08 um at every edge for pin access.
The core was sized at RTL freeze for 52% starting utilization of macros and
cells. The cell area of the synthesized netlist, with every flop at the area
of its scan flop, gave the die height H at which the core area
(1.5 H - 2.16) (H - 2.16) equals the area needed, and the core was rounded
up to whole rows and sites. The plan made the same derivation from its
estimated A_cells::

   A_core = (12,576 + A_cells) / 0.52 = 35,835 um2
   (1.5 H - 2.16) (H - 2.16) = A_core   gives   H = 156.4 um

This gave a planned core of 232.7 um (4,310 sites) by 154.4 um (572 rows),
35,944 um2 at 51.8%, in a die of 234.9 by 156.6 um.

The netlist frozen at RTL freeze had 5,203.8 um2 of cells with scan flops
(see `Size`_), which gave H = 152.8 um. The core is 227.070 um (4,205 sites)
by 150.660 um (558 rows), 34,210 um2 at 52.0%, and the die is 229.230 by
152.820 um, 35,030.9 um2. These are the figures printed by the floorplan
step of ``make place`` at commit 304d3d2, and the outline of route-4.

That outline is held. The floorplan script takes it from CORE_SITES and
CORE_ROWS in the flow settings, and stops if the netlist's starting
utilization lies more than CORE_UTILIZATION_RANGE, one point, from 52%, in
which case the outline must be sized again. The netlist of release 1.1
starts at 51.9% (``make place`` at commit 5eb4dde). The locked limits hold
the die area as a goal between 34,300 and 35,100 um2, around the 52% start
of the frozen netlist.

The macro row sets a lower bound on the width. The macros and channels take
199.72 um (below) and the east column 9 um, and the west column must keep at
least 12 um, or the macro script stops with an error. The core must
therefore be at least about 220.7 um wide, which holds for a cell area above
about 4,300 um2 at 52%.

Regions
-------

Data flows west to east in a loop. Features enter at the west edge, cross the
north strip to the merge channels, and leave from the feature banks through
the south strip to the east edge. The macros form one band 84 um tall in the
middle of the core, with logic strips north and south. The macro script
places the columns from the east edge, and banks that meet back to back
abut with no gap. In the key block the north bank of each column stands
0.096 um (two M4 tracks) above the south bank. Its lowest pin lies 0.048 um
above its lower edge, and M4 needs 0.072 um from a shape that wide, so with
the banks abutting that pin and its access wire would break the spacing to
the south bank's obstruction.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region, west to east
     - Width
     - Contents
   * - West column
     - The remainder, at least 12 um (18.25 um in the layout)
     - Input registers and in-flight buffer beside the west pins, spilling
       into the strips. Its east 2 um are the halo of the key banks' backs.
   * - Key block
     - 8.36 + 10 + 8.36 um
     - Key banks around one channel with the key compare and the queue heads
   * - Feature pair A
     - 33.25 + 20 + 33.25 um
     - Feature banks 0 and 1 around the channel of merge units 0 and 1.
       Feature bank 0's back abuts key banks 1 and 3.
   * - Feature pair B
     - 33.25 + 20 + 33.25 um
     - Feature banks 2 and 3 around the channel of merge units 2 and 3.
       Feature bank 2's back abuts feature bank 1.
   * - East column
     - 9 um
     - Halo of feature bank 3's back (2 um), output register and skid
       buffer beside the east pins

The macro row is 199.72 um of macros and channels, and 199.79 um in the
layout, because each bank west of a channel starts on a site. In the core
width of 227.070 um that leaves 27.28 um for the two columns, 18.25 um west
and 9.03 um east (macro step of ``make place`` at commit 304d3d2). The
in-flight buffer may extend from the west column into the west ends of both
strips, which keeps the west column to the input registers and entry muxes.
Its 7 entries take about 918 um2 with their scan flops (``vta_ifb`` in
``make synth-units`` at the same commit, 2,065 flops at the area of their
scan flops).

Each register behind an east output is set at the east end of the row at
its pin's height, with its skid register beside it, and both are held there
through global placement. The feature data reaches the east column only
round the north and south ends of feature bank 3, where the selection
register stands. A register left to the placer follows it there, and the
pins in the middle of the edge are then reached along the column inside the
output budget. Held at its pin, that length moves into the path from the
selection register, which has the whole cycle. The column has no placement
region, because a region keeps out the cells that the flow adds later (port
buffers, clock and scan enable buffers), and these then stand at its ends.

The strips take the height left by the band and its halos,
(150.66 - 84 - 2 x 2) / 2 = 31.33 um each on average. The macro script
centres the band and puts its lower edge on a 2.16 um grid, where rows
(0.27 um) and M4 tracks (0.048 um) coincide. The band runs from 34.56 to
118.56 um, which leaves 31.48 um to the south strip and 31.18 um to the
north one. The north strip holds the transform, hash, bank issue, tile
control and the APB block under the north pins, carries the feature bus
east, and holds each merge channel's input register at the channel's north
mouth. The south strip holds each bank's drain capture at its channel's
south mouth and the drain selection toward the east.

Macros
------

The macro script finds the banks by their macro and numbers them by the last
index in the instance name.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Macro
     - Orientation
     - Position
   * - Key bank 0
     - MY
     - Key block, west column, south half, pins east
   * - Key bank 1
     - R0
     - Key block, east column, south half, pins west
   * - Key bank 2
     - MY
     - Key block, west column, north half, pins east
   * - Key bank 3
     - R0
     - Key block, east column, north half, pins west
   * - Feature bank 0, 2
     - MY
     - West side of pair A, pair B, pins east
   * - Feature bank 1, 3
     - R0
     - East side of pair A, pair B, pins west

No bank is flipped in Y. The macros' M4 pins start one M4 track above the
macro's lower edge, and both macro heights (42 and 84 um) are whole numbers
of 0.048 um tracks, so a bank flipped in Y would have every pin half a track
(0.024 um) off the M4 grid. Unflipped on the 2.16 um grid, every pin of all
eight banks lies on a track. The read data pins of a key bank are in its
lowest 16.4 um, so in the key channel they form two groups 42 um apart, one
at the band's lower edge for banks 0 and 1 and one from the band's
mid-height for banks 2 and 3. The compare and the queue heads are placed in
the channel between them. Each feature bank has its read data pins in its
lowest 36.8 um and its write data pins from 39.7 um to 76.5 um, with address,
enables and clock at the top. Each merge loop therefore runs up its channel,
and about 512 of its nets cross the channel's mid-height.

Every macro has a halo of 2 um, in which no rows are cut. The key channel is
10 um between macros, or 6 um of rows (504 um2) for the compare and the
queue heads. A feature channel is 20 um between macros, or 16 um of rows
(1,344 um2). Two merge units with their maximum units, selects and
forwarding registers take about 654 um2 with their scan flops, which fills
about 49% of the channel before hold buffers, the clock tree and repair
(``vta_merge`` in ``make synth-units`` at commit 304d3d2, about 327 um2 a
unit with its 534 flops at the area of their scan flops). The drain captures
and the channel input registers are placed at the mouths, outside the
channel, to keep that room.

Taps and rows
-------------

Rows are cut around the macros with their halo. After the tap command, the
tap script checks every row, the short rows of the key channel (6 um) and
the east column included, and adds a tap wherever a point of the row would
be farther than 25 um from one. The macro script adds soft blockages 6 um
deep at the north and south mouths of both feature channels, so that the
global placer does not crowd the read and write data where they leave the
channels.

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
     - Straps 0.12 um wide, a VDD and VSS pair every 5.4 um, across the
       whole core and over the macros, where they meet the macros' M4 power
       pins
   * - M6, M7
     - No straps. Only the via stacks from M5 to M8 pass, each one column
       of four cuts, so that their M6 pads stay under the 0.64 um width
       limit of M6
   * - M8, M9
     - Mesh of straps 1.6 um wide, a pair every 10.8 um each way. The M9
       straps are the block's power pins.

The macros have a grid of their own, with the same M5 straps over their M4
supply pins, and the core's straps stop at that grid's halo. Beside a bank
the halo is the rows' 2.0 um. Above and below a bank it is 1.0 um
(MACRO_GRID_HALO_Y), under the rows' 2.0 um, so that the core's M5 straps
reach the first cell rail beyond the cut rows. With the halo at 2.0 um the
straps ended 0.025 um short of the VDD rail above key banks 2 and 3, which
then had no via up for 21.6 and 16.2 um. Such a rail is still joined to the
grid through the cells' M1, so a connectivity check passes it.

The supply check of the flow runs after the grid is built and again after
the clock tree's repair. It stops the flow on a supply pin that is not on
its supply net, on a VDD or VSS grid that is not connected, and on any
stretch of M2 rail longer than 10.8 um (RAIL_VIA_REACH, two pitches of the
M5 straps) without a via up. ``make place`` at commit 304d3d2 passes it on
all 1,863 rails. Run with MACRO_GRID_HALO_Y at 2.0 um, the same build stops
on the two rails above key banks 2 and 3.

Static IR analysis confirms the pitches. The release run signoff-5 gives a
drop of 1.10% on VDD and 1.14% on VSS, against the limit of 3% per rail
(signoff-3, on route-4 with the halo at 2.0 um, gave 1.11% and 1.15%). The
analysis uses 5 mW for each 256x256 macro and 1.5 mW for each 256x32 macro
(26 mW together), the sign-off's fixed figures per macro from the locked
limits, which the bank clock gates do not change, and the cells' power from
the workload run's activity.

Decoupling
----------

Decap cells are placed before detailed routing, in the whitespace where the
drop map of the slow corner is highest. That map runs the clock nets at full
activity, so the leaf clusters of clk_core and the dense logic of the strips
draw the most. The amount equals the capacitance that the logic switches in
one cycle of the workload, with the banks' share of the power taken off,
since each bank holds its own::

   C = (44.6 mW - 34.9 mW) / ((0.7 V)^2 x 800 MHz) = 24.7 pF

The powers are those of the sign-off power check on the layout of commit
a194154, with the bank clock gates. The banks' share is their whole power,
the fixed figure per bank and the Liberty power of their clock pins. Release
1.0.1 took off only the fixed 26.0 mW and counted the 17.3 mW of bank clock
pins as logic, which gave 72.4 pF.

The kit's decap cells measure 0.56 fF (DECAPx1) to 5.36 fF (DECAPx10) in RVT
at TT and 0.7 V (``make decap-cap``, from the kit's extracted netlists in the
circuit simulator). The release layout holds 24,735 of them, 4,626.6 um2.
After routing, fill is fillers alone, since decap cells placed then can break
spacing to the wires.

Clock distribution
------------------

The clock enters at the middle of the north edge. Above the leaf buffers it
is routed on M7 (vertical) and M6 (horizontal) only, which puts the trunk
down the middle of the die, short from the north entry. The macros' clock
pins, at the top edge of every macro (mid-height of the band for key banks
0 and 1), are driven by the bank clock gates, which are balanced with the
register tree. The port registers of the
west and east columns get short branches, because input hold at the fast
corner grows with their insertion delay. pclk has its own small tree over
the APB block.

Before the tree is built, a BUFx16f root buffer (CLOCK_ROOT_BUFFER) is
placed in the row under the clk_core pin (CLOCK_ROOT_PORTS) and takes every
load of the pin's net. It is then fixed in place and kept from repair, and
the flow stops after the tree's repair if the pin drives anything else. The
wire from the pin to the tree's first level is driven by this buffer and not
by the driver outside the block, which sees only the buffer's input. Without
it, the net from the pin to the tree's root buffer reached 46.0 ps after
routing in route-4, over the clock transition limit of 45 ps.

The tree builder would put the eight banks on a tree of their own, clocked
well before the registers, so each bank gate's clock input is held off the
net while the tree is built. The flow stops there if a macro's clock pin is
driven by anything but a clock gate that drives that pin alone. After the
tree is built, each gate's clock input is driven by a buffer of its own, of
the master of the driver of the ungated leaf buffer nearest the bank's
clock pin, placed beside that driver and fed from the same net. The gate is
placed at the bank's clock pin and fixed there, as the root buffer is. With
P the arrival at the input of that driver, the macro's clock pin sees
P + d_buffer + d_gate, and the registers around it P + d_driver + d_leaf.
The target is that the two agree within the tree's skew bound of 25 ps.
Release 1.0 had a second buffer where the gate now stands.

The RTL's gate is an ICGx1, which gives about 290 ps into the 25 fF of a
macro clock pin. The flow's buffer sizing (below) leaves clock gates alone,
so each bank gate steps up its own sizes (BANK_CLOCK_GATE_SIZES: ICGx1 to
ICGx5, ICGx6p67DC and ICGx8DC in RVT, then ICGx8DC in LVT and in SLVT) until
its output pin and the macro's clock pin meet the same 40 ps. The timer
gives the gate's output pin a slower rise than the pin it drives, and the
flow's limit report holds that pin to the clock limit as well, so both are
judged. The largest RVT gate gives 40 to 42 ps at the macro pin on the
estimated wires, and the LVT ICGx8DC 43 to 45 ps at its own output on the
routed wires. A larger gate is wider and moves when it is legalized, so the
sizing is repeated on the legal placement. The flow stops if any bank clock
is over 40 ps after the tree's repair or after the ECO, which repeats the
gate sizing on the extracted wires. The stage reports give each macro clock
pin's transition and its arrival against the mean of the clk_core registers
within 30 um of it (MACRO_CLOCK_REACH).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed layout, eight macro clock pins
     - Buffer at the bank (commit 636e00c)
     - Gate at the bank (release 1.1)
   * - Driver at the pin
     - BUFx16f
     - ICGx8DC in SLVT, all eight
   * - Transition, slow corner
     - 21.9 to 24.4 ps
     - 28.2 to 30.4 ps
   * - Transition, fast corner
     - 12.9 to 15.6 ps
     - 14.9 to 17.0 ps
   * - Arrival against the registers within 30 um, slow corner
     - -15.7 to +3.2 ps
     - -12.2 to -0.8 ps
   * - Arrival against the registers within 30 um, fast corner
     - -5.9 to +3.1 ps
     - -7.9 to +11.3 ps

The left column comes from ``make final`` with FLOW_THREADS=4 at commit
636e00c, the right one from the final report of the release 1.1 build
(FLOW_THREADS=8).

After the tree is built and the transition limits are repaired, every clock
net of clk_core and pclk, through buffers and clock gates, is timed on
estimated wires. A net whose worst sink transition is above the clock limit
less 5 ps (CLOCK_SLEW_MARGIN), which is 40 ps, has its driver stepped up the
tree's buffer sizes (BUFx4, BUFx6f, BUFx8, BUFx10, BUFx12f, BUFx16f and
BUFx24) until its sinks meet 40 ps or the largest size is reached. A net
whose driver is not one of these buffers, such as a clock gate, is reported
and left as it is. The sizing makes up to three passes, because a larger
driver loads the net above it. The margin is kept for the difference
between estimated and routed wires. The branch that crosses the macro band
goes to BUFx24. In ``make cts`` at commit 304d3d2 it was the only driver
sized, a BUFx12f north of pair B that feeds leaf buffers north of the band,
in its channel and south of it. At BUFx24 its sinks reach 42.0 ps, and the
worst clock sink after the tree's repair is at 43.3 ps. In ``make final`` at
commit 5eb4dde three leaf drivers were sized, and the leaves of the east
column's output register still stood at up to 66.4 ps after the tree's
repair and 47.9 ps after global routing, over the limit of 45 ps on
estimated wires. Routed, the worst clock sink is at 39.5 ps and the ECO
changes nothing.

The ECO on the routed database reads the extracted wires at both corners
and repeats the same sizing, of the buffers and of the bank gates, against
the same 40 ps, so it is left with what routing alone changed. A clock pin whose own net is still over the target
and that has no root buffer gets a BUFx16f (ECO_PORT_BUFFER) under it. The
cells that the ECO changes are placed again with every other cell locked,
and their nets are routed again.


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

The macro library has one typical corner, and the kit has no slow view of
the macros. The grade derates the macros in place of one (see `Grade`_), and
at the slow corner their late derate of 1.10 x 1.06 = 1.166 is the factor
of the read above. The constraints apply it to the macros' cell delays and
not to their timing checks, so sign-off takes the macros' setup as the
library gives it, and the 10% on the setup here is margin of the budget.
The grade script stops if the kit gains a corner view of either macro. The
906 ps cover about 14 gate levels at about 45 ps (derated) and up to 80 um of
wire, about 40 um from a read pin to the write pin of the same channel plus
the way through the logic.

Key compare
-----------

The key compare has the same macro read (254 ps), then the queued-word
select, a 24-bit equality and the valid test for 4 slots, the priority pick
and the claim into the key write queue and the feature operation queue, in
about 850 ps with setup and uncertainty (estimate). The row compares against
the queued words and the order masks of the window run beside the read, from
registered addresses and offset.

Bank selects and read data
--------------------------

A bank's select ends at the macro's ce_in and at the enable of the bank's
clock gate. The enable is timed at the gate's clock pin, one gate delay
before the macro's clock pin, so it is needed d_gate earlier than ce_in. The
macro's read data launches at its clock pin, P + d_buffer + d_gate, where it
launched at P + d_buffer + d_last with the second buffer of release 1.0, so
every read path starts d_gate - d_last later and hold at every macro input
grows by the same. The one path that starts and ends at the banks is the
drain's key scan, in which the key words of a row form the clear selects or
the next row's read, and so the enables of the key banks' gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed layout
     - Buffer at the bank (commit 636e00c)
     - Gate at the bank (commit 5eb4dde)
   * - Setup slack of the eight selects, slow corner
     - 183.2 to 363.3 ps at ce_in
     - 140.2 to 378.4 ps at the gate enables, 205.0 to 383.3 ps at ce_in
   * - Key banks' read data to their selects, slow corner
     - 234.0 ps to ce_in
     - 245.4 ps to the gate enables, 307.3 ps to ce_in
   * - Hold slack at the macro inputs, fast corner
     - 16.6 to 31.8 ps
     - 13.5 to 28.7 ps
   * - Hold cells added by repair
     - 5,559
     - 4,733

Both columns come from ``make final`` with FLOW_THREADS=4 and its cell
census (``make cell-report``). The final report of the flow gives the right
column's gate figures, and the same queries read the left column's from its
layout. The hold cells are those of the whole layout, whose repair also
differs elsewhere.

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
   * - Scan pins in shift and capture
     - 10 - 4.0 - 0.035 = 5.965 ns on clk_core, 5.7 ns for chain 15 on pclk

The minimum input and output delays are 0, so hold at the west input
registers needs data delay at least equal to their clock insertion delay at
the fast corner. The short branches keep this to about one buffer per input.

Feature bus and hold
--------------------

The feature bus has one cycle from the grant of the feature operation queue,
through the in-flight buffer's 7-to-1 select, to a channel register, over at
most about 200 um from the west column to the north mouth of pair B's
channel. Buffered, this is about 300 ps of wire at the slow corner, plus the
grant and the select (estimate). The spare register allowed on the residence
path is kept for this bus.

Every macro input has a hold time of 50 ps in the library, which is also
used at the fast corner. A macro input driven straight from a flop needs
about 50 ps of added delay (50 ps plus 8 ps uncertainty less the flop's
clock-to-output), or about two buffers. Room for them is kept in the
channels.

SLVT cells are kept to 25% of all cells and used only on paths that need
them.

Hold repair
-----------

Hold is repaired after the clock tree on placement estimates and again on
global routes, against func with scan_en left free. Each corner is timed in
a mode of its own with its role's derates, as sign-off times it one corner
at a time: the late cell derate is 1.113 at the slow corner and 1.05 at the
fast one (see `Grade`_). The repair aims at HOLD_SLACK_MARGIN and keeps
nothing beyond it at ends that already meet it. The delay cells HB1xp67 to
HB4xp67 (RVT), which the platform bars with every cell of a fractional size,
are allowed in the hold repair and nowhere else.

The margin covers the shortfall of sign-off's hold slack under the flow's
view on global routes, the last view that the repair acts on.
``make hold-margin`` times every endpoint of a layout on its global routes,
each corner with its own role's derates, and compares it with a sign-off run
of the same layout, taking the least slack of func, shift and capture. Only
endpoints within 30 ps in the flow's view count, since the others never
reach the margin. The margin is the largest shortfall over these endpoints
at either corner and over every layout measured, rounded up.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Layout (sign-off run)
     - Fast endpoints within 30 ps
     - Largest shortfall, fast (ps)
     - Slow endpoints within 30 ps
     - Largest shortfall, slow (ps)
   * - Release 1.0.1 (signoff-6)
     - 3,477
     - 6.2
     - 1
     - 3.3
   * - hold-5, margin 7 ps
     - 7,151
     - 7.1
     - 64
     - 7.5
   * - hold-6, margin 8 ps
     - 7,135
     - 11.7
     - 56
     - 4.4
   * - hold-7, margin 12 ps
     - 7,122
     - 5.9
     - 18
     - 6.9
   * - hold-8, margin 12 ps with delay cells
     - 7,090
     - 10.8
     - 17
     - 5.9

The runs are those of the run record *Hold repair cells*, whose sign-off
runs are the slack group alone. The largest shortfall, 11.7 ps, sets the
margin at 12 ps. The largest shortfalls sit at the feature bank pins of
g_bank[3], where the clock path to the macro runs on its own two buffers
from high in the tree. Sign-off's extraction gives that path about 6 ps more
delay than the flow's, so the macro is clocked later and its hold check is
harder. Over all endpoints the shortfall reaches about 25 ps at the fast
corner and 47 ps at the slow one, but only on endpoints far from the margin.

In hold-8 the repair added 437 hold cells, against 5,559 in release 1.0.1.
Its sign-off run left 8.0 ps of hold slack at FF and 15.4 ps at SS in func,
shift and capture alike, and 35.2 ps of setup slack at SS in func.

Timed with the slow role's derates at both corners, as before, the flow's
extraction of the release layout read the fast corner's hold 5.4 ps below
sign-off at the median endpoint and up to 33.7 ps below. With each corner's
own derates the median is 0.5 ps above sign-off and no endpoint is more
than 7.3 ps above it, and the worst endpoint reads 13.8 ps against
sign-off's 13.9 ps.


RTL freeze
==========

The RTL and its file list were frozen at commit 93b2fe8, the last change to
``rtl/`` and ``design.json`` of release 1.0. The routed layouts of that
release rebuild from that RTL. The bench's coverage, 99.8% of lines and
99.7% of branches in sign-off run signoff-3, is checked in continuous
integration. A later change of function is made as an ECO on the frozen
design, with its own sign-off configuration.

For release 1.1 the freeze is lifted for three changes, each reviewed
against this specification before the RTL changed (*VTA design review*,
section *Release 1.1 changes*): the feature operation queue sized to its
bound, the transform re-timed inside its three stages and the bank clock
gates. None changes what is seen at the ports. Coverage, mutants and
sign-off are redone on the changed RTL. At commit 5eb4dde the sign-off
command's coverage and mutant checks pass, with 99.8% of lines and 99.7% of
branches covered, and 29 of 30 mutants caught over all modules and 18 of 20
in control logic, against 28 of 30 and 19 of 20 in release 1.0.1. The whole
sign-off has not been run on the changed RTL.

Release 1.2 ECO
===============

Release 1.1 (commit 0c14e7c, sign-off run signoff-7) is frozen, and its
abstract is placed in the chip, so its outline, pins and placement stay.
Release 1.2 adds STATUS[19] EXPIRED_SEEN (*VTA ports and registers*, section
*STATUS*) as a functional ECO on that layout. ``rtl/``, ``tb/`` and the flow
scripts stay as they are, so ``make final`` rebuilds the release 1.1
database, and ``make eco-start-check`` holds it to the release: the netlist
and the GDS against the release's hand-off manifest, and the DEF and the GDS
with the dates of its library and structure records left out against hashes
recorded from the release's own build.

The RTL change is one register in ``vta_regs`` beside RANGE_SEEN, set by the
event that CNT_EXPIRED counts and cleared by a W1C of bit 19, with the same
precedence and reset as bits 16 to 18. ``eco/expired_seen_rtl.patch`` and
``eco/expired_seen_tb.patch`` are applied by ``make eco-sources`` to copies
under ``build/eco/src``, with a design file that names them. ``make
eco-synth`` synthesizes the copies, and that netlist is the one that the
ECO's sign-off configuration (``signoff/vta_eco.toml``) proves the layout
against.

The ECO stage (``eco/expired_seen.tcl``) maps the new logic by hand onto the
routed database. RANGE_SEEN is built as OA331(event, q, q; event, not clear,
not wdata[18]; run), and the new register copies that form with its own event
and write data bit and the same W1C select and reset nets. The event is
rb_valid[0] and some rb_old[0] bit, taken from the two terms of CNT_EXPIRED's
clock gate enable. Bit 19 of the read value enters at the inverter in front
of rdata[19]'s hold select, which now reads (q_n or hit_n) and not(read
value).

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - Cell
     - Master
     - Function and place
   * - u_regs.expired_seen$_DFF_P_
     - SDFHx4_ASAP7_75t_R
     - The register, beside RANGE_SEEN
   * - u_regs.eco_expired_next_gate
     - OA331x1_ASAP7_75t_R
     - Next state, beside the register
   * - u_regs.eco_expired_q_inverter
     - INVx1_ASAP7_75t_R
     - q from QN, beside the register
   * - u_regs.eco_expired_event_gate
     - NOR2x1_ASAP7_75t_R
     - The event, beside CNT_EXPIRED's enable logic in the drain
   * - u_regs.eco_expired_event_buffer
     - BUFx6f_ASAP7_75t_R
     - Drives the event about 80 um east to the register
   * - u_regs.eco_expired_read_gate
     - OA21x2_ASAP7_75t_R
     - Read value of bit 19, beside rdata[19]'s inverter

Each cell takes the run of filler cells nearest its target that is wide
enough for it, in that row's orientation, and no other cell moves. The gaps
left beside the new cells are filled again. The register takes RANGE_SEEN's
clock leaf net and scan enable net, and is stitched into the chain right
after RANGE_SEEN, so chain 9 grows from 570 to 571 flops and its scan output
changes polarity. No clock tree cell is added, moved or resized. The 16 nets
whose pins changed are routed again incrementally. A repair round follows
only if a new endpoint is under the hold margin or a new net breaks a limit,
and it may only size a new cell or put a delay cell before a new endpoint.
On this layout no round was needed, and the round was seen to work once with
the hold margin raised to 30 ps, where it put two delay cells before the scan
inputs. The stage stops if a start cell moved, changed size or was removed
other than a filler, if the clock tree or the decap count changed, or if a
new endpoint misses. The flow's final stage and stream then write the
database, DEF, netlist, parasitics and GDS. The figures are in the run record
*Release 1.2*.


Release 1.3 grade at 937.5 MHz
==============================

SoCs whose LPDDR5X-7500 command clock runs clk_core at 937.5 MHz take a
second grade of the block. Its limits equal those of the 800 MHz grade
except for the func period of clk_core, 1.066 ns (937.5 MHz rounded down to
the picosecond). It has release 1.2's function, ports, outline, pins, LEF
abstract, modes, scan chains, grade rules, uncertainties, port budgets and
IR limit, so an SoC can place either grade in the same footprint. Its
sign-off configuration is ``signoff/vta_fast.toml`` (vta-fast), and release
1.2's ports, pins, pin order and outline are frozen in it.

The grade is built from release 1.2's sources, ``rtl/`` and ``tb/`` with the
patches of ``eco/`` applied to copies under ``build/fast/src``, and then the
grade's two patches in ``fast/`` (see `Grade patches`_). The shared
synthesis, flow, constraints, checks and hand-off run on them with the
settings below, and the 800 MHz builds keep every default, so their results
do not change.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - 937.5 MHz grade
     - Read by
   * - VTA_CORE_PERIOD
     - 1066 ps (default 1250)
     - The constraints, in synthesis, every flow stage, sign-off (through
       the configuration's core_period) and the hand-off SDC
   * - Build folder
     - ``build/fast`` (default ``build``)
     - ``make fast-*``
   * - PIN_TABLE
     - ``fast/release_1_2_pins.txt`` (default none)
     - The pin script, which restores every signal pin from it and fixes
       it before placement
   * - HOLD_ISOLATE_CELL
     - HB1xp67_ASAP7_75t_R (default none)
     - Hold repair, which gives a macro input that it leaves under the
       margin a delay cell of its own, apart from the other loads of its net
   * - CHECK_CELL_LIMIT
     - 52,000 (default 48,000)
     - The own cell count check on the final layout
   * - Bench clock
     - 1.066 ns (default 1.25 ns)
     - The copies' design file and every bench run, so the workload's
       activity and power are those of the grade

The decap target stays at 800 MHz with the 800 MHz logic power (see
`Decoupling`_). It is the charge switched in one cycle, which does not
change with the clock, since the logic power grows in the same ratio.

The pin table is written from release 1.2's rebuilt DEF by ``make
fast-pin-table`` and committed. The 877 stream pins and clk_core are where
the pin script puts them in both grades, and the 118 other north pins, which
the pin placer puts near their cells, are taken from the table. The grade
has its own scan chains, stitched by location like release 1.1's, with the
same 16 chains, ports, clocks and modes, and hands off its own chain table.

Two cell counts apply to each grade. The locked limit of 60,000 holds the
synthesized netlist. Each release also sets a target on the routed standard
cells without tap, fill and decap cells, 48,000 for releases 1.1 and 1.2 and
52,000 for the grade.

Budgets at 1,066 ps
-------------------

Every budget of `Timing budgets`_ loses the 184 ps between the two periods.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Path
     - Budget (ps)
     - Derivation
   * - Merge cycle: forwarding select, 8-bit maximum, write select and wire
     - 722
     - 1,066 - 35 - 254 - 55
   * - Key compare: queued-word select, equality, pick and claim
     - about 745
     - 1,066 - 35 - 254 - setup of the claim registers (about 30)
   * - Bank selects to ce_in and gate enables
     - 1,066 - 35 - setup
     - Release 1.2's layout keeps +23.4 ps at the tightest gate enable
       (key bank 0) and +54.7 ps at its ce_in at 1,066 ps
   * - West input pin to its register, west tready to pin
     - 531
     - 1,066 - 500 - 35, setup included
   * - m_out_tready to the enables and selects of the output flops
     - 406
     - 1,066 - 625 - 35, through a buffer tree of 3 levels
   * - East output register to pin
     - 406
     - Including clock insertion delay above the mean
   * - Feature bus, grant to channel register
     - 1,031
     - One cycle less uncertainty, with about 300 ps of wire over 200 um
   * - APB and scan ports
     - unchanged
     - pclk and the shift and capture periods do not change

The early and late derates of the grade open a gap between the launch and
capture clocks of about 65 ps on the 300 ps tree, less the common part that
sign-off credits back, so every path has about 45 ps less than the table
gives. This is the same at both periods.

Hold at the macro inputs keeps its need of about 50 ps of delay after the
flop at the fast corner. Faster cells on the setup paths shorten the
minimum delays too, so more of the macro inputs and channel registers need
delay cells, and the hold margin of `Hold repair`_ stays 12 ps.

Path classes at 1,066 ps
------------------------

Release 1.2's routed layout was timed by sign-off against the grade's
constraints (``make fast-start-timing``), and its failing setup endpoints in
func at the slow corner were grouped by the units at their two ends
(``make fast-start-classes``). The run record *Release 1.2 at 1.066 ns*
quotes the paths. The depth counts the cells on the worst path, and the
span is the half perimeter of the box around them.

.. list-table::
   :header-rows: 1
   :widths: 28 11 9 9 9 34

   * - Class (start to end)
     - Worst (ps)
     - Ends
     - Cells
     - Span (um)
     - Means that can close it
   * - Transform products (u_in to u_pose)
     - -118.1
     - 73
     - 42
     - 40
     - Synthesis at the grade's period, LVT and SLVT cells. The RTL patch of
       the first stage is held back unless these fail.
   * - Transform sums (u_pose to u_pose)
     - -91.0
     - 1
     - 33
     - 31
     - As the products
   * - m_out_tready to the output stage
     - -83.1
     - 360
     - 12
     - 47
     - Synthesis at the period, which puts the ready last in the selects,
       and the buffer tree of placement repair
   * - Compare to feature operation queue
     - -76.4
     - 67
     - 30
     - 134
     - Synthesis and placement of the queue beside the compare, with
       repair buffering on the long nets
   * - Compare to registers, tile control, bank issue and buffer
     - -63.0 to -10.8
     - 95
     - 27 to 32
     - 53 to 177
     - As the compare to queue
   * - Feature bus (queue to merge channel registers)
     - -53.7
     - 219
     - 28
     - 145
     - Placement and repair buffering over the strip, LVT drivers
   * - West inputs (s_cur to buffer and input stage)
     - -57.2, -19.6
     - 4
     - 12 to 14
     - 153 to 163
     - Synthesis and placement; 531 ps from the pin
   * - Core reset to m_out_tvalid
     - -38.2
     - 1
     - 14
     - 197
     - Placement and repair; the reset's gate on tvalid sits at the east edge
   * - Clock gate enables (overflow counter, feature gates of five
       in-flight buffer entries)
     - -63.0
     - 6
     -
     -
     - Synthesis and placement of the enable logic beside its gate; the
       gate enables are timed one gate delay before the registers' clock
   * - Merge write into the feature bank
     - -22.1
     - 2
     - 21
     - 26
     - Synthesis and Vt assignment inside the 722 ps of the merge cycle
   * - Drain (capture and scan)
     - -25.0, -0.3
     - 2
     - 25 to 33
     - 100 to 170
     - Synthesis and placement

The key compare needs the macro read of 254 ps and about 850 ps of logic
with setup and uncertainty (see `Timing budgets`_), more than the period, and
the classes from the compare miss by up to 76.4 ps. The compare has no RTL
fallback within the grade, since a register in it would change the ordering
rules that the table models checked (see `Ordering rules`_). Synthesis at the
grade's period and placement must close it, or the grade falls under the
rule of three attempts.

No class has the depth or span that only a new register could shorten. The
deepest, the transform's products, has 42 cells within 40 um, and the
widest, the core reset to m_out_tvalid, has 14 cells. The spare latency of
`Units and pipeline`_ is therefore kept, and the first stage of the
transform is the candidate for a pipelining patch only if synthesis and the
flow at the grade's period leave it short.

The first attempt closed every class: the grade's layout keeps +42.6 ps of
setup at the slow corner, at a merge unit's write into its feature bank, and
no RTL patch was needed for timing (run record *Release 1.3*).

Sign-off counts 835 failing register and macro ends in that run, and one
output. The grouping counts 824 ends with the output. Its query returns no
clock gate enable, so the six that fail are taken from sign-off's own
endpoint list and given as a class of their own in the table. It also finds
five fewer output stage registers, which were not traced.


Grade patches
-------------

The grade's copies take two patches after release 1.2's. Neither changes
what is seen at the ports and registers while the resets keep their minimum
lengths.

``fast/reset_refuse_window_rtl.patch`` widens the core's refusal of a new
request after its reset from one cycle to 14. The pclk side's reset
synchronizer is built of plain flops, so a core reset shorter than the
minimum can fall between two pclk edges unseen. An access in its setup cycle
then launches at the next pclk edge and reaches the core a pclk period and
the request synchronizer after the reset at most. At 1.25 ns the testbench's
fixed phase between the clocks brings it into the core's one refused cycle,
but at 1.066 ns it arrives a cycle later and is served, where the short reset
trial of the core_reset run expects pslverr. Fourteen cycles cover that time
at every clk_core period from 0.84 ns, and end before the first access after
a reset that the pclk side saw, which comes two pclk cycles after rst_core_n
rises, at every period up to 1.33 ns. Such an access is served as before, and
one that starts within three pclk cycles after rst_core_n rises may end with
pslverr (*VTA ports and registers*, section *APB bridge at resets*), so the
refusal stays within the rules of that table. With every reset at its
minimum length or longer, nothing changes at the ports or registers.

The window does not make every access cut by a short reset end with pslverr.
An access that still waits for the acknowledge of the one before it
launches up to three pclk cycles after the reset. It is refused with
pslverr and no effect if it reaches the core within the window and served
otherwise, as after a reset that the pclk side saw, which it cannot be told
from (at 1.25 ns, refused where the reset rose from 13.75 ns after the end
of the access before). An access that
the core answered before a short reset can end without pslverr, while the
reset has undone its write. Both also hold for release 1.2, and only a pclk
side that sees every core reset would change them.

``fast/expired_sweep_phase_tb.patch`` mends release 1.2's testbench patch.
The EXPIRED_SEEN meet sweep takes the cycle of a write from a clear of
CNT_EXPIRED at the same step in another trial, which holds only where the two
trials start at the same phase of clk_core against pclk. At 1.25 ns every
pclk edge has that phase. At 1.066 ns the phase moves by 406 ps from one pclk
cycle to the next, so each trial now starts at a pclk edge with the phase of
the first trial.

Reset lengths
-------------

The minimum length of the core reset is the larger of 32 clk_core cycles and
4 pclk cycles. At 1.066 ns the 4 pclk cycles bind, and rst_core_n must be
low for at least 38 clk_core cycles. presetn keeps its 4 pclk cycles.

Release 1.4 base with spare cells
=================================

Release 1.4 is a new base of the 800 MHz grade, signed off as ``vta-spare``
(``signoff/vta_spare.toml``) under the 800 MHz limits in release 1.2's
footprint: its ports, pins, pin order, outline and LEF abstract. It runs
release 1.2's function with the refusal window of `Grade patches`_, so that
both grades run the same RTL, and it carries spare cells, so that the fixes
that later releases bring to this base can be metal-only changes with the
base layers kept. Releases 1.1, 1.2 and 1.3 stay as released and keep
building.

Sources and settings
--------------------

``make spare-sources`` writes the copies under ``build/spare/src``. The
patches are release 1.2's two, release 1.3's two (the refusal window and the
testbench's sweep phase, which the bench needs to run at 1.066 ns as well),
and ``spare/reset_trials_tb.patch``, which only adds trials to the core_reset
run: accesses cut in their setup cycle by core resets of 3 and 4 cycles,
which catch a one-cycle window at 1.25 ns, and a core reset held at exactly
its minimum length in mid-tile at either period. The shared synthesis, flow,
checks and hand-off run on the copies with the 937.5 MHz grade's pin table
and hold isolation cell, the cell limit of 48,000 with the spare cells
counted apart, and two settings of their own.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Setting
     - 800 MHz base
     - Read by
   * - VTA_CORE_PERIOD
     - 1140 ps in synthesis and layout, 1250 ps in sign-off and the
       hand-off SDC
     - Synthesis, every flow stage; sign-off reads ``core_period`` 1250
   * - SPARE_PLAN
     - ``spare/plan.txt`` (default none)
     - The spare script after global placement, the spare census, the
       hand-off's spare cell table

The layout is closed 110 ps inside the period. That margin is kept for the
gate and the wires that a metal-only change adds to a path (see `Distance
bound`_), so that such a change still meets the sign-off limit of 0 at
1.25 ns on a path that had no more slack than the base's worst. A layout
closed at 1,130 ps, with 120 ps kept, counted 48,422 standard cells beside
its spares, over the target of 48,000, and 47,703 with no spares at all, so
the period and not the spares set the count. At 1,140 ps it counted 45,426
beside the same spares.

Classes of change
-----------------

Two late changes have reached this block since release 1.1. Synthesized
with their module alone (``make synth-units`` on the copies before and after
each patch), they took the cells below. The other rows are the classes that
a register and control block of this kind is likely to see, each mapped onto
the spare cell types.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Class
     - As synthesized
     - Spare cells
   * - Sticky bit, release 1.2's EXPIRED_SEEN
     - 1 flop, 2 AO21, 1 INV, and the read select widened from OA211 to
       OA332
     - 1 flop, AOI21, INV, NAND2, and the AO22 into the read select: one
       group
   * - Reset refusal window, release 1.3's
     - 3 flops net (4 counter bits, one flop removed), 10 gates (3 AND3,
       3 INV, NAND2, OA211, AO221, OAI21)
     - 3 flops (the removed flop stays as the fourth bit), 2 XOR2,
       2 NAND2, 2 NOR2, 2 INV, AOI21, OAI21: two groups
   * - Register field (a new 2-bit field)
     - 2 flops, about 5 gates
     - 2 flops, 2 AO22 (write and read select), NAND2 and NOR2 (decode):
       the groups beside the field's register and its read select
   * - Sticky or W1C bit
     - 1 flop, 3 to 4 gates
     - as release 1.2's: one group
   * - Counter behaviour (saturate, clear on an event)
     - 2 to 4 gates
     - NAND2, NOR2 or XOR2 on the enable or the changed bit: one group
   * - Handshake or reset window fix
     - 1 to 3 flops, 3 to 10 gates
     - one group, or two as release 1.3's
   * - Inverted or gated condition
     - 1 to 2 gates
     - INV, NAND2 or NOR2: one group

A change takes the group beside each register that it serves. Where it needs
more cells in one place than a group holds, as release 1.3's window does, it
takes a second group. The cover below puts groups about 15 um apart round
the control registers, and the gates that such a change moves to the
second group sit on paths with slack to spare, such as a small counter's
loop or a decode that feeds a register of the APB clock.

Cells of a group
----------------

Each group has the same 13 cells. Every input and output of a spare must
switch within the grade's 75 ps at the slow corner across the distance
bound, and a metal-only change cannot resize the cell that drives a spare.
So the spare inputs are small (at most 1.17 fF), the outputs have the drive
for 19 um of wire and a register pin, and the non-inverting cells take the
×2 drive. The kit has no two-input multiplexer, and AO22x2 with an inverter
serves as one, and an XOR2x2 with an inverter as an XNOR2, whose ×2 cell
(64 ps at 2 fF) would be the slowest of the group.

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 40

   * - Cell
     - Count
     - Largest input
     - Load at 75 ps output transition at SS
   * - SDFHx2_ASAP7_75t_R
     - 2
     - 1.02 fF
     - 7.2 fF
   * - INVx1_ASAP7_75t_R
     - 2
     - 0.58 fF
     - 4.9 fF
   * - NAND2x1_ASAP7_75t_R
     - 2
     - 0.93 fF
     - 4.4 fF
   * - NOR2x1_ASAP7_75t_R
     - 1
     - 0.96 fF
     - 4.7 fF
   * - AOI21x1_ASAP7_75t_R
     - 1
     - 1.07 fF
     - 4.4 fF
   * - OAI21x1_ASAP7_75t_R
     - 1
     - 1.17 fF
     - 4.3 fF
   * - AO22x2_ASAP7_75t_R
     - 1
     - 0.54 fF
     - 9.5 fF
   * - XOR2x2_ASAP7_75t_R
     - 2
     - 0.90 fF
     - 9.5 fF
   * - TIELOx1_ASAP7_75t_R
     - 1
     - none
     - ties every input of the group

The figures are those of ``make spare-figures`` (``scripts/spare_figures.tcl``,
RVT, SS, 40 ps input transition). All spares are RVT, so they add little
leakage, and a later change cannot swap a threshold flavour without touching
the base layers.

Distance bound
--------------

A change that puts one spare gate into a path at distance d from the
register that it serves adds d of wire on the way to the spare and d on the
way back. The existing driver, taken as a NAND2x1, drives the first wire and
the spare's input, and the spare drives the second wire and the register's
pin (0.9 fF). ``make spare-figures`` times this path at the slow corner with
the kit's average signal wire (0.173 fF/um and 32.3 ohm/um) against the
driver beside the register: the cells' delays with the late derate of
1.05 × 1.06 for aging, each transition propagated, and the Elmore delay of
each wire added.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Spare gate
     - d = 15 um
     - d = 17 um
     - d = 19 um
     - d = 21 um
   * - XOR2x2 (the slowest)
     - 85.1 ps
     - 90.0 ps
     - 94.9 ps
     - 99.9 ps
   * - AO22x2
     - 75.9 ps
     - 81.3 ps
     - 86.8 ps
     - 92.3 ps
   * - Highest transition, driver or spare
     - 64.9 ps
     - 69.8 ps
     - 74.9 ps
     - 80.0 ps

At 19 um every spare gate adds at most 94.9 ps, within the 110 ps that the
layout keeps, and every driver and spare output stays within 75 ps. At
21 um the transitions break the grade's limit, so the transitions set the
bound and the delay leaves 15 ps for a second gate's share of a change or
for wire that does not run straight. The wires of a change are
therefore held to 19 um: each cell of a group stands within 2 um of its
group's centre, and every register of the control units within 17 um of the
centre of a full group, both measured along x plus y. The control units are
the register bank and APB bridge (``u_regs``, ``u_apb``), tile control
(``u_ctrl``), bank issue (``u_issue``), the input stage (``u_in``) and the
drain (``u_drain``). A driver weaker than NAND2x1 (an xp33 or xp5 cell)
reaches 75 ps with a shorter wire, and a change that meets one takes the
spare nearest to it or a second gate as a buffer.

Groups and placement
--------------------

``flow/spares.tcl`` runs after global placement when SPARE_PLAN names a
plan, and reads the mix, the group count, the bound, the spread and the
units from it. It finds the control registers by name and covers them
greedily: each group goes to the point of a 2 um grid in free rows that
reaches the most registers still uncovered within 15 um, 2 um inside the
bound to leave room for the moves of legalization and repair. A register
that global placement left over a macro is counted at the nearest free site.
Each cell of a group takes the free sites nearest its group's point, the
tie cell first, clear of fixed cells and hard blockages, in the orientation
of its row, and is fixed there (FIRM). A point where a cell would stand more
than 2 um from the group's centre is given up. The cover took 76 groups on
the release's placement, and the other groups of the plan go to
the free points of the core farthest from every group so far, which spreads
them over the data path. The script stops if the cover needs more groups
than the plan has.

The plan has 88 groups, 1,144 cells in all, which is 2.6% of the 43,924
standard cells that the release's layout counts without them, inside the
1% to 3% asked for. Their area is 163 um\ :sup:`2`, so the starting
utilization goes from the netlist's 52.1% to 52.6%.

Connections
-----------

Each group has one TIELOx1, whose net ``spare_g<N>_low`` ties every input of
the group's gates and the D and SI inputs of its flops, 26 pins within a
few microns (about 23 fF; the tie cell's pin has no load limit). Gate
outputs have no net. A change that uses a gate cuts its input from the tie
net and connects it, all in metal.

The flops' clock pins join the clk_core port net before the tree is built,
so the tree builder takes them as sinks of the ungated tree and balances
them with the registers. They have no reset, like every flop of the design
but the synchronizers, and after the first clock edge they hold 0. A change
that uses one adds its synchronous reset with a spare gate. The flops stand
outside the 16 chains with SI tied low. Their enables join scan_en, whose
tree the flow builds again before the clock tree, because the shift
constraints hold every scan flop's enable at 1: a tied enable contradicted
them in the first read back of the hand-off views. In shift the flops load
0, and the scan checks leave them out by name. A change can thread a used
flop into the chain beside it with two net changes (the previous flop's QN
to its SI, and its QN to the next SI). Left outside, a used flop
can be neither loaded nor observed by a shift, so the stuck-at faults of its
input cone and of the logic that it drives up to the next scanned flop are
lost to scan until then.

Protection
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What keeps the spares
   * - Repair, resizing, buffer removal
     - The gates, tie cells and tie nets are dont_touch. The flops are off
       every timing path (D constant, output open), so no repair sizes
       them.
   * - Clock tree
     - The flops are left free, since the tree builder stops on a flop that
       may not be touched, and are tree sinks.
   * - Detailed placement, tree legalization, fill, the ECO stage
     - Every spare is FIRM, and the release of the held output registers
       before repair leaves the spare flops held. The ECO stage legalizes
       only the clock drivers and bank gates that it resizes.
   * - Scan stitching and ordering
     - A flop whose scan input sits on a net that may not be touched is
       left out of the chains, so the ordering after the tree passes the
       spares by.
   * - Equivalence
     - Spare gates and flops drive nothing, so no compared output or
       register depends on them.
   * - Power
     - The sign-off power figure includes them, and ``make spare-power``
       gives their share from the run's instance table.
   * - Cell counts
     - The own cell check counts them apart from the 48,000 target, and
       the sign-off goal on all standard cells allows 48,000 and the 1,144.
   * - Hand-off
     - The netlist, DEF, GDS and SPEF hold them. The Liberty views are
       written again from the new layout, with the same ports and pins, and
       the LEF abstract does not change. The spare cell table (instance,
       type, group, place, tie net) is a view of its own.

The spare census (``make spare-census``) holds the final layout to the plan
and to the insertion record that the spare script writes: the count by type
and by group, every gate input and each flop's D and SI on its group's tie
net, each flop's enable on the scan enable tree, every output open, no
cell resized, moved or removed since insertion, the tie nets reaching
nothing else, every cell within 2 um of its group's centre, and every control
register within 17 um of a full group. ``make spare-census-test`` damages a
copy in each of those ways and must see each fault named.

Release 1.4.1 metal-only change
===============================

Release 1.4.1 changes the release 1.4 base in metal, signed off as
``vta-metal`` (``signoff/vta_metal.toml``) under the 800 MHz limits.
CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED hold at 0xFFFFFFFF instead of
wrapping, and CNT_TILES still wraps. The base's cells, their places and every
layer up to V0, the clock tree, and every wire on V4 and above stay as they
are, so a re-spin of release 1.4 needs new masks for M1 to M4 and V1 to V3
only. Release 1.4 and the earlier releases keep building and keep their
wrapping counters.

Sources
-------

``make metal-sources`` writes the copies under ``build/metal/src`` from
release 1.4's patches, ``metal/saturate_rtl.patch`` and
``metal/saturate_tb.patch``. The RTL patch gives ``vta_event_counter`` a
parameter SATURATE, set for the three error counters, and takes the count's
increment out of its clock gate's enable when the count is all ones::

    enable = !rst_n || clear || (increment && !(SATURATE && &count))

A clear still wins over an event in the same cycle, as the interface states,
and the register's next state is unchanged. Synthesis of the copies
(``make metal-synth``, at the base's 1,140 ps) gives the netlist that the
changed layout is proved equal to. The testbench patch only adds the
``saturate`` run, which the own bench runs and the sign-off bench does not,
because it preloads the counters through the design's hierarchy.

Gates in the base
-----------------

In the release 1.4 netlist each counter's clock gate enable is an OR2 of the
clear term (a write of the counter, or the core reset) and the event, and the
register's next state reads the carry into bit 31 from a ripple chain over
bits 0 to 30. The carry, or its complement, is already routed to bit 31's
next-state gate, so the all-ones term needs no new chain::

    full     = count[31] and carry
    enable_n = OAI21(count_n[31], carry_n, old enable)
    enable   = NAND2(enable_n, clear_n)

With the clear term 0 this gives the event and not full, and with it 1 it
gives 1, as the RTL does. count_n[31] is the register's QN, and clear_n an
inverted copy of the clear term from its buffer tree. The change stage finds
the carry by its function: it evaluates each net of the next-state logic
from the cells' Liberty functions for all ones and for each single zero of
bits 0 to 30, with bit 31 at 0 and at 1.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Counter
     - Carry into bit 31 near the register
     - Clear_n taken
     - Spares
   * - CNT_OVERFLOW
     - net80841, true carry (BUFx3, on M2 to M5)
     - the clear gate's output (OA21)
     - OAI21, NAND2 and an INVx1 for carry_n, group 0
   * - CNT_RANGE
     - net84170, carry_n (INVx1, on M1 to M3)
     - net81849
     - OAI21 and NAND2, group 32
   * - CNT_EXPIRED
     - net84167, carry_n (INVx3, on M1 to M7)
     - the clear gate's output (OA21)
     - OAI21 and NAND2, group 40

The stage takes the complement where it reaches bit 31 and otherwise the true
carry with the group's spare inverter. Each counter takes the group whose
centre is nearest the points that the change joins (the bit 31 register, the
enable OR2, the clock gate and the carry's nearest pin), so seven spare cells
are used in three groups.

Wire lengths
------------

The stage fails if a joined point lies beyond the plan's 17 um from its
group's centre, or a spare beyond 2 um. The figures are from the stage's log
on the release 1.4 layout.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Counter
     - Bit 31 register
     - Enable OR2
     - Clock gate
     - Carry pin
     - Clear_n pin
     - Cells from centre
   * - CNT_OVERFLOW
     - 3.9 um
     - 8.4 um
     - 8.4 um
     - 15.9 um
     - 3.1 um
     - at most 1.6 um
   * - CNT_RANGE
     - 6.5 um
     - 11.6 um
     - 10.9 um
     - 7.4 um
     - 1.4 um
     - at most 1.6 um
   * - CNT_EXPIRED
     - 13.7 um
     - 11.6 um
     - 11.6 um
     - 12.4 um
     - 6.2 um
     - at most 1.6 um

Layers
------

The change is routed on M1 to M4 with V1 to V3. M1 and V1 reach the cell
pins, M2 and M4 carry the horizontal runs and M3 the vertical ones, as in the
base's own routing. The sign-off frozen check holds the layers that its
configuration lists unchanged, so ``vta-metal`` lists every other layer of
the kit's technology (V0, V4 to V9, M5 to M9 and Pad), and the seven layers
that the change needs are the ones left out. Nothing needs M5 or above, since every new connection is
within 17 um. Two carry nets already run on M5 and above (net80841 and
net84167). Routed again on the four layers, they would lose their upper
wire, so each keeps its wire and gains a branch from its nearest segment on
M2 to M4 to the new pin. The other 20 changed nets (the three old enable
nets, the three new enable_n and enable nets, the new carry_n net, the
tapped nets whose wire lies on M1 to M4 and the three tie nets) are routed
again on M1 to M4. The new wire totals 0.6 um of M1, 11 um of M2, 90 um of M3
and 41 um of M4, with 65 V1, 76 V2 and 58 V3 vias.

The stage (``metal/saturate.tcl``) works on release 1.4's final DEF in a
scratch session: it connects the spares and cuts them from their tie nets,
makes every other net special with its wire held as special wire, which the
router neither moves nor routes again, and routes the changed nets alone
with the top routing layer at M4. ``scripts/def_splice.py`` then writes the
changed nets' wire into the base DEF, and every other line of the base DEF is
copied unchanged. The flow's final stage reads the spliced DEF, extracts and
reports it, and streams the GDS. No stage of the base (placement, repair,
resizing, buffering, fill) runs on cells.

Disconnected cells
------------------

No cell loses all its connections. Each enable OR2 keeps driving its net,
which now goes to the OAI21 in place of the clock gate. The tie nets of
groups 0, 32 and 40 lose the inputs of the seven used cells and keep the
others. The used spares are named with their nets in ``metal/used_spares.txt``,
which the census holds the layout to (``make metal-census``), and the
hand-off spare table names the change beside each used cell. Groups 0, 32 and
40 are no longer full. Counted over the 85 full groups, 245 of the 3,825
control registers lie beyond 17 um of one, the farthest 32.3 um, so a next
change near the register block takes cells from the three partly used
groups, which keep 10 or 11 of their 13 cells.

Slack of the changed paths
--------------------------

The new path runs from the counter's low bits through the carry chain, the
OAI21 and the NAND2 to the clock gate's enable. Before routing it was
estimated from signoff-16: bit 31's next state met setup by 295, 329 and
251 ps at 1.25 ns (overflow, range, expired). The enable is checked at the
clock gate, about 115 ps ahead of the registers behind the gated tree, the
two spare gates and their wire cost about 60 ps, and the next-state gate no
longer lies on the path (about 25 ps), so about +145, +180 and +100 ps were
expected. The routed change, timed by the flow at its 1,140 ps layout period
(``make metal-paths``), gives +36.0, +54.9 and -16.0 ps at the enables,
that is +146, +165 and +94 ps at 1.25 ns, against the target of +24.7 ps.
The first layout took bit 31's next-state net in place of the carry: on
CNT_EXPIRED that net is driven by a NOR2xp33, whose transition reached
102 ps over the branch, and the enable missed the layout period by 122 ps.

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
   * - The compare checks every slot of its window against every queued key
       word each cycle, a high-fanout cone.
     - The row compares run beside the SRAM read from registered addresses,
       off the path from the SRAM data.
   * - The read data of the lower and upper key pairs reach the key channel
       42 um apart.
     - The compare and the queue heads sit in the channel between them. A
       bank flipped in Y to bring them together would put its pins off the
       M4 tracks.
   * - The clock-layer rule takes M6 and M7 tracks from the buses.
     - No power straps on M6 and M7, buses kept on M2 to M5 in the strips
       where possible, a short trunk from the north entry.
   * - The macro row leaves 27.28 um for the two edge columns, and less
       for a smaller netlist.
     - The in-flight buffer may extend into the strips. The macro script
       stops if the west column falls below 12 um.
   * - Input hold at the west registers with a minimum input delay of 0.
     - Short clock branches to the port registers, hold buffers budgeted.
   * - The kit's clock gates drive weakly, and the largest RVT gate gives
       40 to 42 ps into a macro clock pin against a target of 40 ps.
     - The flow steps each bank gate up to LVT and SLVT sizes, and stops if
       a macro clock pin is over 40 ps after the tree or after the ECO.

Release 1.5 derivative vta-lite
===============================

Release 1.5 is a derivative of the 800 MHz grade for SoCs whose fusion
pipelines accept the 2,400-cycle tile that the specification gives at four
in-flight entries. It is signed off as ``vta-lite``
(``signoff/vta_lite.toml``) under ``signoff/vta_lite.limits.toml``, which
equals the 800 MHz limits except for a cell setting of 56,000, the tile limit
of 2,400 cycles and a die area between 34,000 and 34,800 um\ :sup:`2`. Its
function is release 1.4.1's with IFB_DEPTH = 4, and it is a new base,
synthesized and laid out like release 1.4 with spare cells, in an outline of
its own. The released configurations keep building as they are.

Sources and settings
--------------------

``make lite-sources`` writes the copies under ``build/lite/src`` from release
1.4.1's patches and two of its own. ``lite/ifb_depth_rtl.patch`` sets the
default of IFB_DEPTH in ``vta.sv`` to 4, because the testbench instantiates
``vta`` with its defaults and every earlier release is rebuilt from ``rtl/``
and held to its manifest. ``lite/bench_tb.patch`` raises the testbench's tile
limit to 2,400 cycles and changes the collisions run's check of the feature
operation queue (below). The queue keeps min(IFB_DEPTH, 5) = 4 places,
although two are the most it can hold at this depth. Sizing it to two would
save two places of 15 flops each (valid, bank, row, entry and kind), and
they are kept so that the RTL change stays one parameter.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Setting
     - vta-lite
     - Reason
   * - VTA_CORE_PERIOD
     - 1140 ps in synthesis and layout, 1250 ps in sign-off and the
       hand-off SDC
     - Release 1.4's margin for metal-only changes (below)
   * - CORE_ROWS, CORE_SITES
     - 552 rows, 4,160 sites
     - Outline of the derivative's netlist (below)
   * - PIN_TABLE
     - ``lite/pins.txt``
     - Release 1.4's pin order in the smaller die (below)
   * - SPARE_PLAN
     - ``spare/plan.txt``, as release 1.4
     - Groups and bound unchanged (below)
   * - CHECK_CELL_LIMIT
     - 56,000
     - The derivative's cell setting
   * - HOLD_ISOLATE_CELL
     - HB1xp67, as release 1.4
     -

Every other setting is release 1.4's.

Throughput at depth 4
---------------------

From the phase terms of `Throughput`_, the current phase stays bound by
issue at 564 cycles, and the prior phase is bound by the buffer at
384 x 8 / 4 + 40 + 60 = 868 cycles. With about 590 drain cycles and 40 for
phase changes and fill, the standard tile takes about 2,062 cycles. The
cycle model (``make cycle-model``) gives 2,103 cycles at depth 4 with key
write queues of 4. Both leave about 300 cycles to the limit of 2,400, and the
workload run measures 1,928 cycles (`Verification of the derivative`_). A
cycle added to an entry's residence costs 96 cycles in the prior phase and,
because the current phase becomes bound by the buffer at 384 x 6 / 4 = 576
cycles, 12 more in the current one. One added cycle gives 2,170 cycles by
the estimate and 2,211 by the cycle model, two give 2,362 and 2,403, and
three are over the limit by every measure, so the rule of at most one added
register on that path stands.

Feature operation queue at depth 4
----------------------------------

At D = 4 the three rules of `Feature operations`_ bound the queue to two
operations. Let n = 3 in cycle c. Rule 1 allows at most one start in cycles
c-4 to c-1, and by rule 3 at least two operations were queued in c-1 and one
in c-2 and c-3.

- With no start, c-1 and c-2 are adjacent cycles with queued operations and
  no start, which rule 2 excludes.
- With the start in c-1, c-2 holds at least two operations with no start,
  so rule 2 needs a start in c-3, a second start.
- With the start in c-2, c-3 holds an operation with no start, so rule 2
  needs a start in c-4, again a second start.
- With the start in c-3 or c-4, c-1 and c-2 are again adjacent cycles with
  queued operations and no start.

So n is at most D - 2 = 2 at depth 4, and likewise 3 at depth 5. Two is
reached when merges to one bank start every other cycle while claims
arrive every cycle. A full queue of four places is never reached, so the
collisions run's check, which counts the cycles with a full queue, a start
and a push, asks at depths of 5 or less for the highest occupancy that the
queue can reach, D - 2, and fails if the run never reaches it. The bench's
bound assertion holds the queue to D - 2 in every cycle of every run at
these depths.

Size by unit
------------

``make lite-synth-units`` synthesizes each unit apart at the layout period.
Three entries of the in-flight buffer leave, with their features, key, code
and age, and bank issue and the feature operation queue lose their per-entry
logic. The other units are within the spread of repeated synthesis.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells, release 1.4.1
     - Cells, vta-lite
     - Area um\ :sup:`2`, release 1.4.1
     - Area um\ :sup:`2`, vta-lite
   * - In-flight buffer (``u_ifb``)
     - 3,463
     - 2,209
     - 764.3
     - 455.2
   * - Bank issue (``u_issue``)
     - 2,745
     - 2,658
     - 377.8
     - 368.7
   * - Feature operation queue (``u_fop``)
     - 566
     - 444
     - 74.3
     - 58.0
   * - Four merge units
     - 8,528
     - 8,198
     - 1,163.6
     - 1,149.2
   * - Other units
     - 14,271
     - 14,245
     -
     -
   * - Total
     - 29,573
     - 27,754
     -
     -

Areas are at each cell's own area, without the scan flops. The flat netlist
of ``make lite-synth`` has 28,371 cells, 7,718 registers and 4,055 um\ :sup:`2`
of standard cells, against 29,958 cells, 8,630 registers and
4,383 um\ :sup:`2` for release 1.4.1's copies at the same period, so 912
flops and 328 um\ :sup:`2` fewer.

Outline
-------

The outline is sized by the method of the section *Outline* of `Floorplan`_, from the derivative's
flat netlist with every flop at its scan flop's area. The floorplan step
gives 4,810.6 um\ :sup:`2` of cells and 12,576.5 um\ :sup:`2` of macros. An
exact 3:2 die on the site grid (0.054 by 0.27 um, with the 1.08 um margin)
has 7.5 n + 20 sites by n rows, with n even, so::

   A_core = (12,576.5 + 4,810.6) / 0.52 = 33,437 um2
   (0.405 n + 1.08) x 0.27 n = A_core   gives   n = 551.6

Rounded up to an even count this is 552 rows and 4,160 sites, a core of
224.640 by 149.040 um (33,480 um\ :sup:`2`) at 51.9%, and a die of 226.800 by
151.200 um, 34,292 um\ :sup:`2`, inside the locked band of 34,000 to
34,800 um\ :sup:`2`. Release 1.4's die is 35,031 um\ :sup:`2`, so the
derivative is 739 um\ :sup:`2` (2.1%) smaller.

The spare cells are not counted. The 52% start is the utilization of the
design's netlist, which the floorplan step measures before any spare cell
exists, and the spares go after global placement into the whitespace that
the start leaves, as in release 1.4. Counted (1,144 cells, 163 um\ :sup:`2`),
they would give n = 554.2, so 556 rows and a die of 34,784 um\ :sup:`2`, at
the top of the band. Uncounted, the start with the spares is 52.4%.

Floorplan and pins
------------------

The macro row is release 1.4's, 199.79 um of macros and channels from the
east edge with the east column of 9 um, so the narrower core shortens only
the west column. It is 15.82 um wide (key bank 0 at x = 16.902 um in the
macro step of ``make lite-place``), against 18.25 um in release 1.4 and the
12 um below which the macro script stops. The column loses 2.43 um of width, about 362 um\ :sup:`2` of rows, while
the in-flight buffer that it holds with the input stage loses 309 um\ :sup:`2`
of cells, about 590 um\ :sup:`2` of rows at the 52% start, so the column
and the west ends of the strips hold them as before. The band is centred
again on the 2.16 um grid and stays from 34.56 to 118.56 um, which leaves
31.48 um to the south strip, as before, and 29.56 um to the north one, 1.62
um less, because the core is 1.62 um lower. The regions are otherwise
those of `Regions`_.

The pin sides and the pin order are release 1.4's. Release 1.4's pin table
holds positions in the larger die, so the derivative has its own,
``lite/pins.txt``, written by ``make lite-pin-table``
(``scripts/scaled_pin_table.py``). The stream pins are spread again in their
order over the shorter edges, 2 um clear of each corner, as the pin script
does without a table. The north pins keep release 1.4's order, with x scaled
by 226.800/229.230 = 0.9894 and snapped to a track of their layer. A pin
whose track is taken, or which would pass the pin before it on the other
layer, moves east to the next free track.

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 27 27

   * - Edge
     - Layer
     - Pins
     - Pitch, release 1.4, mean (least)
     - Pitch, vta-lite, mean (least)
   * - West
     - M4, M6
     - 292 each
     - 0.510 um (0.480, 0.448)
     - 0.504 um (0.480, 0.448)
   * - East
     - M4, M6
     - 146 each
     - 1.019 um (1.008, 0.960)
     - 1.008 um (1.008, 0.960)
   * - North
     - M5
     - 75
     - 3.08 um (0.096)
     - 3.04 um (0.096)
   * - North
     - M7
     - 44
     - 5.28 um (0.128)
     - 5.23 um (0.064)

Two north pins on M7 now stand on adjacent tracks, 0.064 um apart, which is
the layer's pitch. The floorplan check holds the pin sides, and the pin order
on each edge of the derivative's hand-off LEF is compared with release 1.4's
(``make lite-pin-order``).

Power and clocks
----------------

The power grid is release 1.4's by pitch: M5 straps every 5.4 um and the M8
and M9 mesh every 10.8 um, built by query over the smaller core. The static
IR drop of release 1.4 was 0.91% on VDD and 0.94% on VSS at 45.16 mW, of
which the macros' fixed figures are 26 mW. The derivative keeps those
macros and the strap pitches and draws less cell power over a slightly
smaller area, so the estimate is the same drop or less, about 0.9% per rail
against the limit of 3%. Sign-off measures it.

The scan chains are balanced again for the new flop count by the stitching
after global placement. The netlist's 7,718 registers less the 6 flops of the
reset synchronizers and the 74 flops of pclk leave 7,638 on clk_core, so
the stitch of the first placement gives chains 0 to 14 509 flops each,
except chain 7 with 511 and chain 14 with 510, and chain 15 keeps its 74 on
pclk. A load of the longest chain takes 5.11 us at 100 MHz, against 5.70 us
in release 1.4. The spare flops stay off the chains.

The clock tree is built as in release 1.4, from the north entry at the
middle of the edge, with the skew bound of 25 ps and the transition target
of 40 ps. The macro band and the trunk are as long as before, and the die is
2.43 um narrower and 1.62 um lower, so the insertion delay is expected at
release 1.4's or slightly less, and the skew budget of 25 ps and the hold
margin of 12 ps stay as they are. The stage reports give the tree's figures.

Spare plan
----------

The derivative keeps release 1.4's spare plan, ``spare/plan.txt``: 88
groups of 13 cells, each control register within 17 um of a group's centre
and each cell within 2 um of it. ``make spare-figures`` gives the same delays
and transitions as for release 1.4, because the bound rests on the wire per
micron and the cells, not on the outline: at 19 um the slowest spare (XOR2x2)
adds 94.9 ps and every transition stays at or under 75 ps. The control
registers are 3,813, 12 fewer than release 1.4's 3,825 (the probe queue's
entry numbers), and on the derivative's first placement the cover took 76
groups, as in release 1.4, with 12 spread over the data path.
At about 42,000 standard cells the 1,144 spare cells are about 2.7%, inside
1% to 3%.

Layout period
-------------

Synthesis and layout close at 1,140 ps, 110 ps inside the 1,250 ps period,
which is release 1.4's margin for the gate and wire that a metal-only change
adds (`Distance bound`_). Sign-off times the layout at 1,250 ps. The limits
hold setup to at least 24.7 ps, and the derivative's configuration holds it
to at least 110 ps as its own goal, so that a layout that missed 1,140 ps
cannot pass with less than that margin.

Verification of the derivative
------------------------------

``make lite-bench`` runs the testbench with its unit checks on the copies at
1.25 ns, with the saturate run of release 1.4.1. The bench patch raises the
tile limit to 2,400 cycles, and below seven entries the queue check asks
the collisions run to reach D - 2 operations and bounds the queue there in
every run. The workload run measures 1,928 cycles, and the collisions run
holds two operations in 2,034 cycles (``make lite-bench`` at commit
df78c47). ``make lite-fop-check-test`` shows that the check fails when it
asks for three and when its bound is one.

The derivative's two faults are changes of its RTL patch, each of which
must fail the bench (``make lite-fault-bench``): the buffer seen full one
entry late, so that a beat is taken with all four entries busy, and the
issue stage held three cycles after each prior probe, which breaks the
budget at 2,752 cycles. One cycle per prior voxel cannot break it, since it
adds at most 384 cycles to 1,928. ``make regress REGRESS_CONFIG=lite`` runs
every bench run over many seeds at 1.25 ns.


Release 1.6 derivative vta-ecc
==============================

Release 1.6 is a derivative of the 800 MHz grade for SoCs whose safety case
asks for protected table memories. It is signed off as ``vta-ecc``
(``signoff/vta_ecc.toml``) under ``signoff/vta_ecc.limits.toml``, which
equals the 800 MHz limits except for a cell setting of 64,000, the IR-drop
figure of 1.6 mW for each fakeram7_256x34 key bank and a die area between
35,400 and 36,300 um\ :sup:`2`. Its function at the ports is release 1.4.1's
with IFB_DEPTH = 7, plus a single-error-correcting code on every key word and
the registers that go with it (*VTA ports and registers*, section *Key
protection in vta-ecc*). It is a new base with spare cells in an outline of
its own. The released configurations keep building as they are.

Sources and settings
--------------------

``make ecc-sources`` writes the copies under ``build/ecc/src`` from release
1.4.1's patches and ``ecc/key_code_rtl.patch``, which adds the encoder, the
decoder and the saturating error counter as modules of their own
(``vta_key_encode``, ``vta_key_decode``, ``vta_error_counter``) and changes
the key wrapper, the transform's age output, bank issue, the compare, the
drain, the registers and the top. ``ecc/bench_tb.patch`` adds the
derivative's bench runs. ``rtl/`` and ``tb/`` stay as they are, so every
earlier release rebuilds to its manifest.

The key banks are fakeram7_256x34 of the kit, 8.93 by 42.0 um, 0.57 um wider
than fakeram7_256x32, with the same pin sides and two more data bits. The
feature banks stay unprotected, because the kit has no 256-row macro with
spare bits beside 256 data bits, and a feature bit error changes one channel
of one voxel while a key bit error moves a voxel into another slot or splits
it in two.

Key word and code
-----------------

Release 1.4.1's key word holds 29 data bits: the 24-bit key, the valid bit,
the 3-bit age field and the expired mark. The mark cannot be derived from
the age field, because the field saturates at 7 and with an age limit of 7 an
incoming age of 6 stores 7 unexpired while an incoming age of 7 stores 7
expired. A code that corrects every single error over 29 data bits needs 35
bits, and the kit's next wider 256-row macro has 64. The derivative stores
valid, age and mark as one 4-bit state instead, 0 for an empty slot and
1 + T for a true age T of 0 to 8, so the word has 28 data bits. Six check
bits cover 28 data bits, because 2\ :sup:`6` - 1 = 63 syndromes name 34 bits
with 29 to spare.

The interface document gives the argument that the state gives release
1.4.1's outcome at the ports. The transform already computes the incoming
age plus one. It sends the low three bits of that true age on its age line
and its top bit on its expired line, so the in-flight buffer and bank issue
carry four bits as before, and the compare takes the expired mark from the
state and the tile's age limit.

The code is a shortened Hamming code with the columns chosen for the fewest
missed double errors. A double error is missed when the sum of its two
columns is a column. For a set S of 34 of the 63 non-zero syndromes, counting
lines (three syndromes that sum to zero) by how many of their points lie in
S and in its complement T gives l(S) + l(T) = 158, where l counts the lines
inside a set. Twenty-nine points hold at most 126 lines, the number in a
31-point hyperplane less the 29 lines through two of its points, so S holds
at least 32 lines, and each line holds three missed pairs. The 32 columns of
odd weight with two of even weight reach this bound: 96 of the 561 pairs
are miscorrected and 465 are detected. The unit columns of odd weight serve
as the check bits. Data bits 0 to 19 take the 20 columns of weight 3,
bits 20 to 25 the six of weight 5, and bits 26 and 27 the even columns 0x03
and 0x0C. The check matrix is the mask table of the interface document.

Because every odd syndrome names a bit, the decoder's correctable flag is the
parity of the word over the odd columns, or a syndrome of 0x03 or 0x0C. The
parity tree runs beside the syndrome trees, so the flag needs one OR after
the 6-bit compares. ``make ecc-code-check`` checks the encoder and decoder of
the copies over every single and double error and holds the count to 96.

Compare and replay
------------------

The compare keeps release 1.4.1's timing: the raw words of the window and the
queued words that replace them are compared in the cycle after the read, and
the syndrome of each word is checked beside the key compare. No register is
added after the read, because three rules of the base rest on the compare
running in that cycle: a written word stays visible to the compare through
its queued copy, the queue room counts one claim in flight, and a second
window cancels one younger probe.

A word with a non-zero syndrome cancels the window's outcome, whether it can
be corrected or not. The compare queues the corrected word as a write-back in
its bank, or a lost word (state 15) for a word that cannot be corrected, and
bank issue repeats the window the next time the queues have room, through the
register that already holds a second window. That register gains the number
of the window to repeat, because a repeat of a first window must read the
first window again. The probe issued behind it is cancelled and replayed as
behind a second window. The repeated window reads the same bad word from the
bank, but the queued word replaces it and its syndrome is ignored. Without the
write-back the repeat would read the bad word again and never end. Holding
the corrected window for the repeat would instead leave its other words
stale where a write cycle changes them between the cancel and the repeat.

Because an uncorrectable word also cancels, the picks (match, first empty,
second window) use the raw words as in release 1.4.1, and every flag ends in
the one cancel. The base asserts that a second window never meets a pending
replay. A repeat can now ask for its second window while a replay waits for
queue room, which is legal, so the assertion keeps only that the second or
repeated window is pending in the next cycle.

The room rule needs no change. Bank issue sends a probe only while every bank
has room for one claim beyond the claim in flight, and a window holds one slot
of each bank, so every bank has a place for one word of the window: the claim,
or in a cancelled window the write-back or the lost word.

The timing estimate starts from release 1.4's routed layout at the layout
period of 1,140 ps, with sign-off's slow-corner parasitics, OCV and aging.
The key read paths end at bank issue's queue registers (226.8 ps of slack),
the feature operation queue (196.2 ps), tile control's live count
(199.9 ps) and the overflow counter (191.5 ps). On the worst of them the
macro's output is at 628 ps and the key compare's take is at 913 ps,
285 ps later, after nine gates of 9 to 47 ps. The syndrome of 16 or 17 bits
is five XOR2 levels, about 36 ps each in those paths, then the OR of its six
bits, about 240 ps in all, so the error flag arrives at about 870 ps and the
window's cancel, after the mask by the queued-word hits and a 4-input OR, at
about 920 to 940 ps. It meets the take in the claim gate that already follows
it, so the paths lose about 25 to 50 ps, and the worst key read class is
estimated at 140 to 165 ps at 1,140 ps. The corrected word needs the 6-bit
compares and an XOR more, about 330 ps, and adds a 2-input select to the
queue word's data input, which has more than 400 ps.

Drain scan
----------

Release 1.4.1 decides a row's clears from the valid bits in the cycle after
the read, on the path from the banks to their own clock gate enables (203.8 ps
of slack at 1,140 ps in release 1.4's layout, key bank to key bank). A
corrected valid bit would add about eight levels, about 300 ps, so the
derivative adds a check stage. In the cycle after a read, the decoders of the
four words give the corrected data, the correctable and uncorrectable flags,
and each word is tested for being all zero. These are registered with the row.
In the next cycle the row is decided from registers only: every word that is
not all zero is cleared, every correctable valid word goes to the row buffers
with its corrected state and key, and the expired test takes the state and the
age limit.

The bank to drain path then ends at the check registers, about 300 ps after
the macro's output, which leaves about 450 ps. The decision path starts at a
register and has three levels to the clock gate enables.

The key port is used by a read or a clear in each cycle. A row is read when
the check stage clears nothing and the row buffers keep a place for it and for
the row already read, so a row in the check stage holds a place, and the
row buffers stay three deep. A dense row still takes two port cycles (read
and clear) and a row of empty words one. The stage adds one cycle before the
first decision, and because the scan runs one row less ahead, it stalls
earlier where rows that need two scan cycles but little output follow dense
ones. A drain model gives 2 to 23 added cycles on tiles of 576 slots placed
by the hash and up to 86 on a tile of rows holding 4, 1 and 1 slots in turn.
A fourth row buffer would remove this at 125 flops, which the outline's area
does not leave, and the tile keeps more than 300 cycles to its limit without
it.

A miscorrected double error can make a slot valid that the live count left
out, so the count would be reached early and beats would follow tlast. Once
the count is reached, the drain drops every further valid slot and raises
the drain error event, which keeps tlast on the last beat.

Throughput and latencies
------------------------

The residences of current and prior voxels are unchanged, and so are the
current and prior phase terms of `Throughput`_, because no stage is added in
the probe path and no error occurs in the standard tile. At depth 7 the tile
estimate of 1,733 cycles and the cycle model's 1,731 (1,634 in release 1.4.1's
workload run) therefore grow only by the drain's check stage, 2 to 23
cycles on such tiles, to at most about 1,760, against the limit of 2,000. The latencies stay
8 cycles from acceptance to the merge write and 3 cycles from a drained
slot's feature read to m_out, since the check stage lies before the feature
read, and the merge cycle is unchanged.

Each error costs cycles as the interface document states. A faulty word in
a probe cancels one window and one younger probe, so it adds 2 issue cycles
and at most one key write cycle to the tile and 2 cycles to its voxel. An
error in the drain adds at most one clear cycle. The derivative's bench measures a tile with injected
errors beside the error-free one.

Size by unit
------------

The code adds four decoders (six syndrome trees of 16 and 17 inputs, about
94 XOR2, a 31-gate parity tree, 34 6-bit compares and 28 XOR gates each,
about 240 cells), four encoders (six 15- or 16-input XOR trees, about 88
XOR2 each), the write-back select in the compare (112 AO22), the check stage
of the drain (4 x 31 + 9 flops and its decision logic), two 32-bit saturating
counters with an add of 0 to 4, a sticky bit, the 18-bit injection register
and its mask decode. That is about 2,100 to 2,300 cells and about
300 um\ :sup:`2`. ``make ecc-synth-units`` gives the count by unit beside
release 1.4.1's (`Verification of the vta-ecc derivative`_).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells, release 1.4.1
     - Cells, vta-ecc
     - Difference
   * - Four decoders (``u_key_decode``)
     -
     - 622
     - +622
   * - Top (injection mask and XOR, error event registers)
     - 36
     - 360
     - +324
   * - Registers (``u_regs``: two counters, sticky bit, injection register)
     - 2,573
     - 3,076
     - +503
   * - Drain (``u_drain``: check stage, drops past the count)
     - 5,938
     - 6,246
     - +308
   * - Compare (``u_compare``: write-back select, cancel, state)
     - 786
     - 1,024
     - +238
   * - Bank issue (``u_issue``: four encoders, window of the repeat)
     - 2,745
     - 2,825
     - +80
   * - Four merge units
     - 8,528
     - 8,124
     - -404
   * - Other units
     - 8,967
     - 9,065
     - +98
   * - Total
     - 29,573
     - 31,342
     - +1,769

Each unit was synthesized apart at 1,140 ps (``make ecc-synth-units`` beside
``make metal-synth-units``, release 1.4.1's copies). The code adds about
2,075 cells in the units that it changes, and the merge units and the
transform move by several hundred cells between runs, which is the spread of
repeated synthesis. The registers grow by 208 flops to 8,838.

Release 1.4 placed 43,924 standard cells from 29,958 synthesized, 1.47 times
as many, most of the difference in setup repair at 1,140 ps. With 2,200 more
synthesized cells the same ratio gives about 47,150 placed cells, and
release 1.4's other layout at 1,140 ps, which placed 45,426, gives about
48,650. The limit of 48,000 standard cells without tap, fill, decap and spare
cells is therefore at risk, and the layout's repair is watched against it.

Outline
-------

The outline is sized by the method of release 1.5 (the section *Outline* of `Floorplan`_ in *Release 1.5
derivative vta-lite*): the floorplan step's cell area of the derivative's
netlist with every flop at its scan flop's area, the macros, a 52% start, an
exact 3:2 die of 7.5 n + 20 sites by an even n rows, and spare cells not
counted, because they go after global placement into the whitespace that the
start leaves. The macros grow by 4 x 0.57 x 42.0 = 96 um\ :sup:`2` to
12,672.3 um\ :sup:`2`. Release 1.4.1's copies hold about 5,210 um\ :sup:`2` of
cells with scan flops, and the code adds about 100 to 500 um\ :sup:`2`, which
gives 562 to 568 rows and a die of 35,528 to 36,280 um\ :sup:`2`, inside the
band of 35,400 to 36,300 um\ :sup:`2`. The derivative's netlist sets n.

Floorplan and pins
------------------

The key block is release 1.4's with the wider banks: banks 0 and 2 (MY, pins
east) and 1 and 3 (R0, pins west) in two stacked facing pairs around the key
channel, 8.93 + 10 + 8.93 um, 1.14 um wider. The macro row is otherwise
release 1.4's, placed from the east edge, so the key block's growth and the
larger outline both go to the west column. The band stays in the middle of
the core on the 2.16 um grid. The regions are those of `Regions`_.

The derivative gets its own pin table, made as release 1.5's was
(``make ecc-pin-table``): the stream pins spread again in their order on the
west and east edges, and the north pins in release 1.4's order with x scaled
to the new width and snapped to their tracks. The pin order of the hand-off
LEF is compared with release 1.4's on every edge.

Power and clocks
----------------

The power grid is release 1.4's by pitch. The IR-drop figure counts each
key bank at 1.6 mW, 0.1 mW more, so the fixed macro figures grow from 26.0 to
26.4 mW. Release 1.4 dropped 0.91% on VDD and 0.94% on VSS at 45.16 mW over a
smaller die, so with about 1 mW more in all the estimate is about 1.0% per
rail against the limit of 3%.

The 16 scan chains are balanced again by the stitching after global
placement. The code adds about 210 flops in clk_core (the check stage, two
counters, the sticky bit and the injection register), so chains 0 to 14 grow
from about 570 to about 585 flops each, and chain 15 keeps its 74 on pclk.

The clock tree is built as in release 1.4, with the skew bound of 25 ps and
the transition target of 40 ps. The check stage's registers sit beside the
drain in the south strip, under an ICG of their own, and the die is about
1% wider, so the insertion delay and the skew budget stay as before.

Spare plan
----------

The derivative keeps release 1.4's spare plan (``spare/plan.txt``): 88
groups of 13 cells, each control register within 17 um of a group's centre
and each cell within 2 um of it. ``make spare-figures`` gives the bound from
the wire per micron and the cells, not from the outline, so it holds. At
about 45,000 standard cells the 1,144 spare cells are about 2.5%.

Layout period
-------------

Synthesis and layout close at 1,140 ps, 110 ps inside the 1,250 ps period,
which is release 1.4's margin for the gate and wire that a metal-only change
adds. Sign-off times the layout at 1,250 ps, and the configuration holds setup
to at least 110 ps as its own goal.

Layout settings
---------------

The flow settings are release 1.4's, with the key banks' master and grade
folder of the derivative, except for one. Setup repair after the clock tree
and after global routing changes only the cells of failing paths. In the
derivative's first layout one end failed after the tree, and the repair then
sized the whole design again: it inserted 6,730 buffers and removed 3,397,
where release 1.4's repair at that stage inserted 29. That layout had 51,208
standard cells without tap, fill, decap and spare cells, over the limit of
48,000. With the repair held to failing paths the same netlist gave 47,909
standard cells and setup +48.5 ps at 1,140 ps (trial layout at four threads).
The repair on placement wires keeps release 1.4's setting, because held to
failing paths it left the placement 556 ps short.

The placement itself starts further from closure than release 1.4's: 2,554
failing ends and -568 ps before its repair, against 890 and -213 ps. The
worst ends are release 1.4's feature bus from the in-flight buffer to the
second pair's channel and m_out_tready to the output registers, with the
compare's claims behind them, so the repair on placement wires adds 7,669
cells against release 1.4's 2,815. The cause in the placement was not
traced further.

Verification of the vta-ecc derivative
--------------------------------------

``make ecc-bench`` runs the testbench with its unit checks on the copies at
1.25 ns. ``ecc/bench_tb.patch`` adds runs for single-bit errors in every bank
during the workload, errors in a slot that a queued claim replaces and in a
slot that a second probe of the same key reads, uncorrectable words in a
window, each valid bit flipped before the drain, an error in an empty word,
the injection register alone, against a key write to its bank and cut by a
core reset, and the age cases of the state. The bench flips bits in the
macro models for the first kinds and uses the register for the rest, and the
sign-off bench, which cannot reach into the macro models, exercises the code
through the register. The table models take the new word and an error event
on a read word (``make model``). The derivative's faults are changes of its
RTL patch, each of which must fail the bench.

``make ecc-bench`` passes all 24 runs at commit 1bb4b30: release 1.4.1's 13,
the five injection runs, ``ecc_field`` (the five as one run, which the
sign-off bench runs in place of random's second seed, because the sign-off
command takes at most 12 runs) and the five runs that flip bits in the macro
models. The workload run measures 1,651 cycles without errors, against
1,634 in release 1.4.1, so the check stage costs 17 cycles there. The error
workload run flips 64 single bits, 16 in each bank, half in check bits, in
the same four standard tiles and measures 1,675 cycles for the worst of them
(1,651 without), 24 cycles for about 16 corrections in that tile, inside the
cost of 3 cycles a probe correction and one a drain correction. A lone prior
voxel reaches m_out 193 cycles after acceptance in an idle tile, and 195
with a corrected or an uncorrectable word in its window.

The table models pass with an error event on a read word (``make model``,
*Table models*), and each of their six counterexamples is a directed case
of the run ``ecc_model_cases`` (added at commit 85167fa, after the release
commit, so the release build ran 24 runs). ``make regress
REGRESS_CONFIG=ecc`` ran 23 runs for seeds 1 to 100 at 1.25 ns, with 64
random single-bit errors in each error workload run: 2,300 of 2,300 passed
at commit 01b243b. An earlier regression failed one run (the error workload
with seed 19), because the bench flipped a second bit in a word before any
read had checked the first, which made it uncorrectable. The bench now keeps
a flipped word marked until its next write.

``make ecc-code-check`` checks the copies' encoder and decoder on 200 data
words: every single error of every word is corrected, and of the 561 double
errors 465 are flagged and 96 corrected in a third bit, the same pairs for
every word. ``make ecc-code-check-test`` fails it with one column of the
decoder changed. ``make ecc-fault-bench`` catches each of the derivative's
five faults (a decoder column, the drain's raw valid bit, no write-back, an
uncorrectable word used as a key, a corrected count that never counts), and
each also fails ``ecc_field`` in the sign-off bench.

Release 1.6.1 layout of vta-ecc
===============================

Release 1.6.1 lays out vta-ecc again in release 1.6's footprint: the same
outline, pins, macro places, power grid and abstract, the same function at
the ports and registers, and the same netlist. Its RTL patch
``ecc/claim_check_rtl.patch`` adds only assertions to the compare, which
synthesis drops. The drain's check stage is held in a placement region under
the key block. The configuration ``vta-ecc`` signs off release 1.6.1, with
goals of at least 110 ps of setup slack at 1.25 ns, at most 45.50 mW and at
most 46,000 standard cells without tap, fill, decap and spare cells (47,144
placed cells with the 1,144 spares). ``make ecc-release-compare`` rebuilds
release 1.6's layout with ``ECC_RELEASE=1.6`` and holds it to that release's
views.

Placement start
---------------

``make trace-start`` reads the placement that setup repair on placement
wires starts from, which ``flow/place_repair.tcl`` saves, groups its failing
ends by the units of their start and end, and counts the registers of each
unit by region. All three layouts close at 1,140 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group (start unit to end unit)
     - Release 1.4
     - Release 1.6
     - Release 1.6.1
   * - Feature operation queue to the merge units
     - 286, -166.7 ps
     - 993, -567.8 ps
     - 924, -304.2 ps
   * - Bank issue to bank issue
     - 61, -85.9 ps
     - 591, -224.0 ps
     - 536, -187.2 ps
   * - m_out_tready to the drain
     - 331, -170.7 ps
     - 396, -474.0 ps
     - 345, -229.8 ps
   * - Merge units to the banks
     - 49, -74.5 ps
     - 230, -128.5 ps
     - 23, -56.7 ps
   * - All failing ends
     - 886, -212.6 ps
     - 2,544, -567.8 ps
     - 2,007, -304.2 ps

The worst path of release 1.6 runs from the queue's bank select at the
north end of the first feature channel, through nine slew buffers, to the
in-flight buffer's select for channel 143 in the west column, 93 um west,
beside that channel's registers, and from there to bank 2's merge unit in
the second channel, 159 um east. In release 1.4 no in-flight buffer register
stands west of the key block. In release 1.6, 552 of them (channels 128 to
255 of every entry) stand in the west column:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Registers
     - Release 1.4
     - Release 1.6
     - Release 1.6.1
   * - West column: in-flight buffer, bank issue
     - 0, 608
     - 552, 446
     - 0, 429
   * - Key block: drain, bank issue, in-flight buffer
     - 303, 8, 148
     - 186, 115, 0
     - 0, 165, 37
   * - North strip of the first pair: in-flight buffer, drain
     - 884, 81
     - 438, 387
     - 796, 108
   * - South strip of the first pair: in-flight buffer, drain
     - 838, 238
     - 1,006, 217
     - 1,036, 282
   * - Channels of the first pair: merge units, drain
     - 727, 93
     - 818, 165
     - 582, 418

Of the check stage's 133 registers, 58 stand in the key block, 43 in the
west column and 32 north of the band in release 1.6, beside the decoders
that read the banks, and bank issue's registers in the key block grow from
8 to 115. The in-flight buffer's upper channels leave the north strip for the
west column, far from both merge channels, and the queue's selects then
cross the die twice. The drain's row buffers, 128 of the 186 drain registers
in the key block, stay there.

None of the other suspects holds. The decoders and encoders stand beside
their banks: the first loads of the key banks' read pins stand 11 to 35 um
from them on average (release 1.4: 20 to 32 um), and the drivers of their
write data 4 um (11 to 20 um). The error event registers end six failing
paths, at -40 to -125 ps, and the paths from bank issue through the
encoders and the injection to the key banks three, at -23 to -36 ps. The
syndromes reach three failing ends, in bank issue's queue at up to
-121.5 ps, and none in the drain. The wider key banks widen the key block
and the west column by 1.14 and 1.3 um, and the stream pins move by at most
1.7 um. The placement settings are release 1.4's but for the thread count,
and placed at eight threads, release 1.4's count, release 1.6 starts at the
same -567.8 ps.

Check stage
-----------

Release 1.6.1 puts the check stage's registers under the key block, in a
new region of the floorplan (``flow/check_stage.tcl``): a fence over the
south strip within the key banks' width and halos, from the core's south
edge to the band's halo, 18.6 to 50.5 um by 1.1 to 32.6 um in this outline,
which the 133 registers (``u_drain.check_*``) hold alone. The decoders stay
beside the banks, and the registers stand in the region's top 3.7 um. The
in-flight buffer stays out of the west column, and the failing ends fall
from 2,544 to 2,007 and the worst from -567.8 to -304.2 ps. The rest of the
gap to release 1.4 is in the same groups, with the drain's registers moved
into the first pair's channels, and was not traced further.

The region works as a fence. Held to the strip's top 20 rows, with the rest
open to other cells, the placement started at -537.1 ps with 2,255 failing
ends, 263 in-flight buffer registers in the west column and 721 drain
registers in the first pair's south strip (282 with the whole strip
closed). Cells that the flow
adds later stand outside the region, and the check stage's clock gate,
which is no member, stands just north of it. The spare census checks the
spare groups near the region.

A key bank's read data reaches the check stage over at most about 113 um,
from the highest read pin of banks 2 and 3 to the region's far corner, which
costs 60 to 200 ps with its buffers against the 450 ps that the plan's
estimate leaves. Sign-off's path classes give both sides of the stage.

Layout settings
---------------

The flow settings are release 1.4's, with the key banks' master and grade
folder of the derivative, the check stage's region, and setup repair after
the clock tree and after global routing held to failing paths, as in
release 1.6. With release 1.4's repair after the tree the release 1.6.1
netlist failed at eight ends by up to 41.8 ps after the tree, and the repair
then inserted 8,916 buffers and removed 1,118, for 50,071 standard cells and
+45.1 ps at 1,140 ps. Held to failing paths it inserted 15 buffers and
resized 6,179 cells (2,854 of them to another threshold voltage), for 43,158
standard cells and +36.3 ps.

Power
-----

The goal of 45.50 mW lies 0.21 mW under release 1.6's 45.71 mW. The layout
with the check stage's region and release 1.6's settings gave 46.18 mW in
its sign-off run: clock tree 2.69, registers 4.89, combinational 3.38 and
macros 35.21 mW, against 2.54, 4.73, 3.25 and 35.19 mW. Its repair on
placement wires sized cells up instead of buffering: 717 more registers are
SDFHx4 and 356 more SDFHx2 than in release 1.6, which costs register and
clock power, and the region adds 3% of wire. Power recovery after the tree
(``POWER_RECOVERY``, ``flow/cts_repair.tcl``) takes the cells of paths with
more than 10 ps of slack at 1,140 ps down in size or to a higher threshold
voltage, and hold is repaired again. It resized 5,708 cells and gave
46.08 mW, with +26.5 ps at 1,140 ps. Held at their size through the repair
on placement wires instead, the registers were sized up after the tree, and
the layout gave 46.88 mW (registers 5.46 and clock tree 2.93 mW). The goal
stays missed and is listed as pending, with the layout of power recovery as
the release.


Release 1.7 table changes
=========================

Release 1.7 changes the hash table of every delivered configuration, the
800 MHz grade (release 1.4.1's function), the 937.5 MHz grade (release
1.3's), vta-lite and vta-ecc, and lays each one out again in its own
outline. Release 1.8 adds a sum to its hash and replaces its probes without
a window and its map of one bit for four rows (`Release 1.8 table
changes`_), so the subsections below describe release 1.7 as released. Two faults are mended. A compact tile, such as a ground patch of 24
by 24 cells at one z, reached only about 4 W hashes for W by W cells, so
that 413 of its 576 voxels were dropped. A standard tile whose cells fall in
one bank in turn took 2,103 to 2,113 cycles, because every key write of such
a tile waited for a cycle without a window. The layout and constraint
changes of the same release are the constraints' check of the grade's
typical-view macros against the design's memories and vta-ecc's own grade in
its sign-off configuration.

Sources and settings
--------------------

``table/hash_rtl.patch`` replaces the hash, and
``table/occupancy_rtl.patch`` adds the map of taken slots to bank issue and
the probe without a window to bank issue and the compare. vta-ecc takes
``table/ecc_occupancy_rtl.patch``, the same change on its key word.
``table/tiles_tb.patch`` adds the compact tiles to the overflow run and the
one-bank standard tiles to the workload run, and ``table/hash_tb.patch``
puts the new hash into the reference model and builds the directed cases'
keys from it. Each configuration's patches end with these
(``mk/table.mk``), and its flow settings are those of its last release. The
800 MHz grade is laid out again as a new base with spare cells
(``make spare-final``), which takes release 1.4.1's function directly, so
release 1.4.1's metal-only change and release 1.6's rebuild leave the build.
The 937.5 MHz grade also takes ``fast/feature_gate_ready_rtl.patch``, which
enables the free in-flight entry's feature gate from its stream's ready
flop alone (see `Layouts`_).

Slot hash
---------

Each bit of the new hash is the parity of 11 to 13 of the 24 key bits, an
XOR tree of four levels (*VTA ports and registers*, section *Hash and probe
order*). The masks were chosen among matrices whose columns for the five low
bits of any two coordinates, and for the three low bits of x and y with the
four low bits of z, have full rank, so that an aligned patch of 32 by 32
cells or box of 8 by 8 by 16 cells fills every slot once. Among those, the
choice lost the fewest voxels on tiles of 576 cells placed at random in the
grid: patches of 24 by 24 cells at one z, walls of 24 by 24 cells at one x
or one y, boxes of 8 by 8 by 9 cells, shells of boxes of 22 by 9 by 8 cells,
arcs of lidar rings at one z, and cells drawn at random. Over 180 such tiles
the worst loss was 10 voxels (a ring), and 7 for cells drawn at random,
where the old hash lost 473 of a patch. The keys with z = 0 reach every hash
exactly 64 times, which the bench uses to build keys on a chosen slot. The
hash costs no cells at synthesis (29,928 against 29,958 for release 1.4.1's
sources) and sits between the hash stage's input select and its register.

Probes without a window
-----------------------

A single-port key bank takes one read or one write per cycle, and every
window reads all four banks. A tile whose inserts fall in one bank therefore
needs a cycle without a window for each insert, and the current phase of
input B below took two cycles a voxel. Bank issue now keeps a map of the
taken slots of the tile, one bit for four rows of a bank (256 bits). A claim
sets the bit of its slot, and the map is cleared while the init sweep or the
drain runs. Because no slot is freed during a tile, a key sits at or after
its first slot, so a probe whose first slot is empty can only insert there.
A first window whose bit is clear therefore issues without reading the key
banks. The compare sees every slot of such a window as empty and claims the
first slot, and bank issue makes a key write cycle in the same cycle, so the
banks' write and the probe share the cycle. A second window and a repeated
window always read.

The compare's claim is registered in bank issue and reaches the map in the
cycle after, so that the compare does not drive the map's registers (with
the claim written straight into the map, vta-ecc's placement started with
1,107 failing ends from the compare to bank issue). A probe therefore reads
its window when its first slot lies in the window of the probe in the
compare or in the rows of the registered claim. Each bank's part of the map
has a clock gate that its claims and the clear open. In vta-ecc, write-backs
and lost words are claims too, and one window can queue them in several
banks at two rows, so each bank decodes its own claim row there.

The map's size was chosen by the tiles below and by the floorplan. A bit for
each slot or for two rows gave input B 1,573 cycles at depth 7, a bit for
four rows 1,823 and one for eight rows 1,965, against 2,103 without the map.
With a bit for two rows the 937.5 MHz grade's netlist started at 53.01% in
release 1.2's frozen footprint, above the point allowed around 52%, and
vta-lite and vta-ecc needed larger outlines, while a bit for four rows keeps
every configuration in its own outline. Tiles made against the map's rows
cost more than input B: the worst of the review's, 192 prior merges in one
feature bank ahead of the inserts, took 1,840 cycles. The map's lookup runs
from the probe queue's head through the hash code select to the key banks'
selects, beside the row adder that already drives their addresses. In the
937.5 MHz grade's sign-off run of release 1.7.1 every path to the key banks'
gate enables keeps at least +114.4 ps.

In vta-ecc a probe without a window reads no word, so an error in the empty
slot that it claims is overwritten by its insert without being checked or
counted (*VTA ports and registers*, section *Key protection in vta-ecc*).
The words that a tile reads are checked as before. Four runs of the
derivative's own bench expect such errors to be counted and stay as listed
misses.

Layouts
-------

Each configuration is laid out in its own outline with its last release's
settings, and setup repair after the tree and after global routing is held
to failing paths in all of them, as in vta-ecc since release 1.6. With
release 1.4's repair after the tree the 800 MHz layout inserted 6,731
buffers for five ends that missed by up to 30 ps, for 51,176 standard
cells. The figures below are the development layouts' (run records *Release
1.7* and, for the 937.5 MHz grade, *Release 1.7.1*).

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 14 14 14

   * - Configuration
     - Start
     - Placement start
     - Standard cells
     - Limit or goal
     - SLVT
   * - 800 MHz grade
     - 52.6%
     - 2,032 ends, -250.2 ps
     - 43,147
     - 48,000
     - 9.4%
   * - 937.5 MHz grade
     - 52.6%
     - 2,675 ends, -353.1 ps
     - 46,807
     - 52,000
     - 8.8%
   * - vta-lite
     - 52.5%
     - 1,815 ends, -319.7 ps
     - 40,700
     - 43,924
     - 8.3%
   * - vta-ecc
     - 52.6%
     - 2,074 ends, -386.6 ps
     - 45,718
     - 46,000
     - 8.2%

In the 937.5 MHz grade the feature gate of an in-flight entry was enabled
by the voxel's acceptance, which waits for s_cur_tvalid and s_cur_tuser
from the west edge. A gate's enable is timed at the gate's own clock pin,
about 80 ps before the registers' mean arrival from which the west inputs'
500 ps are counted, so this class was the grade's tightest in release 1.3
too (`Path classes at 1,066 ps`_), and the layout of the table change missed
setup by 6.9 ps there. The grade's patch now enables the gate of the entry
that the next voxel would take whenever its stream is ready, so that the
entry loads the offered beat in every such cycle, accepted or not. An entry
is read only after it is taken and is free until then, so the loads of
beats that are not accepted change nothing at the ports. The enable now
starts at the stream's ready flop and the busy flags, whose paths had at
least 145 ps of slack, and the grade's layout closes at +35.8 ps. The gate
opens in more cycles only where a stream is ready and offers no voxel,
which the workload run, with beats offered every cycle, does not measure.

Tile cycles
-----------

The workload run takes the largest tile over four tiles of random cells,
input A (three lines of 192 cells along y at one x, on three z values whose
lines fall in three banks under the old hash, the current part two lines and
the prior part half of each with the third line) and input B (cell i on
hash base + 4 (i mod 256) + (i div 256), 256 cells in one bank, 256 in the
next and 64 in the third). The figures are the bench's, in cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Configuration
     - Random
     - Input A
     - Input B
     - Limit
   * - Release 1.4.1
     - 1,634
     - 2,105
     - 2,103
     - 2,000
   * - Release 1.7, 800 MHz and 937.5 MHz
     - 1,513
     - 1,628
     - 1,823
     - 2,000
   * - Release 1.7, vta-ecc
     - 1,528
     - 1,629
     - 1,824
     - 2,000
   * - Release 1.7, vta-lite (depth 4)
     - 1,882
     - 1,893
     - 1,931
     - 2,400


Release 1.8 table changes
=========================

Release 1.8 changes the hash table of every delivered configuration again,
the 800 MHz grade, the 937.5 MHz grade, vta-lite and vta-ecc, and lays each
one out again in its own outline. Two faults of release 1.7 are mended. A
box two cells thick whose range crosses a multiple of 16 reached few hashes
under the parity hash, so that the box of 48 by 2 by 6 cells at x = 102,
y = 105, z = 206 lost 101 of its 576 voxels. A standard tile whose inserts
read their windows, with the inserts falling in one bank after another,
took up to 2,046 cycles, because every window still read all four key banks
and each insert waited for a cycle without a window.

Sources and settings
--------------------

``table/hash_sum_rtl.patch`` adds the sum to the hash, and
``table/bank_ports_rtl.patch`` changes the window reads, the key writes, the
map and the key write queues of bank issue and the compare. vta-ecc takes
``table/ecc_bank_ports_rtl.patch``, the same change on its key word. The
unit checks follow the map and the queues (``table/map_rows_tb.patch``, and
``table/ecc_queue_tb.patch`` for vta-ecc's own checks). The testbench takes
the new hash in its reference model and its key search
(``table/hash_sum_tb.patch``), inputs C and D in the workload run
(``table/dense_tiles_tb.patch``) and thin boxes and walls in the overflow run
(``table/box_tiles_tb.patch``). Each configuration's patches end with these
after release 1.7's (``mk/table.mk``), and its flow settings are those of
release 1.7.1 but for two repair settings (`Release 1.8 layouts`_).

Slot hash
---------

The hash adds the three coordinates with odd weights and the parity word of
release 1.7 times 33, modulo 1024 (*VTA ports and registers*, section *Hash
and probe order*). The parity word alone is linear over XOR, so the hashes
of a tile's cells follow the XOR differences of their coordinates, and a box
whose x range crosses a multiple of 16 while y and z vary in a few low bits
has differences that the masks map onto few values (248 hashes for the 576
cells of the box above). The sum follows the arithmetic differences instead,
and each odd weight alone maps a coordinate onto 256 different hashes. A sum
without the parity word lost up to 218 voxels of sloped planes that line up
with its weights, and the weight 33 carries the five low bits of the parity
word into its five high bits.

``model/hash_tiles.py`` checks the hash on tiles of 576 cells: boxes of every
shape at 256 random positions each (the four boxes of the fault also at
their own positions), walls two cells thick and 36 to 72 cells long,
patches of 24 by 24 cells with strides of 1 to 4, sloped surfaces, arcs of
lidar rings and cells drawn at random. No tile loses more than 25 voxels,
and every family loses 4.3 to 5.5 on average, against 5.1 for cells drawn
at random. With the release 1.7 hash the same check finds 171 and exits 1.
With 1,024 positions per shape, 4 of about 343,000 tiles lose 30 to 35
(patches with strides of 2 cells in x and 3 in y, and one box of 32 by 3 by
6 cells), so the limit of 28 holds for compact tiles as for cells drawn at
random, almost always rather than always.

The hash stage gains a carry-save tree of 13 operands and a 10-bit adder
after the parity tree, between the stage's input select and the in-flight
entry's hash register.

Window reads and key writes
---------------------------

Release 1.7 let a probe go without a window only when its first slot was
free, and every other window read all four key banks. A key write then had
to wait for a cycle in which no window issued, one word per bank, so a tile
whose inserts fell in one bank after another spent a cycle of its own on
each insert. Input C (two and three cells on each first slot of one bank)
and input D (cells on the free rows of groups whose map bit an earlier cell
had set) took 2,016 and 2,046 cycles in the 800 MHz grade of release 1.7.1.

A single-port bank that a window does not read is free for a write in the
same cycle. Because no slot is freed during a tile, no key sits past an
empty slot of its probe, so a window needs the words of its slots only up to
the first empty one. Bank issue therefore looks up the map for each of the
four slots of a first window. A slot may be taken when its map bit is set,
when its rows are those of the registered claim, which reaches the map a
cycle later, or when it lies in the window of the probe in the compare,
whose rows the compare holds. The window reads the bank of each slot from
its first slot on while the slots may be taken, and stops at the first slot
that is free. The compare sees that slot and every later slot of the window
as empty, so it takes the free slot as an insert unless an earlier slot
matches. A window whose first slot is free reads no bank, as in release 1.7.
A second window, and in vta-ecc a repeated window, reads all four banks.

Every bank that no window reads in a cycle writes the oldest word of its key
write queue, so key write cycles are gone. The ordering rules of `Key write
queues and claims`_ hold per bank: a bank that a window reads writes nothing
in that cycle, so the window reads every word written before it, and the
compare finds the rest in the queues. The rule for queue room is unchanged.

The map keeps one bit for two rows of a bank (512 bits). A coarser map makes
a window read a free slot whose group holds a taken one, and the insert then
reads and writes the same bank. With this port rule the cycle model gives
input D 1,872 cycles at depth 7 and 1,906 at depth 5 with one bit for four
rows, 1,744 and 1,778 with one bit for two rows, and 1,575 and 1,665 with a
bit for every slot (``python3 model/cycle.py --sweep``). A bit for every slot
would add 512 registers to the two-row map's 512, about 230 um2 with scan,
which no frozen outline holds below 53% at the start. The key write queues
keep three places instead of four, because a bank now writes whenever no
window reads it, and the compare's registered rows replace the copy that
bank issue kept. Both pay for the larger map and the hash's adders, and
every configuration starts at 52.7% to 52.8% in its outline (`Release 1.8 layouts`_).
Queues of three cost the cycle model up to 24 cycles at depth 7 against
queues of four.

The compare asserts that no queued word exists for a slot that the map found
free and the compare takes as empty (``a_unread_free``). The unit check of the
map (``vta_map_check``) checks that every claim sets its bit.

In vta-ecc a word that a window does not read is not checked, so an error in
a free slot that the window takes is overwritten by its insert uncounted,
and an error in a taken slot past the first free one waits for a later
window or the drain (*VTA ports and registers*, section *Key protection in
vta-ecc*).

Release 1.8 layouts
-------------------

Each configuration is laid out again in its own outline with release
1.7.1's settings and two changes of the repair, each argued from the
development layouts' logs. Setup repair on placement wires first sizes
cells, swaps pins and thresholds, and buffers only ends that still miss
(``PLACE_REPAIR_SIZING_FIRST``), in the 800 MHz grade, vta-lite and vta-ecc.
With the stock repair, the sizing pass of the 800 MHz layout met timing at
+26.8 ps, and the buffering pass after it added 7,180 buffers (48,690
standard cells against the limit of 48,000), vta-lite's added 6,451 after
+24.5 ps and vta-ecc's 6,331 for 46 failing ends (50,632 against the goal of
46,000). Release 1.7.1's layouts had met timing at about +51 ps after sizing
and taken that pass back. The 937.5 MHz grade keeps the stock repair,
because with sizing first its layout missed setup by 15.7 ps in the flow at
1,066 ps. The 800 MHz grade's repair on global routes also keeps 30% of the
transition limit in hand (``SPARE_GRT_SLEW_MARGIN``): with the stock margin
the routes of three nets from in-flight entry flops in the west column to
feature bus select gates 40 um east wound through crowded rows of the north
strip and reached 80 to 99 ps against 75 ps. The figures are the development
layouts' (table of runs, rows t18-1 and t18-2).

.. list-table::
   :header-rows: 1
   :widths: 20 10 22 14 14 10 10

   * - Configuration
     - Start
     - Placement start
     - Standard cells
     - Limit or goal
     - SLVT
     - Setup
   * - 800 MHz grade
     - 52.7%
     - 2,025 ends, -321.3 ps
     - 45,899
     - 48,000
     - 11.8%
     - +129.1 ps
   * - 937.5 MHz grade
     - 52.8%
     - 2,576 ends, -372.8 ps
     - 47,127
     - 52,000
     - 14.6%
     - +33.7 ps
   * - vta-lite
     - 52.8%
     - 1,493 ends, -247.4 ps
     - 41,646
     - 43,924
     - 8.5%
     - +148.0 ps
   * - vta-ecc
     - 52.8%
     - 2,207 ends, -465.0 ps
     - 45,706
     - 46,000
     - 14.0%
     - +119.1 ps

The setup column is sign-off's slack check at SS (1.25 ns, or 1.066 ns for
the 937.5 MHz grade). In the 937.5 MHz grade the window's lookup of the map
carries the grade's worst path in the flow, +25.3 ps at 1,066 ps from the
probe queue to key bank 3's address, and the key banks' gate enables keep
+45.6 ps or more, against +114.4 ps in release 1.7.1. vta-ecc's power is
44.46 mW against its goal of 45.50 mW. The workload run that gives the
activity now also sends inputs C, D and E, each from a core reset, so it
lasts 26.9 us against 15.6 us in release 1.7.1, and its mean power is lower
for that reason as well as for the layout. The figure is therefore not
comparable with release 1.7.1's 46.07 mW.

Tile cycles
-----------

The workload run takes the largest tile over four tiles of random cells,
inputs A and B of release 1.7, and inputs C, D and E in banks 0 and 1 (the
same counts in both). The figures are the bench's, in cycles, on release
1.7.1's sources and on release 1.8's, and input E's follow below.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Configuration
     - Random
     - Input A
     - Input B
     - Input C
     - Input D
     - Limit
   * - Release 1.7.1, 800 MHz and 937.5 MHz
     - 1,513
     - 1,628
     - 1,823
     - 2,016
     - 2,046
     - 2,000
   * - Release 1.7.1, vta-ecc
     - 1,528
     - 1,629
     - 1,824
     - 2,017
     - 2,047
     - 2,000
   * - Release 1.7.1, vta-lite (depth 4)
     - 1,882
     - 1,893
     - 1,931
     - 2,024
     - 2,071
     - 2,400
   * - Release 1.8, 800 MHz and 937.5 MHz
     - 1,516
     - 1,481
     - 1,573
     - 1,576
     - 1,745
     - 2,000
   * - Release 1.8, vta-ecc
     - 1,533
     - 1,494
     - 1,574
     - 1,577
     - 1,746
     - 2,000
   * - Release 1.8, vta-lite (depth 4)
     - 1,891
     - 1,859
     - 1,838
     - 1,838
     - 1,854
     - 2,400

The cycle model (*Table models*, section *Cycle model*) follows the RTL's
timing within 1 to 3 cycles on inputs C and D. With release 1.8's drain,
which vta-ecc keeps at IFB_DEPTH 7, input E takes 1,976 cycles at depth 7 in
the model (1,984 in vta-ecc's workload run), and input G, the groups of
input E with the rows of one slot first, 1,986 in the model, which vta-ecc's
bench does not run. At depths 5 and 6 release 1.8's drain takes more than
2,000 cycles on inputs E and G, and `Release 1.9 drain`_ removes that cause
in the configurations that offer those depths.


Release 1.9 drain
=================

Release 1.9 changes the drain's key scan of the 800 MHz and 937.5 MHz
grades, whose RTL takes IFB_DEPTH 4 to 7. vta-lite and vta-ecc, built only
with IFB_DEPTH 4 and 7, keep release 1.8's drain, under which they meet
their limits (below).

A key bank that writes a row returns the word that the row held before the
edge (`Memories and ordering`_). The scan therefore reads a row and writes
zeros into it in the same cycle, in all four key banks, and a row takes one
cycle whether or not it holds a used slot. The next row is read in the next
cycle while one of the three row buffers is free. Release 1.8 cleared the
used words of a row in a second cycle, so rows of one slot each left the
output idle in every other cycle.

The scan also passes the two rows of a group whose bit in the map of taken
slots is clear in all four banks, in one cycle and without a read. No key
word is written outside a claimed group during a tile, and every row that a
drain reads it also clears, so such a group holds only empty words. The map
therefore keeps the tile's claims until the end of the drain, and is cleared
then and during the init sweep. The scan of an empty table passes its 128
groups in 128 cycles, while the ports show at least 256 cycles from the
s_prior tlast to the next s_cur_tready (*VTA ports and registers*, section
*Tile phases*), so a drain lasts at least 256 cycles from its start.

The drain's scan is the one consumer of read data from a write cycle
(`Memories and ordering`_). A macro that replaces a key bank must return
the old word of the row in a write cycle (*VTA integration notes*).

A standard tile's drain is now bound by its 576 beats, except for rows
without a beat that come before the rows that hold most slots. Input F of
the cycle model puts the groups of input E into rows 112 to 255, the most
empty rows ahead of full ones that a standard tile can have, and the scan
passes them in 56 cycles. A group with one slot in one of its rows and none
in the other costs two cycles for one beat, and a standard tile can put at
most 64 such groups ahead of its full rows, which gives a drain of about 640
cycles. The current and prior parts are unchanged, so input E's costs from
the map's groups remain (567 and 726 cycles at depth 5 in the model). Input
G puts input E's rows of one slot first, where no lead of the row buffers
can cover them. The workload run gives these figures in cycles, at depth 7
in ``make spare-bench`` (the same RTL as the 937.5 MHz grade), at depths 5
and 6 in ``make table-depths``, which builds copies of the 800 MHz grade's
sources at those depths, and in ``make lite-bench`` and ``make ecc-bench``
for the derivatives, which keep release 1.8's drain.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 10 10 10 10 10

   * - Configuration, IFB_DEPTH
     - Random
     - Input D
     - Input E
     - Input F
     - Input G
     - Largest
     - Limit
     - Model
   * - 800 and 937.5 MHz, 7
     - 1,503
     - 1,745
     - 1,839
     - 1,890
     - 1,839
     - 1,890
     - 2,000
     - 1,889
   * - 800 MHz copies, 6
     - 1,555
     - 1,760
     - 1,859
     - 1,912
     - 1,859
     - 1,912
     - 2,000
     - 1,911
   * - 800 MHz copies, 5
     - 1,646
     - 1,779
     - 1,885
     - 1,940
     - 1,885
     - 1,940
     - 2,000
     - 1,939
   * - vta-ecc, 7
     - 1,533
     - 1,746
     - 1,984
     - 1,947
     - 1,988
     - 1,988
     - 2,000
     - 1,986
   * - vta-lite, 4
     - 1,891
     - 1,854
     - 2,118
     - 2,086
     - 2,122
     - 2,122
     - 2,400
     - 2,121

The Model column is the largest tile of ``make cycle-model``, with
``--release-1-8-drain`` for the derivatives. vta-lite and vta-ecc are built
only at IFB_DEPTH 4 and 7, where release 1.8's drain meets the limits, so
their RTL and layouts stay release 1.8's.

The latencies stay at 8, 3 and one cycle. The change adds the OR of each
group's four map bits in bank issue, a 128-to-1 select of them in the drain
and a 9-bit count, about 15 um2, and removes the clear cycle's selects. Both
grades are laid out again from synthesis with release 1.8's settings. The
800 MHz grade starts at 53.0% and the 937.5 MHz grade at 52.9% in their
outline, within a point of 52%. The group select drives the key banks'
gate enables beside the read data of the last row, and in the 937.5 MHz
grade's flow at 1,066 ps the worst gate enable has +83.4 ps (release 1.8:
+45.6 ps) and the path from the banks' read data to the gate enables
+144.3 ps (+171.3 ps).
