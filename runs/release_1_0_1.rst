Release 1.0.1
=============

Release 1.0.1 was built from a clean clone of commit 2eb4969 with an empty
build folder and the locked limits beside it: ``make signoff
SIGNOFF_ARGS=--record OWN_THREADS=12``, then ``make handoff``, ``make
handoff-check``, ``make handoff-check-test`` and ``make clock-figures`` in
the same checkout. ``make signoff`` took 21.0 minutes on 15 cores, 18.0 of
them in the sign-off command (run signoff-6). The RTL, the flow settings and
the layout are those of release 1.0. Only the GDS stream settings changed,
so the layout figures repeat those of signoff-5.

Changes
-------

Capture mode (scan_en 0, test_mode 1, both clocks at 10 ns) has constraints
of its own and is signed off. Its case values and exceptions are in *VTA
specification*, section *Modes*. The locked limits now give clk_core 10 ns
in shift and capture, and the configuration gives capture the functional
port budgets, with 4.0 ns on the scan ports.

Shift set scan_en to 1 at its port in release 1.0. The value also reached
the test pins of the clock gates. With the kit's Liberty, OpenSTA then
propagates no clock through ``ICGx1_ASAP7_75t_R`` to GCLK, and the 6,216
gated flops went untimed. The cell's state table and its GCLK arcs depend
on SE, and the fall arcs in the kit's slow libraries carry these
conditions::

    timing_type : combinational_fall;
    when : "(ENA) + (!ENA * SE)";
    ...
    timing_type : combinational_fall;
    when : "(!ENA * !SE)";

Shift now sets the value on the enable pins of the 8,698 scan flops, and the
clock gates see scan_en as an input under the 4.0 ns scan budget. The
shift setup slack fell from +5.23 ns to +4.55 ns, because the new worst path
runs from scan_en through 27 cells of the scan enable tree to the test pin
of a clock gate in the in-flight buffer. The verdict is unchanged.

The hand-off SDC of each mode is written from the project's constraints with
the port budget references resolved on the routed layout: one register clock
pin for each clock and corner, found with sign-off's parasitics in a session
for each mode and corner. The pins agree with those that sign-off chose (for
example ``u_apb.rdata[20]$_DFFE_PP_/CLK`` for pclk at SS in shift). The read
back now sources nothing outside the views and fails on any warning.

The GDS held the DEF's placement blockages on layer 31/0 (4 shapes, the
mouths of the two feature channels) and its output stage region on 32/0 (1
shape, the east column). The kit's stream settings produce both, on layers
that its layer map does not name. The flow now streams with a run-time copy
of those settings that leaves them out, and the read back fails on any layer
outside the kit's map.

Sign-off and own checks
-----------------------

::

    signoff-run          pass   1077 s  SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    bench                pass     12 s  12 passed, 0 failed
    scan-check           pass      4 s  SCAN PASS
    reset-check          pass      1 s  RESET PASS
    clock-layers         pass      1 s  0 clock wiring faults
    final-check          pass      2 s  pass SLVT cells 6.6% of standard cells, at most 25%
    scan-check-test      pass      3 s  scan-check-test: the cut chain is caught
    reset-check-test     pass      0 s  reset-check-test: the register without reset is caught
    clock-layers-test    pass      1 s  clock-layers-test: the good case passes and the trunk on M4 is caught
    final-check-test     pass      1 s  final-check-test: the SLVT share is caught
    10 passed, 0 failed

The lock item passed (2 of 2). The record item is not applicable with
--record, which wrote ``runs/signoff.csv``. Slack by mode, clock and corner
in signoff-6, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core setup SS
     - clk_core setup FF
     - clk_core hold SS
     - clk_core hold FF
     - pclk setup SS
     - pclk hold SS
     - pclk hold FF
   * - func
     - +0.0247
     - +0.2858
     - +0.0264
     - +0.0139
     - +5.2346
     - +0.0397
     - +0.0151
   * - shift
     - +4.5487
     - +5.2965
     - +0.0264
     - +0.0139
     - +5.2346
     - +0.0397
     - +0.0151
   * - capture
     - +5.5618
     - +5.7790
     - +0.0264
     - +0.0139
     - +5.2346
     - +0.0397
     - +0.0151

Capture's worst setup path overall is pclk's (+5.235 ns at SS, +5.484 ns at
FF). The recorded figures moved where the new mode and the shift case values
add checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5
     - signoff-6
   * - timed_endpoints
     - 37,991
     - 57,019
   * - exceptions
     - 10
     - 12
   * - excepted_endpoints
     - 1,714
     - 3,270

Mutants stayed at 28 of 30 and 19 of 20, with 15, 22 and 106 surviving, as
*Closure against the limits of RTL freeze* explains. The unit checks that
catch 15 and 106 run in ``make bench``.

Read back
---------

``make handoff-check`` read each view once in a fresh session::

    sdc func slow: 0 unconstrained endpoints
    timing func slow: worst setup slack 24.6 ps, worst hold slack 26.4 ps
    sdc shift slow: 0 unconstrained endpoints
    timing shift slow: worst setup slack 4548.8 ps, worst hold slack 26.4 ps
    sdc capture slow: 0 unconstrained endpoints
    capture slow: test_mode reaches 3 cells past its buffers: u_apb.u_core_reset_sync.u_bypass, u_apb.u_preset_sync.u_bypass, u_core_reset.u_bypass
    capture slow: no hold path passes them
    timing capture slow: worst setup slack 5234.6 ps, worst hold slack 26.4 ps
    timing func fast: worst setup slack 286.1 ps, worst hold slack 13.9 ps
    timing shift fast: worst setup slack 5296.2 ps, worst hold slack 13.9 ps
    capture fast: no hold path passes them
    timing capture fast: worst setup slack 5484.2 ps, worst hold slack 13.9 ps
    gds: 46 kit layers: M7, M6, V6, M5, M4, V4, V5, M3, V3, M2, M1, ...
    ports: the netlist's 995 ports equal those of the LEF, slow Liberty, fast Liberty, GDS labels, func slow netlist, ...
    handoff-check: 10 of 10 sessions read their views, 0 faults

With the kit's stock Liberty, func, shift and capture each have 0
unconstrained endpoints at both corners.

The same read back on the release 1.0 views, outside CI, failed as it
should::

    FAIL netlist: vta_func.sdc: Error: vta_func.sdc, 86 the constraints source /opt/signoff/sdc.tcl, which is not a hand-off view
    FAIL netlist: vta_shift.sdc: Error: vta_shift.sdc, 86 the constraints source /opt/signoff/sdc.tcl, which is not a hand-off view
    FAIL netlist: vta_capture.sdc: Error 340: vta_capture.sdc line 1, cannot open '.../vta_capture.sdc'.
    FAIL gds: layers outside the kit's map: 31/0 (4 shapes in vta), 32/0 (1 shapes in vta)

Those sessions stop at the helper, before ``check_setup``. ``make
handoff-check-test`` therefore also reads a copy whose shift constraints set
scan_en at the port as release 1.0 did, along with the other faults::

    FAIL netlist: vta_func.sdc: Error: vta_func.sdc, 1 the constraints source /opt/signoff/sdc.tcl, which is not a hand-off view
    FAIL netlist: check_setup in shift at the slow corner: Warning: There are 6234 unconstrained endpoints.
    FAIL netlist: capture at the slow corner has hold paths through u_apb.u_preset_sync.u_bypass, u_core_reset.u_bypass, which func and shift do not time
    FAIL gds: layers outside the kit's map: 31/0 (1 shapes in vta)
    FAIL netlist: vta_func.sdc gives 1 warnings or errors, first: Warning 366: vta_func.sdc line 185, port 'no_such_port' not found.

The copy finds 6,234 untimed endpoints rather than release 1.0's 6,216,
because its other constraints are those of this release. In the capture
fault the reset's hold exception is removed. The check then finds hold paths
from the reset pins through two of the three selects. The third
(``u_apb.u_core_reset_sync``) carries rst_core_n, which is timed against
clk_core, into pclk flops, so the hold exception between the two clocks
still covers it.

Clock figures and worst paths
-----------------------------

``make clock-figures`` gave the figures of release 1.0 again (clk_core
300.0 to 406.8 ps at SS and 172.9 to 240.9 ps at FF, pclk 72.2 to 88.5 ps at
SS), since the layout is the same. ``make worst-paths`` stopped in release
1.0.1's checkout: the read back refused the project's grade file, which the
build exports through VTA_GRADE. The target now leaves VTA_GRADE out (commit
after the release), and it was run with that change on the release views.
The worst setup path is u_drain.o_data[163] to m_out_tdata[163] (+24.6 ps,
18 cells, 304.6 um). In shift it is scan_en to the probe gate of in-flight
entry 0 (+4.55 ns, 27 cells, 552.3 um).

Not run
-------

The DRC deck judged one draw of 74 of the 368 windows. The models were not
run again, since the RTL did not change. Only orientation R0 has been
checked.
