Placement and the output stage
==============================

The first placement of the full netlist (run place-1, commit 6d4b952) missed
the slow corner by 191 ps. The worst paths ran from ``m_out_tready`` to the
enables of the 580 output and skid flops and from the output register to
``m_out_tvalid``, over 190 to 230 um. The stream pins were clustered at the
corners of the west and east edges, and the placer had pulled the output
registers to about x = 145 um, halfway between the feature banks and the
pins.

Two changes followed. The stream pins are spread along their edges in bit
order, with the inputs interleaved and the handshakes in the middle (commit
d86c285, run place-2: WNS -22 ps). The output register and skid buffer are
then kept east of the last feature bank, beside the east pins, so that the
tready tree stays short (commit 73d92d1, run place-3). A setup repair after
detailed placement closes the rest.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-3
   * - WNS after global placement (ps)
     - not kept
     - +22.8
   * - WNS after legalization (ps)
     - -191
     - -38.6
   * - TNS after legalization (ps)
     - not kept
     - -184.9
   * - WNS after repair (ps)
     - not repaired
     - 0, worst endpoint +70.5
   * - Global-route overflow
     - not kept
     - 48 tracks on 46 edges

The remaining worst endpoints of place-3 are the pose products
(``u_pose.high_product``, +70.5 ps), whose partial products take 490 to 650 ps
of logic over 35 to 45 um, and the merge channel registers fed from the
feature operation queue's grant and the 7-way read select of the in-flight
buffer. Both are logic depth rather than placement.

Tried and dropped, each judged after detailed placement before repair: a
region for the in-flight buffer and queue in the north strip (-849 ps), an
output region limited to the east column (-71.7 ps), placement density 0.5 and
0.7 instead of 0.6 (about -155 and -117 ps), and timing-driven placement off
(-549 ps).

The overflow sits at the read-data pin edges of feature banks 1 and 2
(x about 100 and 165 um) and in the south strip between x = 130 and 165 um,
all on horizontal M4 and M6 edges. Soft blockages 6 um deep at the feature
channel mouths (commit 6e70435) cut it from 50 to 36 tracks on the netlist
of that time. Placement adds about 20,800 buffers in repair, which takes the
utilization from 52% to 57%.

Not checked at this stage: hold, the clock tree, routing, DRC and IR drop.
