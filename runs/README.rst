Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner with the grade's derates. Rows that end at placement are timed with
ideal clocks, so hold is shown before any repair. Rows that reach routing
are timed on extracted wires, with hold at the fast corner, and give the
overflow of the global route (gcell edges short of free tracks) and the
router's violations after detailed routing (a dash where a run did not get
that far). Area is the cell and
macro area, and at the top it includes the four slices. A row that compares
two versions shows the one that was replaced (``crossing_names`` before the
fix, ``scan_order`` with the striped chains, ``pin_channels`` and
``register_fence`` before theirs), and the ``clock_trunks`` rows show the
build as it stands. The ``speed_grade_2_0`` routing rows are the first
build at 5.714 ns, before its fixes, and its sign-off rows give each level
at each grade on the same layouts, as do the ``power_2_1`` rows for the
gated layouts after the antenna repair, and the ``scan_enable`` rows for the
same layouts with ``scan_en`` and ``test_mode`` timed in shift mode (the top
SIGNOFF OPEN). Where the WNS is positive, it is the worst slack.

==========================  =================  =========  ========  =========  =========  ========  =====  ===============
Record                      Level              Reached    WNS (ns)  TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)
==========================  =================  =========  ========  =========  =========  ========  =====  ===============
`flow_bringup`_             slice stand-in     placement  -0.104    -2.058     not kept   \-        \-     not kept
`flow_bringup`_             top stand-in       placement  -0.442    -6.642     not kept   \-        \-     die 7,230,872
`floorplan_check_fault`_    slice stand-in     check      \-        \-         \-         \-        \-     \-
`read_strips`_              acq_slice          placement  -0.361    -5.177     not kept   \-        \-     not kept
`read_strips`_              polecat_acq        placement  -3.184    -696.5     not kept   \-        \-     not kept
`first_placement`_          acq_slice          placement  -0.108    -2.047     -0.359     \-        \-     379,233 (37 %)
`first_placement`_          polecat_acq        placement  -1.805    -1,029.5   -0.662     \-        \-     4,870,702
`trigger_units`_            acq_slice, 1 to 5  synthesis  \-        \-         \-         \-        \-     294,045 to 359,936
`crossing_names`_           polecat_acq        placement  -1.174    -774.9     -0.659     \-        \-     3,187,779
`scan_order`_               acq_slice          placement  -0.112    -2.006     -0.352     \-        \-     379,817 (62 %)
`scan_order`_               polecat_acq        placement  -0.431    -0.836     -0.657     \-        \-     3,177,497
`west_column`_              acq_slice          placement  -0.102    -2.125     -0.395     \-        \-     379,477 (62 %)
`west_column`_              polecat_acq        placement  +0.227    0          -0.668     \-        \-     3,177,578
`pin_channels`_             acq_slice          global     \-        \-         \-         1,449     \-     not kept
`register_fence`_           polecat_acq        routing    +0.016    0          +0.072     0         0      not kept
`first_route`_              acq_slice          routing    +0.376    0          +0.141     0         0      415,493 (64 %)
`first_route`_              polecat_acq        routing    +0.349    0          +0.118     0         0      3,463,499
`signoff_slice`_            acq_slice          sign-off   +0.378    0          +0.124     0         0      215,649 cells
`signoff_top`_              polecat_acq        sign-off   +0.168    0          +0.114     0         0      701,745 cells
`eco_stage`_                acq_slice          ECO        +0.338    0          +0.142     0         0      222,150 cells
`eco_stage`_                polecat_acq        ECO        +0.373    0          +0.117     0         0      732,150 cells
`top_equivalence`_          polecat_acq        proof      \-        \-         \-         \-        \-     \-
`clock_trunks`_             acq_slice          routing    +0.388    0          +0.134     0         0      414,697 (64 %)
`clock_trunks`_             polecat_acq        routing    +0.151    0          +0.117     0         0      3,451,308
`timing_views`_             polecat_acq        slack      +0.128    0          +0.109     \-        \-     not kept
`handoff_views`_            both levels        hand-off   +0.134    \-         +0.109     \-        \-     \-
`signoff_final`_            acq_slice          sign-off   +0.369    0          +0.098     0         0      221,573 cells
`signoff_final`_            polecat_acq        sign-off   +0.066    0          +0.116     0         0      735,177 cells
`release_1_0`_              both levels        release    +0.066    0          +0.098     0         0      \-
`flat_timing_inputs`_       polecat_acq        flat       +0.066    0          +0.116     \-        \-     \-
`outline_1_1`_              acq_slice          ECO        +0.161    0          +0.063     0         0      421,348 (65 %)
`outline_1_1`_              polecat_acq        ECO        +0.378    0          +0.115     0         0      3,469,060
`signoff_1_1`_              acq_slice          sign-off   +0.251    0          +0.056     0         0      223,394 cells
`signoff_1_1`_              polecat_acq        sign-off   +0.437    0          +0.114     0         0      722,474 cells
`release_1_1`_              both levels        release    +0.251    0          +0.056     0         0      \-
`eco_1_2`_                  polecat_acq_eco    sign-off   +0.434    0          +0.114     0         0      722,474 cells
`speed_grade_2_0`_          acq_slice_175      routing    +0.219    0          +0.069     0         0      not kept
`speed_grade_2_0`_          polecat_acq_175    routing    -0.037    not kept   not kept   0         0      not kept
`speed_grade_2_0`_          acq_slice          sign-off   +0.512    0          +0.104     0         0      227,375 cells
`speed_grade_2_0`_          acq_slice_175      sign-off   +0.289    0          +0.104     0         0      227,375 cells
`speed_grade_2_0`_          polecat_acq        sign-off   +1.035    0          +0.116     0         0      742,883 cells
`speed_grade_2_0`_          polecat_acq_175    sign-off   +0.299    0          +0.116     0         0      742,883 cells
`power_2_1`_                acq_slice          sign-off   +0.530    0          +0.135     0         0      235,743 cells
`power_2_1`_                acq_slice_175      sign-off   +0.236    0          +0.135     0         0      235,743 cells
`power_2_1`_                polecat_acq        sign-off   +0.921    0          +0.111     0         0      762,835 cells
`power_2_1`_                polecat_acq_175    sign-off   +0.185    0          +0.111     0         0      762,835 cells
`scan_enable`_              acq_slice          sign-off   +0.530    0          +0.135     0         0      235,743 cells
`scan_enable`_              acq_slice_175      sign-off   +0.236    0          +0.135     0         0      235,743 cells
`scan_enable`_              polecat_acq        sign-off   +0.921    0          +0.111     0         0      762,835 cells
`scan_enable`_              polecat_acq_175    sign-off   +0.185    0          +0.111     0         0      762,835 cells
==========================  =================  =========  ========  =========  =========  ========  =====  ===============

.. _flow_bringup: flow_bringup.rst
.. _signoff_slice: signoff_slice.rst
.. _signoff_top: signoff_top.rst
.. _signoff_final: signoff_final.rst
.. _release_1_0: release_1_0.rst
.. _flat_timing_inputs: flat_timing_inputs.rst
.. _outline_1_1: outline_1_1.rst
.. _signoff_1_1: signoff_1_1.rst
.. _release_1_1: release_1_1.rst
.. _eco_1_2: eco_1_2.rst
.. _speed_grade_2_0: speed_grade_2_0.rst
.. _power_2_1: power_2_1.rst
.. _scan_enable: scan_enable.rst
.. _routed_checks: routed_checks.rst
.. _timing_views: timing_views.rst
.. _handoff_views: handoff_views.rst
.. _floorplan_check_fault: floorplan_check_fault.rst
.. _read_strips: read_strips.rst
.. _first_placement: first_placement.rst
.. _trigger_units: trigger_units.rst
.. _crossing_names: crossing_names.rst
.. _scan_order: scan_order.rst
.. _west_column: west_column.rst
.. _pin_channels: pin_channels.rst
.. _register_fence: register_fence.rst
.. _first_route: first_route.rst
.. _eco_stage: eco_stage.rst
.. _top_equivalence: top_equivalence.rst
.. _clock_trunks: clock_trunks.rst

How to repeat a run
-------------------

``make place`` builds both levels through placement, and ``make cts``,
``make route``, ``make eco``, ``make antenna``, ``make final`` and
``make gds`` take them on through the clock tree, routing, the post-route
repair, the antenna check with OpenROAD's rule and the repair of each net it
names, fill with the final netlist, and the merged layout.
The top's floorplan needs the slice's views, so any of these builds the
slice through fill first. ``make check-floorplan``
holds the placed levels to the floorplan and scan plan, ``make equivalence``
proves the synthesized netlists equal to the RTL, and ``make early`` runs the
sign-off command's early checks on the placed DEF. ``make trigger-units``
synthesizes the slice alone at each trigger unit count, and
``make LEVEL=acq_slice level-check-floorplan CHECK_DEF=FILE`` checks another
DEF of one level. Each stage keeps its log
in ``build/<level>/logs`` and its timing report in ``build/<level>/reports``.
``make power-breakdown``, ``make power-states`` and ``make power-windows``
give the power figures of ``power_2_1`` on the build's sign-off runs
(``GRADE=standard`` for the standard grade, ``POWER_ROOT`` for another
checkout's layouts). In a checkout of release 1.2 (``c0d85cb``), ``make
eco-change`` makes that release's change on the top's final database and
keeps its logs in ``build/polecat_acq_eco/logs``, with the plan of spares
and nets in ``build/polecat_acq_eco/eco_plan.txt``; the target is not in
later commits.
