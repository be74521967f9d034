# polecat-acq

polecat-acq is the acquisition and trigger block of a four-channel 10 GS/s
oscilloscope ASIC on IHP SG13G2. Four converters deliver 16 8-bit samples each
per cycle of the 155 MHz sample clock. The block maps converter lanes onto four
identical channel slices (`acq_slice`, hardened once and placed four times),
tests edge, glitch and pulse-width trigger conditions at every sample position,
decimates, stores the records in SRAM rings, stops all sixteen ring SRAMs on the
same word after a trigger, and streams the records out. The top (`polecat_acq`)
holds the crossbar, the trigger combiner, the sequencer, the segment table,
readout and the register block. The design is closed at a long-life grade: the
slow corner (1.08 V, 125 C) with 5% OCV and a 6% aging derate on late delays.

![Routed top level](doc/images/polecat_acq_routed.png)

Release 1.2 adds STATUS[5] `gap` (a record may hold a time gap), the ID
version 0x02 and a STATUS[16] that changes with the snapshot copy, as a
metal-only change of the top on its spare cells: only Metal1 to Metal3 and
Via1 and Via2 differ from release 1.1, and no cell is added, removed, moved or
resized. The slice is as released. Release 1.1 put the design into a die of
3,059.04 x 1,530.90 um (4.68 mm2, against 6.12 mm2 in release 1.0).

All three sign-off configurations, the slice, the top as released and the
changed top (`polecat_acq_eco`), give **SIGNOFF PASS** in the whole sign-off
runs of `make signoff` from a clean checkout, every own check of that run
passes, and `signoff/pending` lists nothing.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit
`2c6b331` (record `runs/eco_1_2.rst`): the whole sign-off runs of the slice
and of the changed top at the slow corner with the grade's derates and
extracted parasitics, and the project's own checks, unless the row names
another source. The slice's figures and the released top's are those of
release 1.1 (`runs/signoff_1_1.rst`), to the last digit.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Masks changed by release 1.2 | Metal1, Via1, Metal2, Via2 and Metal3 only | only those; Via3 to TopMetal2 equal release 1.1 on the GDS | `make eco-layers`, sign-off `frozen` |
| Cells added, removed, moved, resized by release 1.2 | 0 each | 0, 0, 0, 0 (94 nets rerouted, 37 of 834 spares used) | sign-off `frozen`, `goals` |
| Changed top's setup and hold | no negative slack, every mode and corner | +0.434 ns setup, +0.114 ns hold (release 1.1: +0.437, +0.114) | sign-off `slack` on `polecat_acq_eco` |
| Sample rate, one-channel mode | 64 samples per clock, 9.92 GS/s | 64 per clock, 9.92 GS/s | bench `workload`, sign-off goals |
| Converter input to trigger-out | at most 9 cycles, the same in every mode | 9 in every run, spread 0 | sign-off goals |
| Setup, slice and top | no negative slack, every mode and corner | +0.251 ns slice, +0.434 ns top | sign-off `slack` |
| Hold, slice and top | no negative slack, slow and fast corners | +0.056 ns slice, +0.114 ns top | sign-off `slack` |
| Setup and hold across the hierarchy | no negative slack, views within 20 ps of flat | changed top: 64 items passed, setup +0.251 ns and hold +0.056 ns inside a slice; views against flat within 4 ps on every boundary item | `make eco-flat-timing` |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.473 ns slow, 0.204 ns fast; slice north flops to the north band 0.288 ns (plan 0.35) | `make check-skew` |
| Data and clock transition | 0.8 ns and 0.4 ns | worst data 0.682 ns slice, 0.679 ns top; worst clock 0.280 ns slice, 0.299 ns top (the same on the changed top) | sign-off `electrical`, `make handoff` |
| Static IR drop | 1.5% per rail at each level | 0.12% slice, 0.19% top (changed top 0.19%) | sign-off `ir` |
| Slice utilization | 62% at RTL freeze | 63.2% placed with spare cells, 64.9% routed | floorplan check, sign-off `placement` |
| Die | at most 7 mm2, 2:1; release 1.1 at most 4.8 mm2 | 3,059.04 x 1,530.90 um, 4.683 mm2 | sign-off `placement` |
| Slice outline | at most 667,100 um2 | 714.72 x 926.10 um, 661,902 um2 | sign-off `goals` |
| Channels between slices | at most 40 um | 39.84 um | floorplan check |
| DRC and LVS | clean, no waiver | clean at both levels (top: main rules) | sign-off `drc`, `lvs` |
| Clock nets above the leaves on Metal4+ at double width and spacing | on the routed database | met: 1,092 items pass; 58 slice and 304 top trunks, every piece below Metal4 is pin access (at most 1.38 um); changed top 915 items pass | `make check-trunks`, `make eco-check-trunks` |
| Equivalence | every netlist proved | synthesized and routed netlists of both levels, and the changed top's routed netlist against the patched RTL, proved with every x of the RTL free | `make equivalence`, `make equivalence-final`, `make eco-equivalence` |
| Cells | about 132,000 as placed | 104,733 placed (15,286 per slice, 43,589 top, spare cells included) | sign-off `placement` |
| Power | reported | 152.8 mW, one-channel workload (release 1.1: 152.7 mW) | sign-off `power` |
| CI | aims at 30 minutes | 24 min 52 s (1,492 s) on a clean clone of `c0d85cb` with an empty HOME on a quiet machine, 16 steps passed; the change's bench, layout with its layer comparison, and proof take 268 s of it | `.ci/run` on a clean clone |

## Closed and open

Closed in release 1.2 (`runs/eco_1_2.rst`):
- STATUS[5] `gap`, ID version 0x02 and STATUS[16] in step with the snapshot
  copy, specified first (*polecat-acq interface*, section *Gap flag*), then
  written as patches of the frozen RTL, bench and four-state bench in `eco/`,
  which make applies to copies under `build/eco_src`;
- the patched bench: every release 1.1 run and the gap flag around ARMs,
  resets, modes and readout, with the register domain's view of short sample
  resets checked cycle by cycle; mutants 29 of 30, the same bench on the
  changed netlist (sign-off `gatesim`);
- the change as a script on the release 1.1 database (`eco/gap_flag.tcl`):
  37 spare cells, each the nearest free one found by query, long legs driven
  by spare buffers, new flops on clock leaves with room; the new wiring
  routed with every other net held and Via3 blocked, and spliced in with the
  released wiring of every joined net kept (`eco/route_eco.tcl`,
  `eco/splice_def.py`);
- the masks: only Metal1 to Metal3 and Via1 and Via2 change, by the frozen
  check's layer list and a layer-by-layer GDS comparison that fails on a
  changed upper layer (`make eco-layers`);
- sign-off of the changed top (`signoff/polecat_acq_eco.toml`, SIGNOFF PASS,
  every release 1.1 figure held), its own checks (equivalence, four-state,
  scan shift, trunks, skew, flat timing) and its hand-off views, compared
  with release 1.1's (`make handoff`).

Closed in release 1.1 and before:
- specification, interface, constraints notes, integration notes, the
  hand-off note (`doc/handoff.rst`) and the review table (`doc/`), each
  finding with the test or run that covers it;
- RTL of both levels at full size, with five trigger units per slice, the
  count nearest the planned 28,000 cells (`runs/trigger_units.rst`); RTL
  freeze was declared at commit `2459295`, and later RTL changes each carry
  their finding in the commit message (memories held off in scan shift, the
  crossbar's own copy of the channel mode, the out-of-step flag, the
  combiner's per-lane source selection, defined values in every choice);
- reference model and self-checking testbench, twelve runs with bound checks
  on the slice pins and the configuration block, a forced-fault run and five
  long records, with mutants and coverage above their bars at both levels
  (`runs/bench_closure.rst`); CI and `make signoff` run the bound checks and
  the fault run (`make bench`);
- constraints by mode with the long-life grade, derived from the kit at
  build time (`flow/grade.tcl`), and standalone hand-off SDC;
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  post-route ECO, fill and GDS at both levels, with spare cells;
- the release 1.1 outline, sized from the router's capacity across the
  memory column and the north band's cut lines (`runs/outline_1_1.rst`);
- clock trunks on Metal4 and Metal5 at double width and spacing
  (`runs/clock_trunks.rst`), equivalence of every netlist with x free
  (`runs/top_equivalence.rst`), flat timing against the slice views
  (`runs/flat_timing_inputs.rst`);
- whole sign-off runs of both levels (SIGNOFF PASS) in `make signoff` from a
  clean checkout, the release bars (`runs/release_1_1.rst`) and the hand-off
  views (`make handoff`).

Open: nothing is listed in `signoff/pending`. Known weaknesses are given in
the records: the change's bench sees the ARM's arrival cycle only through its
bound checks, and three of its hand mutants cannot be seen at the ports
(`runs/eco_1_2.rst`); the slice's hold margin is 0.056 ns (into the ring SRAMs' data
pins at the fast corner), and the slice's setup margin fell from 0.369 ns to
0.251 ns in the taller outline (the decimator's adder from the input
register). The top's combiner stands at the middle of the north band and is
not split over the slices, since a lane takes a different slice in each
channel mode, and the first global route of the top had 5,657 gcell edges
over the router's adjusted capacity, all with free tracks
(`runs/outline_1_1.rst`).

The cell count is below the plan: 11,048 synthesized cells per slice at five
trigger units, the most the design accepts, against 28,000 planned, so the
die stays well under 7 mm2.

## Release 1.2

Release 1.2 is the commit that adds this section. Its figures come from the
layouts that `make signoff` built from a clean checkout of commit `2c6b331`;
later commits add the hand-off of the changed top, which `make handoff`
writes (`build/handoff/polecat_acq_eco/`), documents and records, and tidy two
scripts, and change no layout (the change's DEF is the same line for line). `signoff run --release` on `signoff/polecat_acq_eco.toml`
gave SIGNOFF PASS on the same layouts, with 32 checks passed and the
recorded figures held (`runs/eco_1_2.rst`). The frozen sources (`rtl/`, `tb/`, `model/`, `flow/`,
`constraints/`) are those of release 1.1, so `make gds` in this checkout
builds the release 1.1 databases of both levels, DEF for DEF, and
`make eco-change` builds the change on them.

## Release 1.1

Release 1.1 is commit `71cf292`. Its figures come from the
layouts that `make signoff` built from a clean checkout of commit `0584ccc`,
and `signoff run --release` gave SIGNOFF PASS at both levels on them
(`runs/release_1_1.rst`). To rebuild it, check out `71cf292`, link `build/`
to an empty folder and run `make signoff`, then `make handoff`; or run
`make gds` in a checkout of release 1.2, which builds the same databases from
the same frozen sources.

## Release 1.0

Release 1.0 is commit `7b61f16` (figures from the layouts of commit
`d4c1124`, `runs/signoff_final.rst` and `runs/release_1_0.rst`). To rebuild
it, check out `d4c1124`, link `build/` to an empty folder and run
`make signoff`; `make handoff` then writes its views.

## Using the repository

You need the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, OpenSTA, Verilator,
KLayout, Python 3 and the `signoff` command, which is the project's sign-off.
The IHP SG13G2 kit must be installed at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through routing, ECO and GDS, flow result and floorplan checks, equivalence proofs, four-state and scan shift simulations, the bench with its bound checks and fault run, the release 1.2 change with its patched bench, layer comparison and proof, early sign-off, and sign-off of lock, design, bench, coverage and mutants at both levels; the changed top's whole sign-off and its other own checks run in `make signoff` only |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, fill and GDS of both levels |
| `make eco` | the post-route repair stage of both levels, on the routed databases |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make bench` | builds the testbench with the simulator and its bound checks, runs every bench run, then the fault run |
| `make bench-long` | the long records, d = 16 over 32 segments and with the largest pretrigger, and slice ratios 13, 15 and 16 |
| `make signoff` | builds every level to GDS and the release 1.2 change, runs the whole sign-off of the slice, the released top and the changed top with `--record` and the project's own checks of each (the benches with their bound checks among them), and names every failed one |
| `make check-trunks`, `make check-skew`, `make flat-timing` | the clock trunk, skew and flat timing checks on the routed levels; flat timing also times the top on the slice's views in every mode |
| `make LEVEL=<level> level-cut-lines` | counts the nets across each cut line of a placed level against the router's capacity there, and the top's band utilization |
| `make handoff` | writes each level's GDS, LEF, Liberty, netlists, SPEF, standalone SDC and manifest into `build/handoff/<level>/`, then times each level from those files alone, and does the same for the changed top in `build/handoff/polecat_acq_eco/`, with its LEF and Liberty compared with release 1.1's |
| `make eco-change` | applies the patches of `eco/` to copies of the sources, makes the release 1.2 change on the top's release 1.1 database and writes its DEF, GDS, netlist and SPEF into `build/polecat_acq_eco/` |
| `make eco-bench`, `make eco-layers`, `make eco-equivalence` | the patched bench with its fault run; the layer comparison with the release and its failing cases; the proof of the changed netlist against the patched RTL |
| `make eco-fourstate`, `make eco-scan-sim`, `make eco-check-trunks`, `make eco-check-skew`, `make eco-flat-timing`, `make eco-new-paths`, `make eco-picture` | the own checks of the changed top, the timing of its new paths and clock leaves, and its picture |

`build/` holds every result and is never committed. Make it a link to a
folder under `/var/cache` before the first build. Run one make command at a
time in one build folder: the stage stamps are not guarded against two
sessions.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/slice/`, `rtl/top/`) and the wrappers |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and settings |
| `scripts/` | own checks, extraction, flat timing and hand-off scripts |
| `tools/` | the tool layer: make include, synthesis script, router hook, equivalence, simulation scripts |
| `eco/` | the release 1.2 change: patches of the frozen sources, the change, routing, splice and comparison scripts, and their make rules (`eco/eco.mk`) |
| `signoff/` | sign-off configurations, locked limits and open items |
| `tests/` | bench runners, run lists, scan and four-state benches, simulation models |
| `doc/` | specification, interface, constraints, integration notes, hand-off note, review table |
| `runs/` | run table and records |
