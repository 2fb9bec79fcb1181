Release 1.2 at 1.066 ns
=======================

Before the 937.5 MHz grade was laid out, release 1.2's routed layout was
timed against the grade's constraints by sign-off alone: ``signoff run
signoff/vta_fast.toml --only timing`` with commit 68bbe8c's configuration
and its files pointed at the release 1.2 layout of commit a93533c's clean
build, as ``make fast-start-timing`` now runs it with ``-D
layout=build/eco/flow``. The
failing setup endpoints of func at the slow corner were then grouped by the
units at their two ends with ``make fast-start-classes``
(``scripts/path_classes.tcl``, on sign-off's parasitics of that run).

Sign-off's verdict::

    FAIL  slack        52 of 54 items passed, 193 s
            fail setup/func/SS: -0.11807 ns (at least 0), u_in.voxel_key[17]$_DFF_P_/QN to u_pose.low_product[118]$_DFF_P_/D; 835 of 18508 endpoints miss, by 30.4 ns in all
            fail output_setup/func/SS: -0.033431 ns (at least 0), u_core_reset.stage2$_DFF_P_/QN to m_out_tvalid; 1 of 343 endpoints miss, by 0.03343 ns in all
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  clocks       24 of 24 items passed, 853 s
    PASS  constrained  26 of 26 items passed, 853 s
    SIGNOFF FAIL vta-fast (not signed off): 7 passed; failed: slack

Hold, shift, capture, the electrical limits and the port skew window passed
at 1.066 ns on the unchanged layout. Every failing path is a setup path of
clk_core in func.

Classes
-------

.. list-table::
   :header-rows: 1
   :widths: 38 12 10 10 10

   * - Class (start unit to end unit)
     - Worst (ps)
     - Ends
     - Cells
     - Span (um)
   * - u_in to u_pose (transform products)
     - -118.1
     - 73
     - 42
     - 40.1
   * - u_pose to u_pose (transform sums)
     - -91.0
     - 1
     - 33
     - 30.5
   * - m_out ports to u_drain (output stage)
     - -83.1
     - 360
     - 12
     - 47.0
   * - u_compare to u_fop (claim into the feature operation queue)
     - -76.4
     - 67
     - 30
     - 134.0
   * - u_compare to u_regs, u_ctrl, u_issue, u_ifb
     - -63.0 to -10.8
     - 95
     - 27 to 32
     - 52.5 to 177.0
   * - clock gate enables (counter, five in-flight entries)
     - -63.0
     - 6
     - not grouped
     - not grouped
   * - s_cur ports to u_ifb and u_in
     - -57.2, -19.6
     - 4
     - 12, 14
     - 153.5, 162.8
   * - u_fop to the merge units (feature bus)
     - -53.7
     - 219
     - 28
     - 145.2
   * - u_core_reset to m_out_tvalid
     - -38.2
     - 1
     - 14
     - 197.4
   * - u_drain to u_drain, bank to u_drain
     - -25.0, -0.3
     - 2
     - 25, 33
     - 169.9, 99.6
   * - merge units to the feature banks (merge write)
     - -22.1
     - 2
     - 21
     - 26.2

The clock gate enables are taken from sign-off's endpoint list, since the
grouping's query returns no gating check. The grouping counts 824 ends with
the output, against sign-off's 835 and one; 112 ends lie within 5 ps of 0,
and the per-unit counts differ by a few of them. The tightest bank gate
enable kept +23.4 ps and its ce_in +54.7 ps.

The worst products path runs 42 cells in 40 um, from a voxel key register
through the partial products of stage 1::

    Startpoint: u_in.voxel_key[17]$_DFF_P_
    Endpoint: u_pose.low_product[118]$_DFF_P_
                          346.3  346.3   clock network delay (propagated)
         2    1.7   34.3   73.1  419.4 v u_in.voxel_key[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                                1419.1   data arrival time
                          281.5 1347.5   clock network delay (propagated)
                           19.6 1332.1   clock reconvergence pessimism
                          -31.1 1301.0   library setup time
                                -118.1   slack (VIOLATED)

The output stage path shows the 406 ps that m_out_tready has inside the
block, a hold cell at the port and a buffer tree of six levels built for the
800 MHz budget::

    Startpoint: m_out_tready (input port clocked by clk_core)
    Endpoint: u_drain.o_data[55]$_DFFE_PP_
                          625.0  967.6 ^ input external delay
         1    0.7   22.0   39.0 1018.9 ^ hold88584/Y (HB1xp67_ASAP7_75t_R)
        21   13.9   23.7   29.3 1132.7 v load_slew75583/Y (BUFx6f_ASAP7_75t_SL)
         1    3.7   23.3   53.9 1296.5 v load_slew75607/Y (BUFx4_ASAP7_75t_R)
         1    0.6   23.0   47.9 1344.4 v u_drain._05254_/Y (OA332x1_ASAP7_75t_R)

Diagnosis
---------

No class has a depth or span that only a register could shorten. The
deepest class has 42 cells within 40 um, and the widest 14 cells over 197
um. Each was laid out for 1.25 ns: release 1.2's netlist was synthesized for
that period and its layout repaired to it, and the launch and capture clocks
differ by about 65 ps of derate on the 300 ps tree, less about 20 ps of
common path that sign-off credits back. The plan therefore took synthesis at
the grade's period and the flow's own repair as the first attempt, and kept
the transform's pipelining patch in reserve (*VTA specification*, section
*Release 1.3 grade at 937.5 MHz*). The run record *Release 1.3* gives the
layouts that followed.
