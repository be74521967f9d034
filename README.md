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

Both levels give **SIGNOFF PASS** in whole sign-off runs (`runs/signoff_slice.rst`,
`runs/signoff_top.rst`). The design is still **not signed off** as a whole:
the project's clock trunk check fails. That item stands in `signoff/pending`
with its figures.

## Targets and results

Figures come from the whole sign-off runs of commit `2459295`'s RTL on the
layout built by commit `f120dba`'s flow (slow corner, grade derates,
extracted parasitics), unless the row names another source.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Sample rate, one-channel mode | 64 samples per clock, 9.92 GS/s | 64 per clock, 9.92 GS/s | bench `workload`, sign-off goals |
| Converter input to trigger-out | at most 9 cycles, the same in every mode | 9 in every run, spread 0 | sign-off goals |
| Setup, slice and top | no negative slack, every mode and corner | +0.378 ns slice, +0.168 ns top | sign-off `slack` |
| Hold, slice and top | no negative slack, slow and fast corners | +0.124 ns slice, +0.114 ns top | sign-off `slack` |
| Setup and hold across the hierarchy | no negative slack | setup +0.168 ns slow, hold +0.104 ns fast, boundary paths met | `make flat-timing` |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.267 ns slow, 0.136 ns fast; slice north flops to the north band 0.230 ns (plan 0.35) | `make check-skew` |
| Data and clock transition | 0.8 ns and 0.4 ns | met | sign-off `electrical`, grade SDC |
| Static IR drop | 1.5% per rail at each level | 0.09% slice, 0.18% top | sign-off `ir` |
| Slice utilization | 62% at RTL freeze | 62.3% placed, 63.5% routed | placement log, sign-off `placement` |
| Die | at most 7 mm2, 2:1 | 3,498.72 x 1,750.14 um, 6.12 mm2 | sign-off `placement` |
| Channels between slices | at most 40 um | 39.84 um | floorplan check |
| DRC and LVS | clean, no waiver | clean at both levels (top: main rules) | sign-off `drc`, `lvs` |
| Clock nets above the leaves on Metal4+ at double width and spacing | on the routed database | **fails**: 482 of 982 items; the rule is on every trunk, but 479 um (slice) and 3,192 um (top) of trunk wire lie on Metal2 and Metal3 | `make check-trunks` |
| Equivalence | every netlist proved | synthesized and routed netlists of both levels proved; at the top an x of the RTL may take any value (`runs/top_equivalence.rst`) | `make equivalence`, `make equivalence-final` |
| Cells | about 132,000 as placed | 100,624 placed (14,670 per slice, 41,944 top) | sign-off `placement` |
| Power | reported | 151.3 mW, one-channel workload | sign-off `power` |

## Closed and open

Closed:
- specification, interface, constraints notes, integration notes and the
  review table (`doc/`), each finding with the run that covers it;
- RTL of both levels at full size, with five trigger units per slice, the
  count nearest the planned 28,000 cells (`runs/trigger_units.rst`);
- reference model and self-checking testbench, twelve runs, with mutants and
  coverage above their bars at both levels;
- constraints by mode with the long-life grade, derived from the kit at
  build time (`flow/grade.tcl`);
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  fill and GDS at both levels;
- whole sign-off runs of both levels (SIGNOFF PASS);
- the project's own checks, each seen to fail once on a bad input: floorplan
  and scan targets, flow results, four-state reset, scan shift through all
  24 chains, skew, flat timing.

Open (`signoff/pending`): the clock trunk check.

RTL freeze is declared at commit `2459295`. The slice outline is
824.64 x 805.14 um, at 62.3% utilization after placement (63.5% routed).
Later RTL changes need a reason from a report, a review or a failing test.

The cell count is below the plan: 10,657 synthesized cells per slice at five
trigger units, the most the design accepts, against 28,000 planned, so the
die is 6.12 mm2 rather than 7 mm2, and the 2:1 outline leaves the north band
mostly empty.

## Using the repository

You need the machine's installed tools: the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, KLayout,
Python 3 and the `signoff` command, which is the project's sign-off. The IHP
SG13G2 kit must be installed at `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: flow through routing and GDS, flow result and floorplan checks, equivalence proofs, four-state and scan shift simulations, early sign-off, and sign-off of lock, design, bench, coverage and mutants at both levels |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS of both levels |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make bench` | builds the testbench with the simulator and its bound checks, runs every bench run, then the fault run |
| `make bench-long` | the long records, d = 16 over 32 segments and with the largest pretrigger, and slice ratios 13, 15 and 16 |
| `make signoff` | builds every level to GDS, runs the whole sign-off of both levels and the project's own checks |
| `make check-trunks`, `make check-skew`, `make flat-timing` | the clock trunk, skew and flat timing checks on the routed levels; flat timing also times the top on the slice's views in every mode |
| `make handoff` | writes each level's GDS, LEF, Liberty, netlists, SPEF, standalone SDC and manifest into `build/handoff/<level>/`, then times each level from those files alone |

`build/` holds every result and is never committed. Make it a link to a
folder under `/var/cache` before the first build.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels (`rtl/slice/`, `rtl/top/`) and the wrappers |
| `model/`, `tb/` | reference model and testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts and settings |
| `tools/` | the tool layer: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations, locked limits and open items |
| `doc/` | specification, interface, constraints, integration notes, review table |
| `runs/` | run table and records |
