# FROGFISH-VTA

The VTA is the sparse-voxel temporal alignment unit of an automotive
perception SoC. For each lidar tile it inserts the current frame's voxels
into a 1,024-slot hash table, moves every prior-frame voxel by the ego-motion
pose, merges it into its match by per-channel maximum or inserts it with its
age incremented, and drains the table to its output stream. It is one flat
ASAP7 block, top module `vta`, with eight SRAM macros, clocked at 800 MHz
(clk_core) with APB3 configuration on an asynchronous 100 MHz pclk.

![routed layout](runs/vta_layout.png)

**Status: signed off.** The sign-off command gave SIGNOFF PASS on the routed layout, and every own check passes. The figures below come from the layout built at
commit 7eb2b85 (run route-4) and its sign-off run signoff-3, unless a
row names another run. The RTL is frozen at commit 93b2fe8.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard tile (384 current, 384 prior voxels) | at most 2,000 cycles | 1,634 | signoff-3, bench run workload |
| clk_core setup, SS 0.63 V 100 C, OCV, aging derate | 800 MHz, slack at least 0 | +43.0 ps | signoff-3 |
| Hold, FF and every corner | slack at least 0 | +13.5 ps | signoff-3 |
| Shift mode, 100 MHz | slack at least 0 | setup +5,255 ps, hold +13.5 ps | signoff-3 |
| Transition | 75 ps data, 45 ps clock | 0 pins over; worst data 62.1 ps, clock 27.8 ps at TT | signoff-3 |
| Clock layers above the leaf buffers | M6 and M7 only, except pin access | 0 um below M6 away from pins | `make clock-layers` on route-4 |
| Static IR drop | at most 3% per rail | 1.11% VDD, 1.15% VSS | signoff-3 |
| SLVT share | at most 25% of cells | 5.8% of 59,413 | `make final-check` on route-4 |
| Outline | 3:2, west and east the short edges | 229.230 x 152.820 um, 1.500:1 | `make final-check` on route-4 |
| Starting utilization | 52% | 52.0% at the floorplan, 59.6% routed with fill left out | route-4 floorplan log, `make final-check` |
| Pin sides | west inputs, east output, north APB, clocks and scan | as required, none south | `make final-check` on route-4 |
| Scan | 16 chains, 0 to 14 on clk_core, 15 on pclk | 16 chains shift their pattern (74 to 576 flops) | `make scan-check` on route-4 |
| Reset | no control output unknown after reset | none | `make reset-check` |
| Signal and supply layers | signals M1 to M7, M8 and M9 for power | as required | signoff-3, routing |
| DRC | no class of error beyond a stock block's | 0 markers beyond a stock block's, in 74 sampled windows of 368 | signoff-3 |
| Cells | planned 50,000 | 29,597 synthesized, 59,413 routed | signoff-3, size |
| Mutants | 85% of all, 70% in control logic | 28 of 30 (93%), 19 of 20 (95%) | signoff-3 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.7% branches | signoff-3 |
| Power, workload at TT | reported | 54.4 mW | signoff-3 |

The design is flat, so its timing is signed off in one piece and no
flat-timing script across a hierarchy is needed. The synthesized design has
29,597 cells against the 50,000 planned, with the in-flight buffer at its
largest allowed depth (IFB_DEPTH 7); nothing was added to reach a size.

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants),
synthesis, the flow through detailed placement with its checks, the
equivalence proof of the placed netlist, the early sign-off run on the
placed layout, the floorplan and scan targets, the scan shift simulation and
the four-state reset check, each own check with a faulty input that it must
reject. In a clean clone it took 11 minutes on 15 cores.

| Target | Does |
|---|---|
| `make bench` | the testbench's twelve runs in Verilator |
| `make sim` | the same runs in the four-state simulator |
| `make model` | the two Murphi models of the table's ordering (not in CI, about 5 minutes) |
| `make cycle-model`, `make reference-check` | the cycle model and the reference model's own tests |
| `make synth`, `make synth-units` | synthesis, and the cell count by unit |
| `make place` | floorplan to detailed placement, a database after each stage |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock tree, global route, detailed route and fill, the ECO on the routed database, the final DEF and GDS |
| `make handoff` | the views for chip integration: GDS, LEF, Liberty at both corners, netlist, SPEF, SDC and the clock layer report |
| `make signoff` | every stage from the checkout to GDS, the sign-off command and the project's own checks |
| `make own-checks`, `make own-checks-test` | the own checks on the final layout, and each on its faulty input |

The project needs the `signoff` command (sign-off), the OpenROAD flow
scripts, the ASAP7 kit, Verilator, Yosys, KLayout and rumur (for
`make model`). The tools used for synthesis, placement and routing,
four-state simulation and equivalence, with their versions and the step
each runs, are listed in [tools/](tools/README.rst).

## Sign-off

Only the `signoff` command's SIGNOFF PASS signs the design off. The
project's own checks cover what the command does not measure: the scan
shift through every chain, the four-state reset run, the clock wiring by
layer, the SLVT share, and the outline, utilization and pin sides.

## Open and known weaknesses

- Nothing is pending in `signoff/pending`.
- The DRC deck judges a sample of the die's windows (74 of 368 in signoff-3);
  the other windows were not checked.
- Macro timing, power and IR drop rest on typical-only fakeram views and on
  the specification's macro power, so those figures are estimates.
- Two mutants survive the bench: a clock inversion inside the clock gate
  wrapper and one select bit of the feature operation queue, both at
  positions that the bench does not reach. A third control mutant is set
  aside by the sign-off command's own rule.
- The synthesized design has 29,597 cells against the 50,000 planned, with
  IFB_DEPTH at its maximum of 7.
- The power grid leaves one M2 rail beside key bank 2 without a via up for
  two strap pitches (a warning of the grid stage); the grid and IR checks
  pass.


## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking and derived budgets
- [doc/interface.rst](doc/interface.rst): the ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views
- [doc/design_review.rst](doc/design_review.rst): the review table of the plan
- [model/README.rst](model/README.rst): the table models and their findings
- [runs/README.rst](runs/README.rst): the table of runs and their records
