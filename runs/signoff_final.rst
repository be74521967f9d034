Sign-off from a clean checkout
==============================

``make signoff THREADS=6`` ran on a fresh clone of commit ``d4c1124`` with an
empty build folder. It built both levels from synthesis to GDS (spare cells,
ECO stage and trunk repair included), ran the whole sign-off of the slice and
then of the top with ``--record``, and then the project's own checks. It took
58 minutes 48 seconds. Both levels gave SIGNOFF PASS, and every own check
passed but flat timing, so the run ended ``make signoff: failed:
flat-timing`` and the design is not signed off as a whole.

A first clean run of commit ``2be4e85`` failed the top's setup check by
0.050 ns (``u_slice_3/tu_last_pos[13]`` into the combiner's
``stage6_entry_run[100]``), while its ECO stage had read +0.183 ns on the same
database. The ECO stage timed nominal wire capacitance at every corner, and
sign-off scales it by 1.12 at the slow corner and 0.88 at the fast one.
Commit ``d4c1124`` gives the stage a scaled copy of its extraction for each
corner, after which the stage read +0.034 ns and sign-off +0.066 ns on the
layout below. That first run was stopped during its own checks.

Report lines
------------

::

   acq_slice
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  slack        63 of 63 items passed, 68 s
   PASS  lvs          10 of 10 items passed, 382 s
   PASS  bench        15 of 15 items passed, 478 s
   PASS  gatesim      24 of 24 items passed, 552 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=11048 die_area_um2=6.6083e+05 cell_area_um2=2.2157e+05 power_mw=25.262
            setup_slack_ns=0.36875 hold_slack_ns=0.097625 timed_endpoints=14839
   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   polecat_acq
   PASS  crossings    11 of 11 items passed, 260 s
   PASS  electrical   28 of 28 items passed, 462 s
   PASS  slack        66 of 66 items passed, 465 s
   PASS  gatesim      24 of 24 items passed, 746 s
   PASS  ir           2 of 2 items passed, 897 s
   PASS  mutants      2 of 2 items passed, 980 s
   PASS  lvs          11 of 11 items passed, 1213 s
   PASS  drc          3 of 3 items passed, 1271 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=26819 die_area_um2=6.1232e+06 cell_area_um2=7.3518e+05 power_mw=153.5
            setup_slack_ns=0.066196 hold_slack_ns=0.11622 timed_endpoints=48332
   SIGNOFF PASS polecat_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks of the same run:

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
floorplan                   38 and 47 passed; slice utilization 62.8 % after placement
four-state reset            43 passed
scan shift, 24 chains       29 passed, memory enables low on every shift edge
clock trunks                171 and 1,071 passed; 0 um below Metal4 beyond pin access
skew                        12 passed; 0.471 ns slow, 0.166 ns fast; north pairs 0.174 ns
flat timing                 57 passed, 3 failed (below)
long bench records          5 passed
equivalence                 synthesized and routed netlists of both levels, PASS
flow results                10 passed
==========================  ===============================================================

Flat timing
-----------

Flat timing of both levels met setup by +0.066 ns at the slow corner and hold
by +0.116 ns at the fast corner in every mode, the same worst figures as the
top's own sign-off. The comparison with the slice views failed one item in
each slow-corner mode::

   flat_timing: slice inputs, setup, flat worst 1.398 ns, hierarchical worst 1.339 ns, 730 items matched,
     mean difference -0.004 ns, most optimistic 0.001 ns at u_crossbar.smp_data[129]$_DFF_PP0_/Q -> u_slice_1,
     most pessimistic -0.064 ns at rebuffer3402/X -> u_slice_0, 62 items differ by more than 0.010 ns
   flat_timing: FAIL  slice inputs, setup, hierarchical against flat worst (-0.060 ns, margin 0.020 ns)

The views read 60 ps less slack than flat timing on the worst path into a
slice's inputs, against the 20 ps that the check allows, and each item lies
within its 100 ps. The error is on the safe side, and those paths keep
1.34 ns. Hold on the same pins agrees within 22 ps per item and to the
picosecond at the worst, and the top's registers fed by the slices agree
within 1 ps.

Timing the worst item in both sessions (``report_checks -through
load_slew10719/X``, from ``u_config.u_cfg_sample.u_loader.cfg_addr[0]`` to
``u_slice_3/cfg_addr[0]``) shows that the difference arises before the slice
pin, not in the view's setup arc. The hierarchical session reaches the pin at
5.407 ns and flat timing at 5.350 ns, because every buffer of the top's chain
that drives ``cfg_addr[0]`` into the four slices sees about 4 fF more load
per slice pin in the hierarchical session. The view gives the pin 7.5 fF,
the slice's input wire (6.1 fF at the slow corner) and its input cell
lumped. The joined parasitics hold every capacitor of that wire, so why the
flat session loads the drivers less was not found in this session. The item
stands in ``signoff/pending``.

What limits the top
-------------------

The ten worst setup endpoints of the top, read in a fresh timing session from
the hand-off views (slow corner, func mode), are all stage-7 hit registers of
the trigger combiner, ``u_combiner.stage7_hits[32]`` to ``[46]``, with slack
from +0.066 to +0.084 ns, and all start at ``u_combiner.source_held[9]``, the
combiner's own copy of the trigger source selection. In sign-off's report of
the worst one, the data path takes 5.68 ns: 0.51 ns in the register, 0.58 ns
in the decode of the selection, 0.79 ns in a chain of six ``sg13g2_buf_16``
that fans it out to the lanes of all channels, and 3.80 ns in 28 cells of
60 to 320 ps each for the lane selection, the width comparison of the pulses
that span words and the conditional hits. The wires are short: the largest
load on the path is 115 fF. The path is set by logic depth, not by
distance.

The routed picture (``doc/images/polecat_acq_routed.png``) shows why distance
is not the limit. The top's logic sits in the west half of the north band,
with the register block at the west edge and the combiner, sequencer and
readout between it and the two segment-table memories. The east half of the
north band holds little more than the wires to the east scan pins, since the
2:1 outline around slices shorter than planned gives the north band about
840 um of height. The next worst groups are the reset synchronizer's recovery
paths (+1.03 ns) and the register port's read data (+3.37 ns).

Not checked
-----------

The top's sign-off judges the kit's main DRC rules (extra rules off). Density
was not checked. The top is timed with the slice's views, not flat, by the
command; flat timing is the project's own check above. The run's own checks
and ``make handoff`` shared one build folder for a few minutes; a stamp race
printed two spurious "abstract inputs changed" lines, and the views' dates
show that nothing was rebuilt.
