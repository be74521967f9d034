Runs
====

Each row is a run of the flow that decided something. Timing is at the slow
corner with the grade's derates, after placement with ideal clocks, so hold
is shown before any repair. Overflow and DRC count come with routing, which
no run has reached yet (shown as a dash). Area is the placed cell and macro area, and at the
top it includes the four slices.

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
==========================  =================  =========  ========  =========  =========  ========  =====  ===============

.. _flow_bringup: flow_bringup.rst
.. _floorplan_check_fault: floorplan_check_fault.rst
.. _read_strips: read_strips.rst
.. _first_placement: first_placement.rst

How to repeat a run
-------------------

``make place`` builds both levels through placement, ``make check-floorplan``
holds the placed levels to the floorplan and scan plan, ``make equivalence``
proves the synthesized netlists equal to the RTL, and ``make early`` runs the
sign-off command's early checks on the placed DEF. Each stage keeps its log
in ``build/<level>/logs`` and its timing report in ``build/<level>/reports``.
