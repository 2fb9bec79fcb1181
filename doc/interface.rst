=================================
VTA ports and registers
=================================

The VTA aligns one lidar tile of sparse voxels at a time. It inserts the
current frame's voxels into a hash table of 1,024 slots, moves each voxel of
the prior frame by the ego-motion pose and merges it into its match by
per-channel maximum or inserts it with its age incremented, and then drains
the table to its output stream. Voxels arrive and leave on three AXI4-Stream
interfaces of 288 bits in the clk_core domain (800 MHz). The pose, the age
limit, the counters and the status are reached through an APB3 slave on
pclk (100 MHz), which is asynchronous to clk_core.

This document gives everything that can be seen at the ports and registers of
the top module ``vta``. The internal structure is described in the *VTA
specification*. Numbers in this document are clk_core cycles
unless they are stated in pclk cycles.


Ports
=====

Ports are listed in the order of the module header. Every port is synchronous
to the clock named in the table and active-high unless its name ends in
``_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - clk_core
     - in
     - 1
     -
     - Core clock, 1.25 ns in func mode (1.066 ns in the 937.5 MHz
       grade), 10 ns in shift and capture modes
   * - rst_core_n
     - in
     - 1
     - async
     - Resets the clk_core domain, low active
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - Resets the pclk domain, low active
   * - s_cur_tvalid
     - in
     - 1
     - clk_core
     - Current-frame stream, beat valid
   * - s_cur_tready
     - out
     - 1
     - clk_core
     - Current-frame stream, ready (driven from a register)
   * - s_cur_tdata
     - in
     - 288
     - clk_core
     - Current-frame beat, see `Beat format`_
   * - s_cur_tlast
     - in
     - 1
     - clk_core
     - Last beat of the current-frame part of a tile
   * - s_cur_tuser
     - in
     - 1
     - clk_core
     - Beat carries no voxel
   * - s_prior_tvalid
     - in
     - 1
     - clk_core
     - Prior-frame stream, beat valid
   * - s_prior_tready
     - out
     - 1
     - clk_core
     - Prior-frame stream, ready (driven from a register)
   * - s_prior_tdata
     - in
     - 288
     - clk_core
     - Prior-frame beat
   * - s_prior_tlast
     - in
     - 1
     - clk_core
     - Last beat of the prior-frame part of a tile
   * - s_prior_tuser
     - in
     - 1
     - clk_core
     - Beat carries no voxel
   * - m_out_tvalid
     - out
     - 1
     - clk_core
     - Output stream, beat valid
   * - m_out_tready
     - in
     - 1
     - clk_core
     - Output stream, ready
   * - m_out_tdata
     - out
     - 288
     - clk_core
     - Output beat, one table slot
   * - m_out_tlast
     - out
     - 1
     - clk_core
     - Last beat of a tile
   * - m_out_tuser
     - out
     - 1
     - clk_core
     - Empty beat (no voxel)
   * - apb_psel
     - in
     - 1
     - pclk
     - APB select
   * - apb_penable
     - in
     - 1
     - pclk
     - APB enable, not read (see `APB accesses`_)
   * - apb_pwrite
     - in
     - 1
     - pclk
     - APB direction, 1 for a write
   * - apb_paddr
     - in
     - 12
     - pclk
     - Byte address, bits [1:0] ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - Write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - Read data, valid in the cycle in which apb_pready completes a read
   * - apb_pready
     - out
     - 1
     - pclk
     - Ends the access phase
   * - apb_pslverr
     - out
     - 1
     - pclk
     - Error response, valid with apb_pready
   * - scan_en
     - in
     - 1
     - static
     - Scan enable, 0 in func and capture modes, 1 in shift mode
   * - test_mode
     - in
     - 1
     - static
     - Test mode, 0 in func mode, 1 in shift and capture modes
   * - scan_in
     - in
     - 16
     - clk_core, pclk
     - Scan chain inputs (chain 15 on pclk), not connected in the RTL
   * - scan_out
     - out
     - 16
     - clk_core, pclk
     - Scan chain outputs, tied to 0 in the RTL

The module has one parameter, IFB_DEPTH, the number of entries of the
in-flight buffer (4 to 7, default 7). It changes only the throughput. The
derivative vta-lite of release 1.5 is built with IFB_DEPTH = 4 and otherwise
behaves as release 1.4.1. The derivative vta-ecc of release 1.6 has the same
ports and protects its key words with a code (`Key protection in vta-ecc`_).

scan_en and test_mode are held at 0 for every functional test. The scan
chains are stitched in the layout, so scan_in and scan_out are connected only
in the netlist.


Streams
=======

Beat format
-----------

The three streams carry the same beat.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits of tdata
     - Field
   * - [255:0]
     - 32 signed INT8 feature channels, channel c in bits 8c+7 to 8c
   * - [263:256]
     - x, unsigned 0 to 255
   * - [271:264]
     - y, unsigned 0 to 255
   * - [279:272]
     - z, unsigned 0 to 255
   * - [282:280]
     - Age
   * - [287:283]
     - Reserved, ignored on input and 0 on output

The age of a current-frame voxel is ignored. On a prior-frame voxel it is the
age the voxel had in its own frame. On an output beat it is the age field of
the slot.

tuser = 1 marks a beat that carries no voxel. Such an input beat is accepted
and its tdata is ignored, but its tlast still ends its stream's part of the
tile. Output beats have tuser = 0, except the empty beat described below.

Handshake
---------

A beat is transferred in a cycle in which tvalid and tready are both 1. The
sources must follow the AXI4-Stream rules: once tvalid is asserted it stays
asserted, with tdata, tlast and tuser unchanged, until the beat is
transferred. The VTA keeps the same rule on m_out. Both tready outputs come
from registers and do not depend on tvalid in the same cycle. s_cur_tready
and s_prior_tready can fall in any cycle of their phase when the in-flight
buffer is full, and m_out_tready can be held low for any number of cycles
without loss. The values of m_out_tdata, m_out_tlast and m_out_tuser are not
specified while m_out_tvalid is 0.

Tile phases
-----------

A tile is one sequence of beats on s_cur ending with tlast, followed by one
sequence on s_prior ending with tlast. The VTA works on one tile at a time in
the phases below, and STATUS.PHASE shows the phase.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Phase
     - PHASE
     - Behaviour at the ports
   * - Init
     - 0
     - Entered when the core reset ends. The table is cleared (256 rows). No
       stream is ready and m_out_tvalid is 0.
   * - Current
     - 1
     - s_cur is ready, subject to space in the in-flight buffer, up to and
       including the beat with tlast. s_prior_tready is 0.
   * - Prior
     - 2
     - Starts in the cycle after the s_cur beat with tlast has been
       accepted. The pose of the tile is loaded first (see
       `Pose double buffer`_). s_prior is then ready, subject to space in
       the in-flight buffer, up to and including the beat with tlast.
       s_cur_tready is 0.
   * - Drain
     - 3
     - Starts when the s_prior beat with tlast has been accepted and every
       voxel of the tile has been written to the table. The table is sent on
       m_out and cleared. Neither input stream is ready.

s_prior_tready is 0 in every cycle up to and including the one in which the
s_cur beat with tlast is accepted. s_cur_tready is 0 from the cycle after its
tlast beat is accepted until the drain has ended. The drain ends when all 256
rows have been cleared, the beat with tlast has been accepted on m_out and at
least 256 cycles have passed since it began. The current phase of the next
tile then begins.

Init takes about 260 cycles from the release of rst_core_n. s_cur_tready
rises within 300 cycles of the release.

Empty tiles and the empty beat
------------------------------

A stream whose part of the tile holds no voxel sends exactly one beat with
tuser = 1 and tlast = 1. An empty part on either stream, or on both, is a
normal tile.

The drain keeps a count of valid, unexpired slots during the tile. If that
count is zero when the drain starts, the VTA sends exactly one empty beat
(tuser = 1, tlast = 1, tdata all 0) as the whole output of the tile. This
happens for a tile with no voxel, for one in which every voxel was dropped,
and for one whose slots are all expired. The drain still scans and clears
the table, and expired slots are still counted, whenever the empty beat is
sent. The empty beat is sent after the scan of the 256 rows has ended.

Output order and tlast
----------------------

The drain scans rows 0 to 255. Every valid slot is cleared. A slot that is
still marked expired is dropped and counted in CNT_EXPIRED. Every other valid
slot is sent on m_out in ascending slot number, where slot s is held in bank
s mod 4 at row s div 4. tlast is 1 on the beat of the slot that brings the
number of beats sent to the count of valid, unexpired slots.

If the scan ends before that count is reached, which a correct design never
does, one extra empty beat with tlast = 1 is sent after the scan has ended,
and STATUS.DRAIN_ERR is set. A count that is reached before the scan ends is
not detected.


Table semantics
===============

The reference for the output of a tile is the processing of its voxels one
at a time: every current voxel of the tile in arrival order, then every prior
voxel in arrival order, each finished before the next starts. The VTA
pipelines this work, but the set of output beats, their contents and their
order, and every counter, equal the reference exactly.

Hash and probe order
--------------------

The key of a voxel is {z, y, x} (24 bits). Its 10-bit hash h is the sum,
modulo 1024, of a parity word p and the three coordinates, each with its own
weight::

   p[i] = ^(x & X[i]) ^ ^(y & Y[i]) ^ ^(z & Z[i])
   h    = (33*p + 37*x + 91*y + 13*z) mod 1024

Each bit of p is the parity of the key bits that three masks select.

=====  ======  ======  ======
Bit    X[i]    Y[i]    Z[i]
=====  ======  ======  ======
0      0x07    0xDB    0x4D
1      0x93    0x03    0x5B
2      0x57    0x0B    0xCC
3      0x7A    0x29    0x3D
4      0x3F    0x61    0xA8
5      0x37    0x54    0x54
6      0xBE    0x51    0x43
7      0x60    0x37    0xAC
8      0xB2    0x3E    0x96
9      0x19    0xBE    0x29
=====  ======  ======  ======

The weights of x, y and z are odd, so each coordinate alone is a bijection
modulo 1024 on its range, and each reaches the bank bits h[1:0]. The parity
word follows the XOR differences of the cells of a tile, and the sum follows
their arithmetic differences, so a box whose range crosses a multiple of a
power of two is no longer folded onto few slots. The weight 33 adds the five
low bits of p to its five high bits. A compact tile (a box, a wall, a patch
with a stride of 1 to 4, a sloped surface or the arcs of a ring) then loses
about as many voxels as cells drawn at random. In the default run of
``model/hash_tiles.py`` (tiles of 576 cells, 256 random positions of each
box shape) every family loses 4.3 to 5.5 voxels on average, against 5.1 for
cells drawn at random, and no tile loses more than 25. With 1,024 positions,
4 of about 343,000 tiles lose more than 28: three patches with strides of 2
cells in x and 3 in y (30, 31 and 35) and a box of 32 by 3 by 6 cells (30).

The probe visits slots h, h+1, ..., h+7, modulo 1024. The first window is h
to h+3 and the second is h+4 to h+7. Each window holds one slot of every
bank. For example, x = 0x12, y = 0x34, z = 0x56 gives p = 122, so 33p mod
1024 = 954, and 37x + 91y + 13z = 6,516, so h = (954 + 6,516) mod 1024 = 302,
which is bank 2, row 75.

Along the probe, the voxel takes the first slot that is valid and holds the
same key (a match). If there is none, it takes the first empty slot (an
insert). If the 8 slots are all valid with other keys, the voxel is dropped
and CNT_OVERFLOW is incremented. This applies to both streams. An expired
slot is valid, so it matches its own key and is never taken by another key.
A tile may hold more than 640 distinct cells. A voxel whose 8 slots then
hold other keys is dropped and counted in CNT_OVERFLOW as above.

Current voxels
--------------

An insert stores the key and the features with age 0 and not expired. A match
replaces each stored channel by the signed maximum of the stored and incoming
values and sets the age to 0 and the slot to not expired. Two current voxels
on one cell in one tile therefore give one slot, at the position claimed by
the first of them, with the channel maximum of both.

Prior voxels
------------

The pose is applied first. For each axis i (0 for x, 1 for y, 2 for z)::

   v_i = (R_i0*x + R_i1*y + R_i2*z + t_i + 2**13) >>> 14

x, y and z are the unsigned input coordinates, R_ij are signed 16-bit
coefficients and t_i signed 24-bit translations, both with 14 fraction bits.
The sum is computed exactly (27 signed bits are enough) and shifted
arithmetically, so results that lie exactly halfway round up toward positive
infinity. If any v_i lies outside 0 to 255, the voxel is dropped and
CNT_RANGE is incremented, and it takes no part in the probe. Otherwise the
voxel is probed with the key {v_2, v_1, v_0}.

Examples with the identity rotation (0x4000 on the diagonal) and x = 5:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - t_0
     - v_0
     - Reason
   * - 0x002000 (+0.5)
     - 6
     - 5.5 rounds up to 6
   * - 0xFFE000 (-0.5)
     - 5
     - 4.5 rounds up to 5
   * - 0xFFDFFF
     - 4
     - just below 4.5
   * - 0xFEA000 (-5.5)
     - 0
     - -0.5 rounds up to 0, in range
   * - 0xFE9000 (-5.75)
     - -1
     - out of range, dropped

The incoming age is I = age + 1 (1 to 8, computed without wrap) and the
incoming expired mark is E = (I > age limit), with the age limit of the
active set.

* Insert: the slot takes the key and the features, the age field min(I, 7)
  and the expired mark E.
* Match with a stored age field A and expired mark S: each channel becomes
  the signed maximum of the stored and incoming values, the age field becomes
  min(A, min(I, 7)) and the expired mark becomes S & E.

A match with a current voxel's slot (A = 0, S = 0) keeps age 0 and not
expired. The result for one cell does not depend on the order of the prior
voxels that land on it: its features are the maximum over all of them and any
current voxel, its age field is the smallest, and it is expired only if every
voxel that reached it was over the limit. An incoming age of 7 gives I = 8,
which exceeds every age limit, so such a voxel alone always ends expired.

Slot order
----------

Which slot a key takes depends on the slots claimed by earlier voxels of the
tile in the reference order, so the order of the output beats can change
with the arrival order of voxels whose probes overlap. The features, age and
expired mark of each cell never depend on that order. The testbench compares the
output with the reference model beat by beat.


Registers
=========

The registers sit in the clk_core domain and are reset by the core reset.
Addresses are byte offsets on apb_paddr[11:0]. Bits [1:0] of the address are
ignored. Unused bits read as 0 and are ignored on writes.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - Offset
     - Name
     - Access
     - Fields and reset values
   * - 0x000
     - CTRL
     - rw
     - [0] ONE_POSE, every prior phase waits for a commit and consumes it
       (reset 0)
   * - 0x004
     - STATUS
     - ro, [18:16] W1C, [19] W1C from release 1.2
     - [1:0] PHASE (0 init, 1 current, 2 prior, 3 drain), [2] COMMIT_PENDING,
       [3] POSE_WAIT, [15:8] TILE_COUNT, [16] DRAIN_ERR, [17] OVERFLOW_SEEN,
       [18] RANGE_SEEN, [19] EXPIRED_SEEN from release 1.2 (reset all 0)
   * - 0x008
     - COMMIT
     - wo, reads 0
     - A write with [0] = 1 sets COMMIT_PENDING. A write with [0] = 0 has no
       effect.
   * - 0x00C
     - AGE_LIMIT
     - rw
     - [2:0] next age limit (reset 3)
   * - 0x010 + 4k, k = 0 to 8
     - ROT_k
     - rw
     - [15:0] next rotation coefficient, row-major R00, R01, R02, R10, ...,
       R22 (reset 0x4000 for k = 0, 4, 8, else 0)
   * - 0x040 + 4i, i = 0 to 2
     - TRANS_i
     - rw
     - [23:0] next translation t_i (reset 0)
   * - 0x080
     - CNT_TILES
     - rw, a write clears
     - Tiles drained, 32 bits, wraps (reset 0)
   * - 0x084
     - CNT_OVERFLOW
     - rw, a write clears
     - Voxels of either stream dropped after 8 full slots, saturates from
       release 1.4.1 (reset 0)
   * - 0x088
     - CNT_RANGE
     - rw, a write clears
     - Prior voxels dropped out of range, saturates from release 1.4.1
       (reset 0)
   * - 0x08C
     - CNT_EXPIRED
     - rw, a write clears
     - Slots dropped at the drain as expired, saturates from release
       1.4.1 (reset 0)

An access to any other offset (0x034 to 0x03C, 0x04C to 0x07C, 0x090 and
above) ends with pslverr, has no effect and reads 0.

Counters
--------

The four counters are 32 bits wide. From release 1.4.1, CNT_OVERFLOW,
CNT_RANGE and CNT_EXPIRED saturate: an event that finds one at 0xFFFFFFFF
leaves it there, so that a flood of drops never reads as a small count.
CNT_TILES wraps at 2^32, since TILE_COUNT follows its low byte. Releases 1.1
to 1.4 wrap all four counters. A write of any value clears a counter to 0,
a saturated one too. CNT_OVERFLOW and CNT_RANGE count one for each dropped
voxel and CNT_EXPIRED one for each dropped slot. CNT_TILES counts one for
each completed drain, after the beat with tlast of that tile has been
accepted and before s_cur_tready rises for the next tile. TILE_COUNT in
STATUS is bits [7:0] of CNT_TILES, so it is cleared with it.

STATUS
------

PHASE and TILE_COUNT follow the tile. COMMIT_PENDING is 1 from the commit
write until the commit is consumed. POSE_WAIT is 1 while a prior phase waits
for a commit. DRAIN_ERR, OVERFLOW_SEEN, RANGE_SEEN and EXPIRED_SEEN are
sticky. They are set by a drain error, by any overflow drop, by any range
drop and by any slot that the drain drops as expired, and are cleared by
writing 1 to the bit. Writes of 0 to these bits, and writes to the other
STATUS bits, are ignored and do not give pslverr.

EXPIRED_SEEN is set by every slot that the drain drops as expired, which is
the event that CNT_EXPIRED counts. It is set also when a write clears
CNT_EXPIRED in the cycle of the drop, so that the drop is not counted. A W1C
of EXPIRED_SEEN leaves CNT_EXPIRED as it is, and a write to CNT_EXPIRED
leaves EXPIRED_SEEN as it is. Each sticky bit is held in a register of its
own, so a set or clear of one never changes another.

A sticky bit reads 1 from the cycle after its event until a W1C in a cycle
without its event, or a core reset, clears it. A W1C in the cycle of an
event leaves the bit 1, whatever its value before. A read takes the value of
its register in the cycle in which it samples STATUS, so a read in the cycle
of an event returns the bit as it was before the event.

Expired slots can be dropped after the beat with tlast has been sent, because
the drain walks each row's slots after the row is read. Every drop of a tile
sets EXPIRED_SEEN before CNT_TILES counts that tile, so a read of STATUS that
shows the new TILE_COUNT shows EXPIRED_SEEN for the whole tile.

EXPIRED_SEEN shows that a slot was dropped as expired since the bit was last
cleared. A drop between a read of STATUS and a later W1C is lost from the bit
but counted in CNT_EXPIRED. To tie the bit to one tile, software sets
ONE_POSE to 1, reads STATUS once the new TILE_COUNT shows, clears the bit,
and only then writes the next tile's COMMIT.

EXPIRED_SEEN exists from release 1.2. In release 1.1, bit 19 reads 0 and a
write to it is ignored, like bits [31:20] in every release.

Pose double buffer
------------------

ROT_k, TRANS_i and AGE_LIMIT hold the next set. An active set, which cannot be
read, is used by the transform and the expired marks. Reads return the next
set. Both sets reset to the identity pose, zero translation and age limit 3.

Software writes the next set and then writes 1 to COMMIT, which sets
COMMIT_PENDING. While COMMIT_PENDING is 1, a write to AGE_LIMIT, to any ROT_k
or TRANS_i, or to COMMIT ends with pslverr and has no effect, so the
committed values cannot change before they are used. Reads stay allowed.

A commit is consumed at the start of a prior phase. Consuming copies the next
set into the active set and clears COMMIT_PENDING. The whole prior phase of a
tile, and the expired marks of that tile, use one active set.

* With ONE_POSE = 0, a pending commit is consumed at the start of the prior
  phase. If none is pending, the active set stays as it is.
* With ONE_POSE = 1, every prior phase waits for a commit. While it waits,
  POSE_WAIT is 1, PHASE is 2 and s_prior_tready is 0. When COMMIT_PENDING is
  1 the commit is consumed and the phase goes on. Each tile then uses exactly
  one commit, in order.

If ONE_POSE is cleared while a prior phase waits, the wait ends and the phase
goes on with the active set as it stands. The programming sequence for a pose
per tile is given in *VTA integration notes*, section *Pose per tile*.

APB accesses
------------

The slave follows APB3. It starts an access on apb_psel alone and takes
apb_paddr, apb_pwrite and apb_pwdata when it starts, which is in the setup
phase unless the previous access has just ended. apb_penable is not read,
because APB holds the address, direction and data stable through the access.
Only bits [23:0] of apb_pwdata reach the registers, which hold no field
above bit 23.

Every access that is carried into clk_core has at least one wait state. The
number of wait states is not fixed. An access that follows another at once
is carried only after the acknowledge of the previous access has fallen, so
it can wait a few pclk cycles more. When neither domain is in reset, an
access ends within 16 pclk cycles of its setup phase. A write has taken
effect in the core when apb_pready rises for it, so a following read returns
the written value. A read samples its register in one core cycle.
apb_prdata is 0 in every cycle except the one in which apb_pready completes
an access that reached the core.

An access ends with pslverr and no effect in these cases:

* an offset outside the register map
* a write to AGE_LIMIT, ROT_k, TRANS_i or COMMIT while COMMIT_PENDING is 1
* an access while the core is in reset, and the other reset cases in `APB
  bridge at resets`_

A read that ends with pslverr returns 0.


Clocks, resets and modes
========================

Clocks
------

clk_core runs at 1.25 ns in func mode, or at 1.066 ns in the 937.5 MHz
grade (release 1.3). pclk runs at 10 ns and has no phase relation to
clk_core. pclk may stop between APB accesses while presetn is high. In shift
and capture modes both clocks run at 10 ns. Every cycle count in this
document holds in both grades.

Resets
------

rst_core_n and presetn are asynchronous at the pins. Each passes a
synchronizer of two plain flops in its own domain, on assertion as well as on
release, and only the synchronizer output resets the logic and gates the
ports. A reset therefore takes effect two to three cycles of its own clock
after the pin falls and ends two to three cycles after it rises. In shift
and capture modes (test_mode = 1) each reset drives its domain straight from
the pin.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Minimum length
   * - rst_core_n
     - Low for at least 32 clk_core cycles and at least 4 pclk cycles (40 ns
       at the func periods, which is 38 clk_core cycles in the 937.5 MHz
       grade)
   * - presetn
     - Low for at least 4 pclk cycles

The core reset alone returns the whole clk_core domain to its reset values.
The registers return to their defaults (identity pose, age limit 3, counters
0, the sticky STATUS bits 0, ONE_POSE 0, no commit pending), the init sweep
runs, and any tile in progress is lost. A sticky bit set in the cycles before
the reset takes effect is cleared with the rest. No sticky bit is set again
before the first tile after init, since OVERFLOW_SEEN and RANGE_SEEN need an
accepted voxel and DRAIN_ERR and EXPIRED_SEEN a drain. From the third clk_core cycle after rst_core_n falls until
init has ended, s_cur_tready and s_prior_tready are 0 and m_out_tvalid is 0.
A beat taken or sent in the two cycles before that belongs to the lost tile.

Before rst_core_n is released, both stream sources must abandon the
interrupted tile and restart at its first beat (the first s_cur beat of that
tile), and the consumer on m_out must discard the beats of a partial output
tile. After init the VTA expects a new tile on s_cur and nothing else.

The pclk reset alone leaves the core running with its registers and counters,
the sticky STATUS bits included, since they sit in the clk_core domain.
An APB access in progress ends as `APB bridge at resets`_ gives. While the
pclk domain is in reset, apb_pready and apb_pslverr are 0.

APB bridge at resets
--------------------

Each APB access is carried into clk_core and answered from there. The table
gives the outcome of every access that meets a reset. "The core in reset as
seen in pclk" means the core reset synchronized into pclk by two flops, which
follows rst_core_n by two to three pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Access while the core is in reset as seen in pclk
     - Ends in its first access cycle with pslverr and no effect.
   * - Core reset while an access waits for the core
     - Ends with pslverr once the reset is seen in pclk. Whatever the write
       did, the reset returns every register to its default. A late answer
       from the core is never used for a later access. An access that the
       core answered before the reset took effect ends without pslverr in
       the first pclk cycle that sees the reset, and the reset undoes its
       write.
   * - Access that starts within 3 pclk cycles after rst_core_n rises
     - Either ends with pslverr and no effect (the core is still in reset as
       seen in pclk) or is served normally. Later accesses are served
       normally, also during init.
   * - Core leaves reset while a request from before the reset is still
       raised
     - The core answers it with an error and no effect and serves nothing
       until the request falls. When the minimum reset length is kept, the
       request falls before the core leaves reset, so this is a safeguard.
   * - pclk reset during an access
     - An access that ends before the reset takes effect, two to three pclk
       cycles after presetn falls, ends normally with apb_pready. Any other
       access is abandoned and the master sees no response. A write already
       taken by the core may or may not have taken effect.
   * - Access that the master holds through a pclk reset
     - Served once the pclk domain has left reset, as an access that starts
       then. A write that the core had already taken takes effect twice.
   * - Access in the first pclk cycle after presetn rises
     - Held with wait states (apb_pready = 0) until the pclk domain has left
       reset, then served normally.
   * - Both resets at once
     - Both domains reset. Accesses after presetn rises follow the rows
       above for the core reset as seen in pclk.

In the 937.5 MHz grade (release 1.3) and in the 800 MHz grade from release
1.4, the core refuses, with an error and no effect, every request that
starts in the 14 clk_core cycles after its reset ends, and not only one
already raised. Releases 1.1 and 1.2 refuse only a request already raised in
the first cycle. This is the outcome of the row
for an access that starts within 3 pclk cycles after rst_core_n rises, and
it ends before the first access that the pclk side can launch after a core
reset that it saw, so with every reset at its minimum length the two grades
behave alike. It also refuses an access that was waiting in its setup cycle
when a core reset shorter than the minimum fell between two pclk edges.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 22

   * - Mode
     - scan_en
     - test_mode
     - clk_core
     - pclk
   * - func
     - 0
     - 0
     - 1.25 ns (1.066 ns in the 937.5 MHz grade)
     - 10 ns
   * - shift
     - 1
     - 1
     - 10 ns
     - 10 ns
   * - capture
     - 0
     - 1
     - 10 ns
     - 10 ns

Only func mode has a function at the stream and APB ports. Shift mode shifts
the 16 scan chains, chains 0 to 14 on clk_core and chain 15 on pclk. In
capture mode the flops take their functional data.


Performance
===========

Fixed latencies
---------------

These hold for a voxel whose slot is found in its first window and that
waits for nothing: no older probe, second window or replay waits for bank
issue, every key write queue has room for its claim, and no older operation
waits for its feature bank. In particular they hold for a voxel accepted
while no voxel is in flight and no key word is queued. A current voxel is
written to its feature bank 5 cycles after its acceptance under the same
conditions.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Limit
     - Design
   * - Prior voxel accepted on s_prior to the write of its feature bank
     - 12 cycles
     - 8 cycles
   * - Read of a drained slot's feature bank to m_out_tvalid with that slot
     - 4 cycles
     - 3 cycles

Counting starts at the clock edge at which the beat is accepted or the read
is taken. In the merge cycle the read data of the feature bank passes the
forwarding select, the channel maximum and the write select into the bank's
write port within one cycle (*VTA specification*, section *Merge*).

Throughput
----------

The standard tile has 384 current voxels on distinct cells and 384 prior
voxels, all in range and under the age limit, of which 192 land on a current
cell and 192 on distinct other cells. Both sources offer a beat every cycle
and m_out_tready is held at 1. The tile time runs from the acceptance of the
first s_cur beat to the acceptance of the m_out beat with tlast.

The limits hold for standard tiles whose voxels seldom need their second
window, as with cells drawn at random, compact tiles, tiles whose cells fall
in one bank after another, and tiles whose inserts fill the free rows of
groups that earlier cells have marked in bank issue's map of taken slots.
Each voxel that needs its second window adds two issue cycles, so a standard
tile built for second windows can take longer (about 2,500 cycles at depth 7
when every voxel of the prior part and half of the current part need one).
An insert into a free slot whose group of two rows in the map holds a taken
slot reads and writes the same key bank, two cycles of that bank for one
insert (about 180 cycles of input E's current part). The drain of the 800
MHz and 937.5 MHz grades reads and clears a key row in one cycle and passes
a group of two rows with no taken slot in one cycle, so its time is set by
the 576 beats and by the rows ahead of the first full ones. vta-lite and
vta-ecc take two cycles for a row that holds a slot, so rows that hold one
slot each add one cycle per row.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - IFB_DEPTH
     - Limit
     - Result
   * - 7 (default)
     - 2,000 cycles
     - 1,890 cycles, workload run, input F; vta-ecc 1,988, input G
   * - 6
     - 2,000 cycles
     - 1,912 cycles, workload run on copies at this depth, input F
   * - 5
     - 2,000 cycles
     - 1,940 cycles, workload run on copies at this depth, input F
   * - 4 (vta-lite)
     - 2,400 cycles
     - 2,122 cycles, workload run, input G

The workload run of the testbench prints ``FIGURE tile_cycles N`` for the
largest tile time over four tiles of cells drawn at random and twelve tiles
whose inserts fall in one bank after another: three lines along y at one x,
cells on hash base + 4 (i mod 256) + (i div 256), and inputs C to G of the
cycle model in banks 0 and 1 (*VTA specification*, section *Release
1.9 drain*). Input C puts two and three cells on each first slot of one
bank, input D cells on the free rows of marked groups, and input E fills
the free rows of 288 marked groups, with 192 merges back to back in one
feature bank and its last 148 rows holding one slot each. Input F packs the
groups of input E into rows 112 to 255, and input G puts input E's rows of
one slot first. ``make table-depths`` runs it on copies of the 800 MHz
grade's sources built with IFB_DEPTH 5 and 6.


Requests that meet
==================

The table lists every case in which two requests can meet on one slot, bank,
register or port, with the outcome or the statement that the order is free.
"In one cycle" means one clk_core cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two current voxels on one cell in one tile
     - One slot, claimed by the first. Channel maximum of both, age 0.
   * - A prior voxel on the cell of a current voxel
     - Merge into that slot. Channel maximum, age 0, not expired.
   * - Several prior voxels on one cell, in any order
     - One slot, claimed by the first. Channel maximum, smallest age field,
       expired only if every one of them was over the limit. Independent of
       their order.
   * - Voxels with different keys whose probes overlap
     - Each takes the slot that the reference gives in arrival order. The
       output order follows.
   * - A voxel whose 8 slots hold other keys
     - Dropped and counted, also when some of those slots are expired.
   * - Counter clear and a counted event in one cycle
     - The clear wins. The counter reads 0 and the event is not counted.
       This holds also at 0xFFFFFFFF.
   * - Event at 0xFFFFFFFF (from release 1.4.1)
     - CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED stay at 0xFFFFFFFF.
       CNT_TILES reads 0, and TILE_COUNT with it.
   * - Read of a counter and an event in one cycle
     - The read returns the value before the event. The event is counted.
   * - W1C of a STATUS bit and an event that sets it in one cycle
     - The set wins. The bit stays 1. This holds for DRAIN_ERR,
       OVERFLOW_SEEN, RANGE_SEEN and EXPIRED_SEEN alike.
   * - Read of STATUS and an event that sets a sticky bit in one cycle
     - The read returns the bit as it was before the event. The bit reads 1
       from the next cycle until it is cleared.
   * - W1C of EXPIRED_SEEN and a write to CNT_EXPIRED
     - Independent. Each write changes only its own register.
   * - Write to CNT_EXPIRED and an expired drop in one cycle
     - The counter reads 0 and the drop is not counted. EXPIRED_SEEN is
       set.
   * - Write to AGE_LIMIT, ROT_k, TRANS_i or COMMIT while COMMIT_PENDING is 1
     - pslverr, no effect. This includes a write in the cycle in which the
       commit is consumed.
   * - COMMIT_PENDING set in the cycle in which a prior phase starts, ONE_POSE
       = 0
     - The phase does not see it. The commit stays pending and is consumed
       at the start of the next prior phase.
   * - COMMIT_PENDING set in the cycle in which a prior phase starts, ONE_POSE
       = 1
     - The phase waits one cycle and then consumes it.
   * - Write to CTRL in the cycle in which a prior phase starts
     - The phase uses the old ONE_POSE value.
   * - Writes to the next set while no commit is pending, during a prior
       phase
     - No effect on the running tile. They are used from the next consumed
       commit.
   * - Core reset during an APB access
     - See `APB bridge at resets`_.
   * - pclk reset during an APB access
     - See `APB bridge at resets`_.
   * - Core reset during a tile
     - The tile is lost. The sources restart it after the reset and the
       consumer discards the partial output.
   * - pclk reset during a tile
     - No effect on the tile.
   * - s_prior beats offered during the current phase or a pose wait
     - Held until s_prior_tready rises.
   * - s_cur beats of the next tile offered during the prior phase or the
       drain
     - Held until the drain has ended.


Key protection in vta-ecc
=========================

The derivative vta-ecc of release 1.6 has release 1.4.1's ports, function
and IFB_DEPTH = 7, and protects every key word with a code that corrects one
bit error. The feature banks are not protected. This section gives what
differs. Without errors, every output beat, register value and figure of
this document is the same as in release 1.4.1, apart from the register map
additions below and the tile time.

Key word
--------

A key word has 28 data bits and 6 check bits. Bits [23:0] hold the key
(x, y, z as on the streams), bits [27:24] the slot state and bits [33:28]
the check bits c0 to c5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - State
     - Slot
   * - 0
     - Empty
   * - 1 to 9
     - Holds a voxel of true age T = state - 1 (0 to 8)
   * - 15
     - Lost: written in place of a word that could not be corrected. It
       holds no voxel, matches no key and is not empty.
   * - 10 to 14
     - Never written. Read as lost.

A current voxel has the true age 0 and a prior voxel the incoming age plus
one (1 to 8). An insert stores the voxel's true age. A match stores the
smaller of the stored and the incoming true age. The drain sends the age
field min(T, 7) and drops the slot as expired when T is greater than the
age limit of the tile.

This gives release 1.4.1's outcome at the ports. Release 1.4.1 stores the age
field A = min(T, 7) and the expired mark E = T > limit, and a match stores
min(A, min(I, 7)) and E and (I > limit) for an incoming true age I. Both are
functions of min(T, I), because min(min(T, 7), min(I, 7)) = min(min(T, I), 7)
and (T > limit) and (I > limit) is min(T, I) > limit. The limit of a tile does
not change between its prior phase and its drain. A stored true age of 8
cannot be replaced by the age field 7, because with limit 7 the age field
7 can be expired (T = 8) or not (T = 7), which is why the expired mark of
release 1.4.1 is not redundant there.

Code
----

The code is a shortened Hamming code over 34 bits. Check bit i is the XOR of
the data bits selected by mask i. The syndrome bit i is the XOR of the same
data bits and check bit i.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Check bit
     - Word bit
     - Data mask (bits [27:0])
   * - c0
     - 28
     - 0x5F12CB7
   * - c1
     - 29
     - 0x6F2555B
   * - c2
     - 30
     - 0xB749A6D
   * - c3
     - 31
     - 0xBB8E38E
   * - c4
     - 32
     - 0x3DF03F0
   * - c5
     - 33
     - 0x3EFFC00

The column of a word bit is the syndrome that an error in that bit gives.
Data bits 0 to 19 take the 20 columns of weight 3 in increasing order
(0x07, 0x0B, 0x0D, 0x0E, 0x13, ..., 0x38), bits 20 to 25 the 6 columns of
weight 5 (0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E), bits 26 and 27 the columns
0x03 and 0x0C, and the check bits the unit columns. The 34 columns are
distinct and non-zero, so every single-bit error is corrected.

Six check bits cannot detect every double error. A double error is missed
when the sum of its two columns is itself a column, and the word is then
corrected in a third bit. The 32 columns of odd weight with two of even weight
miss the fewest pairs that any 34 columns can: 96 of the 561 pairs (the
64 pairs of an odd and an even column, and 32 pairs of odd columns whose sum
is one of the two even columns). The other 465 pairs give a syndrome that
names no bit.

A syndrome of 0 is a good word, a syndrome equal to a column names the bit
to flip (a corrected word), and any other syndrome is an uncorrectable word.
The all-zero word is a codeword, so an empty slot is written as 0.

Errors in a probe
-----------------

The compare uses the word read from the bank, or the queued word of the
slot, as in release 1.4.1. The syndrome of each word read from a bank is
checked in the same cycle. A word that a queued word replaces is not checked,
because the queued word will overwrite it. A window that bank issue cancels
(behind a second window or a replay) is not checked. A first window reads
its banks only up to the first slot that bank issue's map of taken slots
finds free, and takes that slot as empty without reading it (release 1.8).
An error in a word that no window reads is neither corrected nor counted by
that window. The insert overwrites it where the window takes the slot, and
a later window or the drain finds it where the slot holds a key past the
free one. This holds also for a word that only a cancelled window read,
because its replay can stop at a free slot before it. Whether an error in an empty slot is counted before an insert
takes it is therefore free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Words of the window
     - Outcome
   * - All good
     - As release 1.4.1.
   * - One or more words with a non-zero syndrome
     - The window has no outcome: no claim, no feature operation, no second
       window and no drop. Each corrected word is queued in its bank's key
       write queue as a write-back, and each uncorrectable word as a lost
       word. The probe issues the same window again (first or second), and a
       younger probe already issued is cancelled and issued after it.

The repeated window sees the queued words in place of the faulty ones. A
lost slot is then a full slot of another key, so a voxel whose match was in
it is inserted in another slot, goes on to its second window, or is dropped
as an overflow. A write-back takes the queue place that bank issue keeps for
a claim of the window, so the queue rules of release 1.4.1 are unchanged.
Every bank has such a place, and a window has at most one slot in each bank.

Errors in the drain
-------------------

The drain reads each row, checks the four words in the next cycle and decides
the row in the cycle after that. It clears every word that is not all zero,
so a word with an error, a lost word and every valid word are cleared, and
each drain leaves the whole table empty. A corrected valid word is sent or
dropped as expired by its corrected state and key. An uncorrectable word and
a lost word are dropped without a beat, and count neither in CNT_EXPIRED nor
in EXPIRED_SEEN, whatever state they held.

The drain does not know whether a dropped uncorrectable or lost word held a
slot that the tile counted for tlast. If it did, the scan ends one beat short
of the count, and the drain ends as for any short scan: it sends the empty
beat with tlast and sets DRAIN_ERR. A miscorrected double error can instead
make a slot valid that the count left out. Once the count has been reached,
every further valid slot is dropped without a beat and sets DRAIN_ERR. The
last beat of a tile therefore always carries tlast, and no beat follows it.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 16 56

   * - Offset
     - Name
     - Access
     - Fields and reset values
   * - 0x004
     - STATUS
     - [20] W1C
     - [20] ECC_UNCORR_SEEN, sticky, set by every uncorrectable word (reset 0).
       The other fields are release 1.4.1's.
   * - 0x090
     - CNT_CORRECTED
     - rw, a write clears
     - Key words corrected, saturates (reset 0)
   * - 0x094
     - CNT_UNCORRECTABLE
     - rw, a write clears
     - Key words found uncorrectable, saturates (reset 0)
   * - 0x098
     - ECC_INJECT
     - rw
     - [5:0] POS_A, [6] EN_A, [13:8] POS_B, [14] EN_B, [17:16] BANK
       (reset 0)

Offsets 0x09C and above end with pslverr, as do the unmapped offsets of
release 1.4.1. Both counters count one for each key word, so one cycle can add
up to four. An addition that would pass 0xFFFFFFFF leaves 0xFFFFFFFF. The
counters and ECC_UNCORR_SEEN take an error one cycle after the check that
finds it, and the cases of `Requests that meet in vta-ecc`_ name that cycle.

A word is counted when the probe or drain that checks it acts on it: a
corrected word in the window that queues its write-back, an uncorrectable
word in the window that queues its lost word, and either kind in the drain
when its row is decided. Because the fixed word is queued at once and the
drain clears every faulty word, each error is counted at most once, unless
the same word is hit again. It may go uncounted when a probe takes its
empty word as an insert without reading it.

Error injection
---------------

ECC_INJECT flips up to two bits in the next key word written to one bank, so
that software can test the code in the field. A write with EN_A or EN_B set
arms it. The next write to bank BANK, whichever kind it is (a claim, a
write-back, a lost word, a drain clear or the init sweep), stores the word
with bit POS_A flipped if EN_A is set and bit POS_B flipped if EN_B is set.
Positions 34 to 63 flip nothing, and a position named by both fields is
flipped once. The enables read 0 from the cycle after that write, also when
no position is below 34, and POS_A, POS_B and BANK keep their values. A
write with both enables 0 disarms it. A key read does not use the injection.

A field test writes ECC_INJECT with one enabled position below 34 before a
tile, runs the tile and checks that CNT_CORRECTED has grown by one and that
the output is unchanged. With two different enabled positions below 34 whose
columns sum to no column, the tile counts one uncorrectable word, sets
ECC_UNCORR_SEEN, and loses the slot whose word was written, so the tile can
end with DRAIN_ERR. The flipped word can be overwritten before it is read,
when it is a queued word that a claim updates in the cycle in which it is
written. The count then stays as it was, so a test that finds no count runs
again.

Error cost
----------

A faulty word in a probe, corrected or not, adds 2 issue cycles to the tile
(the cancelled window and the cancelled younger probe) and one key write to
its bank, in a cycle in which no window reads that bank, and adds 2 cycles
to the latency of its voxel. An error in the
drain adds at most one clear cycle, for a row that has no other word to
clear. The drain's check stage adds 1 cycle before the first decision, and
because a row in the check stage holds a row buffer place, the scan runs one
row less ahead. Without errors this adds about 1 to 25 cycles to tiles like
the standard one and up to about 90 to a tile of alternating dense and
sparse rows. Without errors the latencies are those of release 1.4.1 (8 and
3 cycles, and one cycle for the merge).

Requests that meet in vta-ecc
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to ECC_INJECT and a key write to its bank in one cycle
     - The key write uses the register as it was before the write, so it is
       flipped only by an injection that was already armed. The written
       value applies to the next write to its bank.
   * - Write to ECC_INJECT while an injection is armed
     - The new value replaces it.
   * - Core reset while an injection is armed
     - Disarmed. The init sweep after the reset writes good words.
   * - Write to ECC_INJECT during the init sweep
     - The sweep's next write to that bank is flipped, which leaves an error
       in an empty word. The first probe window or drain that reads it
       corrects or counts it. A probe that takes the slot as an insert
       without reading it first overwrites it uncounted.
   * - A corrected and an uncorrectable word in one window
     - Both are counted and queued, and the window is repeated once, where
       the window reads both. A first window that stops at a free slot
       before the second word reads only the first. Its repeat reads all
       four banks, finds the second word and is repeated once more, so each
       word is counted in the window that reads it.
   * - ECC_INJECT with EN_A and EN_B set and POS_A = POS_B
     - The bit is flipped once.
   * - A flipped queued word updated by a claim in the cycle of its write
     - The updated word is written again without the flip, so no error is
       seen or counted.
   * - Two probes that read one faulty word before its write-back is written
     - The second sees the queued word and does not count it again.
   * - An error in a word that a queued word replaces
     - Not checked and not counted. The queued word overwrites it.
   * - Counter clear and a counted error in one cycle
     - The clear wins, as for the other counters.
   * - W1C of ECC_UNCORR_SEEN and an uncorrectable word in one cycle
     - The set wins.
   * - A double error whose columns sum to a column
     - Not detected. The word is corrected in a third bit and used. A word
       that becomes valid this way is sent with whatever its feature bank
       holds for the slot, unless the count has been reached.
