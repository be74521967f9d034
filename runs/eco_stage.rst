Post-route ECO stage and spare cells
====================================

The flow has a stage between routing and fill, ``make eco``, which takes
``5_route.odb`` of each level through one more round of repair on extracted
wires and writes ``5_eco.odb``, ``5_eco.def`` and ``reports/5_eco*.rpt``.
Fill and the final views start from its database. The stage extracts the
routed wires, writes them as SPEF and reads them for the slow and the fast
corner. It then repairs slew, capacitance and fanout, setup, and hold with
the kit's delay cells freed as in the earlier stages. Repair is told not to
move cells, and the legalizer runs with every other cell locked, so only
inserted and resized cells take new places. The wires of every net whose
pins were rewired, resized or moved are removed, the global routes are
updated incrementally and the router wires those nets. A check of every
wire of the level follows, because the router looks only around the nets it
routes, and the stage stops on any router violation or wiring fault. The
stage logs one line for each class of change, and ``5_eco_changes.rpt``
names each inserted, resized and removed cell and each rerouted net.
``5_eco_start.rpt`` and ``5_eco.rpt`` are the timing reports before and
after.

Placement also puts a spread of spare cells into both levels for metal-only
changes after release, as *polecat-acq integration*, section *Spare cells*,
describes. There is one group of six spares, each with its own tie cell, in
each 100 um square of the core whose placed logic covers at least 10 % of
it. The spares are dont_touch, so repair in the clock tree, routing and ECO
stages leaves them alone. The tie-cell step of the clock tree stage skips
them, because it would otherwise take the spare buffers for buffers behind a
tie.

Run
---

Both levels were built from synthesis to the merged layout with
``make gds THREADS=3`` on commit ``fae068d`` with these changes. Every stage
reran, since the Makefile changed. The ECO stage took 7 to 10 s at the slice
and 25 to 30 s at the top. Timing is the flow's, on the nominal extraction, at the
slow corner for setup and both corners for hold.

::

   acq_slice
   5_eco_start: slow corner: setup wns 0.338 ns, tns 0.000 ns, hold wns 0.342 ns, tns 0.000 ns
   5_eco_start: fast corner: setup wns 1.000 ns, tns 0.000 ns, hold wns 0.142 ns, tns 0.000 ns
   5_eco: before: 0 setup and 0 hold endpoints with negative slack, 0 slew, 0 capacitance and 0 fanout violations
   5_eco: 23 cells inserted: 23 sg13g2_buf_1
   5_eco: 0 cells resized
   5_eco: 0 cells removed
   5_eco: 0 cells moved, 15252 locked during legalization
   5_eco: 46 nets rerouted
   5_eco: 0 router violations, 0 antenna violations, 0 wiring faults
   5_eco: 234 spare cells, 234 of them dont_touch
   5_eco: slow corner: setup wns 0.338 ns, tns 0.000 ns, hold wns 0.363 ns, tns 0.000 ns
   5_eco: fast corner: setup wns 1.000 ns, tns 0.000 ns, hold wns 0.142 ns, tns 0.000 ns
   5_eco: after: 0 setup and 0 hold endpoints with negative slack, 0 slew, 0 capacitance and 0 fanout violations

   polecat_acq
   5_eco_start: slow corner: setup wns 0.371 ns, tns 0.000 ns, hold wns 0.336 ns, tns 0.000 ns
   5_eco_start: fast corner: setup wns 2.137 ns, tns 0.000 ns, hold wns 0.117 ns, tns 0.000 ns
   5_eco: before: 0 setup and 0 hold endpoints with negative slack, 0 slew, 0 capacitance and 0 fanout violations
   5_eco: 62 cells inserted: 62 sg13g2_buf_1
   5_eco: 6 cells resized
   5_eco: 0 cells removed
   5_eco: 0 cells moved, 43767 locked during legalization
   5_eco: 136 nets rerouted
   5_eco: 0 router violations, 0 antenna violations, 0 wiring faults
   5_eco: 924 spare cells, 924 of them dont_touch
   5_eco: slow corner: setup wns 0.373 ns, tns 0.000 ns, hold wns 0.336 ns, tns 0.000 ns
   5_eco: fast corner: setup wns 2.137 ns, tns 0.000 ns, hold wns 0.117 ns, tns 0.000 ns
   5_eco: after: 0 setup and 0 hold endpoints with negative slack, 0 slew, 0 capacitance and 0 fanout violations

Both levels met every limit before the stage. Hold repair padded the
endpoints that meet hold with little to spare (28 at the slice, 78 at the
top), which it does by default, and three of the top's six resized cells
became ``sg13g2_dlygate4sd3_1``. The top's incremental global route left no
gcell edge short of free tracks, and the router ended clean on both levels.
Slack hardly moved.

==============================  ===================  ===================  ===================  ===================
Figure                          acq_slice, before    acq_slice, after     polecat_acq, before  polecat_acq, after
==============================  ===================  ===================  ===================  ===================
Setup WNS, slow                 +0.338 ns            +0.338 ns            +0.371 ns            +0.373 ns
Hold WNS, slow                  +0.342 ns            +0.363 ns            +0.336 ns            +0.336 ns
Hold WNS, fast                  +0.142 ns            +0.142 ns            +0.117 ns            +0.117 ns
Slew, load and fanout misses    0                    0                    0                    0
Cells, fill aside               15,252               15,275               43,774               43,836
==============================  ===================  ===================  ===================  ===================

Runs of the stage on its own output were made in scratch folders. A second
round with the flow's settings padded 4 more endpoints at the slice and 7
at the top, one cell of which was resized, and left every slack as it was.
A third round on the slice, with ``HOLD_MARGIN = -0.01`` so that no endpoint
was padded, made no change. It reported ``0 cells inserted``, ``0 cells resized``,
``0 cells removed``, ``0 cells moved`` and ``0 nets rerouted``, ran only the
check of the wires, which found nothing, and kept the slack above.

The stage's check was seen to fail on a bad input. A copy of the slice's
``5_route.odb`` was given a VSS shape on Metal4 0.1 um beside the pin of
port ``cfg_addr[0]``, which no router can move. The stage then stopped with
``5_eco: 1 router violations, 0 antenna violations, 0 wiring faults`` and
the error ``5_eco: 1 router violations and 0 wiring faults remain``, and
wrote ``5_eco.failed.odb`` in place of its database. Before the check of
every wire was added, the same stage passed on a shape beside a signal wire
on Metal3, because the router moved that wire while it routed nearby. The
shape beside a port pin does not move.

Spare cells
-----------

==============================  ===============  ===============
Figure                          acq_slice        polecat_acq
==============================  ===============  ===============
Groups                          39               154
Spare cells, six kinds          234              924
Tie cells                       234              924
Spare area, ties aside          3,963 um2        15,647 um2
Tie cell area                   1,698 um2        6,706 um2
Standard-cell area of the core  453,637 um2      3,328,637 um2
Spares per 100 um square        5.2              2.8
==============================  ===============  ===============

The standard-cell area is the core less the memories and, at the top, the
slices. The top's logic covers a smaller share of its free area, so it has
fewer spares per square overall, and six in each square that holds a group.
No spare lies farther than 5 um outside its square after legalization.

The spares raised the slice's placed utilization from 61.7 % to 62.6 %,
within the 62 % +/- 3 % of the floorplan check, and left the outline at
824.64 x 805.14 um. They cost the slice some setup slack through the changed
placement. The same flow without spares, run in a scratch folder from the
same scan database, reached +0.389 ns after routing, against +0.338 ns with
them. Hold was the same within 0.02 ns.

Checks
------

``make check-floorplan`` passed 38 items at the slice and 47 at the top.
The sign-off command, ``--only structure,placement,electrical,slack``, passed
all four checks at both levels:

::

   acq_slice
   PASS  structure    7 of 7 items passed, 10 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  electrical   28 of 28 items passed, 114 s
   PASS  slack        63 of 63 items passed, 114 s
   figures: die_area_um2=6.6395e+05 core_area_um2=6.5159e+05 cell_area_um2=2.2215e+05 period_ns=6.45 setup_slack_ns=0.26253 hold_slack_ns=0.12855

   polecat_acq
   PASS  structure    6 of 6 items passed, 25 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  electrical   28 of 28 items passed, 298 s
   PASS  slack        66 of 66 items passed, 298 s
   figures: die_area_um2=6.1232e+06 core_area_um2=6.0834e+06 cell_area_um2=7.3215e+05 period_ns=6.45 setup_slack_ns=0.27573 hold_slack_ns=0.057328

The structure check found nothing in the spares, so they have no
``[[allow]]`` entry. It could not take one either, since its ``listed`` item
fails on a name that matches no finding. The spare flops hold their clock
pins at a constant, and a slice run of ``--only clocks,constrained`` passed
both checks (15 and 26 items, ``0 registers are clocked in no mode``), so
the flops stay in the groups. The tree builder did not stop on them, since
their clock pins are on tie nets, not on a clock.

Against ``runs/signoff.csv`` the slice's cell area rose from 215,649 to
222,150 um2 (3.0 %), and its setup slack at sign-off fell from +0.378 to
+0.263 ns. The top's cell area rose from 701,745 to 732,150 um2, and its hold
slack fell from +0.114 to +0.057 ns at the fast corner, on the path from
port ``adc0_data[89]`` to ``u_crossbar.capture_data[89]``. No run of the top
without spares was made, so how much of that the spares cause is open. The record check of a whole run fails
on these until the figures are recorded again.

Not checked
-----------

``make equivalence-final`` proved the routed slice, spares included, equal
to its RTL (``Verdict: EQUIVALENT``). ``make SCAN_NETLIST=6_final scan-sim``
shifted every chain of both final netlists (``27 passed, 0 failed``), since
the spare flops are plain flops and on no chain. The top's proofs were not
run.

No whole sign-off run was made, so the routing, antenna, DRC, LVS,
crossings, gatesim, equiv, rtl and record checks were not run on the new
layouts.
