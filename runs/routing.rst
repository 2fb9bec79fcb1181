Routing and the first sign-off runs
===================================

The first routed layout (run route-1, commit 4929c38) went through the
clock tree, global and detailed routing, fill and the merged GDS. Its
sign-off run (signoff-1) was cut off before its end, and its reports were
not kept. The lines that it had printed by then passed slack (setup +33 ps,
hold +13.6 ps), electrical, clocks, placement, grid, LVS, macros and bench,
and failed three ways:

* parasitics: 608 nets under ``scan_en_branch*`` had no parasitics
* routing: two M4 spacing markers beside key banks 0 and 1 at y = 76.58 um
* rtl, structure, crossings, equiv, power, ir and gatesim stopped, because
  the routed netlist held a cell and a net both named ``scan_en_branch0``

The scan enable tree of the clock tree stage named each buffer like its
output net. The buffers now carry a ``_buffer`` suffix (commit 26ba7bf).

The two spacing markers came back in route-2 (commit 26ba7bf), where the
router's own check also ended with two violations::

    violation type: Metal Spacing
        srcs: net:_06822_ inst:g_bank\[0\].u_key_bank.u_macro
        bbox = (27.6680, 76.5600) - (27.6920, 76.6080) on Layer M4

The north key banks abutted the south ones. The lowest pin of a north bank,
``rd_out[0]``, lies 0.048 um above its lower edge, and M4 needs 0.072 um
from a shape as wide as the south bank's obstruction. The north banks now
stand two M4 tracks (0.096 um) higher (commit e2c8bd1), and route-3 finished
with no router violation.

Sign-off run signoff-2 on route-3 failed drc, exceptions and record::

    FAIL  drc          3 of 5 items passed, 2275 s
            fail rule/M6.W.2: 251 of 'Max. vertical width of M6 : 640nm' at (104.17, 127.28) ...
            fail rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    FAIL  exceptions   2 of 3 items passed, 2957 s
    ERROR record       0 of 1 items passed, 0 s

Both DRC rules came from the power grid's via stacks from M5 to M8, whose
full arrays gave M6 pads as tall as the 1.6 um M8 straps and two columns of
V7 in a 0.12 um strap. Each stack is now one column of four cuts (commit
c21a523), with M6 pads 0.288 um tall. The exceptions item failed because
the constraints were edited during the run, which moved the reasons away
from the lines that the run had read. The record item needs the run's
figures in ``runs/signoff.csv``, written by a run with ``--record``.

The flow's final report of route-3 also had three leaf clock buffers at
46.2 ps, over the 45 ps clock limit (sign-off's extraction gave 44.5 ps at
TT and passed them). Their driver, a BUFx8, fed leaves both north and south
of the macro band. The ECO stage (commit 5ec003d) steps such drivers up the
tree's buffer sizes on the routed database, and took this one to BUFx12f
(37.4 ps). On route-4, with the new via stacks, the net from the clk_core
pin to the root reached 46.0 ps. The ECO now puts a BUFx16f under the pin
(commit 7eb2b85), after which the flow reports no slew violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3, signoff-2
     - route-4, signoff-3
   * - Setup, slow corner, func (ps)
     - +31.9
     - +43.0
   * - Hold, fast corner (ps)
     - +12.4
     - +13.5
   * - Router violations
     - 0
     - 0
   * - DRC markers judged (sampled windows)
     - 281
     - 0 deck markers judged
   * - IR drop, worst rail
     - 0.54%
     - 1.15%
   * - Power, workload at TT
     - 54.3 mW
     - 54.4 mW

Sign-off run signoff-3 on route-4 (``signoff run signoff/vta.toml -j 8
--record``) passed every check, and wrote ``runs/signoff.csv``::

    PASS  crossings    8 of 8 items passed, 298 s
    PASS  equiv        6 of 6 items passed, 390 s
    PASS  electrical   13 of 13 items passed, 424 s
    PASS  slack        36 of 36 items passed, 431 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  coverage     3 of 3 items passed, 719 s
    PASS  routing      6 of 6 items passed, 1013 s
    PASS  bench        16 of 16 items passed, 1016 s
    PASS  power        4 of 4 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  mutants      2 of 2 items passed, 1800 s
    PASS  ir           2 of 2 items passed, 1844 s
    PASS  clocks       16 of 16 items passed, 2785 s
    SIGNOFF PASS vta: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make own-checks``) passed on route-4: 16 scan chains, the reset run, 0 um of trunk clock wiring below
M6 away from pins, SLVT at 5.8% of 59,413 cells, and the floorplan targets.

Not checked here: the DRC deck runs on a sample of the die's windows
(74 of 368 in signoff-2 and signoff-3), so rules outside those windows are not judged.
