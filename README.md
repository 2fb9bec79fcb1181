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

**Status: signed off, release 1.0.1.** A clean checkout of commit 2eb4969
gave SIGNOFF PASS in sign-off run signoff-6 (func, shift and capture), and
every own check passed. The figures below come from that run unless a row
names another. The layout is that of release 1.0 (signoff-5).

| Target | Limit | Measured | Shown by |
|---|---|---|---|
| Standard tile (384 current, 384 prior voxels) | at most 2,000 cycles | 1,634 | signoff-6, bench run workload |
| clk_core setup, SS 0.63 V 100 C, OCV, aging derate | 800 MHz, slack at least 0 | +24.7 ps | signoff-6 |
| clk_core hold | slack at least 0 at SS and FF | +26.4 ps at SS, +13.9 ps at FF | signoff-6 |
| pclk, 100 MHz | slack at least 0 | setup +5,235 ps, hold +39.7 ps at SS and +15.1 ps at FF | signoff-6 |
| Shift mode, 100 MHz | slack at least 0 | setup +4,549 ps, hold +26.4 ps at SS and +13.9 ps at FF | signoff-6 |
| Capture mode, 100 MHz | slack at least 0 | setup +5,235 ps (pclk; clk_core +5,562 ps), hold +26.4 ps at SS and +13.9 ps at FF | signoff-6 |
| Endpoints left untimed by the hand-off constraints with the kit's Liberty | none in any mode | 0 in func, shift and capture at both corners | `make handoff-check`, release 1.0.1 |
| Prior voxel accepted at the west edge to its merge write | at most 12 cycles | 8 | RTL assertion `a_prior_latency`, in every bench run of signoff-6 |
| Drained slot's bank read to the east edge | at most 4 cycles | 3 | RTL assertion `a_drain_latency`, in every bench run of signoff-6 |
| Merge compare, select, bypass and macro write | one cycle | one cycle | `rtl/vta_merge.sv` forms the write data from the read data without a register; sign-off times that path in one cycle |
| Transition | 75 ps data, 45 ps clock | 0 pins over; worst data 64.3 ps at SS, clock 24.9 ps at TT | signoff-6 |
| Clock layers above the leaf buffers | M6 and M7 only, except pin access | 0 faults | `make clock-layers`, release |
| Static IR drop | at most 3% per rail | 1.10% VDD, 1.14% VSS | signoff-6 |
| SLVT share | at most 25% of cells | 6.6% of 60,504 | `make final-check`, release |
| Outline | 3:2, west and east the short edges | 229.230 x 152.820 um, 1.500:1 | `make final-check`, release |
| Die area (goal) | 34,300 to 35,100 um2 | 35,031 um2 | signoff-6 |
| Starting utilization | 52% | 52.0% at the floorplan, 59.8% placed at the end (fill and decap cells left out) | floorplan log, `make final-check` |
| Pin sides | west inputs, east output, north APB, clocks and scan | as required, none south | `make final-check`, release |
| Scan | 16 chains, 0 to 14 on clk_core, 15 on pclk | 16 chains shift their pattern (74 to 576 flops) | `make scan-check`, release |
| Reset | no control output unknown after reset | none | `make reset-check`, release |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | as required | signoff-6 |
| DRC | no class of error beyond a stock block's | none, in 74 of 368 windows, and in five draws on the same layout in release 1.0 | signoff-6; signoff-5 and `--only drc --seed 2` to `5` |
| Cells | planned about 30,000 (limits 60,000) | 29,597 synthesized | signoff-6, size |
| Mutants | 85% of all, 70% in control logic | 28 of 30 (93%), 19 of 20 (95%) | signoff-6 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | signoff-6 |
| Power, workload at TT | reported | 54.5 mW (estimate, see below) | signoff-6 |

The planned size is about 30,000 cells, corrected from the first synthesis,
and the sign-off limits hold 60,000. The synthesized design has 29,597 cells
with IFB_DEPTH at its maximum of 7, and nothing was added or cut to move the
count. The layout adds buffers, trees, taps and decap cells, which
[runs/cells.rst](runs/cells.rst) accounts for by class. The design is flat,
so its timing is signed off in one piece and no flat-timing script across a
hierarchy is needed.

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
testbench with its unit checks, synthesis, the flow through detailed
placement with its checks, the equivalence proof of the placed netlist, the
early sign-off run on the placed layout, the floorplan and scan targets, the
scan shift simulation and the four-state reset check, each own check with a
faulty input that it must reject. In a clean clone with an empty HOME its 13
steps passed in 4.9 minutes on 15 cores (at commit 0328dd6).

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
| `make equivalence` | the proof of the placed netlist against the RTL |
| `make signoff` | every stage from the checkout to GDS, the sign-off command and the project's own checks |
| `make own-checks`, `make own-checks-test` | the own checks on the final layout, and each on its faulty input |

The project needs the `signoff` command (sign-off), the OpenROAD flow
scripts, the ASAP7 kit, OpenSTA, Verilator, Yosys, KLayout, ngspice (for
`make decap-cap`) and rumur (for
`make model`). The tools used for synthesis, placement and routing,
four-state simulation and equivalence, with their versions and the step
each runs, are listed in [tools/](tools/README.rst).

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
layer, the SLVT share, and the outline, utilization and pin sides.

## Open and known weaknesses

- Nothing is pending in `signoff/pending`.
- The DRC deck judges a sample of the die's windows, 74 of 368 in each run.
  Five draws ran on the release 1.0 layout, which release 1.0.1 keeps, and
  signoff-6 judged one more; they can overlap, and the windows outside them
  were not checked.
- Macro timing, power and IR drop rest on typical-only SRAM views and on the
  specification's macro power, so those figures are estimates. The GDS holds
  the macros as empty cells, since the kit has no layout for them.
- Three mutants survive the sign-off's bench: a clock inversion in one clock
  gate of the in-flight buffer, one bit of the last place of the feature
  operation queue, and a merge read of bank 1 on a forwarding hit. None
  changes an output, and no formal proof closed. The unit checks of
  `make bench` catch the first and the third; the second sits in a queue
  place that the specification's bound of five never fills, and a later
  release can drop places 5 and 6 ([runs/closure.rst](runs/closure.rst)).
  The unit checks reach inside the design, so the sign-off's bench cannot
  hold them. The bound of five is derived for IFB_DEPTH = 7, and mutant 15
  is first caught at a falling edge during reset, where every gate is
  forced on.
- Capture hold is not repaired against capture's own constraints. It is
  covered because capture adds no hold path, which the read back shows on
  the routed netlist at both corners.
- The timing-driven placement's repair is the largest class of added cells
  (13,780 in the routed layout). Three changes at its cause were tried and
  none was kept ([runs/cells.rst](runs/cells.rst)).
- The flow's own timing of the routed layout reads the output ports about
  25 ps more harshly than sign-off does.
- Only orientation R0 has been checked.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review table of the plan
- [model/README.rst](model/README.rst): the table models and their findings
- [runs/README.rst](runs/README.rst): the table of runs and their records
