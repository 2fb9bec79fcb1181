Release 1.2
===========

Release 1.2 adds STATUS[19] EXPIRED_SEEN to release 1.1 by an ECO on its
routed layout (*VTA specification*, section *Release 1.2 ECO*). It was built
from a clean clone of commit a93533c with an empty build folder and the
locked limits beside it: ``make signoff SIGNOFF_ARGS=--record
OWN_THREADS=12``, which rebuilt release 1.1 to GDS, signed it off, applied
the patches, synthesized the patched copies, ran the ECO stage and signed
off its layout, then ``make eco-handoff``, ``make eco-handoff-check``,
``make eco-handoff-check-test``, ``make eco-lef-check`` and ``make
eco-equivalence`` in the same checkout. ``make signoff`` took 43.8 minutes
on 15 cores.

Sign-off and own checks
-----------------------

Both configurations passed, and the own checks passed on release 1.1's
layout (10 of 10) and on the ECO's (11 of 11, its sign-off run among them).
The faults item ran the ECO's bench on each of the four faulty RTL patches
(no set, no clear, the wrong precedence, no core reset), and each failed it.
Lines from the two sign-off logs and the ECO's own check summary::

    vta (release 1.1 rebuilt, signoff-8)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        54 of 54 items passed, 177 s
    PASS  drc          3 of 3 items passed, 624 s
            note: the deck ran on 74 of the die's 368 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 660 s
    SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    vta-eco (release 1.2, signoff-9)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 154 s
    PASS  frozen       5 of 5 items passed, 185 s
    PASS  slack        54 of 54 items passed, 199 s
    PASS  rtl          6 of 6 items passed, 315 s
    PASS  drc          3 of 3 items passed, 702 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 83 s
    SIGNOFF PASS vta-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

    frozen ports pass 0 changes
    frozen pins pass 0 changes
    frozen pin_order pass 0 changes
    frozen outline pass 0 changes
    frozen placement pass 0 changes
    goals cells_moved 0 (at most 0)
    goals cells_added 6 (at most 40)
    goals setup_slack_func_SS_ns 0.065928 (at least 0.0247)
    goals power_mw 44.393 (at most 52)

    eco-signoff-run      pass   1201 s  SIGNOFF PASS vta-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    eco-bench            pass     22 s  12 passed, 0 failed
    eco-reset-check      pass      2 s  RESET PASS
    scan-check           pass      5 s  SCAN PASS
    clock-layers         pass      1 s  0 clock wiring faults
    final-check          pass      3 s  pass SLVT cells 5.2% of standard cells, at most 25%
    eco-start-check      pass      7 s  release start: PASS
    scan-check-test      pass      2 s  scan-check-test: the cut chain is caught
    clock-layers-test    pass      1 s  clock-layers-test: the good case passes and the trunk on M4 is caught
    final-check-test     pass      1 s  final-check-test: the SLVT share and the cell count are caught
    eco-start-check-test pass      7 s  eco-start-check-test: the changed GDS is caught
    11 passed, 0 failed

The start
---------

``make eco-start-check`` holds the rebuilt release 1.1 layout to the
release. The netlist and the DEF are equal byte for byte. The GDS differs
from the manifest's hash only in the dates that the stream writer puts into
its 312 library and structure records, and its records with those dates left
out equal the release's::

    netlist  equal: ec8b46b09e6b26d23b52e17e33a648991fd2193e9190f507b4e0d3b8b6f9f7cd against ec8b46b0...
    def      equal: 69998f7455b1d7ca92207a376a71911049d715f807962288e6d32dfc388e98da against 69998f74...
    gds      equal with the dates of 312 records left out: e66796a1... against e66796a1...
    release start: PASS

The hashes of the DEF and of the undated GDS were recorded by
``scripts/release_start_check.py record`` from the release 1.1 build, after
it checked that build's GDS against the manifest. The check fails on a copy
of the GDS with one byte changed (``make eco-start-check-test``).

The change
----------

The ECO stage maps the new register and its logic by hand, as the
specification describes, and places each cell in the nearest run of fillers
that is wide enough::

    eco: u_regs.expired_seen$_DFF_P_          SDFHx4_ASAP7_75t_R     at 105.354 145.800 R0, 0.8 um from its target
    eco: u_regs.eco_expired_event_gate        NOR2x1_ASAP7_75t_R     at 29.538 126.900 R0, 2.4 um from its target
    eco: u_regs.eco_expired_event_buffer      BUFx6f_ASAP7_75t_R     at 28.944 126.900 R0, 2.9 um from its target
    eco: u_regs.eco_expired_q_inverter        INVx1_ASAP7_75t_R      at 106.596 145.260 R0, 0.3 um from its target
    eco: u_regs.eco_expired_next_gate         OA331x1_ASAP7_75t_R    at 106.380 146.070 MX, 0.6 um from its target
    eco: u_regs.eco_expired_read_gate         OA21x2_ASAP7_75t_R     at 111.888 147.690 MX, 0.3 um from its target
    eco: no repair, every new endpoint meets setup and the hold margin of 12 ps, and no net breaks a limit
    eco: 36 fillers taken out, 4 placed in the gaps beside the new cells
    eco: 6 cells added, 36 fillers removed, 0 start cells moved or resized, 732 clock tree buffers unchanged, 10247 decap cells

.. image:: eco_cells.png
   :alt: the six new cells in red and the cells that they join in cyan

The new endpoints after routing, on the flow's extraction::

    eco: final: u_regs.expired_seen$_DFF_P_/D     slow setup    784.5 ps hold   111.9 ps
    eco: final: u_regs.expired_seen$_DFF_P_/D     fast setup   1015.2 ps hold    54.5 ps
    eco: final: u_regs.expired_seen$_DFF_P_/SI    fast setup   1158.3 ps hold    25.3 ps
    eco: final: u_regs.rdata\[3\]$_DFFE_PP_/SI    fast setup   1161.6 ps hold    19.2 ps
    eco: final: u_regs.rdata\[19\]$_DFFE_PP_/D    fast setup   1000.5 ps hold    45.9 ps

rdata[3] was RANGE_SEEN's successor in chain 9 and now follows the new
register. The 16 nets whose pins changed were routed again, among them
RANGE_SEEN's clock leaf net (clknet_leaf_105_clk_core_port) and scan enable
net (scan_en_leaf237), the W1C select and reset nets that bits 16 to 18 use,
and the two terms of CNT_EXPIRED's gate enable. Sign-off counts 17 nets
rerouted, the 16 and a neighbour that the router moved.

Before and after
----------------

The rebuilt release 1.1 (signoff-8) gave the figures of signoff-7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 rebuilt (signoff-8)
     - Release 1.2 (signoff-9)
     - Target
   * - Cells added, removed, resized, moved
     - the start
     - 6, 0, 0, 0
     - at most 40 added, 0 moved
   * - Nets rerouted
     - the start
     - 17
     - no target
   * - Ports, pins, pin order, outline, placement
     - the start
     - unchanged
     - unchanged
   * - Clock tree cells (732 buffers, the clock gates, their sizes and places)
     - the start
     - unchanged
     - unchanged
   * - Standard cells without tap, fill and decap cells
     - 43,939
     - 43,945
     - at most 48,000
   * - Registers in synthesis
     - 8,626
     - 8,627
     - no target
   * - Scan flops, chain 9
     - 8,620, 570 flops, scan_out true
     - 8,621, 571 flops, scan_out inverted
     - 16 chains shift
   * - Setup slack, func, SS
     - +65.9 ps
     - +65.9 ps
     - at least +24.7 ps
   * - Hold slack, every mode, SS and FF
     - +14.4 ps, +8.4 ps
     - +14.4 ps, +8.2 ps
     - at least 0
   * - Setup slack, shift and capture, SS
     - +4,996 ps, +5,236 ps
     - +4,995 ps, +5,236 ps
     - at least 0
   * - Power, workload at TT
     - 44.39 mW
     - 44.39 mW
     - at most 52.0 mW
   * - Standard tile
     - 1,634 cycles
     - 1,634 cycles
     - at most 2,000
   * - Prior and drain latencies, merge
     - 8, 3, one cycle
     - 8, 3, one cycle
     - at most 12 and 4, one cycle
   * - SLVT share
     - 5.2%
     - 5.2%
     - at most 25%
   * - Static IR drop, VDD and VSS
     - 0.91%, 0.94%
     - 0.91%, 0.94%
     - at most 3%
   * - Clock slew at TT
     - 25.4 ps
     - 25.4 ps
     - at most 45 ps
   * - Mutants, all and control logic
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 85% and 70%
   * - Coverage, lines and branches
     - 99.84%, 99.66%
     - 99.84%, 99.66%
     - 90%

The worst hold slack at the fast corner moved from +8.4 to +8.2 ps on the
path from s_cur_tdata[269] to u_in.voxel_key[13], which the ECO did not
touch. Port budgets count from the register nearest the mean clock arrival,
and the new register on leaf 105 moved that mean, so another register became
the reference of each clock (the hand-off constraints below).

The equivalence proofs close with no undecided point: sign-off's equiv and
rtl items against the resynthesized patched copies and the patched copies
themselves (``points.txt`` empty in both), and ``make eco-equivalence``
proves the ECO's routed netlist equal to the patched copies with no
undecided point. Sign-off's two proofs::

    equiv registers pass 8635 of 8635 registers' next states proved equal to the synthesised netlist
    equiv outputs pass 327 of 327 outputs proved equal to the synthesised netlist
    rtl registers pass 8635 of 8635 registers' next states proved equal to the RTL
    rtl outputs pass 327 of 327 outputs proved equal to the RTL

Runs that decided
-----------------

Each failed run below was made on the release 1.1 layout rebuilt in the
project tree, and each fix went into the next.

* The first placement legalized the event gate beside RANGE_SEEN, 80 um from
  its target, because only the fillers in a window round each target were
  taken out and the drain had none there. CNT_EXPIRED's AND3x1 then drove
  the long net and read 218 ps of transition against 75 ps. Each cell now
  takes the nearest run of fillers that is wide enough for it, and the event
  gate landed 2.4 um from its target.
* With a NOR2x2 there, the event net east read 110 ps. A BUFx6f beside the
  gate now drives it, and no net breaks a limit.
* A general repair, with every start cell and net set dont_touch, took ten
  minutes (a quadratic search for the cells that it added), moved over 400
  start cells while it legalized its buffers and buffered start nets. It was
  replaced by a repair that may only size a new cell or put a delay cell
  before a new endpoint, with every other cell locked. In a scratch build
  with the hold margin raised to 30 ps it put two delay cells before the two
  scan inputs, which then read +39.4 and +33.1 ps at the fast corner, and
  moved nothing else. The sizing branch has not run on this design.
* One cell and one net of the ECO had the same name, and sign-off's netlist
  reader stopped in the rtl, structure, crossings and equiv checks. The
  names are now apart.
* The ECO's configuration listed the removed fillers under
  ``frozen.except``. The check counts no fillers, so the entry matched
  nothing and failed, and it was removed.
* The hand-off's check that its sign-off run read this layout matched files
  by name, and the ECO's run reads two DEFs of one name, the start and the
  final layout. It now matches the file at the same path.

Hand-off
--------

``make eco-handoff`` wrote the views from the ECO's layout with the
manifest of sign-off run signoff-9. Against release 1.1's manifest, the LEF,
``grade.tcl`` and ``write_grade.tcl`` are equal. The GDS, the netlist, both
Liberty views, both SPEF files, the three SDC files, the clock layer report
and the scan chain table changed. The SDC files changed only in their
reference pins, since the new register moved the mean clock arrival::

    vta.lef equal: c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648 against c5dcff50715882cc02f61f31ebcc75baa221aa93ed334b70c16d52f734c2f648

``make eco-handoff-check`` read every view back in a fresh session::

    timing func fast: worst setup slack 342.6 ps, worst hold slack 8.2 ps
    sdc capture fast: 0 unconstrained endpoints
    capture fast: no hold path passes them
    ports: the netlist's 995 ports equal those of the LEF, slow Liberty, fast Liberty, GDS labels, func slow netlist, func fast netlist, shift slow netlist, shift fast netlist, capture slow netlist, capture fast netlist
    outline: 229.230 x 152.820 um in the LEF and the GDS
    liberty: largest clock-to-output table value 968.37 ps slow, 590.93 ps fast
    handoff-check: 10 of 10 sessions read their views, 0 faults

Each Liberty view is written in a session with only its own corner loaded,
so the fast view carries the fast clock-to-output. ``make
eco-handoff-check-test`` named every fault of its damaged copies, and ``make
eco-equivalence`` proved the ECO's routed netlist equal to the patched copies,
as above. The steps took 32, 74, 109, 1 and 15 seconds.

What failed or went unchecked
-----------------------------

* The DRC deck judges 74 of the die's 368 windows in a draw. signoff-9 ran
  one draw, and ``signoff run signoff/vta_eco.toml --only drc --seed N``
  ran four more on the same layout after the release (N = 2 to 5, each with
  its own ``--out``). All five passed with no marker beyond those of a stock
  block. The draws can overlap, the windows outside them were not checked,
  and whether they held the six new cells was not determined.
* Macro figures are estimates, from typical-only views.
* The sizing branch of the ECO's repair has not run. The hold branch ran
  once, in a scratch build, as described above.
* The survivors of the mutant check are those of release 1.1 (15, 93 and
  106), and the unit checks catch 15 and 93 as before.
