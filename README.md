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

The design is **not signed off**. Both levels are routed at full size with
GDS. The slice gives SIGNOFF PASS (`runs/signoff_slice.rst`); the top's
whole run is described in `runs/signoff_top.rst`, and every open item stands
in `signoff/pending` with its figure.

## Targets and results

Figures come from the flow at commit `9e3d01b` (`make gds`), slow corner with
the grade's derates on extracted wires, unless the row names another source.

| Target | Requirement | Result | Source |
|---|---|---|---|
| Sample rate, one-channel mode | 64 samples per clock (9.92 GS/s) | 64 per clock, 9.92 GS/s | bench run `workload` |
| Converter input to trigger-out | 9 cycles in every mode | 9 in every run | every bench run that triggers |
| Slice setup and hold after routing | no negative slack | setup +0.389 ns, hold +0.139 ns (fast) | flow, `runs/` |
| Top setup and hold after routing | no negative slack | setup +0.240 ns, hold +0.117 ns (fast) | flow, `runs/` |
| Slice setup after placement | no worse than -0.32 ns | +0.641 ns | flow, `runs/` |
| Slice utilization | 62% at RTL freeze | 62.3% placed | flow, floorplan check |
| Die | at most 7 mm2, 2:1 | 3,500.28 x 1,750.14 um, 6.12 mm2 | floorplan check |
| Channels between slices | at most 40 um | 39.84 um | floorplan check |
| Cells | about 132,000 (28,000 per slice, 20,000 top) | 99,520 placed (14,670 per slice, 40,840 top with buffers) | `runs/trigger_units.rst` |
| Router violations | none | 0 at both levels | flow |
| Slice DRC, LVS, IR drop | clean, no waiver; 1.5% per rail | both pass; IR within its limit | sign-off `drc`, `lvs`, `ir` |
| Setup and hold uncertainty | 0.2 ns, 0.05 ns | in every mode's SDC | early sign-off |
| Port budgets | 2.6, 3.2, 2.9, 10 ns | in every mode's SDC | early sign-off |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.72 ns slow, 0.29 ns fast (tree builder's figure, early against late derate); no own script yet | open |
| Clock nets above the leaves on Metal4+ at double width and spacing | checked on the routed database | rule on every trunk net, but pieces down to Metal2 at the slice clock pin; no own check yet | open |
| Static IR drop | 3% per rail, 1.5% per level | not judged yet | open |
| Sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (28 checks) | `runs/signoff_slice.rst` |
| Sign-off, top | SIGNOFF PASS | see `runs/signoff_top.rst` | `signoff/pending` |

## Closed and open

Closed:
- specification, interface, constraints notes, integration notes and the
  review table (`doc/`), each finding with the run that covers it;
- RTL of both levels at full size, with five trigger units per slice, the
  count nearest the planned 28,000 cells (`runs/trigger_units.rst`);
- reference model and self-checking testbench, twelve runs, all passing,
  with mutants and coverage above their bars at both levels;
- constraints by mode with the long-life grade, derived from the kit at
  build time (`flow/grade.tcl`);
- synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  fill and GDS at both levels, with no router violations and positive slack;
- the slice's whole sign-off run (SIGNOFF PASS);
- the project's own checks: floorplan and scan targets, flow results,
  four-state reset simulation, scan shift through every chain, equivalence of
  the routed slice and the synthesized top.

Open (each in `signoff/pending`): the top's sign-off items listed there, the
routed top's equivalence proof (inconclusive), clock trunk pieces below
Metal4 at the slice clock pin, sample-clock skew across the hierarchy
(0.72 ns by the tree builder's early-against-late figure, limit 0.7 ns), the
bench items that the pins cannot reach. RTL freeze is not declared.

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
| `make ci` | the test command: flow through routing and GDS, flow result and floorplan checks, equivalence, four-state and scan shift simulations, early sign-off, and sign-off of lock, design, bench and mutants at both levels |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS of both levels |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `bash tests/run_bench.sh` | builds the testbench and runs every bench run |
| `signoff run signoff/polecat_acq.toml` | the full sign-off of the top |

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
