Release 2.0: the 175 MHz speed grade
====================================

Release 2.0 closes both levels once, with the fast grade's constraints
(``clk_sample`` at 5.714 ns), and signs the same databases off at two grades,
standard (6.45 ns) and fast (5.714 ns). The function is release 1.2's, now
written in the RTL. This record follows the layouts from the first fast build
to the one that ``make signoff`` signed off.

Paths are from ``make LEVEL=<level> path-report`` (``scripts/path_report.tcl``)
in func mode at the slow corner: a placed level on estimated wires with ideal
clocks, a routed level on extracted wires with the clocks propagated. The
columns are the worst slack of each group of registers, its logic depth in
cells, the delay in cells and in wires, and the capture clock's latency less
the launch clock's. Sign-off figures are from ``signoff run`` on the same
layouts.

First fast build
----------------

Commit ``c0a61a0`` folds release 1.2 into the sources and builds both levels
at 5.714 ns with release 1.2's RTL, floorplan and flow (``make gds
THREADS=8``). Synthesis at the shorter period met its own estimate of the
layout at the slice (short by 0.09 ns before sizing) and mapped the
decimator's adders for speed.

===============================  ==================  ==================
Figure                           ``acq_slice``       ``polecat_acq``
===============================  ==================  ==================
Setup after placement            +0.442 ns           +0.196 ns (stage 7)
Setup, routed (path report)      +0.219 ns           -0.037 ns
Setup, sign-off func slow        +0.219 ns           -0.037 ns
Hold, sign-off                   +0.069 ns           not run
Transitions, sign-off            5 pins over 0.8 ns  not run
First global route, edges over   49                  2,191
Spare groups placed              43                  136
===============================  ==================  ==================

The top's placement row is the combiner's group. The placed top's slice
inputs read up to -1.98 ns there, because the timer reads the slice view's
insertion delay at the 17 ns transition of the clock net before the tree is
built. Routed, the same group is +0.021 ns, so the placed figures of the
slice pins are left out.

The worst groups of the routed layouts::

   path_report: group rank    slack  arrival depth  buf cell_ns wire_ns   clock    ends  group
   acq_slice
   path_report: group    1    0.219    6.117     8    8   1.332   0.210  -0.126     128  u_packer.write_data*/RESET_B
   path_report: group    4    0.234    5.960    21    0   4.765   0.050  -0.203     128  u_decimator.early*
   path_report: group    7    0.244    2.131     2    2   0.978   0.010   0.003      20  tu_first_pos*
   polecat_acq
   path_report: group    1   -0.037    6.811    33    1   4.775   0.098  -0.383     128  u_combiner.stage7_hits*
   path_report: group    2    0.011    6.704    13    2   1.908   0.083  -0.301     128  u_readout.u_output.rd_data*
   path_report: group    3    0.012    6.906    14    4   4.789   0.228  -0.299      32  u_combiner.stage6_first_pos*
   path_report: group    5    0.047    6.874    21    3   4.860   0.107  -0.298     128  u_combiner.stage6_entry_run*

At the slice the first failure was the transition limit, not timing. The
post-route stage's hold repair had turned a buffer on a long net of the
packer into a delay cell (``load_slew5806``, 1.07 ns), and nothing mended
the limits after it. The decimator's worst path, the plan's expected
limit, has 21 cells and 0.05 ns of wire, and met with 0.234 ns to spare in
the routed path report. On the signed-off layout it is the slice's worst
path at the fast grade, at +0.289 ns.

At the top the combiner's stage 7 failed as the plan expected: from the
one-hot unit selection (``unit_select``) through the AND-OR choice of the
selected units' settings, then the width comparisons and hit resolution,
33 cells with the launching register 0.38 ns later than the capturing one.
``rd_ready`` into the output stage used 1.99 ns of its 2.61 ns.

Paths under 0.74 ns at 155 MHz
------------------------------

Release 1.2's routed layouts at 6.45 ns (``PATH_THRESHOLD=0.74``, the layouts
of ``make signoff`` from commit ``2c6b331``) show which paths the shorter
period takes below zero. At the top, seven groups::

   path_report: below rank    slack  arrival depth  buf cell_ns wire_ns   clock    ends  group
   path_report: below    1    0.437    7.001    31    2   5.036   0.064  -0.434 127/128  u_combiner.stage7_hits*
   path_report: below    2    0.559    6.804    13    3   2.000   0.062  -0.414  71/128  u_readout.u_output.rd_data*
   path_report: below    3    0.561    6.862    15    2   4.692   0.302  -0.312    4/32  u_sequencer.ctl_last_offset*
   path_report: below    4    0.604    7.076    24    5   5.117   0.055  -0.281   8/128  u_combiner.stage6_entry_run*
   path_report: below    5    0.654    6.772    13    5   4.624   0.228  -0.455     1/2  u_readout.u_reorder.gather*
   path_report: below    6    0.666    6.750    24    2   4.842   0.041  -0.416    1/63  u_combiner.stage8_first_hit*
   path_report: below    7    0.723    6.863    12    6   5.972   0.223   0.951     1/1  u_sequencer.step_error

At the slice, 68 groups: the decimator's ``early`` registers (+0.251 ns),
16 other register groups, 42 reset recovery groups from ``rst_n`` and the
``tu_*`` and ``ring_armed`` outputs. The slice's port budgets are shares of
the period, so its outputs lose only 0.18 to 0.29 ns at the fast grade, and
the reset recovery paths lose the period's change less the budget's. Every
one of these met in the first fast build, by resynthesis and repair alone.

Port paths against the fast budgets
-----------------------------------

The top's port budgets stay in ns, so the time inside the block shrinks by
the whole 0.736 ns. ``inside`` is the arrival less the outside delay,
counted from the mean clock arrival as sign-off counts it.

================  =======  ==================  ==================  ==================
Port              Budget   Release 1.2, 6.45   First fast build    Release 2.0
================  =======  ==================  ==================  ==================
``adc*``          2.914    1.203 (2.447 left)  1.132 (1.058 left)  1.067 (1.020 left)
``rd_ready``      2.614    2.062 (0.559 left)  1.991 (0.011 left)  1.462 (0.498 left)
``rd_*`` out      2.614    2.172 (1.178 left)  2.056 (0.558 left)  1.767 (0.847 left)
``trig_*`` out    2.314    1.533 (1.517 left)  1.835 (0.479 left)  1.583 (0.731 left)
================  =======  ==================  ==================  ==================

Each cell gives the worst group's time inside the block in ns and, in
brackets, its slack. Release 1.2's slack is against the budgets of 6.45 ns
(3.650, 3.350 and 3.050 ns), and the other two against the fast budgets in
the second column. The release 2.0 column is the path report of the layouts
that ``make signoff`` signed off.

Changes
-------

Spare cells and the post-route limits (commit ``8fce138``)
   Placement put one group in every square of the 100 um grid whose logic
   covered at least 10%, which gave 43 groups at the slice and 136 at the
   top on the fast layouts. It now puts ``SPARE_GROUPS`` groups (44 and 139)
   in the squares with the most logic, and the floorplan check counts them.
   The post-route stage mends slew and capacitance once more after its hold
   repair. The slice then passed sign-off's transitions, with setup
   +0.289 ns and hold +0.104 ns at the fast grade.

Combiner settings per lane (commit ``d00bba8``)
   The selected units' settings (kind, polarity and both widths) are
   registered from the AND-OR choice once for each of the eight lanes, a
   cycle after the selection. An apply is taken only while the sequencer is
   idle, and the earliest ARM after it comes 20 cycles later (17 words of
   slice load and the command's own cycles), so no trigger sees the extra
   cycle. The bench was run once with a monitor that compared each lane's
   copy with the live choice in every cycle with ``seq_wait`` high, and found
   no difference in the twelve runs. Stage 7 now starts from a register
   beside its lane.

``rd_ready`` through one gate (same commit)
   The output stage loaded its 128 data flops on ``advance``, which
   ``rd_ready`` reached through the queue count. Each byte, and
   ``rd_last`` with ``rd_final``, now loads on ``queued_idle | (queued &
   rd_ready)``, from 17 registered copies of each term. ``queued`` equals
   ``count != 0`` and ``queued_idle`` equals ``count != 0`` with ``rd_valid``
   low in every cycle, so each load equals ``advance``. This holds because
   the engine pushes only while ``free`` is not zero.

The RTL changes add 322 flops to the top. The bench (12 runs and the fault
run) passes, the synthesized top is proved equal to the RTL, and the
four-state simulation passes.

=====================================  ==============  ==============
Figure (top, routed)                   Before          After
=====================================  ==============  ==============
Setup, post-route stage                -0.097 ns       +0.283 ns
Setup, path report                     -0.037 ns       +0.299 ns
Stage 7 group                          -0.037 ns       +0.428 ns
Stage 7 clock difference               -0.383 ns       -0.312 ns
``rd_ready`` inside the block          1.991 ns        1.462 ns
First global route, edges over         2,191           4,622
Registers                              6,270           6,595
=====================================  ==============  ==============

The first global route of the top has more edges over the router's adjusted
capacity than before the change, from the per-lane copies in the
combiner, but fewer than release 1.1's 5,657, all with free tracks, and
detailed routing ends with no violation.

What was not changed
--------------------

The plan expected a faster adder in the decimator and the decimator placed
beside the input register in the slice's south-west corner. The first fast
build met at the slice with the decimator's worst path at +0.234 ns, of
which 0.05 ns is wire, so neither has a cause, and neither was made. The
combiner stays where global placement puts it, at the middle of the north
band, and no unit was moved east: the top's paths met with no floorplan
change, and its global route had fewer edges over capacity than release
1.1's. The clock tree was not changed: the combiner's launch and capture
ends differ by 0.31 ns on the routed top, against 0.43 ns in release 1.2.

Die and pin places
------------------

``flow/polecat_acq_pins.txt`` holds the die and the layer and box of each of
the top's 815 signal pins, written by ``scripts/pin_places.tcl`` from the
routed top of release 1.1 (commit ``71cf292``). ``make LEVEL=polecat_acq
level-pin-places PIN_DEF=<routed DEF> PIN_SOURCE=<text>`` writes it again.
The floorplan check of the top compares every pin of the placed DEF with it,
and passed on every build of this release. On a copy of the placed top with
``adc0_data[0]`` moved by one track (``tests/cases/def_moved_pin.py``, then
``make -o build/polecat_acq/3_place.def LEVEL=polecat_acq
level-check-floorplan CHECK_DEF=build/checks/pin_moved.def``), it failed on
that pin alone::

   check_floorplan: FAIL  die and pin places as listed in polecat_acq_pins.txt (816 places, 816 listed, 1 off the list: {adc0_data[0]}, 1 listed places empty: {adc0_data[0]})
   47 passed, 1 failed

Sign-off
--------

``make signoff THREADS=6`` from a clean checkout of commit ``d00bba8`` built
both levels (their DEFs equal those of the working build at 8 threads, line
for line apart from the header), ran the whole sign-off of the four
configurations with ``--record`` and then every own check, in 6,346 s::

   SIGNOFF PASS acq_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS acq_slice_175: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS polecat_acq: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS polecat_acq_175: 30 passed; not applicable: frozen, rebuilt, faults, record
   make signoff: every level and check passed

The own checks: the floorplan check with the die and 815 pins at release
1.1's places and the spare counts, four-state (44 passed), scan shift
through every chain (21 at the slice and 29 at the top passed), trunks (999
items), skew, flat timing at the fast grade (64 items), the bench with bound
checks and the fault run, the long records, and the proofs of the
synthesized and routed netlists of both levels.

The worst paths of the signed-off layouts at the fast grade:

==================  =======  =========  ====================================================
Level               Check    Slack      Path
==================  =======  =========  ====================================================
``acq_slice``       setup    +0.289 ns  ``samples[42]`` to ``u_decimator.early[16]``
``acq_slice``       hold     +0.104 ns  ``cfg_addr[2]`` to ``u_config.write_addr[2]``
``polecat_acq``     setup    +0.299 ns  slice 3's summaries to ``u_combiner.stage6_entry_run[115]``
``polecat_acq``     hold     +0.116 ns  ``u_reset_dist.stage1[2]`` to ``stage2[2]``
==================  =======  =========  ====================================================

Before and after
----------------

Release 1.2's figures are those of its record, at 155 MHz on the changed
top. Release 2.0's come from the sign-off runs above.

======================================  ================  ================  ================
Figure                                  Release 1.2       2.0 standard      2.0 fast
======================================  ================  ================  ================
Sample clock                            6.45 ns           6.45 ns           5.714 ns
Setup, slice                            +0.251 ns         +0.512 ns         +0.289 ns
Setup, top                              +0.434 ns         +1.035 ns         +0.299 ns
Hold, slice                             +0.056 ns         +0.104 ns         +0.104 ns
Hold, top                               +0.114 ns         +0.116 ns         +0.116 ns
Setup across the hierarchy (flat)       +0.251 ns         not run           +0.290 ns
Skew across the hierarchy, slow/fast    0.473/0.204 ns    0.415/0.185 ns    the same
Power, one slice                        25.2 mW           25.2 mW           28.2 mW
Power, block                            152.8 mW          154.7 mW          173.7 mW
Static IR drop, slice/top               0.12/0.19%        0.10/0.17%        0.11/0.19%
Synthesized cells, slice/top            11,048/26,997     11,130/27,494     the same
Placed cells, slice/top                 15,286/43,589     15,644/43,801     the same
Cell area, slice/top (um2)              223,394/722,474   227,375/742,883   the same
Slice utilization, routed               64.9%             65.5%             the same
Spare cells, slice/top                  264/834           264/834           the same
Die                                     4.683 mm2         4.683 mm2         the same
======================================  ================  ================  ================

The block's power at the fast grade is 173.7 mW against the goal of 185 mW,
and a slice's 28.2 mW against 30.5 mW. The standard grade's setup grew at
both levels because the layouts were repaired for 5.714 ns.

Hand-off and release bars
-------------------------

``make handoff`` on the same build wrote each level's views with a
standalone SDC for each mode at both grades (``acq_slice_func.sdc``,
``acq_slice_175_func.sdc`` and so on), timed each level from those files
alone in fresh sessions, and compared the top's LEF with release 1.1's die
and pin places::

   handoff_timing: acq_slice_175 func slow setup worst 0.289 ns at u_decimator.early[16]$_DFF_PN0_/D
   handoff_timing: acq_slice_175 func fast hold worst 0.104 ns at u_config.write_addr[2]$_DFF_PN0_/D
   handoff_timing: polecat_acq_175 func slow setup worst 0.299 ns at u_combiner.stage6_entry_run[115]$_DFF_PP0_/D
   handoff_timing: polecat_acq_175 func fast hold worst 0.116 ns at u_reset_dist.stage2[2]$_DFF_PP0_/D
   handoff_timing: acq_slice func slow setup worst 0.512 ns at tu_last_pos[4]
   handoff_timing: polecat_acq func slow setup worst 1.035 ns at u_combiner.stage6_entry_run[115]$_DFF_PP0_/D
   compare_lef_places: PASS, outline and every signal pin as listed
   compare_lef_places: FAIL, 1 places off the list, 1 listed places missing
   handoff-places: the comparison fails on a moved pin, as it must

The first ``make handoff`` timed the standard grade only, because its loop
over the grades took the second name from an unset shell variable and still
ended with exit 0. The loop names both grades now, and ``make
handoff-timing`` on the same views then gave the figures above for all four
names, equal to sign-off's.

``signoff run --release`` of each configuration on the same build, with the
figures of ``make signoff`` in ``runs/signoff.csv``:

=====================  ===============  ===========
Configuration          Verdict          Time
=====================  ===============  ===========
``acq_slice``          SIGNOFF PASS     644 s
``acq_slice_175``      SIGNOFF PASS     587 s
``polecat_acq``        SIGNOFF PASS     1,195 s
``polecat_acq_175``    SIGNOFF PASS     1,094 s
=====================  ===============  ===========

::

   SIGNOFF PASS acq_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS acq_slice_175: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS polecat_acq: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS polecat_acq_175: 31 passed; not applicable: frozen, rebuilt, faults

Each ran alone, with ``make handoff`` beside the first three. The record check
held every figure within 2% of ``make signoff``'s.

What failed or was not run
--------------------------

- The first fast build failed the slice's transition limit on five pins and
  the top's setup by 0.037 ns. Both were mended as described above, and no
  later run failed.
- Flat timing runs at the fast grade only. The standard grade's paths are
  the same with 0.736 ns more period. The skew check reads clock arrivals,
  which do not depend on the period.
- The one-cycle lag of the per-lane settings was checked by a monitor in one
  bench pass, and the equality of the output stage's load terms with
  ``advance`` by an induction proof of the output stage alone. Neither is
  kept in the repository, so in the repository only the bench covers them.
  The equivalence proofs compare each netlist with the new RTL, not the new
  RTL with the old.
- The kit's extra DRC rules are left out at the top, as in every release.
