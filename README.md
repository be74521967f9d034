# polecat-acq

polecat-acq is the acquisition and trigger block of a four-channel 10 GS/s
oscilloscope ASIC on IHP SG13G2. Four converters deliver 16 8-bit samples each
per cycle of the sample clock. The block maps converter lanes onto four
identical channel slices (`acq_slice`, hardened once and placed four times),
tests edge, glitch and pulse-width trigger conditions at every sample position,
decimates, stores the records in SRAM rings, stops all sixteen ring SRAMs on the
same word after a trigger, and streams the records out. The top (`polecat_acq`)
holds the crossbar, the trigger combiner, the sequencer, the segment table,
readout and the register block. The design is closed at a long-life grade: the
slow corner (1.08 V, 125 C) with 5% OCV and a 6% aging derate on late delays.

![Routed top level](doc/images/polecat_acq_routed.png)

Release 2.0 is a new mask set of the same block, sold in two speed grades:
the standard grade with the sample clock at 155 MHz (6.45 ns, 9.92 GS/s in
one-channel mode), as in every earlier release, and the fast grade at
175 MHz (5.714 ns, 11.2 GS/s). Each level has one layout, built with the fast
grade's constraints, and both grades are signed off on it. The die
(3,059.04 x 1,530.90 um), every top pin and the slice outline are release
1.1's, and the function, registers and port cycles are release 1.2's
(STATUS[5] `gap`, ID 0x50430205), now written in the RTL.

All four sign-off configurations, `acq_slice` and `polecat_acq` at the
standard grade and `acq_slice_175` and `polecat_acq_175` at the fast grade,
give **SIGNOFF PASS** in the whole sign-off runs of `make signoff` from a
clean checkout, every own check of that run passes, and `signoff/pending`
lists nothing.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit
`d00bba8` (record `runs/speed_grade_2_0.rst`): the whole sign-off runs of
each level at each grade, at the slow corner with the grade's derates and
extracted parasitics, and the project's own checks, unless the row names
another source. Both grades time the same layouts.

| Target | Requirement | Standard grade, 155 MHz | Fast grade, 175 MHz | Source |
|---|---|---|---|---|
| Sample clock | standard 155 MHz, fast 175 MHz | 6.45 ns | 5.714 ns | design descriptions, sign-off `sdc` |
| Sample rate, one-channel mode | 64 samples per clock | 64 per clock, 9.92 GS/s | 64 per clock, 11.20 GS/s | bench `workload`, sign-off goals |
| Converter input to trigger-out | at most 9 cycles, the same in every mode | 9, spread 0 | 9, spread 0 | sign-off goals |
| Setup, slice | no negative slack, every mode and corner | +0.512 ns | +0.289 ns | sign-off `slack` |
| Setup, top | no negative slack, every mode and corner | +1.035 ns | +0.299 ns | sign-off `slack` |
| Hold, slice and top | no negative slack, slow and fast corners | +0.104 ns slice, +0.116 ns top | the same | sign-off `slack` |
| Crossing and reset-port bound | one functional sample period in every mode | 6.45 ns | 5.714 ns | sign-off `sdc`, `constrained` |
| Port budgets outside the block | 2.6, 3.2, 2.9 and 10 ns at both grades | met | met, `rd_ready` with 0.498 ns left of 2.614 ns inside | sign-off `slack`, `make path-report` |
| Setup and hold across the hierarchy | no negative slack, views within 20 ps of flat | not run at this grade | 64 items pass; setup +0.290 ns and hold +0.116 ns flat; views against flat within 11 ps on every boundary item | `make flat-timing` (fast grade) |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.415 ns slow, 0.185 ns fast; slice north flops to the north band 0.340 ns (plan 0.35) | the same | `make check-skew` |
| Data and clock transition | 0.8 ns and 0.4 ns | data 0.727 ns slice, 0.672 ns top; clock 0.251 ns slice, 0.260 ns top (slow corner, the worst) | the same | sign-off `electrical`, `make handoff` |
| Static IR drop | 1.5% per rail at each level | 0.10% slice, 0.17% top | 0.11% slice, 0.19% top | sign-off `ir` |
| Power, one-channel workload | fast grade at most 30.5 mW a slice and 185 mW in all | 25.2 mW a slice, 154.7 mW in all | 28.2 mW a slice, 173.7 mW in all | sign-off `power`, `goals` |
| Die and pins | release 1.1's die and pin places; fast grade at most 4,683,100 um2 | 3,059.04 x 1,530.90 um, 4.683 mm2, 815 pins at their release 1.1 places | the same | sign-off `goals`, `make check-floorplan`, `make handoff` |
| Slice outline | 714.72 x 926.10 um, at most 667,100 um2 | 714.72 x 926.10 um, 661,902 um2 | the same | sign-off `goals` |
| Slice utilization | 62% at RTL freeze | 65.5% routed | the same | sign-off `placement` |
| Channels between slices | at most 40 um | 39.84 um | the same | floorplan check |
| DRC and LVS | clean, no waiver | clean at both levels (top: main rules) | the same | sign-off `drc`, `lvs` |
| Clock nets above the leaves on Metal4+ at double width and spacing | on the routed database | 999 items pass: 58 slice and 273 top trunks, every piece below Metal4 is pin access | the same | `make check-trunks` |
| Equivalence | every netlist proved | synthesized and routed netlists of both levels proved with every x of the RTL free | the same | `make equivalence`, `make equivalence-final` |
| Bench, mutants, coverage | every run passes; mutant bars | 12 runs and the fault run pass; mutants 96.7% killed at each level (control 80% slice, 95% top); lines 100% slice, 99.7% top; branches 99.3% slice, 99.4% top | the same | sign-off `bench`, `mutants`, `coverage` |
| Spare cells | 44 groups of six per slice, 139 at the top | 264 per slice, 834 at the top, all free | the same | floorplan check |
| Cells | about 132,000 as placed | 106,377 placed (15,644 per slice, 43,801 top); 68,885 logic cells | the same | sign-off `placement`, `size` |
| CI | aims at 30 minutes | 22 min 20 s (1,340 s) on a clean clone of `8c14b88` with an empty HOME on a quiet machine, 15 steps passed, with the early and function checks side by side (1,706 s one after another on `7cd8262`) | the same run | `.ci/run` on a clean clone |

## Closed and open

Closed in release 2.0 (`runs/speed_grade_2_0.rst`):
- release 1.2's change folded into the RTL, bench and four-state bench; the
  change's own stage and configuration are gone, and release 1.2 is rebuilt
  from its commit;
- one set of constraints per level and mode, with the sample period read from
  the grade's design description (`constraints/sample_grade.sdc`), the
  crossings and reset ports bounded to one functional sample period of the
  grade in every mode, and port budgets in ns at both grades;
- a sign-off configuration and design description per level and grade, each
  top naming its own grade's slice run;
- the first fast build's paths by register group, the paths under 0.74 ns at
  155 MHz, and the port paths against the fast budgets (`make path-report`);
- the combiner's selected settings held per lane, and `rd_ready` reaching each
  output byte through one gate; the decimator and the floorplan were left as
  they were, because no path asked for a change;
- exactly 44 spare groups per slice and 139 at the top, and slew mended after
  the post-route hold repair;
- the die and every top pin at release 1.1's places, checked against a list
  written from release 1.1's database (`flow/polecat_acq_pins.txt`) by the
  floorplan check and in the hand-off;
- sign-off of both levels at both grades, the release bars, and the hand-off
  with a standalone SDC per mode and grade.

Closed in earlier releases: the specification, interface, constraints notes,
integration notes, hand-off note and review table; the RTL at full size with
five trigger units per slice; the reference model and self-checking bench
with bound checks, a forced-fault run and long records; synthesis, floorplan,
power grid, scan, placement, clock tree with trunks on Metal4 and Metal5,
routing, post-route ECO, fill and GDS at both levels; the release 1.1 outline;
equivalence of every netlist with x free, flat timing against the slice
views, and the hand-off views.

Open: nothing is listed in `signoff/pending`. Known weaknesses are given in
the record. At the fast grade the slice's worst path is the decimator's adder
from the input register (+0.289 ns), and the top's is the combiner's stage 6
from slice 3's trigger summaries (+0.299 ns); `rd_ready` keeps 0.498 ns of
its 2.614 ns inside the block. Hold is +0.104 ns at the slice (the
`cfg_addr` input into the configuration block) and +0.116 ns at the top. The
per-lane settings and the output stage's load terms rely on two rules that
the bench exercises but no proof in the repository covers: an apply is taken
only while the sequencer is idle, and the readout engine never pushes into a
full output queue.

## Release 2.0

Release 2.0 is the commit that adds this section. Its figures come from the
layouts that `make signoff` built from a clean checkout of commit `d00bba8`;
the later commits add documents, records, pictures and the recorded figures,
mend the loop of `make handoff-timing` over the grades and run CI's sign-off
checks side by side; none changes a layout. `signoff run --release` on each of the
four configurations gave SIGNOFF PASS on the same layouts, with the figures
of `runs/signoff.csv` (`runs/speed_grade_2_0.rst`: 644 s, 587 s, 1,195 s and 1,094 s). `make handoff` on the same build wrote
each level's views, with a standalone SDC per mode and grade
(`<name>_<mode>.sdc`, `<name>` being the configuration), and timed each level
from those files alone at both grades (`doc/handoff.rst`).

To rebuild release 2.0, check out its commit, link `build/` to an empty
folder and run `make signoff`, then `make handoff`.

## Earlier releases

Each earlier release is rebuilt from its own commit. Check it out, link
`build/` to an empty folder and run `make signoff`, then `make handoff`.

| Release | Commit | Figures from | Record |
|---|---|---|---|
| 1.2, metal-only change of the top (gap flag, ID 0x02) | `c0d85cb` | `make signoff` of `2c6b331` | `runs/eco_1_2.rst` |
| 1.1, the 4.683 mm2 die | `71cf292` | `make signoff` of `0584ccc` | `runs/release_1_1.rst` |
| 1.0 | `7b61f16` | `make signoff` of `d4c1124` | `runs/release_1_0.rst` |

In a checkout of release 1.2, `make signoff` builds release 1.1's databases
from the frozen sources and makes the change on the top's, in
`build/polecat_acq_eco/`.

## Using the repository

You need the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.
The IHP SG13G2 kit must be installed at `$PDK_ROOT`.

`GRADE` picks the sample period that make gives the constraints: `fast`
(5.714 ns, the default, with which every layout is built) or `standard`
(6.45 ns). The constraints read it from the grade's design description,
`designs/<level>.json` or `designs/<level>_175.json`.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through routing, ECO and GDS, flow result and floorplan checks (pin places included), equivalence proofs, four-state and scan shift simulations, the bench with its bound checks and fault run at the fast grade, early sign-off of all four configurations, and sign-off of lock, design, bench, coverage and mutants at the fast grade |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, fill and GDS of both levels |
| `make signoff` | builds every level to GDS, runs the whole sign-off of `acq_slice`, `acq_slice_175`, `polecat_acq` and `polecat_acq_175` with `--record`, then the project's own checks, and names every failed one |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make bench` | builds the testbench with the simulator and its bound checks, runs every bench run, then the fault run |
| `make bench-long` | the long records, d = 16 over 32 segments and with the largest pretrigger, and slice ratios 13, 15 and 16 |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro places, spare groups, scan chains, and at the top the die and every pin against release 1.1's places (`flow/polecat_acq_pins.txt`) |
| `make check-trunks`, `make check-skew`, `make flat-timing` | the clock trunk, skew and flat timing checks on the routed levels; flat timing also times the top on the slice's views in every mode |
| `make LEVEL=<level> path-report` | the worst path of each register group and the port paths against their budgets, on a placed or routed level (`PATH_STAGE`, `PATH_BUILD`, `PATH_THRESHOLD`) |
| `make LEVEL=<level> level-cut-lines` | counts the nets across each cut line of a placed level against the router's capacity there |
| `make handoff` | writes each level's GDS, LEF, Liberty, netlists, SPEF, a standalone SDC per mode and grade and a manifest into `build/handoff/<level>/`, times each level from those files alone at both grades, and compares the top's LEF with release 1.1's die and pin places |

`build/` holds every result and is never committed. Make it a link to a
folder under `/var/cache` before the first build. Run one make command at a
time in one build folder: the stage stamps are not guarded against two
sessions.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/slice/`, `rtl/top/`) and the wrappers |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode, and the grade's period (`sample_grade.sdc`) |
| `designs/` | design descriptions of both levels at both grades |
| `flow/` | stage scripts and settings, and release 1.1's pin places |
| `scripts/` | own checks, path reports, extraction, flat timing and hand-off scripts |
| `tools/` | the tool layer: make include, synthesis script, router hook, equivalence, simulation scripts |
| `signoff/` | sign-off configurations of both grades, locked limits and open items |
| `tests/` | bench runners, run lists, scan and four-state benches, simulation models, failing cases |
| `doc/` | specification, interface, constraints, integration notes, hand-off note, review table |
| `runs/` | run table and records |
