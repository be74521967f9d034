Sign-off of release 1.1
=======================

``make signoff THREADS=6`` ran on a fresh clone of commit ``0584ccc`` with an
empty build folder. It built both levels from synthesis to GDS on the release
1.1 outline (``runs/outline_1_1.rst``), ran the whole sign-off of the slice
and then of the top with ``--record``, and then the project's own checks. It
took 57 minutes 52 seconds. Both levels gave SIGNOFF PASS and every own check passed, so
the run ended ``make signoff: every level and check passed``.

A first clean run, of commit ``1bfe827``, gave SIGNOFF PASS at both levels with
the same figures, but its flat timing check failed setup across the hierarchy
at -0.420 ns. The func and capture constraints cut the scan inputs of the
slice chains at the slices' ``scan_in`` pins, which flat timing sees as
hierarchical pins and ignores as endpoints, so the flat session timed
``scan_in[0..15]`` into the scan data pins of slice registers, up to about
2,400 um from the east edge on this die. Commit ``48979cd`` gives flat timing the same
exception through those pins once its own check has shown that the paths end
only at scan data pins whose enable is held at 0. ``make flat-timing`` on
that build then passed 64 items, and this run repeats the whole sign-off on
the fixed commit.

Report lines
------------

::

   acq_slice
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  slack        63 of 63 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 69 s
   PASS  lvs          10 of 10 items passed, 497 s
   PASS  bench        15 of 15 items passed, 508 s
   PASS  ir           2 of 2 items passed, 542 s
   PASS  gatesim      24 of 24 items passed, 556 s
   PASS  drc          3 of 3 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=11048 die_area_um2=6.619e+05 cell_area_um2=2.2339e+05 power_mw=25.219
            setup_slack_ns=0.25084 hold_slack_ns=0.056407 timed_endpoints=14839
   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   polecat_acq
   PASS  crossings    12 of 12 items passed, 155 s
   PASS  electrical   28 of 28 items passed, 270 s
   PASS  slack        66 of 66 items passed, 277 s
   PASS  gatesim      24 of 24 items passed, 530 s
   PASS  ir           2 of 2 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  lvs          11 of 11 items passed, 1042 s
   PASS  drc          3 of 3 items passed, 1142 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=26997 die_area_um2=4.6831e+06 cell_area_um2=7.2247e+05 power_mw=152.74
            setup_slack_ns=0.43657 hold_slack_ns=0.11408 timed_endpoints=48930
   SIGNOFF PASS polecat_acq: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks of the same run:

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
floorplan                   38 and 46 passed; slice utilization 63.2 % after placement
four-state reset            23 and 20 passed
scan shift, 24 chains       29 passed, memory enables low on every shift edge
clock trunks                177 and 915 passed; 0 um below Metal4 beyond pin access
skew                        12 passed; 0.473 ns slow, 0.204 ns fast; north pairs 0.288 ns
flat timing                 64 passed; views within 4 ps of flat on every boundary set
bench with bound checks     12 runs and the fault run passed
long bench records          5 passed
equivalence                 synthesized and routed netlists of both levels, PASS, x free
flow results                10 passed
==========================  ===============================================================

The top's ten worst setup paths
-------------------------------

From the top's sign-off parasitics at the slow corner in func mode, with the
slices as their views (capture mode gives the same paths)::

   0.437 u_combiner.unit_select[0] -> u_combiner.stage7_hits[50]
   0.442 u_combiner.unit_select[0] -> u_combiner.stage7_hits[51]
   0.444 u_combiner.unit_select[0] -> u_combiner.stage7_hits[53]
   0.448 u_combiner.unit_select[0] -> u_combiner.stage7_hits[49]
   0.449 u_combiner.unit_select[0] -> u_combiner.stage7_hits[59]
   0.453 u_combiner.unit_select[0] -> u_combiner.stage7_hits[63]
   0.454 u_combiner.unit_select[0] -> u_combiner.stage7_hits[61]
   0.454 u_combiner.unit_select[0] -> u_combiner.stage7_hits[57]
   0.455 u_combiner.unit_select[0] -> u_combiner.stage7_hits[54]
   0.464 u_combiner.unit_select[0] -> u_combiner.stage7_hits[55]

All ten are stage 7 of source A: the decoded selection of channel 0, unit 0
picks that unit's settings, and 4.26 ns of logic follows, 28 cells of the
16-bit width comparisons and the resolution of the conditional hits. The
selection itself now takes 0.39 ns to the first gate (an inverter and two
``sg13g2_buf_8``), where release 1.0 spent 0.79 ns in six ``sg13g2_buf_16``
before the same logic. The launching register's clock arrives at 1.90 ns and
the capturing register's at 1.47 ns. What limits the top is now the logic
depth of stage 7 and that clock difference, not a fan-out.

The layout pictures
-------------------

``doc/images/polecat_acq_routed.png`` shows the four slices side by side on
the south band, the two segment-table SRAMs at the north edge over slices 1
and 2, the readout and trigger pins between them, and the top's logic in the
north band between x = 400 and 2,450 um, densest under and between the SRAMs
where the combiner stands. The band east of x = 2,450 um and the corner over
slice 0's memory column hold few cells. ``doc/images/acq_slice_routed.png``
shows the slice's four SRAMs in two facing pairs in the upper part of the
west column, the pin rows over the east column, and the trigger units and
decimator below and east of the memories.

Before and after
----------------

Release 1.0 figures are from ``runs/signoff_final.rst`` and the hand-off
note of that release, release 1.1 figures from this run and ``make handoff``
on its build.

=========================================  ========================  ==========================
Figure                                     release 1.0               release 1.1
=========================================  ========================  ==========================
die                                        3,498.72 x 1,750.14 um    3,059.04 x 1,530.90 um
die area                                   6.123 mm2                 4.683 mm2
slice outline                              824.64 x 801.36 um        714.72 x 926.10 um
north band, height and placed utilization  846.7 um, 20.0 %          502.7 um, 40.7 %
south band, placed utilization             29.8 %                    33.9 %
slice placed utilization                   62.8 %                    63.2 %
cells placed, slice and top                15,147 and 44,935         15,286 and 43,589
synthesized cells, top                     26,819                    26,997
wire length, slice and top                 954,379 and 4,727,640 um  1,014,930 and 4,150,450 um
power, one-channel workload                153.5 mW                  152.7 mW
setup, slice (slow)                        +0.369 ns                 +0.251 ns
hold, slice (fast)                         +0.098 ns                 +0.056 ns
setup, top (slow)                          +0.066 ns                 +0.437 ns
hold, top (fast)                           +0.116 ns                 +0.114 ns
sample-clock skew, slow                    0.471 ns                  0.473 ns
worst data transition, slice and top       0.598 and 0.659 ns        0.682 and 0.679 ns
worst clock transition, slice and top      0.270 and 0.296 ns        0.280 and 0.299 ns
static IR drop, slice and top              0.13 % and 0.20 %         0.12 % and 0.19 %
nets across the busiest slice memory       722 of 996 tracks         515 of 721 tracks
nets across the busiest band cut line      2,113 of 2,874            1,170 of 1,286
nets across the register block's edge      2,113                     373
=========================================  ========================  ==========================

The slice lost 0.12 ns of setup margin: its worst path, from the input
register through the decimator's adder, runs on longer wires in the taller
slice. Its hold margin, into the data pins of the ring SRAMs at the fast
corner, fell by 0.04 ns. Both stay positive in every mode and corner.

What was not run
----------------

The kit's extra DRC rules were not run at the top, as in release 1.0, since
they take over 11 minutes on its die and the command leaves them out of a
release of this size. The ``signoff run --release`` runs are recorded in
``runs/release_1_1.rst``.
