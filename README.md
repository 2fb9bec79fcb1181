# FROGFISH-VTA

The VTA is the sparse-voxel temporal alignment unit of an automotive
perception SoC. For each lidar tile it inserts the current frame's voxels
into a 1,024-slot hash table, moves every prior-frame voxel by the ego-motion
pose, merges it into its match by per-channel maximum or inserts it with its
age incremented, and drains the table to its output stream. It is one flat
ASAP7 block, top module `vta`, with eight SRAM macros, clocked by clk_core
with APB3 configuration on an asynchronous 100 MHz pclk. It comes as an
800 MHz grade (release 1.4 with its metal-only change 1.4.1), a 937.5 MHz
grade in the same footprint (release 1.3), a smaller 800 MHz derivative
with four in-flight entries, `vta-lite` (release 1.5), and an 800 MHz
derivative whose key words carry a single-error-correcting code, `vta-ecc`
(release 1.6.1, laid out again in release 1.6's footprint).

![placed design by unit](runs/vta_units.png)

The picture shows the placed design of release 1.1, the cells coloured by
unit (`make unit-picture`). The routed layouts are in
[runs/ecc_layout.png](runs/ecc_layout.png) (release 1.6.1, its check stage's
region in grey under the key block),
[runs/lite_layout.png](runs/lite_layout.png) (release 1.5),
[runs/spare_layout.png](runs/spare_layout.png) (release 1.4),
[runs/metal_change.png](runs/metal_change.png) (release 1.4.1) and
[runs/fast_layout.png](runs/fast_layout.png) (release 1.3).

**Status: release 1.6.1 is not signed off.** vta-ecc's layout of release
1.6.1 misses its power goal of 45.50 mW (46.08 mW in signoff-41,
`signoff/pending`); every other check of its sign-off and all its own checks
passed. The release build, one `make signoff SIGNOFF_ARGS=--record` in a
clean clone of commit 44c2439 (242.7 minutes), gave SIGNOFF PASS for vta,
vta-eco, vta-fast, vta-spare and vta-lite with their release 1.6 figures
(signoff-35 to -38 and -40), and release 1.6's rebuilt layout equals its
record. It did not end clean: three moved CI steps failed on a fault of the
build's own scripting, fixed since in 73d8a0e, so release 1.4.1's part did
not run, and vta-ecc's hand-off refused its OPEN run, which it now takes,
untried (see [runs/release_1_6_1.rst](runs/release_1_6_1.rst)). Releases 1.1
to 1.6 stay signed off by the release 1.6 build of commit 1bb4b30
(signoff-28 to -34). The columns give each product's current release;
vta-ecc's figures are signoff-41's and its part's own checks. Earlier
figures are in the run records.

| Target | Limit | 800 MHz, 1.4.1 | 937.5 MHz, 1.3 | vta-lite, 1.5 | vta-ecc, 1.6.1 |
|---|---|---|---|---|---|
| clk_core setup, SS, OCV, aging | at least 0 at 1.25 or 1.066 ns; +24.7 ps from 1.4, +110 ps for the derivatives | +100.7 ps | +42.6 ps | +122.9 ps | +142.8 ps |
| Hold, SS and FF, every mode | at least 0 | +9.4, +8.0 ps | +13.6, +7.8 ps | +12.1, +9.6 ps | +8.4, +3.7 ps |
| Shift and capture setup, 100 MHz | at least 0 | +5,226, +5,226 ps | +5,078, +5,262 ps | +5,196, +5,244 ps | +5,230, +5,325 ps |
| Standard tile | 2,000 cycles (vta-lite 2,400) | 1,634 | 1,634 | 1,928 | 1,651 |
| Latencies: merge write, drain, merge | 12, 4 and one cycle | 8, 3, one | 8, 3, one | 8, 3, one | 8, 3, one |
| Untimed endpoints with the hand-off SDC | none, every mode and corner | 0 | 0 | 0 | not reached (hand-off refused the OPEN run) |
| Transition, clock wiring below M6 | 75/45 ps; none but pin access | met; 0 | met; 0 | met; 0 | met; 0 |
| Static IR drop, worst rail | at most 3% | 0.94% | 1.01% | 0.88% | 0.96% |
| SLVT share | at most 25% | 7.1% | 6.8% | 6.4% | 5.7% |
| Standard cells, without tap, fill, decap, spares | 48,000; 52,000; vta-lite fewer than 43,924, vta-ecc 46,000 | 43,924 | 44,504 | 39,267 | 43,112 |
| Spare cells | 1% to 3%, as planned | 1,144 (2.60%), 7 used | none | 1,144 (2.91%) | 1,144 (2.65%) |
| Power, TT workload (estimate) | 52.0, 56.0; vta-lite 45.16, vta-ecc 45.50 mW | 45.16 mW | 46.84 mW | 43.98 mW | **46.08 mW, over its goal** (pending) |
| Die | 3:2; vta-lite 34,000 to 34,800, vta-ecc 35,400 to 36,300 um2 | 229.230 x 152.820 um | the same | 226.800 x 151.200 um (34,292 um2) | 231.660 x 154.440 um (35,778 um2), release 1.6's |
| Scan, reset, equivalence | 16 chains; no unknown output; proved | met | met | met | met |
| DRC | no class beyond a stock block's | 0, five draws | 0, five draws | 0, five draws | 0, five draws |
| Mutants, coverage | 85% and 70%; 90%; derivatives at 1.4.1's levels | 29/30, 17/20; 99.8% | 29/30, 18/20; 99.8% | 28/30, 16/20 (pending); 99.8% | 28/30, 17/20; 99.57% (pending) |

## Releases

| Release | Commit | What | Record |
|---|---|---|---|
| 1.0 | d1573d9 | first sign-off at the limits of RTL freeze | [runs/release.rst](runs/release.rst) |
| 1.0.1 | 2eb4969 | capture mode, hand-off constraints that read with the kit alone | [runs/release_1_0_1.rst](runs/release_1_0_1.rst) |
| 1.1 | 0c14e7c | area and power recovered at the same clock and outline | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | a93533c | STATUS[19] EXPIRED_SEEN by a functional ECO on release 1.1's layout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 63a7dbc | the 937.5 MHz grade of release 1.2, in its footprint | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 31e6cf4 | a new 800 MHz base with spare cells and release 1.3's refusal window | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.4.1 | ece8688 | saturating error counters, a metal-only change of release 1.4 | [runs/release_1_4_1.rst](runs/release_1_4_1.rst) |
| 1.5 | a955ac5 | the four-entry derivative vta-lite, a new base in a 2.1% smaller outline | [runs/release_1_5.rst](runs/release_1_5.rst) |
| 1.6 | 1bb4b30 | the key-protected derivative vta-ecc, 256x34 key banks with a single-error-correcting code, a new base in its own outline | [runs/release_1_6.rst](runs/release_1_6.rst) |
| 1.6.1 | 44c2439 | vta-ecc laid out again in release 1.6's footprint: the placement start traced, the check stage held under the key block, 4,797 fewer standard cells; power over its goal (pending), release build not ended clean | [runs/release_1_6_1.rst](runs/release_1_6_1.rst) |

Each release after 1.1 is built from patched copies of `rtl/` and `tb/`,
so every earlier release still rebuilds: `eco/` (1.2), `fast/` (1.3),
`spare/` (1.4), `metal/` (1.4.1), `lite/` (1.5) and `ecc/` (1.6 and 1.6.1) hold the
patches, pin tables, plans and manifests. The plan of each change is a section of
[doc/plan.rst](doc/plan.rst), its review is in
[doc/design_review.rst](doc/design_review.rst), and what changes for chip
integration is in [doc/integration.rst](doc/integration.rst).

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the sign-off
command's function checks with coverage and mutants, the testbench with its
unit checks, synthesis, the flow through detailed placement with the
equivalence proof, the early sign-off run, and the floorplan, scan and
reset checks with their fault cases, the start check and cleanup of
`make signoff` with their fault cases, and for vta-ecc its design and bench
checks, unit checks, code check, one fault, and its own flow through
detailed placement with equivalence, the early run and the floorplan and
scan checks. The design, bench, unit and fault checks and the flow steps of
releases 1.2 to 1.5 moved to `make signoff`, because their sources have not
changed since their release and CI took 25.2 minutes with them: 37 steps in
a clean clone of d78b45b with an empty HOME, alone on the 15 cores at the
start of this release's work. This release's CI passed 24 of 24 steps in
23.6 minutes in a clean clone of dcb9f36 with an empty HOME, beside the
release build; it was not timed alone, and the 23 steps that it keeps from
the earlier CI took 16.0 minutes in the idle run.

| Target | Does |
|---|---|
| `make bench`, `make sim`, `make regress` | the testbench with its unit checks in Verilator, in the four-state simulator, and over many seeds |
| `make synth`, `make place` ... `make final` | synthesis and the flow to GDS, a database after each stage |
| `make handoff`, `make handoff-check` | the views for chip integration with a manifest, and their read back |
| `make signoff` | every configuration rebuilt to GDS, the sign-off command, the own checks and view comparisons, three parts side by side; it checks the free space first, removes each part's heavy files after it, and writes `build/disk/peaks.txt` |
| `make eco-*`, `fast-*`, `spare-*`, `metal-*`, `lite-*`, `ecc-*` | the same for releases 1.2, 1.3, 1.4, 1.4.1, 1.5 and 1.6.1 (`ECC_RELEASE=1.6` or `make ecc-release-compare` for release 1.6) |

The project needs the `signoff` command (sign-off), the OpenROAD flow
scripts, the ASAP7 kit, OpenSTA, Verilator, Yosys, KLayout, ngspice (for
`make decap-cap`) and rumur (for `make model`). The tools for synthesis,
placement and routing, four-state simulation and equivalence are listed
with their versions in [tools/](tools/README.rst).

## Sign-off

Only the `signoff` command's SIGNOFF PASS signs the design off. The
project's own checks cover what it does not measure: scan shift through
every chain, the four-state reset run, the clock wiring by layer, the SLVT
share and cell count, the outline, utilization and pin sides, the spare
census and the pin order.

## Open and known weaknesses

- vta-ecc's power is 46.08 mW against its goal of 45.50 mW, over release
  1.6's 45.71 mW (`signoff/pending`), so release 1.6.1 is not signed off:
  the layout with its check stage held under the key block sizes registers
  up in its repair, and three attempts did not bring the power down.
- vta-ecc's placement still starts further from closure than release 1.4's
  (2,007 failing ends at -304.2 ps against 886 at -212.6 ps); the rest of
  that gap was not traced.
- vta-ecc's mutants are 28 of 30 against release 1.4.1's 29 (control 17 of
  20, equal), and its line coverage 99.57% against 99.84% (`signoff/pending`):
  survivor 5 holds a match at 1 in a term that the claim assertions and an
  equivalence proof under their condition show cannot change the claim, and
  the uncovered lines are the error counters' saturation, which only the own
  bench reaches.
- The code misses 96 of the 561 double errors by design (the fewest any 34
  columns can), and a missed one is used as a corrected word. The feature
  banks are not protected.
- vta-lite's mutant figures miss release 1.4.1's by one in each draw
  (`signoff/pending`): the new survivors sit in places 2 and 3 of the
  feature operation queue, which its bound of two never fills.
- The fault asked for as one stall cycle per prior voxel cannot break the
  2,400-cycle budget (1,985 cycles), so vta-lite's fault stalls three.
- Release 1.4.1's manifest was not kept at its release. Its rebuilt views
  are held to the LEF of release 1.2 and the DEF hash prefix in its record,
  and their manifest is now kept.
- The DRC deck judges 74 of the die's 368 windows a run (vta-ecc 77 of
  384); each layout passed five draws, which can overlap.
- Macro timing, power and IR drop rest on typical-only SRAM views, so those
  figures are estimates. The GDS holds the macros as empty cells.
- Mutants 15 and 106, a drain enable mutant (93, numbered 94 in vta-lite's
  draw) and, from release 1.4.1, CNT_RANGE's all-ones term (90, caught by
  the own bench's saturation trials) survive the sign-off bench. No formal
  proof closed.
- The refusal window after a core reset does not cover an access that waits
  for the previous acknowledge, nor one answered before a short reset, and a
  read cut by a reset shorter than the minimum can change just before
  capture (*VTA design review*, F9, F10, F22).
- Spare flops stand outside the scan chains, and the spare bound assumes a
  NAND2x1 or stronger driver (F15).
- Capture hold rests on the read back, not on repair. Only R0 is checked.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, floorplan, clocking, budgets and each release's plan
- [doc/interface.rst](doc/interface.rst): the ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes and each release's views
- [doc/design_review.rst](doc/design_review.rst): the review tables
- [model/README.rst](model/README.rst): the table models and their findings
- [runs/README.rst](runs/README.rst): the table of runs and their records
