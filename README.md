# FROGFISH-VTA

The VTA is the sparse-voxel temporal alignment unit of an automotive
perception SoC. For each lidar tile it inserts the current frame's voxels
into a 1,024-slot hash table, moves every prior-frame voxel by the ego-motion
pose, merges it into its match by per-channel maximum or inserts it with its
age incremented, and drains the table to its output stream. It is one flat
ASAP7 block, top module `vta`, with eight SRAM macros, clocked at 800 MHz
(clk_core) with APB3 configuration on an asynchronous 100 MHz pclk.

![placed design by unit](runs/vta_units.png)

The picture shows the placed design: the eight banks outlined, the cells
coloured by unit, and the pins (`make unit-picture`). The routed layout is in
[runs/vta_layout.png](runs/vta_layout.png).

**Status: signed off, release 1.2.** Release 1.2 adds STATUS[19]
EXPIRED_SEEN to release 1.1 by an ECO on its routed layout. A clean checkout
of commit a93533c gave SIGNOFF PASS in func, shift and capture in both
sign-off configurations, signoff-8 for release 1.1 rebuilt (`signoff/vta.toml`)
and signoff-9 for the ECO's layout (`signoff/vta_eco.toml`), and every own
check passed on the ECO's layout. The figures below come from signoff-9 and
the ECO's layout unless a row names another.

| Target | Limit | Measured | Shown by |
|---|---|---|---|
| Standard tile (384 current, 384 prior voxels) | at most 2,000 cycles | 1,634 | signoff-9, bench run workload on the patched copies |
| clk_core setup, SS 0.63 V 100 C, OCV, aging derate | 800 MHz, slack at least 0 (release 1.2: at least +24.7 ps) | +65.9 ps | signoff-9 |
| clk_core hold | slack at least 0 at SS and FF | +14.4 ps at SS, +8.2 ps at FF | signoff-9 |
| pclk, 100 MHz | slack at least 0 | met in every mode; the design's worst hold above is on clk_core | signoff-9 |
| Shift mode, 100 MHz | slack at least 0 | setup +4,995 ps, hold +14.4 ps at SS, +8.2 ps at FF | signoff-9 |
| Capture mode, 100 MHz | slack at least 0 | setup +5,236 ps, hold +14.4 ps at SS, +8.2 ps at FF | signoff-9 |
| Endpoints left untimed by the hand-off constraints with the kit's Liberty | none in any mode | 0 in func, shift and capture at both corners | `make eco-handoff-check`, release 1.2 |
| Prior voxel accepted at the west edge to its merge write | at most 12 cycles | 8 | RTL assertion `a_prior_latency`, in every bench run of signoff-9 |
| Drained slot's bank read to the east edge | at most 4 cycles | 3 | RTL assertion `a_drain_latency`, in every bench run of signoff-9 |
| Merge compare, select, bypass and macro write | one cycle | one cycle | `rtl/vta_merge.sv` forms the write data from the read data without a register; sign-off times that path in one cycle |
| Transition | 75 ps data, 45 ps clock | 0 pins over; clock 25.4 ps at TT | signoff-9 |
| Clock layers above the leaf buffers | M6 and M7 only, except pin access | 0 faults | `make clock-layers` on the ECO's layout, release 1.2 |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.94% VSS | signoff-9 |
| SLVT share | at most 25% of cells | 5.2% of 43,945 | `make final-check` on the ECO's layout, release 1.2 |
| Standard cells without tap, fill and decap cells | at most 48,000 (release 1.2) | 43,945 (release 1.1: 43,939) | `make final-check` on the ECO's layout, release 1.2 |
| Power, workload at TT | at most 52.0 mW (release 1.2) | 44.39 mW (estimate, see below; release 1.1: 44.39) | signoff-9 |
| Outline | 3:2, west and east the short edges | 229.230 x 152.820 um, 1.500:1, unchanged from release 1.1 | `make final-check` on the ECO's layout, release 1.2 |
| Die area (goal) | 34,300 to 35,100 um2 | 35,031 um2 | signoff-9 |
| Starting utilization | 52% | 51.9% in the held outline, 57.4% placed at the end (fill and decap cells left out) | floorplan log, `make final-check` |
| Pin sides | west inputs, east output, north APB, clocks and scan | as required, none south; LEF equal to release 1.1's | `make final-check`, `make eco-lef-check`, release 1.2 |
| Scan | 16 chains, 0 to 14 on clk_core, 15 on pclk | 16 chains shift their pattern (74 to 571 flops) | `make scan-check` on the ECO's layout, release 1.2 |
| Reset | no control output unknown after reset | none | `make eco-reset-check`, release 1.2 |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | as required | signoff-9 |
| DRC | no class of error beyond a stock block's | none, in 74 of 368 windows | signoff-9 |
| Cells | planned about 30,000 (limits 60,000) | 30,058 synthesized from the patched copies | signoff-9, size |
| Mutants | 85% of all, 70% in control logic | 29 of 30 (97%), 18 of 20 (90%) | signoff-9 |
| Coverage | 90% of lines and branches | 99.84% lines, 99.66% branches | signoff-9 |

The planned size is about 30,000 cells, corrected from the first synthesis,
and the sign-off limits hold 60,000. The release 1.1 RTL synthesizes to 29,661
cells with IFB_DEPTH at its maximum of 7, and nothing was added or cut to move
the count. The patched copies of release 1.2 synthesize to 30,058 cells; that
netlist serves the ECO's proofs, and the layout keeps release 1.1's cells with
six added. The layout adds buffers, trees, taps and decap cells, which
`make cell-report` accounts for by class and `make cell-causes` by cause
([runs/release_1_1.rst](runs/release_1_1.rst),
[runs/recovery.rst](runs/recovery.rst)). The design is flat,
so its timing is signed off in one piece and no flat-timing script across a
hierarchy is needed.

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
testbench with its unit checks, synthesis, the flow through detailed
placement with its checks, the equivalence proof of the placed netlist, the
early sign-off run on the placed layout, the floorplan and scan targets, the
scan shift simulation and the four-state reset check, each own check with a
faulty input that it must reject, and, on the release 1.2 patched copies,
the sign-off command's lock, design and bench checks of the ECO's
configuration and the testbench with its unit checks. In a clean clone with
an empty HOME its 15 steps passed in 6.1 minutes on 15 cores (at commit
c4b31dd, and the later commits change only documents).

| Target | Does |
|---|---|
| `make bench` | the testbench's twelve runs in Verilator, with the unit checks bound into the design |
| `make sim` | the same runs in the four-state simulator |
| `make model` | the two Murphi models of the table's ordering (not in CI, about 5 minutes) |
| `make cycle-model`, `make reference-check` | the cycle model and the reference model's own tests |
| `make synth`, `make synth-units` | synthesis, and the cell count by unit |
| `make place` | floorplan to detailed placement, a database after each stage |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route and fill, the ECO on the routed database, the final DEF and GDS |
| `make handoff` | the views for chip integration from the layout that its sign-off run read, with a manifest |
| `make handoff-check`, `make clock-figures`, `make worst-paths` | each view read back in a fresh session; clock insertion delay and port-group skew; the worst paths of each check |
| `make cell-report`, `make unit-picture`, `make decap-cap` | the routed cells by the stage that added them; the placed design by unit; the decap cells' capacitance |
| `make cell-causes` | the hold, setup and placement repair cells by what each serves, on the flow's results or on those that `CELL_RESULTS` names |
| `make output-stage`, `make hold-margin` | each east output's distance and net span to its register at three stages; the flow's hold slack per endpoint against a sign-off run of the same layout, with the repair margin it gives |
| `make equivalence` | the proof of the placed netlist against the RTL |
| `make signoff` | every stage from the checkout to GDS, the sign-off command and the project's own checks |
| `make own-checks`, `make own-checks-test` | the own checks on the final layout, and each on its faulty input |
| `make eco-sources`, `make eco-bench`, `make eco-synth` | release 1.2: the patches applied to copies, the testbench on them, and their synthesis |
| `make eco-layout`, `make eco-start-check` | release 1.2: the ECO stage on the rebuilt release 1.1 database, and that database held to the release |
| `make eco-signoff`, `make eco-own-checks` | release 1.2: the ECO's sign-off run and the own checks on its layout (`make signoff` runs both configurations) |
| `make eco-handoff`, `make eco-handoff-check`, `make eco-lef-check`, `make eco-equivalence`, `make eco-picture` | release 1.2: the views from the ECO's layout, their read back, the LEF against release 1.1's, the proof of the ECO's netlist against the patched copies, and the picture of the new cells |

The project needs the `signoff` command (sign-off), the OpenROAD flow
scripts, the ASAP7 kit, OpenSTA, Verilator, Yosys, KLayout, ngspice (for
`make decap-cap`) and rumur (for
`make model`). The tools used for synthesis, placement and routing,
four-state simulation and equivalence, with their versions and the step
each runs, are listed in [tools/](tools/README.rst).

## Release 1.2

Release 1.2 is commit a93533c, built from a clean checkout with the locked
limits beside it: `make signoff SIGNOFF_ARGS=--record`, which rebuilt release
1.1 to GDS and signed it off (signoff-8), applied the patches, ran the ECO
stage on that database and signed off its layout (signoff-9), then
`make eco-handoff`, `make eco-handoff-check`, `make eco-handoff-check-test`,
`make eco-lef-check` and `make eco-equivalence`. The record is
[runs/release_1_2.rst](runs/release_1_2.rst).

Integration asked for a sticky flag of expired drops, so that software no
longer reads CNT_EXPIRED after every tile. STATUS[19] EXPIRED_SEEN is set by
every slot that the drain drops as expired and cleared by writing 1, with the
precedence and resets of bits 16 to 18 (*VTA ports and registers*, section
*STATUS*). Release 1.1 reads it as 0. Its rules were reviewed against the
specification before the change was made ([doc/design_review.rst](doc/design_review.rst)).

The change is an ECO. `rtl/`, `tb/` and the flow scripts are those of release
1.1, so `make final` rebuilds its database, and `make eco-start-check` shows
that the rebuilt netlist and DEF equal the release's and the GDS differs only
in its record dates. The RTL and testbench changes are patches in `eco/`,
applied to copies. The ECO stage maps the new register and five gates by
hand into free sites, the register and its gates beside the STATUS registers
and the event gate with its buffer beside CNT_EXPIRED's enable logic in the
drain. It clocks the register from
RANGE_SEEN's clock leaf, stitches it into scan chain 9 after RANGE_SEEN, and
routes the 16 nets whose pins changed. Its configuration holds ports, pins,
pin order, outline and placement to the rebuilt release 1.1 layout.

| | Release 1.1 | Release 1.2 |
|---|---|---|
| Cells added, removed, resized, moved | the start | 6, 0, 0, 0 (fillers: 36 out, 4 in) |
| Nets rerouted | the start | 17 |
| Clock tree buffers | 732 | 732, none moved or resized |
| Standard cells without tap, fill and decap cells | 43,939 | 43,945 |
| Scan chain 9 | 570 flops | 571 flops, scan out inverted |
| Setup slack, func, SS | +65.9 ps | +65.9 ps |
| Hold slack, SS and FF | +14.4 ps, +8.4 ps | +14.4 ps, +8.2 ps |
| Power, workload at TT | 44.39 mW | 44.39 mW |
| LEF abstract | the start | equal byte for byte |

For integration the GDS, netlist, Liberty views, SPEF, SDC, clock layer report
and scan chain table change, and the LEF abstract stays as it was
([doc/integration.rst](doc/integration.rst)).

## Release 1.1

Release 1.1 is commit 0c14e7c, built from a clean checkout with the locked
limits beside it: `make signoff SIGNOFF_ARGS=--record` (sign-off run
signoff-7: SIGNOFF PASS, 28 checks passed, lock among them, with the locked
testbench), then `make handoff` and `make handoff-check`. It takes back area
and power at the same clock, outline, grade and pin sides. The record is
[runs/release_1_1.rst](runs/release_1_1.rst), and the causes that each change
answers were recorded first in [runs/recovery.rst](runs/recovery.rst).

| | Release 1.0.1 | Release 1.1 |
|---|---|---|
| Standard cells without tap, fill and decap cells | 60,504 | 43,939 |
| Hold repair cells | 5,559 | 702 |
| Buffers kept from timing-driven global placement | 13,780 | 0 |
| Power, workload at TT (clock, registers, combinational, banks) | 54.46 mW (2.35, 3.79, 3.67, 44.65) | 44.39 mW (2.19, 4.63, 2.73, 34.85) |
| Setup slack, func, SS | +24.7 ps | +65.9 ps |
| Hold slack, SS and FF | +26.4 ps, +13.9 ps | +14.4 ps, +8.4 ps |

Changed, and why:

- Each bank's clock passes a clock gate opened by its select, because a
  macro's clock pin draws its energy at every edge. The banks draw 9.8 mW
  less. The bench replaces a bank's read data by a random word after an
  unselected cycle, so a consumer of held data fails.
- The feature operation queue has the five places that its derived bound
  needs (30 flops fewer, and mutant 22's site is gone). The pose transform
  reduces each axis with carry-save compressors and adds only the 13 upper
  bits in its last stage, so its paths, the worst after the output port in
  release 1.0.1, reach placement with over 100 ps to spare. The latency stays
  8. Both changes and the gates were reviewed against the specification
  first ([doc/design_review.rst](doc/design_review.rst)).
- Every m_out register stands at its pin (longest register to pin span
  304.6 um before, 24.6 um after), since the east column region had pushed
  the port, clock and scan enable buffers to its ends.
- Flops with two loads or more are SDFHx4, since the placement repair may
  not size scan flops and built buffer trees behind SDFHx1, and global
  placement keeps none of its own buffers.
- Scan chains follow the clock tree's leaf nets, each corner is timed with
  its own derates in the flow, and the hold margin is derived from sign-off.
- The outline is held by the flow, the decap cells follow the new power, and
  the ECO keeps the decap cells when it resizes a clock driver.

## Release 1.0.1

Release 1.0.1 is commit 2eb4969, built from a clean checkout with the locked
limits beside it: `make signoff SIGNOFF_ARGS=--record` (sign-off run
signoff-6: SIGNOFF PASS, 28 checks passed, lock among them), then
`make handoff`, `make handoff-check` and `make handoff-check-test`. The RTL
and the layout are those of release 1.0. The record is
[runs/release_1_0_1.rst](runs/release_1_0_1.rst). Changed since 1.0, and why:

- Capture mode (scan_en 0, test_mode 1, both clocks at 10 ns from the
  tester) is constrained and signed off at both corners, because a capture
  cycle was untimed. The flow repairs hold against func with scan_en free,
  which covers func and shift. Capture differs only in test_mode, and the
  logic that test_mode reaches passes only the reset pins in capture, which
  have no hold check. The read back shows that no capture hold path passes
  that logic.
- Shift sets scan_en's 1 on the scan flops' enable pins instead of the port.
  At the port it held the clock gates' test pins at 1, where the kit's clock
  gate model passes no rising edge, and 6,216 gated flops went untimed with
  the kit's Liberty. Now every endpoint of every mode is timed with it.
- The hand-off SDC of each mode (func, shift, capture) reads with the kit
  and the views alone: the port budgets count from reference pins found on
  the routed layout, and the grade file sits beside them. The 1.0 views
  needed the sign-off command's helper.
- The GDS no longer holds layers 31/0 and 32/0. The kit's stream settings
  drew the DEF's placement blockages and output stage region there, outside
  its layer map.
- Three unit checks, bound into the design by `make bench`, catch mutants 15
  and 106 and assert the feature operation queue's bound of five operations,
  which keeps mutant 22 out of reach. The sign-off's mutant count is
  unchanged (28 of 30, 19 of 20), because its bench may not reach inside the
  design and none of the three changes an output.

## Release 1.0

Release 1.0 is commit d1573d9, built from a clean checkout with
`make signoff SIGNOFF_ARGS=--record` and `make handoff` (sign-off run
signoff-5: SIGNOFF PASS, 27 checks passed). `make handoff` writes, from the
layout that its sign-off run read, the GDS, the LEF abstract, a Liberty view
of func at the slow and at the fast corner, the routed netlist with its scan
chains, the SPEF of each corner, the SDC of func and shift, the grade script
with its grade file, the clock layer report, the scan chain table and a
manifest with each file's SHA-256. `make handoff-check` read each view back
in a fresh session with no fault, and `make clock-figures` gives the clock
insertion delay and port-group skew in
[doc/integration.rst](doc/integration.rst). The record is
[runs/release.rst](runs/release.rst).

Closed in this release: the die area goal, the power grid warning beside key
banks 2 and 3 (with a supply check that stops on a rail without a via up),
the clk_core root buffer and clock driver sizing in the tree stage (the ECO
changes nothing), decap cells before detailed routing with fillers alone
after it, and the hand-off views with their read-back.

## Sign-off

Only the `signoff` command's SIGNOFF PASS signs the design off. The
project's own checks cover what the command does not measure: the scan
shift through every chain, the four-state reset run, the clock wiring by
layer, the SLVT share and the standard cell count, and the outline,
utilization and pin sides.

## Open and known weaknesses

- Nothing is pending in `signoff/pending`, for either configuration.
- The DRC deck judges a sample of the die's windows, 74 of 368 in each run.
  The ECO's layout passed five draws, signoff-9's and four more with
  `--seed` 2 to 5 (runs/release_1_2.rst). The draws can overlap, the windows
  outside them were not checked, and whether they held the six new cells was
  not determined.
- Macro timing, power and IR drop rest on typical-only SRAM views and on the
  specification's macro power, so those figures are estimates. The GDS holds
  the macros as empty cells, since the kit has no layout for them.
- Three mutants survive the sign-off's bench in signoff-8 and signoff-9: a
  clock inversion in one clock gate of the in-flight buffer (15), the
  drain's read valid held at 1 (93), and a merge unit's address held through
  a forwarding hit (106). The unit checks of `make bench` and
  `make eco-bench` catch 15 and 93; 106 breaks no rule of the design, and no
  check was written for it. No formal proof closed. The unit checks reach
  inside the design, so the sign-off's bench cannot hold them. The feature
  operation queue's bound is simulated at IFB_DEPTH = 7 only.
- The ECO stage's repair can size a new cell or put a delay cell before a new
  endpoint. The release needed neither. The delay cell branch ran once, in a
  scratch build with a raised hold margin, and the sizing branch has not run.
- Capture hold is not repaired against capture's own constraints. It is
  covered because capture adds no hold path, which the read back shows on
  the routed netlist at both corners.
- Only orientation R0 has been checked.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review table of the plan
- [model/README.rst](model/README.rst): the table models and their findings
- [runs/README.rst](runs/README.rst): the table of runs and their records
