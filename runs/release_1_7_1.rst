Release 1.7.1
=============

Release 1.7.1 lays out release 1.7's 937.5 MHz grade again with one RTL
change, the feature gate enable of the in-flight entries, so that the grade
meets setup (*VTA specification*, section *Release 1.7 table changes*). The
800 MHz grade, vta-lite and vta-ecc are release 1.7's, built again from the
same sources in the release build below.

Cause
-----

Release 1.7's layout of the grade missed setup at the slow corner by 6.9
and 5.7 ps at the enables of in-flight entries 4 and 1's feature gates::

    Startpoint: s_cur_tuser (input port clocked by clk_core)
    Endpoint: u_ifb.g_entry[4].u_feature_gate.u_cell
      0.8959 v input external delay
      0.9845 v remap78451/Y (OA21x2_ASAP7_75t_SL)
      1.0154 v _25922_/Y (AO21x2_ASAP7_75t_SL)
      1.0746 ^ u_ifb._0460_/Y (AND2x4_ASAP7_75t_SL)
      1.1415 ^ u_ifb.g_entry[4].u_feature_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
      1.2318 ^ u_ifb.g_entry[4].u_feature_gate.u_cell/CLK (ICGx1_ASAP7_75t_R)
     -0.0069   slack (VIOLATED)

The enable was the voxel's acceptance, which takes tvalid, the stream's
ready flop and tuser, ANDed with the free entry's one-hot select. The west
inputs' 500 ps outside are counted from the registers' mean clock arrival
(0.396 ns), while the gate's clock pin sees the next edge 0.230 ns earlier
than that, so the path from the pin to the enable had 239 ps. The flow's extraction of the
same layout gave these ends against each startpoint:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Startpoint
     - Entry 4's enable
     - Entry 1's enable
   * - s_cur_tuser
     - -4.1 ps
     - -5.1 ps
   * - s_cur_tvalid
     - +7.2 ps
     - +9.8 ps
   * - u_in.prior_ready (flop)
     - +176.0 ps
     - +174.9 ps
   * - merge write flags (flops)
     - +146.5 ps
     - +310.5 ps

An enable from tvalid alone would have kept about 11 ps over the tuser path,
too little for the difference of about 3 ps between the flow and sign-off.
Every path from a flop had at least 145 ps.

Fix
---

``fast/feature_gate_ready_rtl.patch`` enables the gate of the entry that the
next voxel would take whenever its stream's ready flop is set, so that the
entry loads the offered beat in each such cycle, accepted or not. The entry
is free until it is taken, and its features are read only after that (the
merge unit registers them when the entry's operation issues), so the extra
loads change nothing at the ports. The patch applies to the grade alone,
whose chain ends with it (``mk/fast.mk``). The grade's testbench passed its
12 runs on the patched sources (``make fast-bench``), and the grade was laid
out again from synthesis with release 1.7's settings (``make fast-final``, 3
minutes with 8 threads).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.7
     - Release 1.7.1 (development)
   * - Placement start
     - 2,375 ends, -417.7 ps
     - 2,675 ends, -353.1 ps
   * - Flow setup after the eco stage
     - -5.1 ps
     - +25.5 ps
   * - Sign-off setup, SS, func
     - -6.9 ps
     - +35.8 ps (u_drain.advance from m_out_tready)
   * - Sign-off hold, SS and FF
     - +10.7, +9.0 ps
     - +18.9, +9.0 ps
   * - Standard cells, SLVT
     - 47,018, 9.3%
     - 46,807, 8.8%
   * - Power, TT workload (estimate)
     - 46.71 mW
     - 46.89 mW
   * - Static IR drop, worst rail
     - 0.95%
     - 0.95%
   * - Mutants, coverage
     - 29/30, 18/20; 99.8%
     - 29/30, 18/20; 99.8%

The development sign-off run passed every check but slack, which failed only
because the pending row of the miss no longer matched a failing end, and the
record of figures. The row was removed. The key banks' gate enables, which
the review's case T6 asked to be timed in this grade, keep at least +114.4
ps. The own checks passed: bench, four-state reset, scan shift through the
16 chains and its cut case, clock layers and its fault, cell count and SLVT
share and their fault.

Release build
-------------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit
9f57683 took 128 minutes on the 15 cores. Every product was rebuilt from
synthesis to GDS and signed off:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Configuration
     - Sign-off
     - Own checks and view comparisons
   * - vta
     - SIGNOFF PASS, 27 passed
     - passed
   * - vta-eco
     - SIGNOFF PASS, 29 passed
     - passed
   * - vta-spare
     - SIGNOFF PASS, 29 passed
     - passed
   * - vta-fast
     - SIGNOFF PASS, 29 passed
     - passed (bench 12 of 12, hand-off read back 10 of 10 with 0
       unconstrained endpoints in every mode and corner, LEF equal to
       release 1.2's manifest)
   * - vta-lite
     - SIGNOFF PASS, 28 passed
     - passed
   * - vta-ecc
     - SIGNOFF OPEN on its power goal, 27 passed
     - passed, including the claim proof and the scan cut case that
       failed on the scripts' side in release 1.7's build

vta-fast's sign-off report::

    PASS  slack        54 of 54 items passed
    setup/func/SS   0.035756 ns (at least 0), m_out_tready to u_drain.advance$_DFF_P_/D
    hold/func/SS    0.018851 ns (at least 0), u_regs.rot_active[131]$_DFFE_PP_/QN to u_pose.low_product[167]$_DFF_P_/SI
    hold/func/FF    0.008962 ns (at least 0), g_bank[2].u_merge.forward[15]$_DFF_P_/QN to g_bank[2].u_feat_bank.u_macro/wd_in[15]
    setup/shift/SS  5.0105 ns (at least 0), scan_en to g_bank[3].u_feat_bank.u_clock_gate.u_cell/SE
    SIGNOFF PASS vta-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The figures of vta-fast equal the development run's above, and the figures
that the build wrote for the other five configurations (``runs/signoff.csv``)
equal release 1.7's. vta-ecc stays at 46.07 mW against its goal of
45.50 mW, the miss listed since release 1.6.1. The file system peaked at
33.6 GB, 20.7 GB above the start.

Not run or open
---------------

* The power of the feature gates in cycles where a stream is ready and offers
  no voxel is not measured: the workload run offers a beat every cycle.
* vta-ecc's power goal stays open (``signoff/pending``).
