Scan chains ordered around their ports
======================================

The first placement missed the top's four ``scan_out`` ports by up to
0.949 ns. Each clock's flops were cut into vertical stripes, one a chain,
and a chain ran down the west half of its stripe and up the east half. Its
last flop could then lie anywhere along the north edge of the level, far
from a port on the east edge.

Order
-----

The scan stage now orders every chain by location after a rough placement:

* Each clock's flops are cut into stripes along the edge that holds the scan
  ports, one a chain in the order of its ``scan_out`` port. The slice's
  ports are on the north edge, so its stripes are vertical, and the top's
  are on the east edge, so its stripes are horizontal bands.
* Each stripe is halved by the angle seen from its ``scan_out`` port. The
  chain runs outwards through the half nearer its ``scan_in`` port and back
  inwards through the other half, ring by ring around the port
  (``SCAN_RING`` = 25 um), to and fro within each ring.
* The last flop is the one nearest ``scan_out`` that is clocked straight
  from the clock port and drives at most one load of its own. A flop behind
  a clock gate sees a later clock edge and a loaded output is slower, and
  both lengthen the path to the port.

Distances in this run:

==============  ======================  ========================
Chain           First flop to scan_in   Last flop to scan_out
==============  ======================  ========================
0 to 3 (slice)  89 to 345 um            146 to 346 um
16              478 um                  770 um
17              1,207 um                1,335 um
18              1,538 um                1,282 um
19 (clk_reg)    2,757 um                2,777 um
==============  ======================  ========================

At the top no flop lies close to the scan ports. The ``clk_sample`` flops
are in the middle of the north band and along the south band, and the
register block is at the west end.

Results
-------

Both orders were run at the new floorplan on the same netlists:

==============================  =================  =================
Figure                          Stripes            Rings
==============================  =================  =================
Slice WNS / TNS (ns)            -0.112 / -2.006    -0.102 / -2.125
Top worst slack / TNS (ns)      -0.431 / -0.836    +0.227 / 0
Top failing ends                6                  0
==============================  =================  =================

With stripes the top's own chains 16 to 19 met at this floorplan. The six
failing ends were the slices' scan outputs on their way to the top's
``scan_out`` ports (worst ``u_slice_0``, -0.431 ns) and ``scan_en`` into
slice 1 (-0.003 ns). Two earlier versions of the ring order show what the
choice of the last flop is worth: ending on the nearest flop of any kind
gave -0.923 ns at ``u_slice_0``'s scan output (that flop was behind a
trigger unit's clock gate), and ending on the nearest flop with a direct
clock gave -0.739 ns (that flop drove five loads).

Notes
-----

* Before clock tree synthesis the slice's timing views carry the delay of
  the slice's unbuilt clock net on their clock-to-output arcs:
  ``clk_sample`` to ``scan_out[0]`` is 2.88 ns in the view against 0.93 ns
  in the slice's own timing with ideal clocks. Paths across the slice
  boundary are therefore pessimistic at the top until the slice has a
  clock tree.
* The flow SDC gives ``scan_en`` the whole period at both levels. The
  slice's repair builds a tree of small cells for it (eleven levels, 4.1 ns
  in this run), which leaves about 1.7 ns for the 3 mm wire from the east
  edge to slice 0. Runs of this record missed that by 0.003 to 0.59 ns, and
  this run meets it. In the sign-off modes ``scan_en`` is held by case
  analysis and shift runs at 40 ns, so these paths only steer repair.
