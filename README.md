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

Release 2.1 is a new layout of release 2.0's block that uses less power.
Clock gates stop the registers that the one-channel workload does not load:
the decimator and the ring's write data outside recording, the readout
engine outside READOUT, and registers that load only after a configuration
apply or an access. Logic that no stored word uses is held still. Function,
registers and every port cycle are release 2.0's, and the die
(3,059.04 x 1,530.90 um), every top pin and the slice outline are release
1.1's. As in release 2.0 the block is sold in two speed grades, the standard
grade with the sample clock at 155 MHz (6.45 ns, 9.92 GS/s in one-channel
mode) and the fast grade at 175 MHz (5.714 ns, 11.2 GS/s); each level has one
layout, built with the fast grade's constraints, and both grades are judged
on it.

Sign-off now times `scan_en` and `test_mode` from their pins in shift mode,
with the specification's 10 ns budget. In the whole sign-off runs of
`make signoff` from a clean checkout of `e07df23`, `acq_slice` and
`acq_slice_175` give **SIGNOFF PASS**. **The top is not signed off**:
`polecat_acq` and `polecat_acq_175` give SIGNOFF OPEN, with every check
passed but `constrained` and `exceptions` in shift mode, both listed in
`signoff/pending` as faults of the sign-off command (see *Closed and open*).
Every own check of that run passes, and the power goals are met at both
levels and grades.

## Targets and results

Figures come from `make signoff` run from a clean checkout of commit
`f6bcb6c` (record `runs/power_2_1.rst`), unless the row names `e07df23`
(record `runs/scan_enable.rst`), whose run built the same layouts and gave
the same layout, slack and power figures: the whole sign-off runs of each
level at each grade, at the slow corner with the grade's derates and
extracted parasitics, and the project's own checks, unless the row names
another source. Both grades time the same layouts.

| Target | Requirement | Standard grade, 155 MHz | Fast grade, 175 MHz | Source |
|---|---|---|---|---|
| Power, one-channel workload | release 2.1 goals: standard at most 22.6 mW a slice and 139.2 mW in all, fast at most 25.4 mW and 156.3 mW | 18.4 mW a slice, 119.1 mW in all (release 2.0: 25.2 and 154.7) | 20.6 mW a slice, 133.5 mW in all (release 2.0: 28.2 and 173.7) | sign-off `power`, `goals` |
| Power while recording and outside it | no bar; the first acquisition of the workload | block 210.2 mW in WAIT and POST (release 2.0: 229.7 and 230.2), 54.6 mW in IDLE (91.8), 117.2 mW in READOUT (160.0) | block 237.0 and 237.2 mW in WAIT and POST (release 2.0: 259.1 and 259.8), 61.7 mW in IDLE (103.7), 132.3 mW in READOUT (180.6) | `make power-windows` |
| Sample clock | standard 155 MHz, fast 175 MHz | 6.45 ns | 5.714 ns | design descriptions, sign-off `sdc` |
| Sample rate, one-channel mode | 64 samples per clock | 64 per clock, 9.92 GS/s | 64 per clock, 11.20 GS/s | bench `workload`, sign-off goals |
| Converter input to trigger-out | at most 9 cycles, the same in every mode | 9, spread 0 | 9, spread 0 | sign-off goals |
| Setup, slice | no negative slack, every mode and corner | +0.530 ns | +0.236 ns | sign-off `slack` |
| Setup, top | no negative slack, every mode and corner | +0.921 ns | +0.185 ns | sign-off `slack` |
| Hold, slice and top | no negative slack, slow and fast corners | +0.135 ns slice, +0.111 ns top | +0.135 ns slice, +0.111 ns top | sign-off `slack` |
| Clock gate enables | setup and hold at each gate's clock pin, every mode | 102 gates timed in every mode; worst setup +1.633 ns, hold +0.379 ns | 102 gates timed in every mode; worst setup +0.897 ns, hold +0.379 ns | `make flat-timing` |
| Crossing and reset-port bound | one functional sample period in every mode | 6.45 ns | 5.714 ns | sign-off `sdc`, `constrained` |
| Test controls in shift mode | `scan_en` and `test_mode` with a 10 ns input budget, setup and hold | slice: setup +25.102 ns, hold +0.175 ns; top: setup +20.824 ns, hold +0.240 ns (sign-off, `e07df23`); flat, each scan enable pin against its own clock: `scan_en` settles 8.121 ns after its pin at the slow corner, `test_mode` 3.612 ns; top sign-off OPEN on `constrained` and `exceptions` | the same | sign-off `slack`, `make flat-timing` |
| Setup and hold across the hierarchy | no negative slack; the views' worst within 20 ps of flat, each boundary item within 100 ps | 164 items pass over both grades (`e07df23`); setup +0.939 ns and hold +0.111 ns flat; views against flat within 17 ps worst, 25 ps on any item | setup +0.203 ns and hold +0.111 ns flat | `make flat-timing` |
| Sample-clock skew across the hierarchy | at most 0.7 ns | 0.485 ns slow, 0.255 ns fast; slice north flops to the north band 0.349 ns (plan 0.35) | the same | `make check-skew` |
| Data and clock transition | 0.8 ns and 0.4 ns | data 0.669 ns slice, 0.685 ns top; clock 0.183 ns slice, 0.358 ns top (slow corner, the worst) | the same | sign-off `electrical`, `make handoff` |
| Static IR drop | 1.5% per rail at each level | 0.09% slice, 0.18% top | 0.10% slice, 0.20% top | sign-off `ir` |
| Die and pins | release 1.1's die and pin places | 3,059.04 x 1,530.90 um, 4.683 mm2, 815 pins at their release 1.1 places | the same | sign-off `goals`, `make check-floorplan`, `make handoff` |
| Slice outline | 714.72 x 926.10 um, at most 667,100 um2 | 714.72 x 926.10 um, 661,902 um2 | the same | sign-off `goals` |
| Slice utilization | 62% at RTL freeze | 66.8% routed | the same | sign-off `placement` |
| Channels between slices | at most 40 um | 39.84 um | the same | floorplan check |
| Antennas | the kit's antenna rules at each level | clean at both levels; the flow's antenna stage rerouted the top's one net over the rule (205.16 against 200 on Metal3 at slice 1's `smp_data[92]` before, 2.39 after) | the same | sign-off `antenna`, `make antenna` |
| DRC and LVS | clean, no waiver | clean at both levels; the top's extra rules in `polecat_acq` (1,918 s in the run of `e07df23`) | clean, main rules at the top | sign-off `drc`, `lvs` |
| Clock nets above the leaves on Metal4+ at double width and spacing | on the routed database, gate outputs included | 1,464 items pass: 65 slice and 394 top trunks, with the outputs of the 7 slice and 74 top gates; every piece below Metal4 is pin access | the same | `make check-trunks` |
| Equivalence | every netlist proved | synthesized and routed netlists of both levels proved with every x of the RTL free | the same | `make equivalence`, `make equivalence-final` |
| Bench, mutants, coverage | every run passes; mutant bars | 12 runs, the fault run and the clock gating bench pass; mutants 96.7% killed at each level (control 85% slice, 85% top), the top's survivors 101 and 103 answered by the output stage proof and the gating bench; lines 100% slice, 99.7% top; branches 99.3% slice, 99.3% top | the same | sign-off `bench`, `mutants`, `coverage` |
| Spare cells | 44 groups of six per slice, 139 at the top | 264 per slice, 834 at the top, all free | the same | floorplan check |
| Cells | about 132,000 as placed | 111,167 placed (16,377 per slice, 45,659 top); synthesized 11,664 per slice and 27,446 top | the same | sign-off `placement`, `size` |
| CI | aims at 30 minutes | 13 min 56 s (836 s) on a clean clone of `21790ac` with an empty HOME, 18 steps passed | the same run | `.ci/run` on a clean clone |

## Closed and open

Closed in release 2.1 (`runs/power_2_1.rst`):
- the locked power goals taken into the four limits files, and where release
  2.0's power went, by sign-off group, kind and unit at both levels and
  grades (`make power-breakdown`, which fails unless the sums meet the
  report), with the workload's clocks in each sequencer state;
- the clock gates and the logic held still, each with its measured gain:
  the slice's configuration words, recording gate and unused reductions,
  and the top's readout, reorder buffer, output queue entries, settings
  copies, clamped configuration, configuration words and segment table
  requests; 102 gates in the block, every new one on `scan_en`;
- the capture paths, the crossbar, every unit's comparisons and state,
  combiner stages 6 to 8 with acceptance, sequencing and trigger-out left on
  the free-running clock;
- RTL assertions on the apply state, the per-lane settings, the output
  queue, the pretrigger count and the stopped ring, each seen to fire on a
  forced fault (`make assertion-faults`), and the output stage's induction
  proof (`make proof-output`), which also shows that both queue pointers
  always name an entry;
- a clock gating bench on the locked bench's drivers, model and scoreboard,
  with ABORT, invalid-clock and APPLY cases and a watch of each slice's
  recording clock, seen to catch five gating faults (`make bench-gating`,
  `make bench-gating-faults`);
- flat timing at both grades with every gate's enable timed at its clock
  pin, the gates' test inputs checked by the floorplan check, and each
  gate's output net held to the trunk rule;
- the die, every top pin and the slice outline held at release 1.1's, and
  the post-route ECO repeated while extracted wires break the slew limit;
- the kit's extra DRC rules run at the top in `polecat_acq`;
- every clock trunk, each gate's output net included, on Metal4 and above at
  both levels (`make check-trunks`);
- the workload's power in each sequencer state, measured with the power
  check's time window before and after (`make power-windows`);
- an antenna check of each routed level with OpenROAD's rule, which counts
  the slices' pins, and a stage that reroutes each net it names on Metal4
  and Metal5 (`make antenna`). The router's own check had passed a net at
  slice 1's `smp_data[92]` that broke the rule (cumulative Metal3 ratio
  205.16 against 200), and both top sign-off runs of `ca2a64c` failed on it.

Closed in earlier releases: the speed grades, with one layout per level
signed off at both (2.0); the metal-only gap flag change (1.2); the
4.683 mm2 die (1.1); the specification, interface, constraints notes,
integration notes, hand-off note and review table; the RTL at full size with
five trigger units per slice; the reference model and self-checking bench
with bound checks, a forced-fault run and long records; synthesis, floorplan,
power grid, scan, placement, clock tree with trunks on Metal4 and Metal5,
routing, post-route ECO, fill and GDS at both levels; equivalence of every
netlist with x free, flat timing against the slice views, and the hand-off
views.

Closed since release 2.1 (`runs/scan_enable.rst`): `scan_en` and
`test_mode` timed from their pins in shift mode at both levels, both
corners and both grades, with the 10 ns budget of the limits; the slice
passes every check, and at the top every register is timed against its own
clock's budget with positive setup and hold. `make flat-timing` checks in
shift mode that the two controls reach all 11,569 scan enable pins and
gives their settling time; the check fails on the old constraints
(`tests/cases/shift_controls_held.patch`). No ECO or new layout was needed.

Open, in `signoff/pending`, at `polecat_acq` and `polecat_acq_175`, so the
top is not signed off (`runs/scan_enable.rst` gives four attempts):
- `constrained`, item crossings/shift: each control reaches registers of
  both clocks and carries the budget against each; sign-off takes the paths
  from one clock's budget to the other clock's registers (1,384 and 8,422
  endpoints) for crossings that need a bound of at most one sample period,
  which a path carrying 10 ns cannot meet (bounded so, -9.62 ns), and counts
  the false paths that cut them as no bound;
- `exceptions`, item paths: sign-off reports that those two false paths
  match no path, while the timer applies them (1,437 endpoints from
  `clk_sample` to `clk_reg` before them, 53 after).

`make flat-timing` stands in for both. The early runs on the placed top, in
CI, fail on the same two items, which `signoff/pending` lists again under
keys beginning `early/`, the only rows an early run reads.
`signoff run --release`, which admits no open item, was not run.

The first sign-off build of release 2.1 (commit `785a1e6`) failed the top's
`rtl` check, whose RTL reading took the output queue, written under three
entry gates, for a memory with three write clocks; the queue entries now
stand in generate blocks of their own, and the layouts were built again.
That build also left 5.74 um of two top trunk nets below Metal4, which
three attempts did not clear; the rebuilt top passes the trunk check.

Known weaknesses are given in the record: recording itself saves only 9%,
because the ring memories are written on every clock then; lever (g), the
size of repair and hold buffering, was measured but not changed, and the
gated top holds 2,938 hold cells against release 2.0's 1,101; the slice's
write data hold needs delay cells because the recording gate's subtree
reaches those flops about 47 ps before the memories' clock; sign-off's
mutant run still counts the top's survivors 101 (a head selection term of
the output queue) and 103 (the recording gate's enable held open, which
changes only power), because its bench is the locked one, which sees only
the pins, and the proof and the gating bench's watch that answer them are
the project's own; the top's worst clock transition rose from 0.260 to
0.358 ns (limit 0.4 ns).

## Test controls timed in shift mode

The figures of `runs/scan_enable.rst` come from `make signoff` of a clean
checkout of `e07df23` (4,119 s): SIGNOFF PASS for `acq_slice` and
`acq_slice_175`, SIGNOFF OPEN for `polecat_acq` and `polecat_acq_175`, so
`make signoff` ended with `failed: sign-off:polecat_acq
sign-off:polecat_acq_175` and every own check passed. The later commits
change CI's step list and add the failing case of the flat timing check,
documents, records and the recorded figures. `make handoff` on the same
build (462 s) timed both levels from the hand-off files alone at both grades.
To rebuild, check out the last commit, link `build/` to an empty folder and
run `make signoff`, then `make handoff`.

## Release 2.1

Release 2.1 is the commit that gave this section its present text. Its
figures come from the layouts that `make signoff` built from a clean
checkout of commit `f6bcb6c`, in 9,140 s, with SIGNOFF PASS for all four
configurations. The later commits add the output stage's pointer rules, the
gating bench's watch of the recording clocks, documents, records, the top's
routed picture and the recorded figures, and change no layout.
`signoff run --release` gave SIGNOFF PASS on the same layouts for
`acq_slice_175` (518 s), `acq_slice` (525 s), `polecat_acq_175` (1,003 s)
and `polecat_acq` (987 s). `make handoff` on the same build (942 s) wrote
each level's views with a standalone SDC per mode and grade, and timed each
level from those files alone at both grades (`doc/handoff.rst`).

To rebuild release 2.1, check out its commit, link `build/` to an empty
folder and run `make signoff`, then `make handoff`.

## Earlier releases

Each earlier release is rebuilt from its own commit. Check it out, link
`build/` to an empty folder and run `make signoff`, then `make handoff`.

| Release | Commit | Figures from | Record |
|---|---|---|---|
| 2.0, the 175 MHz grade on one layout | `7cd8262` | `make signoff` of `d00bba8` | `runs/speed_grade_2_0.rst` |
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
| `make ci` | the test command: flow through routing, ECO and GDS, flow result and floorplan checks (pin places and gate test inputs included), equivalence proofs, four-state and scan shift simulations, the bench with its bound checks, fault run and clock gating bench at the fast grade, the gating bench on its faults, the output stage proof and its faults, the power breakdown's cases, early sign-off of all four configurations on the placed DEF (the top's two open items listed under `early/` keys), and sign-off of lock, design, bench, coverage and mutants at the fast grade. The whole sign-off of all four configurations, flat timing, skew, trunks, the long bench, assertion faults, power breakdown and state counts run in `make signoff` only |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, ECO, the antenna check and repair, fill and GDS of both levels |
| `make signoff` | builds every level to GDS, runs the whole sign-off of `acq_slice`, `acq_slice_175`, `polecat_acq` (with the kit's extra DRC rules) and `polecat_acq_175` with `--record`, then the project's own checks, the power breakdown and the power of each state window at both grades, and names every failed one |
| `make equivalence`, `make equivalence-final` | prove the synthesized or routed netlists equal to the RTL |
| `make fourstate`, `make scan-sim` | the four-state reset simulation and the scan shift simulation |
| `make bench` | builds the testbench with the simulator and its bound checks, runs every bench run, then the fault run and the clock gating bench |
| `make bench-gating`, `make bench-gating-faults` | the clock gating bench (ABORT, invalid clocks, a unit turned on by APPLY) on the locked bench's drivers, model and scoreboard, and the same bench on RTL copies with each gating fault, each of which it must catch |
| `make assertion-faults` | the bench on RTL copies with each assertion fault of `tests/cases/assertion_faults.txt`, each of which must make its own assertion fire |
| `make proof-output`, `make proof-output-faults` | the induction proof of the readout's output stage (no push into a full queue, each byte's load equal to the advance, both queue pointers on an entry), and the proof on faulty copies, which must fail |
| `make power-breakdown [GRADE=standard]` | sums each level's sign-off power by group, kind and unit, and fails unless the sums meet the report |
| `make power-states [GRADE=standard]` | the workload's clocks in each sequencer state and each gate's open clocks, and the state windows of its first acquisition |
| `make power-windows [GRADE=standard] [POWER_ROOT=<checkout>]` | the sign-off's power check on each state window at both levels, on this tree's layouts or another checkout's |
| `make power-cases` | the power breakdown on small good and faulty cases |
| `make bench-long` | the long records, d = 16 over 32 segments and with the largest pretrigger, and slice ratios 13, 15 and 16 |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro places, spare groups, scan chains, each clock gate's test input, and at the top the die and every pin against release 1.1's places (`flow/polecat_acq_pins.txt`) |
| `make check-trunks`, `make check-skew`, `make flat-timing` | the clock trunk (gate output nets included), skew and flat timing checks on the routed levels; flat timing runs at both grades, times the top on the slice's views in every mode and every clock gate's enable at its clock pin |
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
