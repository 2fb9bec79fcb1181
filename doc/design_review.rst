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


Release 1.1 changes
===================

Release 1.1 changes the RTL in three places, each reviewed against the *VTA
specification* before the RTL changed: the feature operation queue takes
min(IFB_DEPTH, 5) places, the transform is re-timed inside its three stages,
and each bank's clock passes a clock gate enabled by its select. Rows Q1 to
Q8 come from the review of the first two, rows G1 to G7 from that of the
gates. The runs named are those of commit 5eb4dde unless a row names
another, and ``make bench`` and the four-state runs pass all 12 runs there.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - Q1
     - A fourth transform stage takes the one spare register that the
       residence path allows, which is kept for the feature bus, and adds
       about 55 cycles to the standard tile, while timing does not need it.
     - serious
     - The transform keeps three stages and the prior latency of 8. The
       second stage reduces each axis to a sum and a carry word with 3:2
       compressors and keeps their bits 26 to 14 with the fraction's carry,
       and the third adds those 13 bits and checks the range.
     - every bench run (``a_prior_latency`` 8, ``a_transform_latency`` 3,
       the moved keys against the testbench's model), range and
       pose_per_tile runs, workload run (tile_cycles 1,634)
     - pass
   * - Q2
     - With a fourth stage, *VTA ports and registers* would state a prior
       latency of 9.
     - minor
     - None needed, since the latency stays 8. That document has no
       statement on the transform's stages.
     - ``a_prior_latency`` in every bench run
     - pass
   * - Q3
     - With a fourth stage, the throughput at depths 4 to 6 would need
       restating.
     - minor
     - None needed, since the residence stays 8.
     - ``make cycle-model``, unchanged
     - pass
   * - Q4
     - With five places, merges at alternating rows of one bank keep the
       queue full, and in every other cycle it must take a push while one
       of its operations starts. A place sought before the collapse would
       not exist.
     - minor
     - The push takes its place after the collapse, as the RTL did, so the
       queue holds n - started + pushed operations, at most five. Stated in
       *Feature operations*, with ``a_room`` kept.
     - collisions run, which counts 714 cycles of a full queue with a start
       and a push and fails if it counts none
     - pass
   * - Q5
     - The bound of five was derived for IFB_DEPTH = 7 alone.
     - minor
     - Rule 1 is written for a depth D. At D of 5 or less every queued
       operation holds an entry, at 6 and 7 the rules give five.
     - the bound check in every bench run, at IFB_DEPTH = 7 only. Other
       depths are not run.
     - pass at depth 7
   * - Q6
     - A half product of -32768 and 15 reaches 2^15 x 15, which the note
       called an upper bound that is never reached.
     - minor
     - The specification says at most 2^15 x 15.
     - the specification's text
     - pass
   * - Q7
     - The outline is held by the flow, and the changed netlist's area and
       starting utilization were not given.
     - minor
     - *Outline* and *Size* state the held outline (4,205 sites by 558
       rows, a stop beyond one point from 52%) and the new cell area.
     - ``make place``: 5,184.1 um2 of cells with scan flops, 51.9%
     - pass
   * - Q8
     - The RTL is frozen, and the freeze did not provide for these changes.
     - minor
     - *RTL freeze* lifts the freeze for release 1.1 for these changes, and
       coverage, mutants and sign-off are redone.
     - coverage and mutant runs of the sign-off command. The whole
       sign-off has not been run.
     - open
   * - G1
     - The macro's model gave an unknown word after an unselected edge.
       With the gate the read data holds, so a consumer that wrongly reads
       held data, such as a drain key scan that reads a row a cycle late,
       would go unseen. The review's list of consumers missed the key scan.
     - minor
     - The rule that read data is used only in the cycle after its read is
       stated with its four consumers. ``make bench`` replaces each bank's
       read data by a random word in every cycle that does not follow a
       read, and the four-state runs by an unknown word.
     - every bench and four-state run. A scratch drain that uses its key
       words a cycle late fails all 12 runs with it and 3 without it.
     - pass
   * - G2
     - The select's endpoint moves to the gate's enable, one gate delay
       earlier, read data launches that much later, and hold at the macro
       inputs grows.
     - minor
     - The endpoints are stated in *Timing budgets*, and the final report
       of the flow gives the setup slack at the gate enables, of the key
       scan path into them and hold at the macro inputs.
     - ``make final``: 140.2 to 378.4 ps at the enables, 245.4 ps on the
       key scan path, 13.5 to 28.7 ps of hold, 4,733 hold cells against
       5,559 at commit 636e00c
     - pass
   * - G3
     - The gate drives its pin outside the flow's clock driver sizing, which
       leaves clock gates alone, and the ECO repeats that sizing.
     - minor
     - The flow steps each gate up the kit's gate sizes by script at the
       tree and in the ECO, and stops if a macro clock pin is over 40 ps
       after either.
     - release 1.1 build: eight ICGx8DC in SLVT, 28.2 to 30.4 ps at the
       slow corner and 14.9 to 17.0 ps at the fast one at the macro pins,
       39 ps at most at the gates' outputs, which the sizing also judges
     - pass
   * - G4
     - The feature banks' clock pins lie under the mouths' soft blockages
       and those of key banks 0 and 1 at mid-band, so a gate placed by the
       placer could stand far from its pin.
     - minor
     - Each gate is placed and fixed at its pin and joined where the second
       buffer's input was, so the pin arrives at P + d_buffer + d_gate. The
       target is stated in *Clock distribution*.
     - release 1.1 build: -12.2 to -0.8 ps against the registers within
       30 um at the slow corner and -7.9 to +11.3 ps at the fast one,
       inside the tree's skew bound of 25 ps
     - pass
   * - G5
     - As Q8.
     - minor
     - As Q8.
     - As Q8.
     - open
   * - G6
     - The power figures behind the gates, and the decap sizing that
       follows the workload power, were not stated.
     - minor
     - The specification gives 2.16 mW per bank and the selected shares of
       signoff-6. The decap settings keep the release's power until a power
       run with the gates exists.
     - none yet. No power run has been made with the gates.
     - open
   * - G7
     - Every other gate is forced on by reset, and the bank gates' exception
       was not stated.
     - minor
     - *Clock gating* and *Resets* state that reset does not force the bank
       gates on and that their enable is the select alone.
     - every bench run, which checks that each bank's clock rises at
       exactly its selected edges, core_reset run included
     - pass

The arithmetic of Q1 was also compared with that of release 1.0.1. A
Verilator run of both transforms on 20 million random voxels and poses,
of which 6.4 million were in range, found no difference, and a proof of one
axis (Yosys ``sat``, 301 s) showed bits 26 to 14 equal to those of the single
27-bit sum for every half product within 491,520 in magnitude and every
translation. Both were run once for this review and are not kept in the
build.

For G1 and for the bank clock check, scratch copies of the RTL showed that
the checks fail. A key bank wrapper with its gate's enable tied to 1, and a
feature bank wrapper with it inverted, each fail all 12 runs of ``make
bench`` on the bank clock check.

The re-timing moved the transform's worst paths in synthesis as follows. The
figures come from synthesis of the RTL at commits 636e00c and 5eb4dde with a
copy of the synthesis script whose timing report is limited to each stage's
registers, which is not kept. The report of ``make synth`` itself shows the
same change: the second stage's ``low_sum[48]`` was the sixth of its 20
worst endpoints at -53.5 ps, and after the change no endpoint of the second
or third stage is among them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Paths into
     - Commit 636e00c
     - Commit 5eb4dde
   * - Second stage
     - -53.5 ps, 29 cells (``u_regs.trans_active`` to ``u_pose.low_sum``)
     - +307.8 ps, 17 cells (``u_pose.low_product`` to
       ``u_pose.sum_fraction_carry``)
   * - Third stage
     - -13.2 ps, 26 cells (``u_pose.high_sum`` to ``u_pose.result_in_range``)
     - +49.9 ps, 29 cells (``u_pose.carry_high`` to
       ``u_pose.result_in_range``)
   * - First stage, unchanged RTL
     - -49.3 ps, 32 cells
     - -73.5 ps, 25 cells

In the routed layouts of ``make final`` the worst slack at the slow corner
into the second stage went from +21.5 to +250.8 ps and into the third from
+23.2 to +130.5 ps, while the first stage's went from +46.3 to +28.0 ps and
is now the worst path of the design at that corner.

The sign-off command's mutant check on the changed RTL (``--only
mutants,coverage``) catches 29 of 30 mutants over all modules and 18 of 20 in
control logic, against 28 of 30 and 19 of 20 in release 1.0.1. Its bench
runs without the unit checks of ``make bench``. Three mutants survive it.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - Unit check
   * - 15
     - The clock into the probe-field gate of in-flight entry 0 inverted, so
       those flops load at falling edges.
     - Caught by the gated-register check of ``make bench`` in every run.
   * - 93
     - The drain's hold read taken with r_valid stuck at 1, which selects
       feature bank 0 while the core is held in reset.
     - Caught in all 12 runs by the check that no feature bank is selected
       while the core is held in reset, added for it.
   * - 106
     - A feature bank's address follows a merge that takes the forwarding
       register, in cycles in which the bank is not selected.
     - None. The address of an unselected bank is no rule of the design, so
       no sound check can tell it. ``make bench`` passes with it.

Mutant 22 of release 1.0.1 sat in the queue's sixth and seventh places and
is gone with them. The draw's mutant 22 now lies in the fifth place, and the
collisions run catches it. For the unit checks the mutants were applied to
scratch copies of the RTL.


Release 1.2 change
==================

Release 1.2 adds STATUS[19] EXPIRED_SEEN by an ECO on the release 1.1
layout. The change to *VTA ports and registers* was reviewed against the
requirements and the specification alone before the RTL patch was written,
by working through a set and a clear in one cycle, each reset alone in
mid-tile, a read in the first cycle after each reset, and the drain of a tile
in which every slot expires. The text in the specification is the fixed one.
The runs named are those of ``make eco-bench`` on the patched copies, and
the same runs without the unit checks form the bench of the ECO's sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - A tile's only expired slot is dropped in the cycle in which a write
       to CNT_EXPIRED takes effect. The clear wins, so the drop is not
       counted. "Set by exactly the events that CNT_EXPIRED counts" gives 0
       and "set by every slot dropped as expired" gives 1.
     - serious
     - The bit is set by every drop, also one that a clear of CNT_EXPIRED
       in the same cycle leaves uncounted. A row of *Requests that meet*
       says so.
     - empty run (the bit read after every counter clear trial, and a
       clear swept over a tile's only expired drop with the bit cleared
       before each trial)
     - pass
   * - E2
     - The drain walks a row's slots after the row is read, so expired slots
       can be dropped after the beat with tlast. Software that reads STATUS
       on tlast can miss them, and the text did not say when a tile's drops
       are all seen.
     - serious
     - Every drop of a tile sets the bit before CNT_TILES counts the tile,
       so a read that shows the new TILE_COUNT shows the whole tile. The
       drain ends only when its row buffers are empty.
     - empty run (STATUS polled back to back from tlast with expired
       slots in the last rows, over every core cycle of the read period,
       and a read swept over the first cycle that shows the new
       TILE_COUNT)
     - pass
   * - E3
     - A drop of the next tile that falls between a read of STATUS and the
       W1C that follows it is lost from the bit, so "read it in place of the
       counter after each tile" is not true for tiles back to back.
     - serious
     - The claim is removed. The specification states what the bit shows
       and the sequence that ties it to one tile: ONE_POSE set, STATUS read
       once the new TILE_COUNT shows, the W1C, then the next COMMIT.
     - pose_per_tile run (that sequence over seven tiles, four with
       expired slots, some dropped after tlast)
     - pass
   * - E4
     - "The bit is 1 from the next cycle on" reads as if a W1C in a later
       cycle could not clear it.
     - minor
     - Reworded: 1 from the cycle after the event until a W1C in a cycle
       without the event, or a core reset.
     - empty run (the meet sweep's W1C after the last drop reads 0)
     - pass
   * - E5
     - The reason given for the bit staying 0 after a core reset covered
       only DRAIN_ERR and EXPIRED_SEEN.
     - minor
     - Reworded for all four sticky bits.
     - core_reset run (STATUS during init, and a core reset in a drain
       that drops expired slots)
     - pass
   * - E6
     - Release 1.1 software that treats STATUS[31:16] other than 0 as an
       error, or clears the error bits with 0x000F_0000 or 0xFFFF_FFFF, now
       meets bit 19 after a normal expiry.
     - minor
     - *VTA integration notes* tell software to mask bit 19 in such tests
       and to write 0x0007_0000 to clear the error bits alone.
     - ages run (writes of 0xFFFF_FFFF, 0xFFF7_FFFF and 0x0007_0000)
     - pass
   * - E7
     - The specification did not say how release 1.2 is built from the
       frozen design, and the access column read as if bit 19 were W1C in
       release 1.1 too.
     - minor
     - The access column gives [19] from release 1.2, and the *VTA
       specification* has a section *Release 1.2 ECO*. A testbench of
       release 1.1 is the frozen one, and that of release 1.2 its patched
       copy.
     - ``make bench`` on release 1.1, ``make eco-bench`` on the patched
       copies
     - pass

Each of four faulty versions of the RTL patch fails the sign-off bench of
the ECO's configuration, as its [[fault]] entries require: the bit never set,
never cleared, cleared by a W1C in the cycle of a drop, and left as it was by
the core reset.

Release 1.3 grade
=================

Release 1.3 is a second grade of release 1.2 at 937.5 MHz (clk_core at
1.066 ns in func) in release 1.2's footprint. Its plan, the section *Release
1.3 grade at 937.5 MHz* of the *VTA specification*, was reviewed against the
requirements, the grade's limits and the specification alone, by recomputing
its budgets at 1,066 ps and working through the footprint, the power and
decap figures, the resets, the scan chains and the claim that the 800 MHz
builds keep their results. The fixes are in the plan and the flow. The runs
named are those of release 1.3's build (``make signoff``, the grade's
sign-off configuration vta-fast) and of ``make fast-start-timing``, which
times release 1.2's layout against the grade's constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The 118 north pins other than clk_core are placed by the pin placer
       near their cells after global placement. A new netlist moves them,
       so the pins, the pin order and the LEF abstract differ from release
       1.2's.
     - serious
     - The grade's floorplan restores every signal pin from a table written
       from release 1.2's DEF (PIN_TABLE, ``fast/release_1_2_pins.txt``,
       ``make fast-pin-table``) and fixes it before placement. The 800 MHz
       builds leave PIN_TABLE empty.
     - vta-fast frozen check (ports, pins, pin order, outline against
       release 1.2's DEF), ``make fast-lef-check``. The first grade layout,
       made without the table, failed the frozen check with 106 moved pins.
     - pass
   * - F2
     - The plan gave the tightest bank gate enable at about -44 ps, from a
       release 1.1 build with another thread count, yet no bank gate appears
       among the failing classes, and the classes do not add up to sign-off's
       836 failing ends.
     - serious
     - The row now gives release 1.2's own figures at 1,066 ps: +23.4 ps at
       the tightest gate enable (key bank 0) and +54.7 ps at its ce_in. The
       six failing gate enables of other gates form a class taken from
       sign-off's endpoint list. The per-unit counts of the grouping differ
       from sign-off's by a few ends, because 112 ends lie within 5 ps of 0.
     - ``make fast-start-timing`` (sign-off's slack of every gate enable
       and ce_in), ``make fast-start-classes``
     - pass
   * - F3
     - The key compare needs 254 ps of read and about 850 ps of logic, over
       the 1,066 ps period, and no RTL fallback exists, since a register in
       the compare changes ordering rules that the table models checked.
     - serious
     - The plan states that the compare has no RTL fallback within the
       grade. Synthesis at the grade's period and placement must close it,
       or the grade falls under the rule of three attempts.
     - vta-fast slack check; ``make fast-classes`` (the compare classes on
       the grade's layout)
     - pass
   * - F4
     - DECAP_CLOCK_MHZ at 937.5 with the 800 MHz logic power cuts the decap
       target from 24.7 to 21.1 pF, while the charge switched per cycle does
       not change with the clock.
     - minor
     - The grade keeps DECAP_CLOCK_MHZ at 800 with the 800 MHz power, so the
       target stays 24.7 pF. The first grade layout, made with 937.5, placed
       21.1 pF.
     - decap line of the grade's detailed route log; vta-fast ir check
     - pass
   * - F5
     - The floorplan stops when the netlist's starting utilization is more
       than one point from 52%, and its remedy, a new outline, is barred for
       the grade. Synthesis at a shorter period can grow the area past the
       7.2% of headroom.
     - minor
     - The stop stays. The grade's netlist is held to it like the 800 MHz
       one, and a miss would count as one of the three attempts.
     - floorplan log of the grade's layout (starting utilization)
     - pass
   * - F6
     - At 1.066 ns, 32 clk_core cycles last 34.1 ns, less than the 4 pclk
       cycles that the pclk side needs to see a core reset.
     - minor
     - The specification gives the grade's minimum core reset as 38
       clk_core cycles, the 4 pclk cycles being the larger.
     - core_reset run at 1.066 ns (core resets of 6 pclk cycles). No run
       holds the reset at exactly the minimum.
     - partly
   * - F7
     - The grade's scan chains are stitched again by location, so their
       lengths, order and output polarities differ from release 1.2's.
     - minor
     - The grade keeps the 16 chains, their ports, clocks and modes, and
       hands off its own chain table.
     - ``make fast-scan-check`` (every chain shifted with the grade's
       lengths and polarities), the grade's scan chain table
     - pass
   * - F8
     - Only the netlist, DEF and GDS of the 800 MHz build are held to the
       release, while the new period variable also reaches the hand-off
       SDC. The cell limit is given as 60,000, 48,000 and 52,000.
     - minor
     - Every hand-off SDC names its grade's period, and release 1.3's build
       compares every rebuilt release 1.2 view but the dated GDS and SPEF
       with release 1.2's manifest: the LEF, both Liberty views, the
       netlist, the grade files, the layer report and the scan table byte
       for byte, and the three SDC files with their period lines put back as
       release 1.2 wrote them. The 60,000 is the locked ceiling on
       synthesized cells, and 48,000 and 52,000 are each release's target on
       the routed standard cells, as the specification now says.
     - ``make eco-handoff-compare`` on release 1.3's build; the grade's own
       SDC, with 1,066 ps, is refused by the SDC comparison
     - pass

The grade's RTL patch, the core's refusal window after its reset, was
reviewed once more against the bridge's RTL, its synchronizers and the rules
of *VTA ports and registers*, section *APB bridge at resets*, by working
resets of the minimum length and shorter ones through both clock periods at
the worst phases. With minimum-length resets the patched and unpatched
bridge gave the same outcome in every case worked.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F9
     - An access that waits for the previous acknowledge launches up to
       three pclk cycles after a short core reset, after the window, and is
       served. A reset that the pclk side saw leaves the core in the same
       state, and that access must be served, so no window can refuse it.
     - minor
     - The claim is narrowed in the specification and the patch's comment
       to an access in its setup cycle. Only a pclk side that sees every
       core reset would refuse the other.
     - core_reset run (the short reset trial, whose accesses all end as
       the locked testbench expects at 1.066 ns). No trial places the reset
       before a waiting acknowledge.
     - open
   * - F10
     - An access that the core answered before a short reset ends without
       pslverr, while the reset has undone its write. The window cannot
       reach it, and release 1.2 does the same.
     - minor
     - No fix in the grade, since a changed error reset would also change
       accesses around minimum-length resets. The specification states the
       limit.
     - none
     - open
   * - F11
     - The comment above the decode still said that only a request sent
       before the reset is refused.
     - minor
     - Reworded in the patch.
     - reading of the patch
     - pass

Release 1.4 base
----------------

Release 1.4's plan, the section *Release 1.4 base with spare cells* of the
*VTA specification*, and the refusal window of release 1.3 at 1.25 ns were
reviewed against the requirements of the release, the plan and the bridge's
RTL alone. The spare plan was worked through by recomputing its bound, its
counts and areas with the kit's figures and small timing runs of a driver,
a wire, a spare and a register pin. The window was worked through by
simulating the bridge and the register block with resets of the minimum
length and shorter ones at several phases of clk_core against pclk. The
plan reviewed had a bound of 23 um from a 110 ps margin, 52 groups of 17
cells with ×2 NAND2 and NOR2, and a BUFx4. The fixes are in the plan, the
flow and the census, and the runs named are those of release 1.4's build.
The bridge cases were run again on the RTL in the testbench at 1.25 and
1.066 ns, with clk_core's phase against pclk shifted by a scratch setting
(11,760 and 8,400 trials), and the table gives what those runs showed.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 31 20 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F12
     - A change through an XNOR2x2 at the bound of 23 um adds 108.7 ps by
       the plan's own formula, which leaves +1.3 ps of the base's 110 ps
       margin, not the base's target of +24.7 ps.
     - serious
     - A later metal-only release is held to the sign-off limit of 0 and
       its own targets, and the base's +24.7 ps is the base's target. The
       plan now says so and takes the bound from the path timed in full
       (F13), which leaves the slowest spare at 94.9 ps within the 110 ps.
     - ``make spare-figures``; vta-spare's setup slack
     - pass
   * - F13
     - The derivation took a 40 ps input transition at the spare, a slope
       from loads of 5 to 10 fF, about 1 ps of wire delay and no input pin
       for NAND2x2. A timing run of NAND2x1, 23 um, XNOR2x2, 23 um and a
       0.9 fF pin gives about 126 ps added, not 108.7.
     - serious
     - ``scripts/spare_figures.tcl`` times the whole path: the driver's
       transition propagated, the spare's input pin, the aged cell delays
       and the Elmore delay of each wire. The bound follows from its table:
       19 um of wire. XNOR2x2, which would add 114.0 ps there, is left out
       of the group, and XOR2x2, the slowest left, adds 94.9 ps.
     - ``make spare-figures``
     - pass
   * - F14
     - A NAND2x1 driving 23 um and an XNOR2x2 input reaches 81.7 ps, over
       the grade's 75 ps, and a metal-only change cannot resize it.
     - serious
     - The bound also holds the driver's and the spare's transitions
       within 75 ps. The spare inputs are kept at 1.17 fF or less (NAND2x1,
       NOR2x1 and INVx1 in place of the ×2 cells), and at 19 um the highest
       transition is 74.9 ps. A weaker driver is stated as a limit.
     - ``make spare-figures`` (transition columns)
     - pass
   * - F15
     - The register field class needs a second group's AO22, while the
       plan said every class fits one group, and a second group at twice
       the bound breaks the delay budget.
     - serious
     - The classes table says which classes take two groups, and the plan
       states that the gates moved to a second group sit on paths with
       slack to spare. The denser cover (groups about 15 um apart round the
       control registers) brings the second group nearer.
     - spare census (reach of every control register)
     - partly: no check holds a second group within the bound
   * - F16
     - The bound was measured to the group's point while its cells could
       stand 12 um away, with a 2 um margin, and the metric was not stated.
     - minor
     - Distances are along x plus y. Every cell stands within 2 um of its
       group's centre, which the spare script keeps and the census checks,
       and the reach to the centre is 17 um, so the wires stay within
       19 um.
     - spare census (spread and reach), ``make spare-census-test`` (a cell
       carried 5 um away)
     - pass
   * - F17
     - The tie net was said to have 44 pins; the group reviewed had 38.
     - minor
     - Counted again for the group of 13: 26 pins, about 23 fF.
     - spare census (ties)
     - pass
   * - F18
     - A used spare flop outside the chains loses the faults of the logic
       that it drives too, not only of its input cone.
     - minor
     - Both sides are stated.
     - reading of the plan
     - pass
   * - F19
     - The script that the plan cites printed neither most of the group's
       cells nor the driver.
     - minor
     - The script prints the group's cells and the path table.
     - ``make spare-figures``
     - pass
   * - F20
     - The Liberty views cannot stay unchanged on a new layout with 176
       more clock sinks.
     - minor
     - The plan says they are written again with the same ports and pins.
     - ``make spare-handoff``, ``make spare-lef-check``
     - pass
   * - F23
     - *VTA ports and registers* gave the 14-cycle refusal window for the
       937.5 MHz grade alone, while release 1.4 at 800 MHz refuses accesses
       cut by a short reset that release 1.2 served.
     - minor
     - The section now covers the 800 MHz grade from release 1.4.
     - ``make spare-window-fault`` (the one-cycle window fails the bench at
       1.25 and 1.066 ns), vta-spare's fault case
     - pass
   * - F21
     - A write that the core served, followed by a core reset of the
       minimum length that falls 10.5 to 20 ns after the access launched,
       ends without pslverr at +40 ns, while the reset has undone the write
       (AGE_LIMIT reads 3). The bridge's last access cycle does not look at
       the core reset. Release 1.2 does the same.
     - serious
     - The bridge stays as released, so that every release runs one RTL.
       *VTA ports and registers* states the outcome: an access answered
       before the reset took effect ends without pslverr, and the reset
       undoes its write. The runs of the review saw it at every phase at
       both periods.
     - core_reset run (the reset trials across an access at ten delays,
       which accept this outcome); the review's runs
     - pass
   * - F22
     - A read cut by a core reset shorter than the minimum, low from 22.25
       to 23.75 ns after launch at a phase where clk_core rises 5 ps before
       pclk, has its error answer written 5 ps before the pclk edge that
       captures it, while the acknowledge stays high. The RTL runs end with
       pslverr, but a capture in the silicon can mix old and new data.
     - minor
     - None in this release, for the same reason as F21. Resets shorter
       than the minimum are outside the rules but for the safeguard, and
       the specification says so. The hazard is listed as open.
     - the review's runs (pslverr with read data 0 in every trial); no
       timing simulation
     - open
   * - F24
     - The plan said that an access waiting for the previous acknowledge is
       served after a short reset. At 1.25 ns it is refused where the reset
       rose from 13.75 to 20 ns after the access before ended.
     - serious
     - The plan states both outcomes. Both stand in the row of *VTA ports
       and registers* for an access that starts within 3 pclk cycles after
       rst_core_n rises.
     - core_reset run (the setup-cycle trials right behind another access);
       the review's runs
     - pass

Release 1.4.1 change
====================

Seed regression
---------------

Before the change, ``make regress`` ran every run of the bench on release
1.4's copies for seeds 1 to 100 at 1.25 and 1.066 ns (11 distinct runs a
seed, since ``test=random,seed=2`` equals ``test=random`` once its seed is
replaced, so 2,200 runs). 141 failed, in three causes, none of them in the
RTL. Each failing seed is a fixed run of release 1.4.1's own bench
(``REGRESS_FIXED_RUNS``, 72 runs at 1.25 ns and 69 at 1.066 ns). The fixes
are ``metal/regress_tb.patch`` on the copies, and the locked testbench stays
as it is.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - ID
     - Failing case and seeds
     - Class
     - Fix
     - Covered by
   * - R1
     - core_reset seeds 2, 6, 11 to 13, 15, 18, 20, 21, 23, 24, 28 to 31,
       35 to 38, 41, 45 to 49, 51, 53 to 55, 57 to 59, 62, 64, 68, 70, 71,
       74, 76, 80, 91, 92, 97, 98 at both periods, and pclk_reset seeds 5
       (1.25 ns only), 6 to 8, 12, 22, 28, 43, 47, 53, 58, 62, 68, 89:
       "EXPIRED_SEEN set before a core reset" reads STATUS 0x00000003.
       The testbench read EXPIRED_SEEN when the tile's last output beat was
       accepted, while the drain may still drop an expired slot beyond the
       last slot sent, after tlast, as the specification allows (seed 2 at
       1.25 ns: tlast accepted at cycle 36583, STATUS read at 36603 in the
       drain phase).
     - testbench
     - The trials wait until the drain has ended (PHASE 1 and the expected
       TILE_COUNT) before they read the bit, at the three places that read
       it after an expiring tile.
     - the fixed runs; ``make regress`` with the patch
   * - R2
     - random seeds 57 (1.25 ns) and 72, backpressure 61, core_reset 10,
       19, 21, 32, 38, 59, 66, 75, 86, 89, pclk_reset 53, 86, 96, 97:
       ``a_merge_after_write`` fails, "merge to row N started before any
       write of its unit since reset". On backpressure seed 61 bank 1
       starts a merge to row 24 in the cycle in which it writes the insert
       of that row. The plan allows that merge, which takes its data from
       the forwarding register, but the check's flag rose only at the edge
       after the write.
     - unit check
     - The check accepts a merge whose row's write is due in the same
       cycle. ``make regress-check-test`` plants the fault that the check
       was written for (the init sweep leaves the key banks uncleared, so a
       merge can find a stale key before any write of its unit) and sees
       the fixed check fail in core_reset at both periods.
     - the fixed runs; ``make regress-check-test``
   * - R3
     - pclk_reset seed 83 at 1.25 ns: "access in the first pclk cycle after
       presetn: pslverr". The tile's COMMIT was still pending when the
       ROT_1 write of that trial arrived, because this seed's current phase
       is long, and the design refuses such a write with pslverr as the
       specification states.
     - testbench
     - The trial holds presetn low until the tile's prior phase has started,
       so that its write meets no pending commit.
     - the fixed runs

Review of the change
--------------------

The plan's section *Release 1.4.1 metal-only change*, the change stage, its
configuration and the three fixes of the seed regression were reviewed
against the requirements and the plan by one reviewer who had no part in
them. The reviewer evaluated the changed enables from the cells' Liberty
functions for every combination of the clear cone's six inputs, the event
at 0, 1 and X and 963 count values (160,128 cases a counter, no mismatch
against the RTL), traced the carry of CNT_EXPIRED by hand through the
release 1.4 netlist, compared the changed DEF with the base net by net, and
ran the bench and its unit checks on copies. Two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - The fixed ``a_merge_after_write`` (R2) accepted any merge in a cycle
       in which its bank writes, whatever the row. After reset the unit's
       first operation inserts row 5, and a merge to row 9, never written,
       starts while row 5 is written: the check passes it.
     - minor
     - The check accepts a merge in the cycle of its unit's write only to
       the row being written. It passes the 72 fixed runs at 1.25 ns, which
       the original check fails 17 of, and still fails on the uncleared key
       banks at both periods.
     - the fixed runs; ``make regress-check-test``
     - pass
   * - G2
     - The frozen check's layer list held V0, V4 to V9 and M5 to M9 but not
       Pad, which the kit's technology LEF declares as a routing layer, so a
       shape on Pad would have passed.
     - minor
     - Pad is held too.
     - vta-metal's frozen check
     - pass

The other questions found no fault: the clear term forces the enable to 1
whatever the count, and with no event the enable is 0 for an unknown count,
as in the RTL; the enable still feeds the clock gate's latch alone, so no
glitch reaches the gated clock; the spares' distances and the new wire per
layer equal the plan's tables; every other net's entry of the DEF is
unchanged and the new wire overlaps no other net's; each branch meets its old
wire at one segment, so no loop is formed; the three testbench fixes hide no
design fault (no expired drop outside the drain phase in 64 monitored runs,
and seed 83's write was refused while its commit was pending, as the
specification states).

Release 1.5 derivative
----------------------

The plan's section *Release 1.5 derivative vta-lite* was reviewed against
the requirements, the block's plan, the sources and the derivative's first
synthesis and placement by one reviewer who had no part in it, before the
first routed layout. The reviewer recomputed the outline on the site grid,
the unit table, the pin table's order and pitches on every edge, the macro
row and strips, the queue bound by a search over every sequence that the
pipeline's three rules allow, the throughput with added cycles, the scan
chains and the spare share. Five faults were found (L1 to L5). The table
also lists the four findings of the derivative's first plan (V1 to V4),
whose fixes the plan carries.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - V1
     - The feature operation queue has four places at depth 4, and a push
       into a full queue needs a fifth in-flight entry, so the collisions
       run's count of cycles with a full queue, a start and a push stays 0
       and the run fails (12 of 13 runs pass on the unchanged bench).
     - serious
     - Below seven entries the check asks for the highest occupancy that
       the queue can reach, and fails if the collisions run never reaches
       it. The queue keeps its four places.
     - ``make lite-bench``, collisions run; ``make lite-fop-check-test``
     - pass
   * - V2
     - Release 1.4's pin table holds positions in the 229.23 by 152.82 um
       die, which put the east and north pins outside every die of the band.
     - serious
     - The derivative has its own table, ``lite/pins.txt``, with the stream
       pins spread again in order and the north pins in release 1.4's order,
       scaled and snapped to tracks.
     - ``make lite-floorplan-check`` (pin sides); ``make lite-pin-order``
       against release 1.4's LEF, with ``make lite-pin-order-test``
     - pass
   * - V3
     - The first die area band rested on release 1.1's netlist and admitted
       548 rows, where the netlist would start at 52.75%, and with spare
       cells counted the outline needed 556 rows, outside it.
     - minor
     - The band is 34,000 to 34,800 um\ :sup:`2` (550 to 556 rows). The plan
       derives 552 rows with the spare cells not counted, and says why.
     - sign-off's die_area_um2 goal; the floorplan check's start of 51.9%
     - pass
   * - V4
     - Setting the depth in ``rtl/vta.sv`` would change every earlier
       release's netlist and views.
     - minor
     - The depth is set by ``lite/ifb_depth_rtl.patch`` on the copies.
     - the view comparisons of releases 1.2 to 1.4.1 in ``make signoff``
     - pass
   * - L1
     - The plan bounded the queue to three at depth 4. With three queued in
       cycle c, each placement of the one start that rule 1 allows in c-4
       to c-1 leaves two adjacent cycles with queued operations and no
       start, or needs a second start, so the bound is D - 2 = 2. The bench
       patch's first check, asking for three, failed the collisions run
       with "it held at most 2".
     - serious
     - The plan gives the bound of two with its derivation, and the check
       asks for D - 2 and asserts at most D - 2 in every cycle.
     - collisions run, ``fop_occupancy_max 2``, 2,034 cycles at two;
       ``make lite-fop-check-test`` (asking for three fails, a bound of one
       fails)
     - pass
   * - L2
     - The plan said that three cycles added to an entry's residence would
       fit in 2,400. An added cycle also makes the current phase bound by
       the buffer, so three give 2,554 cycles by the estimate and 2,595 by
       the cycle model.
     - serious
     - The plan says that one cycle fits (2,170 and 2,211), two are
       marginal and three do not fit, and keeps the rule of at most one
       added register.
     - the plan's derivation; no run with an added register was made
     - pass
   * - L3
     - Sign-off held setup only to the limits' 24.7 ps, so a layout that
       missed 1,140 ps by 85 ps would pass with +25 ps, and a later change
       through an XOR2x2 spare at 19 um would then fail by about 70 ps.
     - minor
     - ``signoff/vta_lite.toml`` holds setup to at least 110 ps as a goal of
       its own.
     - vta-lite's sign-off goal
     - pass
   * - L4
     - The plan gave 509 or 510 flops a chain, while the stitch gives chain
       7 511 flops.
     - minor
     - The plan quotes the stitch's lengths and a load of 5.11 us.
     - ``make lite-scan-check``
     - pass
   * - L5
     - The plan named the workload figure, a seed regression and two fault
       patches that did not exist yet, and counted the control registers as
       release 1.4's, which has 12 more (the probe queue's entry numbers).
     - minor
     - The figure (1,928 cycles), the regression configuration and the
       faults were added, and the count corrected to 3,813.
     - ``make lite-bench``; ``make regress REGRESS_CONFIG=lite``;
       ``make lite-fault-bench``
     - pass

The other figures were worked through and found sound: the outline (552
rows, 34,292 um\ :sup:`2`, 51.9%, and 556 rows with the spare cells), the
unit table, the west column of 15.82 um, the strips, the pin order and
pitches on every edge, the power grid's straps in the smaller core, the
clock budgets, the spare share and the layout period.

Writing the derivative's faults showed that the fault asked for as one
stall cycle for each prior voxel cannot break the budget. A stall of the
whole pipeline for every prior voxel adds at most 384 cycles to the
workload's 1,928, which is 2,312. With the issue stage held one cycle after
each prior probe the workload run measures 1,985 cycles, and two cycles
give 2,368, both within 2,400, so the bench rightly passes them. The fault
patch therefore holds the issue stage three cycles after each prior probe,
the least that breaks the budget (2,752 cycles).

Release 1.6 derivative
----------------------

The findings E1 to E6 on the derivative's first plan came before its
section of the plan was written, which carries their fixes. The section
*Release 1.6 derivative vta-ecc* of the plan and the section *Key protection
in vta-ecc* of the interface were then reviewed against the requirements,
the block's plan, release 1.4.1's RTL of bank issue, compare, drain, tile
control and registers, and the kit's 256x34 macro views, by one reviewer who
had no part in them, before the RTL patch was written. The reviewer compared
the state rule with release 1.4.1's age field and expired mark over 5,336
sequences of one to three voxels at every limit, enumerated the code's
pairs, searched 34-column sets for fewer missed pairs, modelled the drain's
scan with and without the check stage, and worked the queue room, the replay
register, the registers and the budgets by hand. Eight faults were found (K1
to K8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - E1
     - The key word holds 29 data bits, because the expired mark cannot be
       derived from an age field that saturates at 7, and no code that
       corrects single errors over 29 bits fits 34.
     - serious
     - Valid, age and mark become one 4-bit state, 0 empty and 1 + T for a
       true age T of 0 to 8. The word has 28 data bits and 6 check bits.
     - table models with the state (``make model``); ``ecc_ages``;
       ``make ecc-code-check`` (96 of 561 pairs, as specified)
     - pass
   * - E2
     - A register after the key read lets a probe compare against a word
       that a write cycle has already taken from the queue, so a key is
       inserted twice, and it breaks the queue room count and the one
       cancelled probe behind a second window.
     - serious
     - No stage after the key read. The raw word is compared and its
       syndrome checked beside it.
     - pipeline model; the collisions run of ``make ecc-bench``
     - pass
   * - E3
     - A replay with a held corrected word is stale after a write cycle,
       and without a write-back the replay rereads the bad word for ever.
     - serious
     - The syndrome under a queued word is ignored, and the corrected word
       is queued as a write-back in the place kept for the claim.
     - both models with an error event, and their copies without the
       write-back (the tile never ends) and without the queued-word rule;
       ``ecc_probe``, ``ecc_uncorrectable``, ``ecc_inject``
     - pass
   * - E4
     - The drain decides its clears from the valid bits in the cycle after
       the read, with no time for a corrected bit.
     - serious
     - The drain decides a row in a check stage of its own.
     - the layout has no path from the key banks to their gate enables;
       workload run 1,651 cycles; ``ecc_drain``; fault
       ``ecc_fault_raw_valid``
     - pass
   * - E5
     - An error in an empty word is never repaired, so it is counted and
       replayed at every read, and a second error makes it a double error.
     - serious
     - The drain clears every word that is not all zero.
     - ``ecc_drain`` (the counter and the all-zero word after the drain);
       the message model's copy without the rule
     - pass
   * - E6
     - A 34-bit mask does not fit the bridge's 24 bits, and "the next key
       word written" is not defined when four banks are written at once.
     - minor
     - The injection names up to two positions and a bank.
     - ``ecc_inject``, ``ecc_inject_meet``, ``ecc_inject_reset``, and
       ``ecc_field`` in the sign-off bench
     - pass
   * - K1
     - The repeat went through the second-window register, which drives
       the second window. A corrected word at slot 520 in the first window
       of key K, held at 521, sends the repeat to slots 524 to 527, where K
       is inserted again, so the drain sends two beats for one cell.
     - serious
     - The register holds the number of the window to repeat.
     - ``ecc_probe`` (three cases, each repeat checked to read the same
       rows), ``ecc_inject``; the pipeline model's copy without the window
       number
     - pass
   * - K2
     - The base's assertion that a second window never meets a pending
       replay fires when a repeated first window asks for its second window
       while a replay waits for queue room, which is legal.
     - minor
     - The assertion keeps only that the second or repeated window is
       pending in the next cycle.
     - every bench run with the assertion
     - pass
   * - K3
     - An uncorrectable word counted as a full slot must enter the match and
       empty picks, which moves the take about 100 ps later and leaves 65
       to 95 ps, not 140 to 165, on the worst key read path at 1,140 ps.
     - minor
     - An uncorrectable word also cancels the window, is queued as a lost
       word and is seen by the repeat through the queued word, so every flag
       ends in one cancel.
     - placed timing of the key read paths
     - pass (release record)
   * - K4
     - The check stage costs 2 to 23 cycles on hash-placed tiles and 86 on a
       tile of rows holding 4, 1 and 1 slots in turn, not the 1 cycle stated.
     - minor
     - The documents give the measured cost. A fourth row buffer would cost
       125 flops, which the outline's area does not leave.
     - workload run, 1,651 cycles against 1,634 (17 added)
     - pass
   * - K5
     - ECC_INJECT with equal positions, or a position of 34 or more, had no
       stated outcome, and the field test then predicted an uncorrectable
       word for a word with one flip or none.
     - minor
     - A position named twice is flipped once, positions from 34 flip
       nothing, and the field test names two different positions below 34.
     - ``ecc_inject`` (equal positions flip once, positions from 34 flip
       nothing and are spent)
     - pass
   * - K6
     - A flipped queued word that a claim updates in the cycle of its write
       is written again without the flip, so the field test's count stays 0.
     - minor
     - The interface states the outcome, and that the test runs again.
     - the interface's table of requests that meet; not driven by the bench
     - stated
   * - K7
     - A miscorrected double error can make an uncounted expired slot valid,
       so tlast comes early and beats follow it.
     - minor
     - Once the count is reached the drain drops every further valid slot
       and raises the drain error event.
     - ``ecc_uncorrectable`` and ``ecc_inject``: miscorrected expired and
       empty words before the last counted slot, no beat after tlast
     - pass
   * - K8
     - Each decoder needs six syndrome trees, so the code is about 2,200
       cells, not 1,500, and with release 1.4's repair ratio the layout
       places 47,150 to 48,650 standard cells against 48,000.
     - minor
     - The plan gives the count and the risk, and the layout's repair is
       watched against the limit.
     - ``make ecc-synth-units`` (+1,769 cells, about 2,075 in the changed
       units); 47,909 standard cells in the layout after the repair setting
       of the plan's *Layout settings*
     - pass

The other parts were worked through and found sound: the state rule against
release 1.4.1 in every case, the code's columns, its 96 miscorrected pairs
and its correctable flag, the queue room for claims, write-backs and lost
words, the absence of deadlock even with a stuck bit, the drain's clears,
drops and tlast for lost words, the register decode and the 24-bit write
path, saturation with four errors in a cycle, the outline of 562 to 568 rows,
the IR estimate, the scan chains and the spare share.

Release 1.6.1 layout
--------------------

The plan's section *Release 1.6.1 layout of vta-ecc* was reviewed against
the requirements, the block's plan and the runs behind its figures (the
traces of the placement start of releases 1.4, 1.6 and 1.6.1, the stage
logs, the cell census and the placed DEF) by one reviewer who had no part in
it, before the release build. The reviewer recomputed the outline, the
region's box and members, the tables and the cell counts from those files
and worked the check stage's budget and the repair settings by hand. Eight
faults were found (R1 to R8), and the section was fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The placed DEF read for the review came from release 1.6's
       placement, written before the region existed (the flow's final
       stage does not rewrite it), and no check held the 133 registers to
       the region.
     - serious
     - The floorplan check holds every register that
       CHECK_STAGE_REGISTERS names inside the region check_stage, and
       fails on one moved out of it. The final DEF of release 1.6.1 holds
       all 133 inside.
     - ``make ecc-floorplan-check``, ``make ecc-floorplan-region-test``
     - pass
   * - R2
     - The cause was stated as the check stage taking the key block and
       the row buffers moving north, but in release 1.6 only 58 check
       registers stand in the key block, bank issue's grow from 8 to 115
       there, the row buffers stay, and release 1.6.1's worst path still
       crosses the die twice.
     - serious
     - The section gives the counts as the traces show them, names bank
       issue's growth, adds the channel row, and states that the rest of
       the gap to release 1.4 was not traced.
     - ``make ecc-trace-start``, ``make spare-trace-start``
     - stated
   * - R3
     - The release 1.4 column came from an earlier trace, not from the
       placement that the saved start gives, and the west column cell on
       release 1.6's worst path is the in-flight buffer's select, not a
       register.
     - minor
     - Figures taken from the trace of the saved start; the path described
       through the select.
     - ``make spare-trace-start``
     - pass
   * - R4
     - The region is a fence over 1,003 um2 of the south strip, closed to
       every other cell, so the decoders cannot follow the registers, the
       in-flight buffer's room in the strip shrinks, and the check stage's
       clock gate and the cells that the flow adds later stand outside it.
     - serious
     - The section calls it a fence and says what stays outside. Held to
       the strip's top 20 rows instead, the placement started at -537.1 ps
       with 263 in-flight buffer registers in the west column again, so the
       whole strip stays closed. The spare census runs on the layout.
     - trial layout with a 20-row region; ``make ecc-census``
     - stated
   * - R5
     - The added wire to the check stage was given as 86 um, but the far
       corner of the region is about 113 um from the highest read pin of
       banks 2 and 3, and the stage's outputs were not budgeted.
     - minor
     - 113 um and 60 to 200 ps against 450 ps. Sign-off's setup passed with
       +142.8 ps at 1.25 ns, and no check stage path is among the worst;
       the path classes on the sign-off run's parasitics were not run.
     - signoff-41's setup; ``scripts/path_classes.tcl`` not run
     - open
   * - R6
     - The release 1.6 plan put the check stage beside the drain's capture
       at the channel mouths, 31 to 138 um east of the region, so the
       region is a new place and the clock claim rested on the old one.
     - minor
     - The section describes the region as a new region of the floorplan;
       the clock sinks and skew come from the final report and sign-off.
     - final report's clock figures; sign-off's timing
     - pass
   * - R7
     - The standard cell counts included the eight macros (43,166 and
       50,079 for 43,158 and 50,071).
     - minor
     - Corrected.
     - ``make ecc-cell-report``
     - pass
   * - R8
     - The repair after the tree held to failing paths still resized 6,179
       cells, 2,854 of them to another threshold voltage, which bears on the
       SLVT share and power, and neither was given.
     - minor
     - The section gives the resizes, and the record gives the power by
       group. The SLVT share of the release layout was not measured, because
       the release build had not reached its final check.
     - sign-off's power; ``make ecc-final-check`` not run on the release
       layout
     - open

The other parts were worked through and found sound: the outline of 564
rows by 4,250 sites and its die area, the key block and west column widths,
the region's box against the script's log, the 133 members, release 1.6's
worst path and the figures of the other suspects, the repair trial's
figures, and the goal of 47,144 placed cells.

Release 1.7 table changes
-------------------------

The plan's section *Release 1.7 table changes* was reviewed against the
requirements, the block's plan and interface, and the RTL patches by one
reviewer who had no part in it, before the release layouts. The reviewer
worked ordering, queue and error cases through the change on copies of the
bench, recomputed the throughput and size figures, and read the development
layouts' floorplan and timing logs. Eight faults were found (T1 to T8).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - T1
     - vta-ecc: one window reads a corrected word in bank 3, row 31, and an
       uncorrectable word in bank 0, row 32. Both go back to their queues,
       but the map decoded one claim row for all banks and marked bank 0's
       rows 30 and 31, so a later voxel on hash 128 took the lost word's
       slot without a window, and the tile sent 11 beats for 10.
     - serious
     - vta-ecc's map decodes each bank's own claim row, since write-backs
       and lost words are claims too. The plan says so.
     - run ``ecc_map_rows`` of ``make ecc-bench`` (fails on 8b54f8f)
     - pass
   * - T2
     - A standard tile whose current part puts four keys behind four others
       on each of 48 groups of hashes, and whose prior part matches the
       second four and inserts 192 keys that need their second windows,
       takes 2,507 cycles at depth 7 (2,554 without the map) and 2,555 in
       vta-lite, because every second window costs two issue cycles.
     - serious
     - Not mended, and older than release 1.7. The interface's section
       *Throughput* states that the limits hold for tiles whose voxels
       seldom need their second window, and gives this tile's cost.
     - the reviewer's copy of the bench; not a run of the project's bench
     - stated
   * - T3
     - vta-lite's floorplan stops at 53.0% in release 1.5's outline.
     - serious
     - The map keeps one bit for four rows, and every configuration starts
       in its own outline: 52.6% for the 800 MHz grade and 52.5% for the
       937.5 MHz grade in release 1.2's footprint, 52.5% for vta-lite and
       52.6% for vta-ecc. With a bit for two rows vta-lite needed 556 rows,
       vta-ecc 570 (outside its band) and the 937.5 MHz grade stopped at
       53.01%.
     - the floorplan step of each layout
     - pass
   * - T4
     - vta-ecc's development layout had 52,176 placed cells against the goal
       of 47,144, and 3,129 failing ends at the placement start, because the
       compare's claim drove the 512 map registers. The plan gave no budget
       of cells, power or scan for the layouts, and the map has no clock
       gate.
     - serious
     - Claims reach the map a cycle late from registers of bank issue, each
       bank's map has a clock gate, and setup repair after the tree is held
       to failing paths in every configuration. The plan gives each
       layout's figures.
     - the release 1.7 layouts and their sign-off runs
     - open
   * - T5
     - The interface said that an error in an empty first slot is never
       counted, but a probe still reads its window when the other slot of
       the pair is taken or the slot lies in the window of the probe in the
       compare, and then counts it.
     - minor
     - The interface says that whether such an error is counted is free.
     - the reviewer's run of both cases
     - pass
   * - T6
     - The map's lookup is the worst path to the key banks' clock gate
       enables, about 30 cells and +84.8 ps at 1,140 ps in the 800 MHz
       development layout, which leaves about 11 to 26 ps at 1,066 ps.
     - minor
     - The 937.5 MHz grade's layout times it. The plan gives the figure,
       at least +114.4 ps at 1,066 ps.
     - the 937.5 MHz grade's sign-off run
     - pass
   * - T7
     - The plan said that a bit for two rows keeps input B's throughput,
       but tiles that insert on the second row of taken pairs cost more:
       1,733 against 1,573 cycles when the inserts come first.
     - minor
     - The plan quotes the worst measured figure.
     - the reviewer's tiles
     - pass
   * - T8
     - The interface's throughput table and the make include's comment
       were stale, and the plan's ordering rules and models did not name
       the map.
     - minor
     - Corrected.
     - reading
     - pass

The other parts were worked through and found sound: the hash's masks,
example and spread (patterns with strides of 2 to 16, tilted planes and
boxes), the throughput figures of random and one-bank tiles, ordering with
second windows, replays, back-to-back probes of one key, an update in the
write cycle of its word and queue room, the map's clear at the drain, the
init sweep and a core reset, range drops, overflows and expired inserts, the
feature operation of an insert without a window, vta-ecc's repeated windows,
and the latencies of 8, 3 and one cycle.

Release 1.8 table changes
-------------------------

The plan's section *Release 1.8 table changes* was reviewed against the
requirements, the block's plan and interface, and the RTL patches by one
reviewer who had no part in it, after the development layouts and before
the release layouts. The reviewer worked ordering, queue, map and error
cases through the change on copies of the bench at depths 4 to 7,
recomputed the throughput, size and hash figures, and read the development
layouts' timing logs. Six faults were found (U1 to U6).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - U1
     - Input E of the cycle model, a standard tile in which no voxel needs
       its second window (288 inserts on free slots of marked groups of two
       rows, 192 merges back to back in one feature bank, 148 last rows of
       one slot each), takes 2,003 cycles at depth 6 and 2,029 at depth 5 in
       copies of the bench, against the limit of 2,000 (1,983 at depth 7,
       2,118 at depth 4). The plan named the miss at depth 5 only.
     - serious
     - Mended in release 1.9 for the 800 MHz and 937.5 MHz grades, whose
       drain reads and clears a row in one cycle and passes free groups
       (*VTA specification*, section *Release 1.9 drain*; review W1 to
       W4). vta-lite and vta-ecc, built only at depths 4 and 7, keep
       release 1.8's drain and meet their limits there.
     - ``make table-depths`` (input E 1,885 and 1,859 cycles at depths 5
       and 6) and ``make cycle-model``
     - pass
   * - U2
     - ``make ecc-claim-proof`` and ``ecc-claim-proof-test`` stopped before
       the proof, because the compare's wrapper kept the input probe_skip
       and key write queues of four places.
     - serious
     - The wrapper takes the window's read mask and queues of three places.
     - ``make ecc-claim-proof`` and ``ecc-claim-proof-test``
     - pass
   * - U3
     - vta-ecc: a corrected word in slot 401 and an uncorrectable one in slot
       403, then a new key on hash 401. Its first window stops at the free
       slot 402, the repeat reads all four banks and finds slot 403, and the
       window issues three times, where the interface said once. Its error
       cost still counted a key write cycle.
     - minor
     - The interface gives both cases and the key write of a faulty word.
     - the reviewer's case on a copy of vta-ecc's bench
     - pass
   * - U4
     - The four listed misses of ``make ecc-bench`` fail on more checks than
       with release 1.7.1's sources (an error beside a match is now counted
       by the drain, and ecc_workload counts 53 of 63 flipped words), and
       the pending row named only some kinds of failure.
     - minor
     - The pending row names every kind. The runs stay listed misses.
     - ``make ecc-bench``
     - open
   * - U5
     - The lookup of the window's four slots drives each key bank's select
       and address, and in the 937.5 MHz grade's development layout it
       carries the grade's worst path in the flow (+25.3 ps at 1,066 ps to key
       bank 3's address), with the gate enables at +45.6 ps or more against
       +114.4 ps in release 1.7.1. The plan gave no figure.
     - minor
     - The plan gives the grade's figures.
     - the 937.5 MHz grade's sign-off run
     - pass
   * - U6
     - The plan gave 1,853 cycles at depth 4 where the cycle model prints
       1,872, and its link to the layouts reached release 1.7's table.
     - minor
     - Corrected, and release 1.8's layouts have their own table.
     - reading, and ``python3 model/cycle.py``
     - pass

The other parts were worked through and found sound: ordering with windows
that stop at a free slot and key writes in the banks they leave (a claim in
the compare, the registered claim, a write to one bank in the cycle in which
another is read, second windows and replays, back-to-back probes of one key,
a claim that updates its word in the cycle in which it is written), 4,000
dense tiles with heavy overflow at each of depths 5 and 7, the collisions,
overflow, ages and backpressure runs at depths 4 to 7, the map's clear at
the drain and the init sweep, the room rule with three places, vta-ecc's
write-backs and lost words in each bank's own row, unread words taken as
empty without a syndrome, the hash's worked example and spread, the bench's
figures of inputs A to D, the map sizes, the starts of 52.7% to 52.8% in the
frozen outlines and the development layouts' setup.


Release 1.9 drain
-----------------

The plan's section *Release 1.9 drain* was reviewed against the
requirements, the plan, the interface and the RTL before and after the
patch by one reviewer who had no part in it, before the release layouts.
The reviewer worked claims in the last cycles before a drain, matches that
change nothing, expired inserts, second windows, replays, core resets in
mid-drain and back-to-back tiles through the change, ran the bench at depth
5, and recomputed the throughput with tiles of its own in the cycle model.
No functional fault was found. Four findings were made (W1 to W4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - W1
     - The plan said that vta-lite takes the new drain, while its sources
       keep release 1.8's.
     - serious
     - The plan names the 800 MHz and 937.5 MHz grades only, and gives the
       derivatives' figures under release 1.8's drain (vta-lite 2,122
       cycles at depth 4, vta-ecc 1,988 at depth 7, input G).
     - ``make lite-bench``, ``make ecc-bench``
     - pass
   * - W2
     - A key macro that passes the write data to its read data in a write
       cycle makes every scanned word read as empty, so a drain sends no
       beat, then the empty beat with tlast, and sets DRAIN_ERR. One that
       holds its last read data sends the previous row's words under the
       next row.
     - serious
     - The integration notes state that a replacement for the key banks
       must return the row's old word in a write cycle. The kit's
       fakeram7_256x32 does, and every drain of the bench depends on it.
     - *VTA integration notes*, section *Release 1.9, the drain of the
       800 MHz and 937.5 MHz grades*; every run of the bench
     - open for a replacement macro
   * - W3
     - The read data check counts every key write of zeros as a read, the
       init sweep's as well as the drain's, so a consumer of key read data
       after the init sweep would go unseen. No such consumer exists.
     - minor
     - None. The plan names both writes.
     - ``make bench``
     - accepted
   * - W4
     - The review's brief quoted the packed tile at 1,898 cycles at depth 5,
       a figure of a scan that passed blocks of four groups, which the
       release does not keep.
     - minor
     - The plan gives 1,940 (depth 5) and 1,912 (depth 6).
     - ``make table-depths``
     - pass

The other parts were worked through and found sound: a claim in cycle t
reaches the map at t + 2 while the drain starts at t + 3 at the earliest,
so no passed group holds a word, and a match that changes nothing touches
a slot whose bit is set; expired inserts set their bit; the map's clear at
the end of the drain comes at least three cycles before the next tile's
first claim; a core reset clears the map and sweeps every row; the row
buffer room rule with reads back to back; tlast, DRAIN_ERR and the empty
beat after a scan of 128 groups; the minimum length of 256 cycles with
back-to-back tiles and after a reset; the drain latency of 4 cycles; and the
throughput, where a group with one slot costs two scan cycles for one beat
but cannot also hold one of input E's costly inserts, so tiles with 64 such
groups ahead of 256 full pairs take 1,915 to 1,931 cycles at depth 5 in the
cycle model, below input F. The new path from the map to the key bank
selects was not timed by the reviewer. At depth 5 the collisions run's unit
check of a full feature operation queue fails with release 1.8's sources as
with these, because at depths of 5 or less no push can meet a full queue
that starts (review V1), so ``make table-depths`` runs the workload run
only.
