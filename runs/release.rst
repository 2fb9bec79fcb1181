Release 1.0
===========

Release 1.0 was built from a clean clone of commit d1573d9 with an empty
build folder: ``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``,
``make handoff-check``, ``make handoff-check-test`` and ``make
clock-figures`` in the same checkout. ``make worst-paths`` was added after
the release commit (3db09a4) and ran on the release's views. ``make signoff`` took
26.6 minutes on 15 cores, 24.3 of them in the sign-off command (run
signoff-5). The layout is the same as that of route-6, since the flow
repeats exactly at its thread count.

Sign-off and own checks
-----------------------

::

    signoff-run          pass   1458 s  SIGNOFF PASS vta: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    scan-check           pass      4 s  SCAN PASS
    reset-check          pass      1 s  RESET PASS
    clock-layers         pass      1 s  0 clock wiring faults
    final-check          pass      2 s  pass SLVT cells 6.6% of standard cells, at most 25%
    scan-check-test      pass      2 s  scan-check-test: the cut chain is caught
    reset-check-test     pass      1 s  reset-check-test: the register without reset is caught
    clock-layers-test    pass      1 s  clock-layers-test: the good case passes and the trunk on M4 is caught
    final-check-test     pass      2 s  final-check-test: the SLVT share is caught
    9 passed, 0 failed

The final check read the outline (229.230 x 152.820 um, 1.500:1), a placed
utilization of 59.8% of the core with cells, taps and macros, the pin sides
and layers, 16 chains holding all 8,698 scan flops, and 60,504 standard cells
with taps, fillers and decap cells left out (SLVT 6.6%). The lock item is
not applicable in a clean clone, which has no locked copy beside it. The same
limits passed the lock item in signoff-4, from the project's own tree.

Views
-----

The manifest (``vta_manifest.txt``) names release 1.0, commit d1573d9 with
``runs/signoff.csv`` changed by the run's --record, the sign-off run and its
verdict, and each file:

::

    file                   view          mode   corner sha256
    vta.gds                gds           -      -      c05129cbc4f05f74896dea941a05ddeba2df8734b8c9f642600e3fb0e09585e8
    vta.lef                lef           -      -      4efefb38c4e15776995c58dc3fa604ad273241494388b3c6897eab0c6ebd3cba
    vta_slow.lib           liberty       func   slow   ed9f71b059f64a28fd103469eb5633ef25806133fcb12a0d2c7a029bd851bde4
    vta_fast.lib           liberty       func   fast   8e6a15996f0370bae92e8a2475e4c72d5c66e33ff42a1093906eed4326978a81
    vta.v                  netlist       -      -      8467e43e38b136f5d527bf51a65526c267024403e7f6cc3ba9fbdce46f9c85b6
    vta_slow.spef          spef          -      slow   f507d94c9c33a0ba486c6ce4eccc08ffa604527b7fd39eb9b77a7b4be0cb1781
    vta_fast.spef          spef          -      fast   f507d94c9c33a0ba486c6ce4eccc08ffa604527b7fd39eb9b77a7b4be0cb1781
    vta_func.sdc           sdc           func   -      d3108d8deb2cffeb562bf5506fab817f4c72e10ab61b79ef2b1127fcaa787ddb
    vta_shift.sdc          sdc           shift  -      ead77d2365429a2035dd45841dcbca80186a638b9e7052f2f63161f5ebb79f3e
    grade.tcl              grade         -      -      97165eae7fe744910d1b40b256b66dd6056bca9d077664ff0677c2203b59fe3d
    write_grade.tcl        grade_script  -      -      aea8a0d5560b5ce0e8e10b009e14218262e3dcc27a593f652855abf25342a9a1
    vta_clock_layers.rpt   clock_layers  -      -      c2e21aba4eeed64165b995cfd326de7228f8b1f6eaa3ff547b043d3857d3f97a
    vta_scan_chains.txt    scan_chains   shift  -      6fc55ef2bf874a0fd64eceb238a1affc58cd21333412ddb8b6f68d3e09587fd4

The two SPEF files are equal, because sign-off extracts every corner with
the kit's one set of rules. The GDS is not repeatable byte for byte, so each
hand-off needs the sign-off run of its own build; ``make handoff`` checks
that the run read this layout and these constraints.

Read back
---------

``make handoff-check`` read each view once in a fresh session::

    lef: macro vta 229.230 x 152.820 um, class BLOCK, 995 signal pins, supply pins VDD VSS
    liberty slow: library vta_slow, cell vta, 995 ports in 31 buses and pins
    netlist func slow: vta linked, 60512 instances, 63331 nets, 995 ports in 31 buses and pins
    spef slow: 63366 drivers, 83 unannotated (83 without load), 0 partially annotated, 0 loaded nets without parasitics
    sdc func slow: check_setup clean
    timing func slow: worst setup slack 25.3 ps, worst hold slack 26.4 ps
    timing func fast: worst setup slack 286.3 ps, worst hold slack 13.9 ps
    sdc shift slow: check_setup: Warning: There are 6216 unconstrained endpoints.
    timing shift slow: worst setup slack 5234.6 ps, worst hold slack 39.7 ps
    gds: top cell vta, 300 cells, 229.230 x 152.820 um, empty cells fakeram7_256x256 fakeram7_256x32
    gds: note: layers outside the kit's map: 31/0 (4 shapes in vta), 32/0 (1 shapes in vta)
    ports: the netlist's 995 ports equal those of the LEF, slow Liberty, fast Liberty, GDS labels, func slow netlist, func fast netlist, shift slow netlist, shift fast netlist
    handoff-check: 8 of 8 sessions read their views, 0 faults

The 6,216 endpoints of shift mode are unconstrained only with the kit's stock
Liberty, whose clock gate model drops the gated clock when the test pin is
held at 1; sign-off times shift mode with that condition removed. ``make
handoff-check-test`` damaged a copy of the views (a SPEF cut in half, another
cut in a line, a pin taken out of the LEF) and each fault was reported.

Clock figures
-------------

``make clock-figures`` (func mode, sign-off parasitics, one corner a
session). Least and most are the earliest and latest arrivals, skew the
spread of the latest arrival within the group, all in ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Least
     - Most
     - Skew
   * - slow
     - clk_core
     - registers
     - 8,626
     - 300.0
     - 406.8
     - 41.9
   * - slow
     - clk_core
     - macro clock pins
     - 8
     - 297.2
     - 382.3
     - 22.8
   * - slow
     - clk_core
     - s_cur and s_prior input registers
     - 1,832
     - 303.8
     - 391.8
     - 21.8
   * - slow
     - clk_core
     - m_out output registers
     - 292
     - 300.0
     - 406.8
     - 41.9
   * - slow
     - pclk
     - registers (APB inputs and outputs alike within 1.1)
     - 78
     - 72.2
     - 88.5
     - 1.1
   * - fast
     - clk_core
     - registers
     - 8,626
     - 172.9
     - 240.9
     - 42.4
   * - fast
     - clk_core
     - macro clock pins
     - 8
     - 179.1
     - 218.1
     - 13.4
   * - fast
     - clk_core
     - s_cur and s_prior input registers
     - 1,832
     - 178.8
     - 218.7
     - 12.5
   * - fast
     - clk_core
     - m_out output registers
     - 292
     - 179.2
     - 240.9
     - 35.3
   * - fast
     - pclk
     - registers
     - 78
     - 40.6
     - 48.0
     - 1.2

Sign-off's own port skew check, measured from the mean arrival of each port
group, gave 27.8 ps for clk_core against 62.5 ps.

Pictures
--------

``vta_units.png`` is ``make unit-picture`` of the release build, and
``vta_layout.png`` is its ``make final-picture``, reduced to 640 pixels wide
and 64 colours for the repository.

Not run
-------

The Murphi models were run again after the release, on the same RTL
(``make model``, 6 minutes): the protocol model explored 4,823,461 states in
199 s and the pipeline model 1,579,925 in 79 s, both with no error, and each
of their rule faults was reported. The views were not read by any tool other
than OpenROAD, OpenSTA and KLayout. A capture cycle in test mode is not
constrained and was not timed. Only orientation R0 has been checked.
