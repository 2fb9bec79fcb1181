# FROGFISH-VTA

The VTA is the sparse-voxel temporal alignment unit of an automotive
perception SoC. For each lidar tile it inserts the current frame's voxels
into a 1,024-slot hash table, moves every prior-frame voxel by the ego-motion
pose, merges it into its match by per-channel maximum or inserts it with its
age incremented, and drains the table to its output stream. It is one flat
ASAP7 block, top module `vta`, with eight SRAM macros, clocked by clk_core
with APB3 configuration on an asynchronous 100 MHz pclk. It comes in two
grades of one footprint: 800 MHz (releases 1.1, 1.2 and, as a new base with
spare cells, 1.4, with its metal-only change 1.4.1) and 937.5 MHz (release
1.3), for SoCs whose LPDDR5X-7500 command clock runs clk_core.

![placed design by unit](runs/vta_units.png)

The picture shows the placed design of release 1.1: the eight banks
outlined, the cells coloured by unit, and the pins (`make unit-picture`).
The routed layouts are in [runs/spare_layout.png](runs/spare_layout.png)
(release 1.4, with its spare cells in [runs/spare_cells.png](runs/spare_cells.png)), [runs/metal_change.png](runs/metal_change.png)
(release 1.4.1, the changed wiring) and [runs/fast_layout.png](runs/fast_layout.png)
(release 1.3).

**Status: signed off, release 1.4.1.** A clean checkout of commit ece8688
ran `make signoff` and gave SIGNOFF PASS in func, shift and capture in all
five sign-off configurations: signoff-17 for release 1.1 rebuilt
(`signoff/vta.toml`), signoff-18 for release 1.2, its ECO
(`signoff/vta_eco.toml`), signoff-19 for release 1.3, the 937.5 MHz grade
(`signoff/vta_fast.toml`), signoff-20 for release 1.4, the 800 MHz base
with spare cells (`signoff/vta_spare.toml`), and signoff-21 for release
1.4.1, its metal-only change (`signoff/vta_metal.toml`), in 100.1 minutes.
The rebuilt views of releases 1.2, 1.3 and 1.4 equal their manifests, and
every own check passed on each layout, those of the change after commit
a49b653 fixed a make setting that had stopped its scan check in that build
(the layout did not change). Commits e551bc4 and 2a44264 then fixed the
change's hand-off, which the same checkout wrote with its LEF equal to
release 1.2's; no later commit changes a layout. The table gives each grade's current release: the
800 MHz figures come from signoff-21 and the 937.5 MHz figures from
signoff-19 unless a row names another source. Earlier releases' figures are
in their run records.

| Target | Limit | 800 MHz, release 1.4.1 | 937.5 MHz, release 1.3 | Shown by |
|---|---|---|---|---|
| clk_core setup, SS 0.63 V 100 C, OCV, aging derate | slack at least 0 at 1.25 ns and at 1.066 ns; at least +24.7 ps for 1.4 and 1.4.1 | +100.7 ps (release 1.4: +187.9 ps) | +42.6 ps | sign-off |
| clk_core hold | slack at least 0 at SS and FF | +9.4 ps at SS, +8.0 ps at FF | +13.6 ps at SS, +7.8 ps at FF | sign-off |
| pclk, 100 MHz | slack at least 0 | met in every mode | met in every mode | sign-off |
| Shift and capture, 100 MHz | slack at least 0 | setup +5,226 and +5,226 ps | setup +5,078 and +5,262 ps | sign-off |
| Standard tile (384 current, 384 prior voxels) | at most 2,000 cycles | 1,634 | 1,634 (at 1.066 ns) | sign-off, workload run |
| Latencies: prior voxel to its merge write, drained slot to the east edge, merge | at most 12 cycles, 4 cycles, one cycle | 8, 3, one | 8, 3, one | RTL assertions `a_prior_latency` and `a_drain_latency` in every bench run, and `rtl/vta_merge.sv` |
| Endpoints untimed by the hand-off constraints with the kit's Liberty | none in any mode | 0 at both corners | 0 at both corners | `make metal-handoff-check`, `make fast-handoff-check` |
| Transition | 75 ps data, 45 ps clock | 0 pins over, clock 22.5 ps | 0 pins over, clock 24.6 ps | sign-off |
| Clock wiring below M6 above the leaf buffers | none except pin access | 0 faults | 0 faults | `make clock-layers` |
| Static IR drop | at most 3% per rail | 0.91% VDD, 0.94% VSS | 0.98% VDD, 1.01% VSS | sign-off |
| SLVT share | at most 25% of cells | 7.1% | 6.8% | `make final-check` |
| Standard cells without tap, fill, decap and spare cells | at most 48,000 (1.4), 52,000 (1.3) | 43,924 | 44,504 | `make final-check` |
| Spare cells | as planned, 1% to 3% of the standard cells | 1,144 in 88 groups (2.60%), 7 of them used by release 1.4.1, the rest as in release 1.4 | none | `make metal-census` |
| Metal-only change (1.4.1) | cells added, removed, moved and resized 0; base layers, clock tree, V4 to V9, M5 to M9 and Pad unchanged; changed layers at most M1 to M4 | 0, 0, 0, 0; M1 to M4 and V1 to V3 changed, 22 nets routed | none | sign-off frozen check |
| Saturating counters (1.4.1) | CNT_OVERFLOW, CNT_RANGE, CNT_EXPIRED hold at 0xFFFFFFFF, CNT_TILES wraps | the saturate run passes, four fault patches fail it | none | `make metal-bench`, `make metal-fault-bench`, sign-off faults |
| Seed regression (1.4.1) | no failure over at least 100 seeds per run at both periods, or each traced | 0 of 2,200 runs (141 before the testbench fixes, all traced) | the same copies' RTL | `make regress` |
| Power, workload at TT | at most 52.0 mW (1.4, 1.4.1), 56.0 mW (1.3) | 45.16 mW | 46.84 mW | sign-off (estimate: typical-only macro views) |
| Outline, pins and LEF abstract | 3:2, west and east the short edges, and release 1.2's footprint | 229.230 x 152.820 um, pins and pin order frozen, LEF equal to release 1.2's | the same | `make metal-lef-check`, `make fast-lef-check`, sign-off frozen check |
| Die area (goal) | 34,300 to 35,100 um2 | 35,031 um2 | 35,031 um2 | sign-off |
| Scan | 16 chains, 0 to 14 on clk_core, 15 on pclk | 16 chains shift | 16 chains shift (74 to 570 flops) | `make scan-check` |
| Reset | no control output unknown after reset | none | none | `make metal-reset-check`, `make fast-reset-check` |
| Refusal window cut to one cycle | fails the bench at 1.25 and 1.066 ns | fails at both (release 1.4, the same RTL) | fails at 1.066 ns | `make spare-window-fault`, sign-off faults |
| DRC | no class of error beyond a stock block's | none, in five draws of 74 of 368 windows on the changed layout | none, in five draws of 74 of 368 windows | sign-off, `--only drc --seed` |
| Synthesized cells | about 30,000 planned, at most 60,000 (the locked limit) | 29,950 (resynthesized patched RTL, the reference of equivalence) | 29,328 | sign-off, size |
| Mutants | 85% of all, 70% in control logic; release 1.4's 29 of 30 and 18 of 20 for 1.4.1 | 29 of 30, 17 of 20 (missed, see below) | 29 of 30, 18 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.84%, 99.66% | 99.84%, 99.66% | sign-off |
| Equivalence | no undecided point | proved | proved | sign-off, `make metal-equivalence` |

The layout adds buffers, trees, taps and decap cells to the synthesized
netlist, which `make cell-report` accounts for by class and `make
cell-causes` by cause. The design is flat, so its timing is signed off in
one piece.

## Releases

| Release | Commit | What | Record |
|---|---|---|---|
| 1.0 | d1573d9 | first sign-off at the limits of RTL freeze | [runs/release.rst](runs/release.rst) |
| 1.0.1 | 2eb4969 | capture mode signed off, hand-off constraints that read with the kit alone | [runs/release_1_0_1.rst](runs/release_1_0_1.rst) |
| 1.1 | 0c14e7c | area and power recovered at the same clock and outline | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.2 | a93533c | STATUS[19] EXPIRED_SEEN by a functional ECO on release 1.1's layout | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.3 | 63a7dbc | the 937.5 MHz grade of release 1.2, in its footprint | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.4 | 31e6cf4 | a new 800 MHz base with spare cells and release 1.3's refusal window | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.4.1 | ece8688, with a49b653, e551bc4 and 2a44264 for its checks and hand-off | saturating error counters, a metal-only change of release 1.4 with its spare cells | [runs/release_1_4_1.rst](runs/release_1_4_1.rst) |

Release 1.4 is built from release 1.2's patched copies of `rtl/` and `tb/`
with release 1.3's patches and one testbench patch of its own
(`spare/reset_trials_tb.patch`), and laid out anew at 1,140 ps in release
1.2's footprint, so that later metal-only changes have 110 ps to spend. The
flow places 88 groups of 13 spare cells after global placement
(`flow/spares.tcl`, set by `spare/plan.txt`), each control register within
17 um of a group, and `make spare-census` holds the layout to the plan. The
spare plan, its derivation and its review are in
[doc/plan.rst](doc/plan.rst) and [doc/design_review.rst](doc/design_review.rst),
and what changes for integration is in
[doc/integration.rst](doc/integration.rst).

Release 1.4.1 makes CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED saturate at
0xFFFFFFFF. The RTL patch (`metal/saturate_rtl.patch`) and two testbench
patches (the saturation trials, and the fixes of a seed regression that
found three testbench faults and no RTL fault) apply to release 1.4's
copies. A scripted stage (`metal/saturate.tcl`) changes release 1.4's routed
layout with seven of its spare cells and routes the changed nets on M1 to
M4 while every other wire is held, so a re-spin needs new masks for M1 to
M4 and V1 to V3 alone. The plan of the change is the section *Release 1.4.1
metal-only change* of [doc/plan.rst](doc/plan.rst).

## Building and testing

The test command is `make ci` (also `.ci/run`). It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants), the
testbench with its unit checks, synthesis, the flow through detailed
placement, the equivalence proof of the placed netlist, the early sign-off
run, the floorplan and scan checks, the scan shift simulation, the
four-state reset check and each own check on a faulty input. For the
release 1.2 ECO it runs the design and bench checks and unit checks. For the
release 1.3 grade and the release 1.4 base it runs their design and bench
checks, unit checks, their own flow through detailed placement with
equivalence, the early sign-off run, and the floorplan and scan checks, and
for the base also the one-cycle window fault at both periods and the spare
census with its fault case. For release 1.4.1 it runs the design and bench
checks, the unit checks with the saturation trials and the regression's
seeds, the fault of a counter that still wraps, and the census of used
spare cells with its fault case. In a clean clone with an empty HOME its 36
steps passed in 18.6 minutes on 15 cores (at commit ecb6216; the later
commits change only documents and run records).

| Target | Does |
|---|---|
| `make bench`, `make sim` | the testbench's twelve runs in Verilator with the unit checks, and in the four-state simulator |
| `make model`, `make cycle-model`, `make reference-check` | the Murphi models of the table's ordering (not in CI), the cycle model and the reference model's tests |
| `make synth`, `make synth-units` | synthesis, and the cell count by unit |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | floorplan to GDS, a database after each stage |
| `make handoff`, `make handoff-check`, `make handoff-check-test` | the views for chip integration with a manifest, their read back and its fault cases |
| `make clock-figures`, `make worst-paths`, `make cell-report`, `make cell-causes` | clock insertion and skew, the worst paths, and the routed cells by stage and by cause |
| `make equivalence` | the proof of the placed netlist against the RTL |
| `make signoff` | every configuration rebuilt from the checkout to GDS, the sign-off command and the own checks |
| `make own-checks`, `make own-checks-test` | the own checks on the final layout, and each on its faulty input |
| `make eco-*` | release 1.2: `eco-sources`, `eco-bench`, `eco-synth`, `eco-layout`, `eco-start-check`, `eco-signoff`, `eco-handoff`, `eco-handoff-check`, `eco-lef-check`, `eco-handoff-compare`, `eco-equivalence`, `eco-picture` |
| `make fast-*` | release 1.3: `fast-sources`, `fast-bench`, `fast-synth`, the flow stages and checks above with a `fast-` prefix, `fast-signoff`, `fast-handoff`, `fast-handoff-check`, `fast-lef-check`, `fast-handoff-compare`, `fast-start-timing`, `fast-start-classes`, `fast-classes`, `fast-pin-table` |
| `make spare-*` | release 1.4: `spare-sources`, `spare-bench`, `spare-bench-fast`, `spare-window-fault`, `spare-synth`, the flow stages and checks above with a `spare-` prefix, `spare-census`, `spare-census-test`, `spare-figures`, `spare-power`, `spare-signoff`, `spare-handoff`, `spare-handoff-check`, `spare-lef-check`, `spare-handoff-compare` |
| `make metal-*` | release 1.4.1: `metal-sources`, `metal-bench`, `metal-bench-fast`, `metal-bench-saturate`, `metal-fault-bench`, `metal-synth`, `metal-layout`, `metal-paths`, `metal-start-check`, `metal-census`, `metal-census-test`, `metal-equivalence`, `metal-reset-check`, `metal-signoff`, `metal-handoff`, `metal-handoff-check`, `metal-lef-check` |
| `make regress` | every bench run over many seeds at 1.25 and 1.066 ns (REGRESS_SEEDS, REGRESS_THREADS, REGRESS_CONFIG), not in CI; `make regress-check-test` |

The project needs the `signoff` command (sign-off), the OpenROAD flow
scripts, the ASAP7 kit, OpenSTA, Verilator, Yosys, KLayout, ngspice (for
`make decap-cap`) and rumur (for `make model`). The tools used for
synthesis, placement and routing, four-state simulation and equivalence,
with their versions and the step each runs, are listed in
[tools/](tools/README.rst).

## Sign-off

Only the `signoff` command's SIGNOFF PASS signs the design off. The
project's own checks cover what the command does not measure: the scan
shift through every chain, the four-state reset run, the clock wiring by
layer, the SLVT share and the standard cell count, and the outline,
utilization and pin sides.

## Open and known weaknesses

- Nothing is pending in `signoff/pending` or `tb/pending`, for any
  configuration.
- The DRC deck judges a sample of 74 of the die's 368 windows in each run.
  The layouts of releases 1.2, 1.3, 1.4 and 1.4.1 each passed five draws
  (sign-off's and `--seed` 2 to 5). The draws can overlap, and the windows outside them
  were not checked.
- Macro timing, power and IR drop rest on typical-only SRAM views and on the
  specification's macro power, so those figures are estimates. The GDS holds
  the macros as empty cells, since the kit has no layout for them.
- Mutants 15, 93 and 106 survive the sign-off's bench in every
  configuration. The unit checks catch 15 and 93, and 106 breaks no rule of the
  design, and no check was written for it. No formal proof closed. The
  feature operation queue's bound is simulated at IFB_DEPTH = 7 only.
- Releases 1.1 and 1.2 keep one refused cycle after a core reset, so an
  access cut by a core reset shorter than the minimum can be served there.
  The 14-cycle window of releases 1.3 and 1.4 does not cover an access that
  waits for the previous acknowledge, nor one answered before such a reset
  (*VTA design review*, F9 and F10). An access answered just before a reset
  of the minimum length ends without pslverr while the reset undoes its
  write, which the interface now states (F21), and a read cut by a reset
  shorter than the minimum can have its answer change just before the pclk
  edge that captures it (F22, open, not simulated with delays).
- The seed regression's failures on release 1.4's copies (141 of 2,200
  runs) were testbench faults, fixed on release 1.4.1's copies only;
  release 1.4's own bench keeps them. The short reset trials catch refusal
  windows up to 9 cycles at 1.25 ns and 11 at 1.066 ns, so they do not show
  that 14 are needed, and a window too long is not caught.
- Release 1.4.1 misses release 1.4's mutant figure in control logic (17 of
  20 against 18): the new survivor is CNT_RANGE's all-ones term stuck at 0,
  which no run of the sign-off bench can reach, since a count near all ones
  needs a preload that the flattened RTL of the mutant check does not allow.
  It is the fault patch of a counter that still wraps, which the own bench's
  saturation trials catch. Saturation is simulated on RTL only, and the
  layout rests on equivalence for it.
- After release 1.4.1, groups 0, 32 and 40 are partly used, and 245 control
  registers lie beyond 17 um of a full group (farthest 32.3 um).
- Spare plan: the bound assumes a NAND2x1 or stronger driver and one spare
  gate per path; a change that moves gates to a second group relies on the
  slack of those paths, which no check holds (*VTA design review*, F15).
  Spare flops stand outside the scan chains until a change threads them in.
- The ECO stage's sizing branch has never run, and its delay cell branch ran
  once in a scratch build.
- Capture hold is not repaired against capture's own constraints. It is
  covered because capture adds no hold path, which the read back shows at
  both corners.
- Only orientation R0 has been checked.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, clocking, derived budgets and the grade's plan
- [doc/interface.rst](doc/interface.rst): the ports, registers and behaviour at the ports
- [doc/integration.rst](doc/integration.rst): integration notes and the hand-off views of each release
- [doc/design_review.rst](doc/design_review.rst): the review tables of the plan and of each change
- [model/README.rst](model/README.rst): the table models and their findings
- [runs/README.rst](runs/README.rst): the table of runs and their records
