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

Release 1.1 puts the same design into a smaller die, 3,059.04 x 1,530.90 um
(4.68 mm2, against 6.12 mm2 in release 1.0), with narrower, taller slices.
Both levels give **SIGNOFF PASS** in the whole sign-off runs of `make signoff`
from a clean checkout, every own check of that run passes, and
`signoff/pending` lists nothing.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit
`0584ccc` (record `runs/signoff_1_1.rst`): the whole sign-off runs of both
levels at the slow corner with the grade's derates and extracted parasitics,
and the project's own checks, unless the row names another source.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Sample rate, one-channel mode | 64 samples per clock, 9.92 GS/s | 64 per clock, 9.92 GS/s | bench `workload`, sign-off goals |
| Converter input to trigger-out | at most 9 cycles, the same in every mode | 9 in every run, spread 0 | sign-off goals |
| Setup, slice and top | no negative slack, every mode and corner | +0.251 ns slice, +0.437 ns top | sign-off `slack` |
| Hold, slice and top | no negative slack, slow and fast corners | +0.056 ns slice, +0.114 ns top | sign-off `slack` |
| Setup and hold across the hierarchy | no negative slack, views within 20 ps of flat | setup +0.437 ns slow, hold +0.114 ns fast in every mode; views against flat within 1 ps on every boundary set | `make flat-timing` |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.473 ns slow, 0.204 ns fast; slice north flops to the north band 0.288 ns (plan 0.35) | `make check-skew` |
| Data and clock transition | 0.8 ns and 0.4 ns | worst data 0.682 ns slice, 0.679 ns top; worst clock 0.280 ns slice, 0.299 ns top | sign-off `electrical`, `make handoff` |
| Static IR drop | 1.5% per rail at each level | 0.12% slice, 0.19% top | sign-off `ir` |
| Slice utilization | 62% at RTL freeze | 63.2% placed with spare cells, 64.9% routed | floorplan check, sign-off `placement` |
| Die | at most 7 mm2, 2:1; release 1.1 at most 4.8 mm2 | 3,059.04 x 1,530.90 um, 4.683 mm2 | sign-off `placement` |
| Slice outline | at most 667,100 um2 | 714.72 x 926.10 um, 661,902 um2 | sign-off `goals` |
| Channels between slices | at most 40 um | 39.84 um | floorplan check |
| DRC and LVS | clean, no waiver | clean at both levels (top: main rules) | sign-off `drc`, `lvs` |
| Clock nets above the leaves on Metal4+ at double width and spacing | on the routed database | met: 1,092 items pass; 58 slice and 304 top trunks, every piece below Metal4 is pin access (at most 1.38 um) | `make check-trunks` |
| Equivalence | every netlist proved | synthesized and routed netlists of both levels proved, with every x of the RTL free | `make equivalence`, `make equivalence-final` |
| Cells | about 132,000 as placed | 104,733 placed (15,286 per slice, 43,589 top, spare cells included) | sign-off `placement` |
| Power | reported | 152.7 mW, one-channel workload | sign-off `power` |
| CI | aims at 30 minutes | 21 min 54 s (1,314 s) on a clean clone of `71cf292` with an empty HOME on a quiet machine, 13 steps passed | `.ci/run` on a clean clone |

## Closed and open

Closed:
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
the records: the slice's hold margin is 0.056 ns (into the ring SRAMs' data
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

## Release 1.1

Release 1.1 is the commit that adds this section. Its figures come from the
layouts that `make signoff` built from a clean checkout of commit `0584ccc`,
and `signoff run --release` gave SIGNOFF PASS at both levels on them
(`runs/release_1_1.rst`). Later commits change only documents and records,
so `make signoff` and `make handoff` from a clean checkout rebuild the same
layouts and views.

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
| `make ci` | the test command: flow through routing, ECO and GDS, flow result and floorplan checks, equivalence proofs, four-state and scan shift simulations, the bench with its bound checks and fault run, early sign-off, and sign-off of lock, design, bench, coverage and mutants at both levels |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, fill and GDS of both levels |
| `make eco` | the post-route repair stage of both levels, on the routed databases |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make bench` | builds the testbench with the simulator and its bound checks, runs every bench run, then the fault run |
| `make bench-long` | the long records, d = 16 over 32 segments and with the largest pretrigger, and slice ratios 13, 15 and 16 |
| `make signoff` | builds every level to GDS, runs the whole sign-off of both levels with `--record` and the project's own checks (the bench with its bound checks among them), and names every failed one |
| `make check-trunks`, `make check-skew`, `make flat-timing` | the clock trunk, skew and flat timing checks on the routed levels; flat timing also times the top on the slice's views in every mode |
| `make LEVEL=<level> level-cut-lines` | counts the nets across each cut line of a placed level against the router's capacity there, and the top's band utilization |
| `make handoff` | writes each level's GDS, LEF, Liberty, netlists, SPEF, standalone SDC and manifest into `build/handoff/<level>/`, then times each level from those files alone |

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
| `signoff/` | sign-off configurations, locked limits and open items |
| `tests/` | bench runners, run lists, scan and four-state benches, simulation models |
| `doc/` | specification, interface, constraints, integration notes, hand-off note, review table |
| `runs/` | run table and records |
