=================
VTA design review
=================

The architecture of the VTA was reviewed against its requirements before
design work, by working concrete cases through it: the table's ordering
hazards, resets and mode changes, and the area, pin and cycle budgets. Each
row below is a fault shown by such a case, with the fix now in the *VTA
specification* and *VTA ports and registers*, and the runs that cover it.
Rows R1 to R6 come from the review of the revised architecture.

A row passes when every run that covers it passes. The testbench runs named
are those of ``make bench``, and all 12 of them pass on the RTL. The Murphi
models and the cycle model are described in *Table models*. A row is
planned while one of its runs has not been made, and no result is claimed for
it. A row is open when one of its runs has been made and does not pass yet.
The placement run is recorded in *Runs*.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - O1
     - X claims empty slot h+5 and its key word waits in a queue. A hashes to
       h, finds h to h+3 full and reads h+4 to h+7 from the SRAM, which does
       not hold X yet, so A also takes h+5. X is lost and the tile never
       gets tlast.
     - serious
     - The compare stage checks its window against every queued word beside
       the SRAM read. Claims are made in arrival order. A second window
       issues next, and the one younger probe already issued is cancelled
       and replayed.
     - collisions run (cases second_window_claim and second_window_replay),
       Murphi models
     - pass
   * - O2
     - B stalls on a busy feature bank after C has read its key window. The
       key banks then give unknown data, a written word or the next probe's
       words, so C compares wrong words and inserts a duplicate key.
     - serious
     - One feature operation queue with a place for every in-flight entry,
       ordered per bank. It can never be full, so the compare stage never
       stalls and never uses key words after the cycle that follows their
       read. The fix is met by construction, and the hold register for the
       compare's key words is not needed.
     - Murphi pipeline model, collisions run (cases held_compare and
       hold_and_write)
     - pass
   * - O3
     - The throughput estimate left out key write cycles (about 172, not
       140), feature-bank conflicts and second windows. With the four spare
       latency cycles used, both the 2,000 and 2,400 cycle limits fail.
     - serious
     - Estimate restated with key write cycles, conflicts and second
       windows. At most one register added on the residence path, and none
       is added. Key words written only when they change. Key write queues
       4 deep, from the cycle model.
     - cycle model, workload run (tile_cycles 1,634 at depth 7)
     - pass
   * - O4
     - P1 inserts with age 3, P2 matches and queues age 1, P3 sees both
       queued words and selects age 3, so it stores 2 where arrival order
       gives 1.
     - minor
     - A claim on a slot with a queued word updates that word in place, so a
       slot has at most one.
     - collisions run (case falling_ages), Murphi models
     - pass
   * - L1
     - A core reset of 15 ns during a commit write. The pclk side gives
       pslverr, but the core leaves reset first, finds the request high and
       commits. A read answered before a core reset returns reset data with
       OKAY.
     - serious
     - The core reset synchronized into pclk ends waiting accesses with
       pslverr. A sequence bit discards stale answers. A request already high
       at reset release gets an error and no effect. The read-data register
       has no reset.
     - core_reset run, with an access in the first cycle after the reset
     - pass
   * - L2
     - A core reset in the prior phase with all entries full. Closed clock
       gates keep the entries' state bits and the counters, so s_cur_tready
       never rises after init.
     - serious
     - The domain's reset forces every clock gate on. The minimum reset
       length is stated in cycles.
     - core_reset run (reset in a prior phase with the buffer full),
       four-state runs of the bench and the reset check
     - pass
   * - L3
     - Limit 3. P1 (age 3) then P2 (age 0) on one empty cell drops P1, while
       P2 then P1 merges both. An incoming age of 7 wraps to 0.
     - minor
     - An unmatched voxel over the limit is stored with an expired mark and
       dropped at the drain only if no later voxel lowered its age. The
       incoming age is computed without wrap.
     - ages run (both orders, age 7 at every limit from 0 to 7)
     - pass
   * - L4
     - With tiles back to back, a commit meant for tile 41 lands in tile
       40's prior phase, and no register shows the window.
     - minor
     - Double-buffered pose. ONE_POSE makes every prior phase wait for and
       consume one commit. STATUS shows the phase, a tile count and the
       pending commit.
     - pose_per_tile run
     - pass
   * - B1
     - A 2 by 2 key block with all pins west puts the eastern banks' pins
       0.28 um from the western banks' backs, so 150 pins have no access
       below M5 and hold buffers have no rows.
     - serious
     - Key banks in two facing pairs around one channel with the compare.
       The tap script checks every row, the short rows of the key channel
       included.
     - placement run place-3 (layout picture, floorplan check, taps in every row, no overflow in the key channel)
     - pass
   * - B2
     - A 20 um channel cannot hold two merge units with their drain
       captures. About 1,300 flops, the maximum units, selects and hold
       buffers fill 65 to 86% of its rows before the tree and repair.
     - serious
     - Drain captures at the channel's south mouth and input registers at
       its north mouth. Hold buffers budgeted in the channel.
     - placement run place-3: channels A and B at 47% and the key channel at 63% of their rows after repair
     - pass
   * - B3
     - With all four spare stages used, the standard tile takes about 2,009
       cycles at depth 6 and 2,425 at depth 4.
     - minor
     - As O3.
     - cycle model, workload run
     - pass
   * - R1
     - Software writes the next pose while a commit is pending, so the tile
       that consumes the commit uses a mix of two poses.
     - serious
     - While a commit is pending, writes to the pose, the age limit and
       COMMIT end with pslverr and no effect.
     - pose_per_tile run
     - pass
   * - R2
     - A claim updates a queued key word in the cycle in which that word is
       written to its bank. The bank takes the old word and the entry
       leaves the queue, so the update is lost.
     - serious
     - The updated word stays queued and is written again.
     - collisions run (case write_and_update), Murphi models
     - pass
   * - R3
     - A reset asserted straight from the pin drops tready in mid-cycle while
       the source still sees it high, and flops with synchronous reset see
       the reset a cycle apart from the port gating.
     - serious
     - Both resets pass two plain flops on assertion and release. Only that
       output resets logic and gates the ports.
     - core_reset and pclk_reset runs, four-state runs of the bench and the reset check
     - pass
   * - R4
     - The drain starts when the last prior beat is accepted while a key or
       feature queue still holds work, so it scans rows whose last words
       are not yet written.
     - serious
     - The drain starts only after the s_prior tlast is accepted, no voxel
       of either stream is in flight and every key and feature queue is
       empty.
     - random runs (seeds 1 and 2), collisions and backpressure runs
     - pass
   * - R5
     - A tile whose slots are all expired sends no beat, so the consumer
       never sees the end of the tile.
     - serious
     - The empty beat is sent whenever the count of valid, unexpired slots
       is zero at the start of the drain.
     - empty and ages runs
     - pass
   * - R6
     - After a core reset the sources go on mid-tile, and the core takes the
       rest of the old tile as a new one.
     - serious
     - Before the release, both sources abandon the tile and restart at its
       first beat, and the consumer discards the partial output tile.
     - core_reset run
     - pass

The four-state runs are the testbench's runs in the four-state simulator,
started from unknown values. All 12 pass (``make sim`` at commit ae6c00c),
and the workload run gives the same tile time as in the two-state runs,
1,634 cycles. The concurrent assertions are disabled while the synchronized
reset is not exactly 1, so none is judged before that reset has a known
value. The reset check (``make reset-check`` at the same commit) starts the
RTL from unknown values, holds both resets low for 80 ns, and samples the
control outputs, and the data buses while they are valid, at every falling
clock edge from 40 ns, the minimum reset length, through init, register
accesses and one tile. It took 566 samples up to 747.5 ns, and none was
unknown.

The workload, overflow, range and pclk_reset runs, the last with an access in
the first cycle after the pclk reset, cover the specification beyond these
rows.
