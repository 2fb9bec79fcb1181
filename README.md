# FROGFISH-VTA

The VTA is the sparse-voxel temporal alignment unit of an automotive
perception SoC. For each lidar tile it inserts the current frame's voxels
into a 1,024-slot hash table, moves every prior-frame voxel by the ego-motion
pose, merges it into its match by per-channel maximum or inserts it with its
age incremented, and drains the table to its output stream. It is one flat
ASAP7 block, top module `vta`, with eight SRAM macros, clocked by clk_core
with APB3 configuration on an asynchronous 100 MHz pclk. Release 1.9 is
its current release in four products: an 800 MHz grade with spare cells, a
937.5 MHz grade in the same footprint, a smaller 800 MHz derivative with four
in-flight entries, `vta-lite`, and an 800 MHz derivative whose key words
carry a single-error-correcting code, `vta-ecc`, each in its earlier
release's outline.

![placed design by unit](runs/vta_units.png)

The picture shows the placed design of release 1.1, the cells coloured by
unit (`make unit-picture`). The routed layouts are in
[runs/spare_layout.png](runs/spare_layout.png) (800 MHz) and
[runs/fast_layout.png](runs/fast_layout.png) (937.5 MHz), release 1.9's,
and [runs/lite_layout.png](runs/lite_layout.png) (vta-lite) and
[runs/ecc_layout.png](runs/ecc_layout.png) (vta-ecc, its check stage's
region in grey under the key block), release 1.8's, which release 1.9
keeps.

**Status: release 1.9 is signed off for the 800 MHz grade, the 937.5 MHz
grade, vta-lite and vta-ecc.** Release 1.9 changes the drain of the two
grades, whose RTL accepts IFB_DEPTH 4 to 7: it reads and clears a key row in
one cycle and passes the groups of rows that the map of taken slots leaves
clear, so that every standard tile found meets the limit at IFB_DEPTH 5 and
6 as well (1,940 and 1,912 cycles at most, `make table-depths`). vta-lite
and vta-ecc, built only at depths 4 and 7, keep release 1.8's RTL and
layouts (see [runs/release_1_9.rst](runs/release_1_9.rst)). The release
build, one `make signoff SIGNOFF_ARGS=--record` in a clean clone of commit
1fc39cf (116 minutes), gave SIGNOFF PASS for vta, vta-eco, vta-spare,
vta-fast, vta-lite and vta-ecc, each with its own checks and view
comparisons passed. Three of the project's own targets stay open in
`signoff/pending`: vta-lite's mutant levels, vta-ecc's coverage level and
four runs of vta-ecc's own bench. The columns give each product's figures
from that build. The power figures come from the workload run, which since
release 1.9 also sends the packed and sparse-first tiles, each from a core
reset.

| Target | Limit | 800 MHz | 937.5 MHz | vta-lite | vta-ecc |
|---|---|---|---|---|---|
| clk_core setup, SS, OCV, aging | at least 0 at 1.25 or 1.066 ns; +24.7 ps for the 800 MHz grade, +110 ps for the derivatives | +131.8 ps | +34.0 ps | +148.0 ps | +119.1 ps |
| Hold, SS and FF, every mode | at least 0 | +3.8, +6.3 ps | +10.9, +9.3 ps | +8.0, +6.1 ps | +17.4, +8.5 ps |
| Shift and capture setup, 100 MHz | at least 0 | +4,740, +5,123 ps | +5,105, +5,105 ps | +5,182, +5,322 ps | +5,100, +5,176 ps |
| Standard tile, largest of random, one-bank, chain, group, sparse, packed and sparse-first tiles | 2,000 cycles (vta-lite 2,400) | 1,890 | 1,890 | 2,122 | 1,988 |
| The same at IFB_DEPTH 5 and 6, copies of the grades' sources | 2,000 cycles | 1,940, 1,912 | the same RTL | not built | not built |
| Latencies: merge write, drain, merge | 12, 4 and one cycle | 8, 3, one | 8, 3, one | 8, 3, one | 8, 3, one |
| Compact tiles, thin boxes and walls lost to overflow | at most 28 of 576 | 10 | 10 | 10 | 10 |
| Untimed endpoints with the hand-off SDC | none, every mode and corner | 0 | 0 | 0 | 0 |
| Static IR drop, worst rail | at most 3% | 0.77% | 0.81% | 0.78% | 0.83% |
| SLVT share | at most 25% | 7.7% | 7.9% | 8.5% | 14.0% |
| Standard cells, without tap, fill, decap, spares | 48,000; 52,000; vta-lite fewer than 43,924, vta-ecc 46,000 | 47,489 | 48,031 | 41,646 | 45,706 |
| Spare cells | 1% to 3%, as planned | 1,144 (2.41%) | none | 1,144 (2.75%) | 1,144 (2.50%) |
| Power, TT workload (estimate) | 52.0, 56.0; vta-lite 45.16, vta-ecc 45.50 mW | 42.52 mW | 43.91 mW | 41.93 mW | 44.22 mW |
| Die | 3:2; vta-lite 34,000 to 34,800, vta-ecc 35,400 to 36,300 um2 | 229.230 x 152.820 um, release 1.2's | the same | 226.800 x 151.200 um (34,292 um2), release 1.5's | 231.660 x 154.440 um (35,778 um2), release 1.6's |
| Scan, reset, equivalence | 16 chains; no unknown output; proved | met | met | met | met |
| DRC | no class beyond a stock block's | 0, one draw | 0, one draw | 0, one draw | 0, one draw |
| Mutants, coverage | 85% and 70%; 90%; derivatives at 1.4.1's levels | 29/30, 17/20; 99.85% | 29/30, 18/20; 99.85% | 27/30, 16/20 (pending); 99.85% | 29/30, 17/20; 99.59% (pending) |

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
| 1.7 | 93a8de1 | every product laid out again in its outline with a hash that spreads compact tiles and probes without a window for one-bank tiles; 800 MHz and vta-lite signed off, 937.5 MHz setup and vta-ecc power pending | [runs/release_1_7.rst](runs/release_1_7.rst) |
| 1.7.1 | 9f57683 | the 937.5 MHz grade laid out again with its in-flight entry feature gates enabled by the stream's ready flop, signed off at +35.8 ps; vta-ecc power pending | [runs/release_1_7_1.rst](runs/release_1_7_1.rst) |
| 1.8 | df8f4fd | every product laid out again with a hash that spreads thin boxes and windows that read the key banks up to the first free slot while the other banks write; all four signed off | [runs/release_1_8.rst](runs/release_1_8.rst) |
| 1.9 | 1fc39cf | the two grades laid out again with a drain that reads and clears a key row in one cycle and passes free groups, so standard tiles meet the limit at IFB_DEPTH 5 and 6; all four signed off | [runs/release_1_9.rst](runs/release_1_9.rst) |

Each release after 1.1 is built from patched copies of `rtl/` and `tb/`:
`eco/` (1.2), `fast/` (1.3 and 1.7.1), `spare/` (1.4), `metal/` (1.4.1), `lite/` (1.5),
`ecc/` (1.6 and 1.6.1) and `table/` (1.7 to 1.9) hold the patches, pin
tables, plans and manifests. Release 1.7 adds `table/`'s patches at the end
of every product's chain, release 1.7.1 one more at the end of the
937.5 MHz grade's, and release 1.8 more of `table/`'s after release 1.7's,
and release 1.9 one more after release 1.8's in the two grades' chains, so
releases 1.3 to 1.6.1 rebuild at commit 9529671 (`make metal-*`,
`make ecc-release-compare` and the view comparisons with their manifests),
releases 1.7 and 1.7.1 at commit 222f957, and release 1.8's grades at
commit 790a03b, where their scripts and patches stay. The plan of each change is a section of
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
scan checks, the design and bench checks and benches of release 1.9's
800 MHz grade, 937.5 MHz grade and vta-lite, and the workload run on copies
of the grades' sources at IFB_DEPTH 5 and 6 (`make table-depths`). Their
flows and faults and release 1.2's checks run in `make signoff`. CI passed
32 of 32 steps in 16.6 minutes in a clean clone of 215fa29 with an empty
HOME, alone on the 15 cores (and in 16.8 minutes on 1fc39cf, the release
sources, beside the release build); the commits after it change only
documents.

| Target | Does |
|---|---|
| `make bench`, `make sim`, `make regress` | the testbench with its unit checks in Verilator, in the four-state simulator, and over many seeds |
| `make synth`, `make place` ... `make final` | synthesis and the flow to GDS, a database after each stage |
| `make handoff`, `make handoff-check` | the views for chip integration with a manifest, and their read back |
| `make signoff` | every configuration rebuilt to GDS, the sign-off command, the own checks and view comparisons, three parts side by side; it checks the free space first, removes each part's heavy files after it, and writes `build/disk/peaks.txt` |
| `make eco-*`, `fast-*`, `spare-*`, `lite-*`, `ecc-*` | the same for release 1.2 and the current release's 937.5 MHz grade, 800 MHz grade, vta-lite and vta-ecc |
| `make table-depths` | the workload run on copies of the grades' sources at IFB_DEPTH 5 and 6 |
| `make model`, `make cycle-model` | the table models (outside CI) and the cycle model of the tiles |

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

- vta-ecc's power, 44.22 mW against its goal of 45.50 mW, meets the goal
  on the workload run of releases 1.8 and 1.9, which also sends the chain,
  group, sparse, packed and sparse-first tiles from core resets. Release
  1.7.1's layout gave 46.07 mW on its shorter run, and the layout of
  release 1.8 that release 1.9 keeps was not measured on that run.
- vta-lite and vta-ecc keep release 1.8's drain, which takes two cycles for
  a row that holds a slot. At their only depths they meet the limits, but
  vta-ecc's largest standard tile found, input G, takes 1,988 of its 2,000
  cycles at depth 7 (vta-lite 2,122 of 2,400 at depth 4).
- The grades' drain uses the row's old word that the key macro returns in a
  write cycle. A replacement macro must do the same (design review W2).
- The own bench's collisions run fails its unit check of a full feature
  operation queue at IFB_DEPTH 5 (review V1), so depths 5 and 6 run the
  workload run only (`make table-depths`).
- With 1,024 positions per shape, 4 of about 343,000 compact tiles of
  `model/hash_tiles.py` lose 30 to 35 of 576 voxels (patches with strides of
  2 by 3 and one box of 32 by 3 by 6 cells), so the limit of 28 holds for
  compact tiles almost always, as for cells drawn at random.
- A standard tile built so that its voxels need their second windows takes
  about 2,500 cycles (design review T2); the interface bounds the
  throughput claim to tiles that seldom need them.
- In vta-ecc a window that stops at a free slot overwrites an error in the
  empty slot that it takes without counting it and leaves errors past it to
  a later window or the drain, and four runs of its own bench that count
  every flipped word fail as listed misses (`signoff/pending`); their
  directed cases of repeated windows are no longer reached by those runs.
- A map bit held at 1 (every product) and the map's clock gate of one bank
  stopped with the map set (vta-lite) only make windows read banks they
  could leave, and the grades' drain read a group that it could pass, so
  those mutants survive the sign-off bench, which loads no unit checks; the
  own bench's map check catches both.
- The 800 MHz grade's repair on global routes, which keeps 30% of the
  transition limit in hand, buffered 1,547 nets in release 1.9 against 2 in
  release 1.8, for 47,489 standard cells against the limit of 48,000; the
  cause was not traced.
- The placements start further from closure than release 1.4's (1,493 to
  2,576 failing ends at -247 to -465 ps, against 886 at -212.6 ps); the gap
  was not traced. The 800 MHz grade's hold slack is +2.0 ps at FF, the
  smallest of the products, after its repair on global routes kept 30% of
  the transition limit in hand.
- In the 937.5 MHz grade an in-flight entry's feature gate opens in every
  cycle in which its stream is ready, also when no voxel is offered. The
  workload run offers a beat every cycle, so the power of an idle, ready
  stream is not measured.
- vta-lite's mutants are 27 of 30 and 16 of 20 against release 1.4.1's 29
  and 17, and vta-ecc's coverage is 99.59% of lines against 99.84%
  (`signoff/pending`), with the reasons given there. vta-ecc's mutants are
  back at release 1.4.1's 29 of 30 and 17 of 20.
- The code misses 96 of the 561 double errors by design (the fewest any 34
  columns can), and a missed one is used as a corrected word. The feature
  banks are not protected.
- The fault asked for as one stall cycle per prior voxel cannot break the
  2,400-cycle budget (1,985 cycles), so vta-lite's fault stalls three.
- The DRC deck judges 74 of the die's 368 windows a run (vta-ecc 77 of
  384); each layout of the release build passed one draw.
- Macro timing, power and IR drop rest on typical-only SRAM views, so those
  figures are estimates. The GDS holds the macros as empty cells.
- A drain enable mutant, the merge's forwarding term and CNT_RANGE's
  all-ones term (caught by the own bench's saturation trials) survive the
  sign-off bench. No formal proof closed.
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
